# one macro row along the north edge, in IFFT order from west to east
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set gap $::env(ULTX_MACRO_GAP)

set macros {}
set paths {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros [$inst getName]
    lappend paths [string map {\\ ""} [$inst getName]]
  }
}

# Each pattern names one delay line or store by its instance path, because
# the two register files and the four 256x128 macros differ only by use.
# Paths are matched without the escapes of their generate indices.
set row {}
foreach pattern $::env(ULTX_MACRO_ORDER) {
  set found [lsearch -all -glob $paths $pattern]
  if { [llength $found] != 1 } {
    utl::error FLW 911 "macro pattern $pattern matches [llength $found] instances"
  }
  lappend row [lindex $macros [lindex $found 0]]
}
if { [llength $row] != [llength $macros] } {
  utl::error FLW 912 "macro row has [llength $row] of [llength $macros] macros"
}

# Pins face west, so every macro has its gap on the west side. The core's
# north edge lies on the M4 track grid and each macro's bottom stands a whole
# number of track pitches below it. The 64x64 register file is 28 um tall,
# which is no whole number of pitches, and flush it had its pins 16 nm off
# the tracks, where the router cannot reach them.
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set x [expr {$core_west + $gap}]
foreach name $row {
  set master [[$block findInst $name] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {ceil($x / $site - 1e-6) * $site}]
  set y [expr {$core_north - ceil($height / $m4_pitch - 1e-6) * $m4_pitch}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  set x [expr {$x + $width + $gap}]
}

set core_east [expr {[$core xMax] / double($dbu)}]
if { $x - $gap > $core_east } {
  utl::error FLW 913 "macro row ends at [format %.2f [expr {$x - $gap}]] um, past the core edge at $core_east"
}
utl::info FLW 914 "macro row: [llength $row] macros, east end at [format %.2f [expr {$x - $gap}]] um"
