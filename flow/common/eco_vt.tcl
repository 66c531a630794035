# threshold-voltage swaps on the rerouted database (sourced at the end of
# eco_route.tcl, with its wires extracted by eco_timing.tcl)
# The ECO session times the wires routed before it, and the reroute that
# follows it moves the clock (the registers behind one tapped gate by 67 ps
# in make_signoff_16). Here the rerouted wires are timed as the final stage
# times them, and cells are swapped between the LVT and RVT versions of one
# cell, which share outline, pins and obstructions but for the threshold
# implant, so that no wire changes: first the top's core_clk tree, each cell
# from the root down, where the swap brings the registers below it nearer
# the ECO session's aim and leaves them within the span of the top's
# registers before the swaps; then cells on the data paths short of setup
# (RVT to LVT) or of hold (LVT to RVT), where the other check keeps its
# margin through the cell.
source [file join [file dirname [info script]] cts_procs.tcl]
source [file join [file dirname [info script]] eco_tree.tcl]
set block [ord::get_db_block]
set vt_log [open $::env(REPORTS_DIR)/5_4_eco_changes.txt a]
# Margins on the final stage's own extraction, which the sign-off's agreed
# with to 0.1 ps in make_signoff_16 (-9.3 and -1.3 ps in both).
set vt_setup_margin 5
set vt_hold_margin 2
# A clock swap keeps each load of the cell within this slew, or within the
# slew it had where that was higher. The tree step aims at 45 ps
# (ULTX_BALANCE_SLEW) on wires estimated from placement; the rerouted top has
# clock loads above that behind long gate and branch wires, where a bar of
# 45 ps stopped every swap (the registers behind g_antenna[0]'s _592_ gate
# stayed 50 ps before the aim in make_signoff_17). 80 ps is a quarter of the
# library's max_transition of 320 ps, which sign-off checks.
set vt_clock_slew 80

proc vt_flavour { inst } {
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour] } {
    return $flavour
  }
  return ""
}
# the same cell in another flavour, where the session has its timing views
proc vt_twin { inst flavour } {
  set name [[$inst getMaster] getName]
  if { [vt_flavour $inst] in {"" $flavour} } {
    return ""
  }
  regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$flavour" twin
  if { [[ord::get_db] findMaster $twin] == "NULL" || [llength [get_lib_cells -quiet */$twin]] == 0 } {
    return ""
  }
  return $twin
}
proc vt_swap { inst master } {
  $inst swapMaster [[ord::get_db] findMaster $master]
}
proc output_pins { inst } {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [pin_name $iterm] : [continue]}}]
}
# worst slack through a cell's outputs, setup (max) or hold (min), in ps
proc cell_slack { inst kind } {
  set worst inf
  foreach name [output_pins $inst] {
    set slack [get_property [get_pins $name] slack_$kind]
    if { $slack ne "" && abs($slack) < 1e6 } {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
# an endpoint's slack by name, a register's pin or a port
proc point_slack { name kind } {
  set object [get_pins -quiet $name]
  if { [llength $object] == 0 } {
    set object [get_ports $name]
  }
  return [get_property $object slack_$kind]
}

# core_clk tree
set vt_clock_swaps 0
if { [info exists ::env(ULTX_ECO_CLOCK)] } {
  set clock $::env(ULTX_ECO_CLOCK)
  set root [$block findInst ${clock}_tree]
  set aim [clock_aim $clock]
  lassign [tree_below $root] sinks below depth
  size_report "$clock rerouted" $sinks $aim
  arrival_dump $::env(REPORTS_DIR)/5_4_eco_clock_rerouted.txt $sinks
  # no swap widens the range that the top's registers span now
  set arrivals [timed_arrivals $sinks]
  set floor [expr {min($aim, [tcl::mathfunc::min {*}$arrivals])}]
  set cap [expr {max($aim, [tcl::mathfunc::max {*}$arrivals])}]
  set cells [lsort -command {apply {{a b} {expr {[dict get $::depth $a] - [dict get $::depth $b]}}}} \
    [dict keys $below]]
  for { set pass 0 } { $pass < $::env(ULTX_ECO_CLOCK_PASSES) } { incr pass } {
    set stepped 0
    foreach cell $cells {
      if { [$cell isDoNotTouch] || [vt_flavour $cell] == "" } {
        continue
      }
      set pins [dict get $below $cell]
      set loads [pin_loads [[output_iterm $cell] getNet]]
      set current [[$cell getMaster] getName]
      set best [list [spread_error $pins $aim] $current]
      set slew_bar [expr {max($vt_clock_slew, [worst_slew $loads])}]
      foreach flavour {L R} {
        set twin [vt_twin $cell $flavour]
        if { $twin == "" } {
          continue
        }
        vt_swap $cell $twin
        set error [spread_error $pins $aim]
        set arrivals [timed_arrivals $pins]
        if { $error < [lindex $best 0] - 0.5 && [worst_slew $loads] <= $slew_bar &&
             [tcl::mathfunc::min {*}$arrivals] >= $floor && [tcl::mathfunc::max {*}$arrivals] <= $cap } {
          set best [list $error $twin]
        }
        vt_swap $cell $current
      }
      if { [lindex $best 1] != $current } {
        vt_swap $cell [lindex $best 1]
        puts $vt_log "vt      [$cell getName] $current -> [lindex $best 1]"
        incr stepped
      }
    }
    incr vt_clock_swaps $stepped
    size_report "$clock threshold pass $pass, $stepped cells swapped" $sinks $aim
    if { $stepped == 0 } {
      break
    }
  }
  arrival_dump $::env(REPORTS_DIR)/5_4_eco_clock_swapped.txt $sinks
}

# the cells of a path's data part, from its start to the cell before its
# endpoint's, found through the timer's own objects: the database's names
# escape the brackets of generated instances (g_antenna\[0\]), which the
# timer's names leave plain, so a lookup by name found no cell there
proc path_cells { path_end } {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst] || $inst == "NULL" } {
      set inst ""
    }
    lappend cells $inst
  }
  set last [lindex $cells end]
  set kept {}
  foreach inst [lrange $cells 0 end-1] {
    if { $inst ne "" && $inst != $last && [lsearch -exact $kept $inst] < 0 } {
      lappend kept $inst
    }
  }
  return $kept
}

# After the swaps above, the session's incremental timing read -658 ps of
# setup where the same database, timed afresh, read +9.8 ps
# (make_signoff_17); the cause inside the timer was not found. The
# extraction is read again, which times every net afresh, before each round
# of data swaps and before the last report.
proc fresh_timing { } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::spef
  }
}

# setup: RVT to LVT on the paths short of the margin, worst first, while
# no path through the cell falls short of hold (or further short)
# hold: LVT to RVT likewise, against setup
proc vt_repair { kind } {
  global vt_setup_margin vt_hold_margin vt_log
  if { $kind == "max" } {
    lassign [list $vt_setup_margin L min $vt_hold_margin setup] margin flavour other other_margin label
  } else {
    lassign [list $vt_hold_margin R max $vt_setup_margin hold] margin flavour other other_margin label
  }
  set swaps 0
  for { set round 0 } { $round < 4 } { incr round } {
    fresh_timing
    # the paths are read whole first, since a swap leaves them stale
    set ends [lmap path_end [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 1000 \
                               -endpoint_path_count 1 -sort_by_slack] {
      list [get_full_name [get_property $path_end endpoint]] [path_cells $path_end]
    }]
    set stepped 0
    foreach end $ends {
      lassign $end endpoint cells
      foreach inst $cells {
        if { [$inst isDoNotTouch] } {
          continue
        }
        set twin [vt_twin $inst $flavour]
        if { $twin == "" } {
          continue
        }
        set end_before [point_slack $endpoint $kind]
        set other_before [cell_slack $inst $other]
        set current [[$inst getMaster] getName]
        vt_swap $inst $twin
        set end_after [point_slack $endpoint $kind]
        if { $end_after > $end_before && [cell_slack $inst $other] >= min($other_margin, $other_before) } {
          puts $vt_log "vt      [$inst getName] $current -> $twin ($label, $endpoint)"
          incr stepped
          if { $end_after >= $margin } {
            break
          }
        } else {
          vt_swap $inst $current
        }
      }
    }
    utl::info FLW 965 "$label round $round: [llength $ends] endpoints below $margin ps, $stepped cells swapped"
    incr swaps $stepped
    if { $stepped == 0 } {
      break
    }
  }
  return $swaps
}
set vt_setup_swaps [vt_repair max]
set vt_hold_swaps [vt_repair min]
utl::info FLW 966 "$vt_clock_swaps clock cells, $vt_setup_swaps setup and $vt_hold_swaps hold cells swapped"
fresh_timing
record_slack $vt_log "after threshold swaps"

# The swaps are written into the routed database as eco_route.tcl wrote it,
# ahead of the extraction: extract_parasitics drops the router's patches
# from the wires it extracts, and this session's database, written after it,
# held 4 RECT patches where the channel's holds 88,691, and its GDS missed 5
# wire ends of the database in sign-off's LVS (make_signoff_18). Only the
# masters differ between the two databases.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/5_4_eco.odb
set routed_block [[$routed getChip] getBlock]
set written 0
foreach inst [$block getInsts] {
  set twin [$routed_block findInst [$inst getName]]
  if { $twin == "NULL" } {
    utl::error FLW 905 "[$inst getName] is not in the routed database"
  }
  set master [[$inst getMaster] getName]
  if { [[$twin getMaster] getName] != $master } {
    $twin swapMaster [$routed findMaster $master]
    incr written
  }
}
# a cell swapped twice may be back on its first master, so fewer may differ
if { $written > $vt_clock_swaps + $vt_setup_swaps + $vt_hold_swaps } {
  utl::error FLW 906 "$written masters differ from the routed database, against [expr {$vt_clock_swaps + $vt_setup_swaps + $vt_hold_swaps}] swaps"
}
odb::write_db $routed $::env(RESULTS_DIR)/5_4_eco.odb
utl::info FLW 907 "$written swaps written into the routed database"
puts $vt_log "$written swaps written into the routed database"
close $vt_log
