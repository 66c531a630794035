source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
source [file join [file dirname [info script]] cts_procs.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/6_0_metal_eco.txt w]

proc note { text } {
  puts $::report $text
  flush $::report
  utl::info FLW 980 $text
}

proc stop { line text } {
  puts $::report "error at line $line: $text"
  close $::report
  utl::error FLW 981 "$::env(ULTX_ECO_CHANGES) line $line: $text"
}

proc family { master } {
  if { [regexp {^(.*?)x(p?[0-9]+(p[0-9]+)?f?(DC)?)_ASAP7_75t_(L|R|SL)$} $master -> base] } {
    return $base
  }
  return $master
}

proc is_supply { iterm } {
  return [expr {[lsearch -exact {POWER GROUND} [[$iterm getMTerm] getSigType]] >= 0}]
}

proc is_spare_tie { net } {
  if { $net == "NULL" } {
    return 0
  }
  set driver [net_driver $net]
  return [expr {$driver != "NULL" && [string match spare_* [$driver getName]] &&
                [string match TIELO* [[$driver getMaster] getName]]}]
}

# A spare is free while its inputs sit on a group's tie net and its outputs
# drive nothing. A spare flop's clock is on the tree from the start, so it
# does not count. The constraints leave untimed exactly the spares that pass
# this test.
proc is_free_spare { inst } {
  if { [string match TIE* [[$inst getMaster] getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [is_supply $iterm] || ([is_register $inst] && [[$iterm getMTerm] getSigType] eq "CLOCK") } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] } {
      if { $net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        return 0
      }
    } elseif { ![is_spare_tie $net] } {
      return 0
    }
  }
  return 1
}

proc distance { first second } {
  lassign $first x0 y0
  lassign $second x1 y1
  return [expr {(abs($x0 - $x1) + abs($y0 - $y1)) / double($::dbu)}]
}

proc place_text { inst } {
  lassign [inst_center $inst] x y
  return [format "%.3f %.3f" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# An instance goes by the name that the change gave a spare, by its own
# name, or by a pattern that matches it alone (u_regs/u_revision_bit0/*).
proc find_instance { line name } {
  if { [dict exists $::aliases $name] } {
    return [dict get $::aliases $name]
  }
  set inst [$::block findInst $name]
  if { $inst != "NULL" } {
    return $inst
  }
  if { [string first * $name] < 0 } {
    stop $line "no instance $name"
  }
  if { ![info exists ::instance_names] } {
    set ::instance_names [lmap inst [$::block getInsts] {$inst getName}]
  }
  set matches [lsearch -all -inline -glob $::instance_names $name]
  if { [llength $matches] != 1 } {
    stop $line "$name matches [llength $matches] instances"
  }
  return [$::block findInst [lindex $matches 0]]
}

proc find_pin { line name } {
  set inst [find_instance $line [file dirname $name]]
  set iterm [$inst findITerm [file tail $name]]
  if { $iterm == "NULL" } {
    stop $line "[$inst getName] has no pin [file tail $name]"
  }
  return $iterm
}

proc touch { net } {
  if { $net != "NULL" && ![$net isSpecial] } {
    dict set ::touched [$net getName] $net
  }
}

# Spares and their nets are dont_touch, to keep them from repair, and the
# database refuses to connect their pins. The mark is lifted for the edit and
# put back.
proc unmarked { objects body } {
  set marked {}
  foreach object $objects {
    if { $object != "NULL" && [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  uplevel 1 $body
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

proc move_pin { iterm net } {
  set old [$iterm getNet]
  touch $old
  unmarked [list [$iterm getInst] $old $net] {
    if { $old != "NULL" } {
      $iterm disconnect
    }
    $iterm connect $net
  }
  touch $net
}

# Leaf buffers of the gated branches of a clock: a buffer that drives a
# register's clock pin and has a clock gate above it.
proc gated_leaves { clock } {
  set leaves {}
  set pending [list [list [clock_root_net $clock] 0]]
  set seen {}
  while { [llength $pending] } {
    set pending [lassign $pending item]
    lassign $item net gated
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [string match spare_* [$inst getName]] } {
        continue
      }
      if { [is_register $inst] } {
        if { $gated && $driver != "NULL" && [string match BUF* [[$driver getMaster] getName]] } {
          dict set leaves [$driver getName] $driver
        }
      } elseif { [is_clock_buffer $inst] && [output_iterm $inst] != "NULL" &&
                 [[output_iterm $inst] getNet] != "NULL" } {
        lappend pending [list [[output_iterm $inst] getNet] [expr {$gated || [is_clock_gate $inst]}]]
      }
    }
  }
  return [dict values $leaves]
}

# every cell's place, to prove at the end that none moved
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set spares [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]
note "[llength $spares] spare cells in [$block getName]"

# edits
# Global route follows every net whose pins change from here on, and gives
# only those new guides.
global_route -start_incremental

set aliases {}
set used {}
set touched {}
set changes [open $::env(ULTX_ECO_CHANGES)]
set number 0
set level ""
while { [gets $changes text] >= 0 } {
  incr number
  set text [string trim [lindex [split $text "#"] 0]]
  if { $text eq "" } {
    continue
  }
  set words [regexp -all -inline {\S+} $text]
  set rest [lassign $words statement]
  switch -- $statement {
    level {
      set level [lindex $rest 0]
      if { $level ne [$block getName] } {
        stop $number "the change is for $level, the database holds [$block getName]"
      }
    }
    use {
      lassign $rest alias kind near reference clock
      if { !([llength $rest] == 4 || ([llength $rest] == 5 && $reference eq "leaf")) || $near ne "near" } {
        stop $number "expected: use NAME KIND near INSTANCE, or use NAME KIND near leaf CLOCK"
      }
      if { [dict exists $aliases $alias] } {
        stop $number "$alias is already in use"
      }
      if { $reference eq "leaf" } {
        set targets [lmap leaf [gated_leaves $clock] {inst_center $leaf}]
        set reference "a gated leaf of $clock"
        if { ![llength $targets] } {
          stop $number "$clock has no gated branch"
        }
      } else {
        set targets [list [inst_center [find_instance $number $reference]]]
      }
      set best "NULL"
      set best_distance inf
      foreach name $spares {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if { [dict exists $used $name] || ([family $master] ne $kind && ![string match $kind $master]) ||
             ![is_free_spare $inst] } {
          continue
        }
        foreach target $targets {
          set away [distance $target [inst_center $inst]]
          if { $away < $best_distance } {
            set best $inst
            set best_distance $away
          }
        }
      }
      if { $best == "NULL" } {
        stop $number "no free spare of kind $kind"
      }
      dict set aliases $alias $best
      dict set used [$best getName] 1
      note [format "line %d: %s is %s (%s) at %s, %.2f um from %s" $number $alias [$best getName] \
              [[$best getMaster] getName] [place_text $best] $best_distance $reference]
    }
    connect {
      lassign $rest pin how name
      if { [llength $rest] != 3 } {
        stop $number "expected: connect PIN pin|net|new|leaf NAME"
      }
      set iterm [find_pin $number $pin]
      set before [$iterm getNet]
      switch -- $how {
        pin {
          set net [[find_pin $number $name] getNet]
          if { $net == "NULL" } {
            stop $number "$name is on no net"
          }
        }
        net {
          set net [$block findNet $name]
          if { $net == "NULL" } {
            stop $number "no net $name"
          }
        }
        new {
          if { [$block findNet $name] != "NULL" } {
            stop $number "net $name already exists"
          }
          set net [odb::dbNet_create $block $name]
        }
        leaf {
          set inst [$iterm getInst]
          set best "NULL"
          set best_distance inf
          foreach leaf [gated_leaves $name] {
            set away [distance [inst_center $inst] [inst_center $leaf]]
            if { $away < $best_distance } {
              set best $leaf
              set best_distance $away
            }
          }
          if { $best == "NULL" } {
            stop $number "$name has no gated branch"
          }
          set net [[output_iterm $best] getNet]
          note [format "line %d: nearest gated leaf of %s is %s at %s, %.2f um away" $number $name \
                  [$best getName] [place_text $best] $best_distance]
        }
        default {
          stop $number "connect takes pin, net, new or leaf, not $how"
        }
      }
      move_pin $iterm $net
      note "line $number: [pin_name $iterm] from [expr {$before == "NULL" ? "no net" : [$before getName]}]\
        to [$net getName]"
    }
    disconnect {
      if { [llength $rest] != 1 } {
        stop $number "expected: disconnect PIN"
      }
      set iterm [find_pin $number [lindex $rest 0]]
      set before [$iterm getNet]
      if { $before == "NULL" } {
        stop $number "[pin_name $iterm] is on no net"
      }
      touch $before
      unmarked [list [$iterm getInst] $before] {
        $iterm disconnect
      }
      note "line $number: [pin_name $iterm] off [$before getName]"
    }
    move {
      # every load of the first pin's net goes to the second pin's net
      if { [llength $rest] != 2 } {
        stop $number "expected: move PIN PIN"
      }
      lassign $rest from to
      set source [[find_pin $number $from] getNet]
      set target [[find_pin $number $to] getNet]
      if { $source == "NULL" || $target == "NULL" } {
        stop $number "both pins need a net"
      }
      set loads {}
      foreach iterm [$source getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
      if { [llength [$source getBTerms]] } {
        stop $number "[$source getName] reaches a port, which a metal change can't move"
      }
      if { ![llength $loads] } {
        stop $number "[$source getName] has no loads"
      }
      foreach iterm $loads {
        move_pin $iterm $target
      }
      note "line $number: [llength $loads] loads from [$source getName] to [$target getName]:\
        [join [lmap iterm $loads {pin_name $iterm}] {, }]"
    }
    default {
      stop $number "unknown statement $statement"
    }
  }
}
close $changes
if { $level eq "" } {
  stop $number "the change names no level"
}

# the wires of every touched net go, and global route gives them new guides
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  note "touched net $name"
}
global_route -end_incremental

foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $places $name] } {
    utl::error FLW 982 "$name was added"
  }
  if { [dict get $places $name] != [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    utl::error FLW 983 "$name was moved or resized"
  }
}
note "[dict size $touched] nets touched, no cell added, moved or resized"

# The released SDC lists every spare that was free when the tree step read
# the constraints. A spare that is in use now is timed from here on.
foreach name $spares {
  set inst [$block findInst $name]
  if { ![string match TIE* [[$inst getMaster] getName]] && ![is_free_spare $inst] } {
    unset_disable_timing [get_cells $name]
    note "$name is in use and timed"
  }
}
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco.sdc
close $report

set touched_file [open $::env(OBJECTS_DIR)/6_0_touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
