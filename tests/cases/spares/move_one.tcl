# a placed database with one spare moved by one site and another given a
# master of the same width, for the spare check's selftest
read_db $::env(ULTX_ODB)
set block [ord::get_db_block]
set spares [lsort [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]}}]]
set moved [$block findInst [lindex $spares 0]]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
$moved setPlacementStatus FIRM
foreach name $spares {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if { [string match NAND2x1_* $master] } {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster [string map {NAND2x1 NOR2x1} $master]]
    $inst setDoNotTouch 1
    puts "swapped $name"
    break
  }
}
puts "moved [$moved getName]"
write_db $::env(ULTX_BAD_ODB)
