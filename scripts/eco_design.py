#!/usr/bin/env python3
"""Design file of a patched copy: eco_design.py SOURCE_JSON COPY_FOLDER PREFIX OUT_JSON

Every path of the design file that names a file of the copy is taken to the
copy, under PREFIX as the sign-off configuration sees it from the project's root.
"""

import json
import os
import sys

source, copy, prefix, out = sys.argv[1:5]


def move(value):
    if isinstance(value, str):
        if '/' in value and os.path.isfile(os.path.join(copy, value)):
            return os.path.join(prefix, value)
        return value
    if isinstance(value, list):
        return [move(item) for item in value]
    if isinstance(value, dict):
        return {key: move(item) for key, item in value.items()}
    return value


design = json.load(open(source))
moved = move(design)
missing = [path for path in moved['files'] + moved['bench']['files'] if not path.startswith(prefix)
           and not os.path.isfile(path)]
if missing:
    sys.exit(f'files of the design that neither the copy nor the project holds: {missing[:5]}')
os.makedirs(os.path.dirname(out), exist_ok=True)
with open(out, 'w') as handle:
    json.dump(moved, handle, indent=1)
    handle.write('\n')
