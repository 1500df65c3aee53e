# Synthesis of one level

set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, LVT first, macros last
read_liberty -dont_use $::env(FLOW_DONT_USE) {*}$::env(SYNTH_CELL_LIBS)
if {$::env(SYNTH_MACRO_LIBS) ne ""} {
  read_liberty {*}$::env(SYNTH_MACRO_LIBS)
}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# Keep registers as written and stored upright, so the RTL check pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep hardened blocks as instances
set boxes {}
foreach module $::env(SYNTH_BLACKBOX) {
  lappend boxes -blackbox $module
}
set includes {}
foreach dir $::env(SYNTH_INCLUDES) {
  lappend includes -include $dir
}
read_rtl -top $top {*}$boxes {*}$includes {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium -stages $reports/stages

write_netlist $::env(SYNTH_NETLIST)
report_results
report_wns
report_tns
report_checks -path_count 5 > $reports/paths.rpt
report_cell_usage > $reports/cells.rpt
report_design_area
