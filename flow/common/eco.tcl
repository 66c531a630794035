source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] eco_timing.tcl]
set changes [open $::env(REPORTS_DIR)/5_4_eco_changes.txt w]
record_slack $changes before

set block [ord::get_db_block]

# family and drive strength from the name, since XNOR2x2 is smaller than XNOR2x1
proc family_of { master } {
  if { [regexp {^(.*?)x(p?[0-9]+(p[0-9]+)?f?(DC)?)_ASAP7_75t_(L|R|SL)$} $master -> base] } {
    return "$base [lindex [split $master _] end]"
  }
  return ""
}
proc strength_of { master } {
  regexp {^.*?x(p?[0-9]+(p[0-9]+)?)f?(DC)?_ASAP7} $master -> size
  return [string map {p .} [regsub {^p} $size {0p}]]
}
set families {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set family [family_of $name]
    set usable [expr {$family ne ""}]
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } {
        set usable 0
      }
    }
    if { $usable } {
      dict lappend families $family [list [strength_of $name] $name]
    }
  }
}
proc electrical_violators { } {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  set pins {}
  foreach line [split $text "\n"] {
    if { [string match "*(VIOLATED)" $line] } {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# repair
# The repairs change cell sizes only. A new net has no parasitics until it
# is routed, and repair_design, timing its buffers without wire, put 28 weak
# buffers on long nets that the routed wires then slowed to 619 ps
# (eco_top_3). Global route tracks the nets of the resized cells from here
# on, and only those get new guides.
global_route -start_incremental

# the top's own clock tree first, since it moves every path that the
# repairs below judge
if { [info exists ::env(ULTX_ECO_CLOCK)] } {
  source [file join [file dirname [info script]] eco_clock.tcl]
}

# Slew and capacitance: the driver of each net over its limit is stepped up
# one size of its own family and threshold voltage at a time, since a net
# over the limit here is a long routed wire behind a weak cell.
for { set round 0 } { $round < $::env(ULTX_ECO_SIZE_ROUNDS) } { incr round } {
  set stepped 0
  set drivers {}
  foreach name [electrical_violators] {
    set pin [sta::find_pin $name]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  dict for {name cell} $drivers {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if { ![dict exists $families [family_of $master]] || [$inst isDoNotTouch] } {
      continue
    }
    set sizes [lmap size [lsort -real -index 0 [lsort -index 1 [dict get $families [family_of $master]]]] {lindex $size 1}]
    set index [lsearch -exact $sizes $master]
    if { $index >= 0 && $index + 1 < [llength $sizes] } {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      incr stepped
    }
  }
  utl::info FLW 953 "step $round: [dict size $drivers] drivers of nets over a limit, $stepped stepped up"
  if { $stepped == 0 } {
    break
  }
}

repair_timing -hold -hold_margin $::env(ULTX_ECO_HOLD_MARGIN) -max_passes 20 -max_buffer_percent 2 -verbose
repair_timing -setup -setup_margin $::env(ULTX_ECO_SETUP_MARGIN) -max_passes 20 -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal -verbose

# a delay cell ahead of each pin that flat timing finds short of hold
if { [info exists ::env(ULTX_ECO_DELAY_PINS)] } {
  set delayed 0
  foreach name $::env(ULTX_ECO_DELAY_PINS) {
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 } {
      utl::error FLW 954 "no pin $name to delay"
    }
    insert_buffer -buffer_cell $::env(ULTX_ECO_DELAY_CELL) -load_pins $pin \
      -buffer_name eco_delay_$delayed -net_name eco_delay_net_$delayed
    incr delayed
  }
  utl::info FLW 955 "$delayed delay cells ahead of flat timing's hold pins"
}

# only new and resized cells move
# The tree step holds its cells FIRM, and a clock cell resized above kept
# that status, so legalization left 29 of them overlapping their neighbours
# (top_eco_3). Resized cells are released for the move and held again after.
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    lappend changed $inst
    puts $changes "added   $name [[$inst getMaster] getName]"
  } elseif { [dict get $before $name] != [[$inst getMaster] getName] } {
    lappend changed $inst
    puts $changes "resized $name [dict get $before $name] -> [[$inst getMaster] getName]"
    if { [$inst getPlacementStatus] == "FIRM" } {
      $inst setPlacementStatus PLACED
      lappend held $inst
    }
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
foreach name [dict keys $before] {
  if { [$block findInst $name] == "NULL" } {
    puts $changes "removed $name [dict get $before $name]"
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" && [dict exists $before [$inst getName]] } {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $held {
  $inst setPlacementStatus FIRM
}
utl::info FLW 950 "[llength $changed] cells added or resized"

# The nets that reach a changed cell get new guides, and every signal wire
# is routed again from its guide, in a session of its own (eco_route.tcl).
# With the old wires kept, the router broke the connectivity of untouched nets
# after its first pass (eco_top_1), and routed in this session, after global
# route's incremental rounds, its wires broke the spacing and area rules by
# the thousand at sign-off although it counted none.
global_route -end_incremental
set wires 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
utl::info FLW 952 "$wires wires removed"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
close $changes
