# OpenRCX extraction of a routed level's DEF at the slow and fast corners

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lefs [concat $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $::env(ECO_LEFS)]
foreach file [concat $lefs $::env(ECO_DEF)] {
  if { ![file readable $file] } {
    puts "FAIL missing input $file"
    exit 1
  }
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# The kit has one set of rules, at nominal. The slow corner takes their
# capacitance 12% up and the fast corner 12% down, as sign-off does.
set spef $::env(ECO_SPEF)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef ${spef}_slow
adjust_rc -cc_factor [expr { 0.88 / 1.12 }] -gndc_factor [expr { 0.88 / 1.12 }]
write_spef ${spef}_fast
puts "Extracted [[ord::get_db_block] getName]: ${spef}_slow ${spef}_fast"
