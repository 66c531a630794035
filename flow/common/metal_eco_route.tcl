source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_grt.odb 6_0_eco.sdc

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_0_metal_eco.txt a]
set touched_file [open $::env(OBJECTS_DIR)/6_0_touched_nets.txt]
set touched [lsearch -all -inline -not -exact [split [read $touched_file] "\n"] ""]
close $touched_file

# The released database keeps the guides of every net, and the router
# routes every net that has guides, so the nets that kept their wires lose
# theirs. Only the nets that the edits touched are routed.
set release [odb::dbDatabase_create]
odb::read_db $release $::env(RESULTS_DIR)/6_0_release.odb
set released_block [[$release getChip] getBlock]
set tech [[ord::get_db] getTech]
set held 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    $net clearGuides
    incr held
  }
}
puts $report "$held nets keep their wires, [llength $touched] touched by the edits are routed"

proc restore_guides { net } {
  set old [$::released_block findNet [$net getName]]
  if { $old == "NULL" } {
    return
  }
  foreach guide [$old getGuides] {
    set via [$guide getViaLayer]
    if { $via != "NULL" } {
      set via [$::tech findLayer [$via getName]]
    }
    odb::dbGuide_create $net [$::tech findLayer [[$guide getLayer] getName]] $via [$guide getBox] \
      [$guide isCongested]
  }
}

set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# a net by its name, or by the name of one of its pins (INSTANCE/PIN)
proc named_net { word } {
  set net [$::block findNet $word]
  if { $net == "NULL" && [set inst [$::block findInst [file dirname $word]]] != "NULL" &&
       [set iterm [$inst findITerm [file tail $word]]] != "NULL" } {
    set net [$iterm getNet]
  }
  if { $net == "NULL" || [$net isSpecial] } {
    return "NULL"
  }
  return $net
}

# Nets that keep their released wires have no guides, so the router can't
# move them, and a violation between such a wire and a new route stays. The
# held nets that the router's report names beside each violation lose their
# wires and get their released guides back, and the route runs again, as it
# does for the net of a pin that it finds no access to (DRT-1231).
set drc_report $::env(REPORTS_DIR)/6_0_metal_eco_drc.rpt
set tries $::env(ULTX_METAL_ECO_ROUTE_TRIES)
set freed {}
for { set try 1 } { 1 } { incr try } {
  file delete $drc_report
  set stopped [catch { detailed_route -output_drc $drc_report -verbose 1 {*}$route_args } message]
  if { $stopped && ![string match *DRT-1231* $message] } {
    error $message
  }

  set nets {}
  if { $stopped } {
    set cause DRT-1231
    foreach word [regexp -all -inline {[^\s'"`,;()]+} $message] {
      set net [named_net $word]
      if { $net != "NULL" } {
        dict set nets [$net getName] $net
      }
    }
    if { ![dict size $nets] } {
      error "no net named in: $message"
    }
  } else {
    set violations 0
    if { [file exists $drc_report] } {
      set file [open $drc_report]
      foreach line [split [read $file] "\n"] {
        if { [string match "*violation type:*" $line] } {
          incr violations
        }
        if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } {
          continue
        }
        foreach source [regexp -all -inline {\S+} $sources] {
          if { ![regexp {^(net|iterm):(.+)$} $source -> kind name] } {
            continue
          }
          set net [named_net $name]
          if { $net != "NULL" && [lsearch -exact $touched [$net getName]] < 0 &&
               [lsearch -exact $freed [$net getName]] < 0 } {
            dict set nets [$net getName] $net
          }
        }
      }
      close $file
    }
    set cause "$violations violations"
    puts $report "route try $try: $violations violations, [dict size $nets] held nets beside them"
    if { ![dict size $nets] } {
      break
    }
  }

  if { $try >= $tries } {
    if { $stopped } {
      error $message
    }
    puts $report "route tries used up, the violations stand"
    break
  }
  dict for {name net} $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    restore_guides $net
    lappend freed $name
    puts $report "route try $try: $cause, wire of $name removed"
  }
  flush $report
}

# every wire against the released database
# a wire as its decoded paths, points, vias and rectangles
proc wire_shape { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shape {}
  while { [set code [$decoder next]] != 12 } {
    switch -- $code {
      0 - 1 - 2 - 3 { lappend shape $code [[$decoder getLayer] getName] [$decoder getWireType] }
      4 { lappend shape $code [$decoder getPoint] }
      5 { lappend shape $code [$decoder getPoint_ext] }
      6 { lappend shape $code [[$decoder getVia] getName] }
      7 { lappend shape $code [[$decoder getTechVia] getName] }
      8 {
        # the Tcl binding gives a patch's offsets through pointer arguments
        # only, so a patch counts by its place in the wire
        lappend shape $code
      }
      default { lappend shape $code }
    }
  }
  return $shape
}
set rerouted {}
set open {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  set before [$released_block findNet $name]
  set old [expr {$before == "NULL" ? "" : [wire_shape $before]}]
  set new [wire_shape $net]
  if { $old ne $new } {
    lappend rerouted $name
  }
  if { $new eq "" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend open $name
  }
}
foreach name [lsort $rerouted] {
  puts $report "rerouted net $name[expr {[lsearch -exact $touched $name] < 0 ? " (no edit touched it)" : ""}]"
}
puts $report "[llength $rerouted] nets rerouted, [llength $touched] touched by the edits, [llength $freed] freed after DRT-1231 or a violation"
if { [llength $open] } {
  puts $report "unrouted: [join $open {, }]"
  close $report
  utl::error FLW 984 "[llength $open] nets with pins have no wire"
}

# no cell moved against the released database
set moved 0
foreach inst [$block getInsts] {
  set old [$released_block findInst [$inst getName]]
  if { $old == "NULL" || [[$old getMaster] getName] ne [[$inst getMaster] getName] ||
       [$old getLocation] ne [$inst getLocation] || [$old getOrient] ne [$inst getOrient] } {
    puts $report "cell [$inst getName] differs from the released database"
    incr moved
  }
}
if { $moved || [llength [$block getInsts]] != [llength [$released_block getInsts]] } {
  close $report
  utl::error FLW 985 "$moved cells differ from the released database"
}
puts $report "[llength [$block getInsts]] cells, each where the released database has it"
close $report

check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
