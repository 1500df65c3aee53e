# Scan flop swap

set from_stage 2_floorplan
source [file join [file dirname [info script]] read.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: the block has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# Swap each plain flop for its scan twin of the same drive and Vt. Until the
# chains are stitched after placement, SI takes the flop's own QN, so that no
# input floats and no net gains fan-out.
set swapped 0
set plain {}
set flops [$block getInsts]
foreach inst $flops {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    if {[regexp {^DFF} $name]} {
      lappend plain [$inst getName]
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $name"
  }
  # odb swaps only masters with equal pins, so the flop is made anew under its own name
  set inst_name [$inst getName]
  set group [$inst getGroup]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${inst_name}_qn]
  }
  [$inst findITerm D] connect $data
  [$inst findITerm CLK] connect $clock
  [$inst findITerm QN] connect $output
  [$inst findITerm SE] connect $scan_enable_net
  [$inst findITerm SI] connect $output
  incr swapped
}
puts "scan: $swapped flops swapped"

# Fail on any flop that has no scan twin
if {[llength $plain]} {
  error "scan: [llength $plain] flops without a scan twin, such as [lindex $plain 0]"
}

write_db $results/3_scan.odb
write_def $results/3_scan.def
