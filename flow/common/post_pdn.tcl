# Spare cells, their tie nets and the revision tie cells are kept from
# repair, buffer removal and sizing from here on. global_connect skips a kept
# cell, so the flag is lifted while the grid's rules connect their supply pins.
set block [ord::get_db_block]
set kept {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if { [string match spare_* $name] || [string match $::env(ULTX_REVISION_PATTERN) $name] } {
    lappend kept $inst
  }
}
foreach inst $kept {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
set nets 0
foreach net [$block getNets] {
  if { [string match spare_* [$net getName]] } {
    $net setDoNotTouch 1
    incr nets
  }
}
utl::info FLW 987 "[llength $kept] spare and revision cells and $nets spare nets kept from repair"
