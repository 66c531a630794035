source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# cell swaps of one footprint on the routed database
# Each swap is an instance and its new master, of the same size and pins, so no
# wire moves; the Vt flavour of a forwarded clock's delay stage sets where the
# lane's data changes against that clock.
set block [ord::get_db_block]
foreach {name cell} $::env(ULTX_ECO_SWAPS) {
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $cell]
  if { $inst == "NULL" || $master == "NULL" } {
    utl::error FLW 951 "no instance $name or master $cell"
  }
  set old [[$inst getMaster] getName]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $keep
  utl::info FLW 952 "$name: $old to $cell"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
