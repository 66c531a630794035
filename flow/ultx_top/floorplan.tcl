# channels as a 2 x 2 array at the east, grid macros in two rows of four at the west
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

proc master_size { name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 941 "macro $name not found"
  }
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc on_site { x site } {
  return [expr {round($x / $site) * $site}]
}

proc site_above { x site } {
  return [expr {ceil($x / $site - 1e-6) * $site}]
}

# Channels: the north pair R0 and the south pair MX, so that every
# channel's pins face the corridor. place_macro puts each copy's pins on
# the top's tracks, so the north row starts one track lower to stay inside.
lassign [master_size u_chan0] chan_width chan_height
set chan_gap 2.0
set east_column [on_site [expr {$core_east - $chan_width - 0.1}] $site]
set west_column [on_site [expr {$east_column - $chan_gap - $chan_width}] $site]
set north_row [expr {$core_north - $chan_height - 0.05}]
place_macro -macro_name u_chan0 -location [list $west_column $north_row] -orientation R0
place_macro -macro_name u_chan1 -location [list $east_column $north_row] -orientation R0
place_macro -macro_name u_chan2 -location [list $west_column [expr {$core_south + 0.05}]] -orientation MX
place_macro -macro_name u_chan3 -location [list $east_column [expr {$core_south + 0.05}]] -orientation MX

# Grid macros stand in two rows of four. In each row the two banks of an
# antenna turn their pin edges towards one shared routing gap, and the backs
# of the two antennas' pairs abut. A grid macro has its clock, enable and
# address pins at one end of the pin edge (the top in R0), and that end must
# face the corridor, where the writer and the readers sit, so bank 0 is
# mirrored (MY) in the south row and turned (R180) in the north row, and bank 1
# stands in R0 in the south row and is flipped (MX) in the north row.
# Antennas 0 and 1 sit north beside their channels, 2 and 3 south. Paths are
# matched without the escapes of their generate indices.
set gap $::env(ULTX_GRID_GAP)
set orientations {north {R180 MX} south {MY R0}}
foreach {row antennas} {north {0 1} south {2 3}} {
  set x $core_west
  foreach antenna $antennas {
    foreach bank {0 1} {
      set pattern "*g_antenna?$antenna?*g_bank?$bank?*"
      set found {}
      foreach inst [$block getInsts] {
        set path [string map {\\ ""} [$inst getName]]
        if { [[$inst getMaster] getName] == "fakeram7_2048x39" && [string match $pattern $path] } {
          lappend found [$inst getName]
        }
      }
      if { [llength $found] != 1 } {
        utl::error FLW 942 "grid pattern $pattern matches [llength $found] macros"
      }
      set name [lindex $found 0]
      lassign [master_size $name] width height
      set y [expr {$row == "north" ? $core_north - $height - 0.05 : $core_south + 0.05}]
      set x [site_above $x $site]
      place_macro -macro_name $name -location [list $x $y] \
        -orientation [lindex [dict get $orientations $row] $bank]
      set x [expr {$x + $width + ($bank == 0 ? $gap : 0)}]
    }
  }
}
utl::info FLW 943 "grid macros end at [format %.3f $x] um, channels start at [format %.3f $west_column] um"
if { $x > $west_column } {
  utl::error FLW 948 "grid macros overlap the channels"
}

# The lane ports stand in a region at the corridor's east end, next to their
# pins, so that each lane's register, forwarded clock gate and port buffers
# share one leaf within a few microns of the pins.
set region_width $::env(ULTX_LANE_REGION_WIDTH)
set region_height $::env(ULTX_LANE_REGION_HEIGHT)
set middle [expr {($core_south + $core_north) / 2}]
set region [odb::dbRegion_create $block lane_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {int(($core_east - $region_width) * $dbu)}] \
  [expr {int(($middle - $region_height / 2) * $dbu)}] [expr {int($core_east * $dbu)}] \
  [expr {int(($middle + $region_height / 2) * $dbu)}]
set group [odb::dbGroup_create $region lane_ports]
set members 0
foreach inst [$block getInsts] {
  if { [string match $::env(ULTX_LANE_PORTS) [$inst getName]] } {
    $group addInst $inst
    incr members
  }
}
if { $members == 0 } {
  utl::error FLW 946 "no instance matches $::env(ULTX_LANE_PORTS)"
}
utl::info FLW 947 "$members lane port cells in a region of $region_width x $region_height um at the east end"
