# Spoiled partition floorplan

# Read a good placed partition
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_CELL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_GOOD_DEF)
set block [ord::get_db_block]

# Turn the east key SRAM so its pins face the core's edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && ![string match u_vault_w* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    puts "bad: [$inst getName] turned to MY"
  }
}

# Move one lookup pin to the south edge
set bterm [$block findBTerm prq_valid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer 60000 0 [expr {60000 + $width}] $height
$pin setPlacementStatus PLACED
puts "bad: prq_valid moved to the south edge"

# Push one cell into a macro's halo
set macro [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }] 0]
set cell [lindex [lmap inst [$block getInsts] { expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }] 0]
$cell setLocation [expr {[[$macro getBBox] xMax] + 270}] [[$macro getBBox] yMax]
puts "bad: [$cell getName] put beside [$macro getName]"

write_def $::env(CHECK_BAD_DEF)
