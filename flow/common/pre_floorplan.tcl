# The revision register's tie cells are kept from the floorplan's tie repair
# on, which otherwise makes each tie cell again under a new name, so that a
# metal-only change can find every bit by its name.
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match $::env(ULTX_REVISION_PATTERN) [string map {\\ ""} [$inst getName]]] } {
    $inst setDoNotTouch 1
    incr revision_ties
  }
}
if { $revision_ties < $::env(ULTX_REVISION_TIES) } {
  utl::error FLW 989 "$revision_ties cells match $::env(ULTX_REVISION_PATTERN), $::env(ULTX_REVISION_TIES) expected"
}
utl::info FLW 988 "$revision_ties revision tie cells kept"
