# stream, register and test pins on the west edge, strobe and lanes on the
# east edge, each group centred on the corridor between the macro rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_east [expr {[$die xMax] / double($dbu)}]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

set pin_layer M4
# two M4 tracks, so that the west group stays inside the corridor between the grid rows
set pin_pitch 0.096
set track_offset 0.012
set track_pitch 0.048

proc bus_bits { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc pin_column { names x middle } {
  upvar pin_layer pin_layer pin_pitch pin_pitch track_offset track_offset track_pitch track_pitch
  set y [expr {$middle + $pin_pitch * ([llength $names] - 1) / 2.0}]
  set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
      -pin_size {0.48 0.024} -force_to_die_boundary
    set y [expr {$y - $pin_pitch}]
  }
}

# west edge, north to south
set west_pins {}
foreach pattern {reg_* core_clk core_rst_n s_axis_* scan_clk test_mode scan_en
                 scan_in* scan_out*} {
  lappend west_pins {*}[bus_bits $pattern]
}

# East edge, north to south. Each lane keeps fwd_clk in the middle of its
# data, and the north channels' lanes come first so no bundle crosses another.
set east_pins {}
foreach lane {1 0 strobe 2 3} {
  if { $lane == "strobe" } {
    lappend east_pins smp_clk smp_rst_n sym_strobe
    continue
  }
  set data [bus_bits "lane${lane}_data*"]
  lappend east_pins lane${lane}_frame {*}[lrange $data 0 15] fwd_clk$lane {*}[lrange $data 16 end]
}

set placed [concat $west_pins $east_pins]
foreach bterm [$block getBTerms] {
  if { [lsearch -exact $placed [$bterm getName]] < 0 } {
    utl::error FLW 951 "pin [$bterm getName] has no place"
  }
}

pin_column $west_pins 0 $die_middle
pin_column $east_pins $die_east $die_middle
