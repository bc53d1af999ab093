# Runs added by the changes: bench top, plusargs, and the failure that the run shows on the
# release 1.0 RTL, or nothing where it passes there too
