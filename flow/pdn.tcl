# Power grid

set from_stage 3_scan
source [file join [file dirname [info script]] read.tcl]

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the level's grid
source [file join [file dirname [info script]] pdn_$level.tcl]
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/4_pdn.odb
write_def $results/4_pdn.def
