# Synthesis of one level at the slow corner
# gatesyn tools/synth.tcl LEVEL OUT_DIR RTL_DIR [PARTITION_LIB]

lassign $argv level out rtl partition_lib
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]
file mkdir $out

# Libraries
# The cell library comes first, since it sets the units, and the macros last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {$level eq "d2d_stripe"} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
} else {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    if {$partition_lib ne ""} {
        read_liberty $partition_lib
    }
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Cells
# Scan flops are swapped in after the floorplan, hold cells belong to layout repair, and the rest are the
# platform's own exclusions. The test-enable clock gate is instantiated by the RTL and stays.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Sources
set sources [glob $rtl/common/*.sv]
if {$level eq "d2d_stripe"} {
    lappend sources {*}[glob $rtl/stripe/*.sv]
    read_rtl -top d2d_stripe {*}[lsort $sources]
} else {
    lappend sources {*}[glob $rtl/top/*.sv] $rtl/stripe/d2d_stripe.sv
    read_rtl -top d2d_rx -blackbox d2d_stripe {*}[lsort $sources]
}

# Registers
# Registers stay as written, so that the sign-off check on the RTL pairs every one, and keep their polarity for
# the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# Constraints
read_sdc -read_dir /opt/signoff [file dirname [info script]]/../constraints/$level.func.sdc

# Port delays count from the registers' mean clock arrival, which the tree will bring to the port budgets, so
# the tree's depth must not be added to them here.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages
write_netlist $out/$level.v
write_register_record $out/$level.registers.tsv

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/limits.txt
