# Extraction of a routed DEF with OpenRCX, for timing as sign-off times it

# The router's own extractor spreads a net's capacitance along its wires
# more finely than OpenRCX; on the routed top its clock stages came out up to
# 15% faster, and the mean register clock arrival 56 ps earlier at FF, than
# sign-off found (run top-13). The last timing stages therefore read this
# extraction, made from the DEF in OpenROAD as sign-off makes its own.
read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Cut layers take the via resistance of the kit's RC script, in kilohms there
set handle [open $::env(FLOW_RC_TCL)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    set layer [[ord::get_db_tech] findLayer $cut]
    if {$layer eq "NULL"} {
      error "extract: the RC script names cut layer $cut, which the technology lacks"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    puts "extract: $cut [expr {$kilohms * 1000.0}] ohm"
  }
}
close $handle

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
