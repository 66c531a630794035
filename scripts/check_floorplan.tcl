set level $::env(ULTX_LEVEL)
set config $::env(ULTX_CONFIG)
set failures 0

proc result { name ok text } {
  global failures
  if { $ok } {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

# a plain assignment in config.mk, without make's expansion
proc setting { name } {
  global config
  set source [open $config]
  set text [read $source]
  close $source
  set value ""
  foreach line [split $text "\n"] {
    if { [regexp "^\\s*(?:export\\s+)?$name\\s*\[?:\]?=\\s*(.*?)\\s*$" $line -> found] } {
      set value $found
    }
  }
  return $value
}

proc finish { } {
  global failures
  puts [expr {$failures ? "FLOORPLAN FAIL" : "FLOORPLAN PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

if { ![file exists $config] } {
  result settings 0 "there is no $config"
  finish
}

# targets
set target_utilization 52.0
set utilization_margin 6.0
set max_channel_um 12.0
set top_layer [dict get {ultx_chan M6 ultx_top M7} $level]
set own_chains [dict get {ultx_chan 4 ultx_top 4} $level]

# routing layers
set layer [setting MAX_ROUTING_LAYER]
result layers [expr {$layer eq $top_layer}] \
  "MAX_ROUTING_LAYER is '$layer', the target is $top_layer"
set min_layer [setting MIN_ROUTING_LAYER]
result layers [expr {$min_layer eq "" || $min_layer in {M1 M2}}] \
  "MIN_ROUTING_LAYER is '[expr {$min_layer eq "" ? "the platform's" : $min_layer}]'"

# chains in the settings
set chains 0
foreach spec [setting ULTX_SCAN_CHAINS] {
  lassign $spec clock count first
  incr chains $count
}
result chains [expr {$chains == $own_chains}] \
  "ULTX_SCAN_CHAINS gives $chains chains of the level's own, the target is $own_chains"

if { ![info exists ::env(ULTX_ODB)] } {
  finish
}

read_db $::env(ULTX_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um { value } {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box_text { box } {
  return [format "(%.2f %.2f) (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] \
    [um [$box xMax]] [um [$box yMax]]]
}

# utilization: standard cells with taps, and macros, over the core
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    lappend macros $inst
  } elseif { [$master getType] eq "CORE_SPACER" || [string match *DECAP* [$master getName]] } {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
  [format "%.1f%% of %.0f um2, the target is %.0f%% within %.0f points" \
    $utilization $core_area $target_utilization $utilization_margin]

# macros: one row along the north edge, all R0, no row inside a keep-out
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set keep_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set keep_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set by_x {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  result orientation [expr {[$inst getOrient] eq "R0"}] "$name is [$inst getOrient]"
  result north_edge [expr {abs([$box yMax] - [$core yMax]) <= $dbu}] \
    "$name at [box_text $box], core north edge at [format %.2f [um [$core yMax]]]"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  result inside $inside "$name lies in the core"

  # the router reaches a macro pin only on a track of its layer
  set off_track 0
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type eq "POWER" || $type eq "GROUND" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if { [lsearch -exact -integer -sorted $m4_tracks $centre] < 0 } {
      incr off_track
    }
  }
  result pin_tracks [expr {$off_track == 0}] "$name has $off_track signal pins off the M4 tracks"

  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < [$box xMax] + $keep_x && [$row_box xMax] > [$box xMin] - $keep_x &&
         [$row_box yMin] < [$box yMax] + $keep_y && [$row_box yMax] > [$box yMin] - $keep_y } {
      incr intruders
    }
  }
  result keep_out [expr {$intruders == 0}] "$intruders rows inside the keep-out of $name"
  lappend by_x [list [$box xMin] [$box xMax] $name]
}

# gaps between neighbouring macros are plain channels, and none overlap
set by_x [lsort -integer -index 0 $by_x]
for { set i 1 } { $i < [llength $by_x] } { incr i } {
  lassign [lindex $by_x [expr {$i - 1}]] west_min west_max west_name
  lassign [lindex $by_x $i] east_min east_max east_name
  set gap [um [expr {$east_min - $west_max}]]
  result macro_gap [expr {$gap >= 0 && $gap <= $max_channel_um}] \
    [format "%.2f um between %s and %s" $gap $west_name $east_name]
}

# supplies: every supply pin of every instance is on a net
set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supplies [expr {[llength $unpowered] == 0}] \
  "[llength $unpowered] supply pins on no net ([join [lrange $unpowered 0 4] {, }])"

# pins: all on the south edge, the core side west of the lane side
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set top_index [string range $top_layer 1 end]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if { ![llength $boxes] } {
    result pins 0 "$name is not placed"
    continue
  }
  set box [lindex $boxes 0]
  set layer_name [[$box getTechLayer] getName]
  set south [expr {[$box yMin] == [$die yMin]}]
  set east [expr {[$box xMin] > $middle}]
  set lane_side [regexp {^(lane_|fwd_clk|sym_|smp_)} $name]
  set ok [expr {$south && $east == $lane_side && [string range $layer_name 1 end] <= $top_index}]
  result pins $ok "$name on $layer_name at [box_text $box], [expr {$lane_side ? "east" : "west"}] end wanted"
}

# the clock port that reaches a flop through buffers, gates and muxes
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 40 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if { [$input isInputSignal] && [[$input getMTerm] getName] in {CLK A A1} } {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# chains: scan_in through flops of one clock to scan_out, with a lockup latch
# at both ends and no long wire between neighbours on the chain
set chain_wire_limit 65.0
proc centre { inst } {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_centre { bterm } {
  set box [$bterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the next cell of a chain on a net: a scan flop's SI, or the input of a
# buffer or lockup latch that the stitcher or hold repair put on the chain
proc chain_step { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { $pin eq "SI" } {
      lappend found [list flop $inst QN]
    } elseif { $pin eq "D" && [regexp {^D[HL]Lx} $master] && [string match scan_* [$inst getName]] } {
      lappend found [list latch $inst Q]
    } elseif { $pin eq "A" && [regexp {^BUF} $master] &&
               [regexp {^(scan_|hold)} [$inst getName]] } {
      lappend found [list buffer $inst Y]
    }
  }
  return $found
}

set on_chain {}
foreach spec [setting ULTX_SCAN_CHAINS] {
  lassign $spec clock count first
  for { set index $first } { $index < $first + $count } { incr index } {
    set in_bterm [$block findBTerm "scan_in\[$index\]"]
    set net [$in_bterm getNet]
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set length 0
    set latches {}
    set gated {}
    set clocks {}
    set previous [pin_centre $in_bterm]
    set longest 0.0
    set broken ""
    while { $net ne "NULL" && $net ne $out_net } {
      set steps [chain_step $net]
      if { [llength $steps] != 1 } {
        set broken "[llength $steps] chain cells on [$net getName]"
        break
      }
      lassign [lindex $steps 0] kind inst output
      if { [dict exists $on_chain [$inst getName]] } {
        set broken "[$inst getName] is reached twice"
        break
      }
      dict set on_chain [$inst getName] 1
      lassign $previous x0 y0
      lassign [centre $inst] x1 y1
      set longest [expr {max($longest, abs($x1 - $x0) + abs($y1 - $y0))}]
      set previous [list $x1 $y1]
      if { $kind eq "flop" } {
        dict set clocks [clock_root $inst] 1
        incr length
      } elseif { $kind eq "latch" } {
        lappend latches [$inst getName]
        if { [string match *_in_* [$inst getName]] || [string match *_out_* [$inst getName]] } {
          foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            if { [$iterm getIoType] eq "OUTPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
              lappend gated [$inst getName]
            }
          }
        }
      }
      set net [[$inst findITerm $output] getNet]
    }
    set ended [expr {$net eq $out_net}]
    set roots [dict keys $clocks]
    result chains [expr {$ended && $length > 0 && $roots eq [list $clock]}] \
      "chain $index: $length flops on '[join $roots ,]', [expr {$ended ? "ending at" : "not reaching"}]\
      scan_out\[$index\][expr {$broken ne "" ? " ($broken)" : ""}]"
    set ends [expr {[llength $latches] >= 2 && [string match *_in_* [lindex $latches 0]] &&
                    [string match *_out_* [lindex $latches end]]}]
    result lockup $ends "chain $index: [llength $latches] lockup latches ([join $latches {, }])"
    # OpenSTA crashed timing a chain's end latch behind a clock gate in shift mode
    result lockup [expr {[llength $gated] == 0}] \
      "chain $index: [llength $gated] end latches behind a clock gate ([join $gated {, }])"
    result chain_wire [expr {$longest <= $chain_wire_limit}] \
      [format "chain %d: longest step %.1f um between neighbours, limit %.0f um" $index $longest \
        $chain_wire_limit]
  }
}

# every flop outside the chains is excluded by the flow, has an asynchronous
# reset, which no scan flop has, or is a spare with its clock tied low
set excluded [setting ULTX_SCAN_EXCLUDE]
set left_out {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { ![regexp {^(DFF|SDF)} $master] || [dict exists $on_chain $name] } {
    continue
  }
  if { [string match spare_* $name] } {
    incr spare_flops
    continue
  }
  if { [string match DFFASR* $master] } {
    continue
  }
  set allowed 0
  foreach pattern $excluded {
    if { [string match $pattern $name] } {
      set allowed 1
    }
  }
  if { !$allowed } {
    lappend left_out $name
  }
}
result chains [expr {[llength $left_out] == 0}] \
  "[llength $left_out] flops outside the chains ([join [lrange $left_out 0 4] {, }]), $spare_flops spare flops left out"

finish
