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

proc finish { } {
  global failures level
  puts "$level [expr {$failures ? "SPARES FAIL" : "SPARES PASS"}]"
  exit [expr {$failures ? 1 : 0}]
}

# a plain assignment in config.mk, without make's expansion
proc setting { name } {
  set source [open $::env(ULTX_CONFIG)]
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

set level $::env(ULTX_LEVEL)
if { ![file isfile $::env(ULTX_CONFIG)] } {
  result settings 0 "there is no $::env(ULTX_CONFIG)"
  finish
}

proc open_block { path } {
  if { ![file isfile $path] } {
    result read 0 "there is no $path"
    finish
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if { $chip == "NULL" || [$chip getBlock] == "NULL" } {
    result read 0 "$path holds no design"
    finish
  }
  return [$chip getBlock]
}

proc spares_of { block } {
  set spares {}
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] } {
      set box [$inst getBBox]
      dict set spares [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] \
        [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]]
    }
  }
  return $spares
}

set reference_path $::env(ULTX_SPARE_REFERENCE)
set later_path $::env(ULTX_ODB)
set reference [open_block $reference_path]
set later [open_block $later_path]
set dbu [$later getDbUnitsPerMicron]
set before [spares_of $reference]
set after [spares_of $later]
result count [expr {[dict size $before] > 0}] \
  "[dict size $before] spare cells in $reference_path, [dict size $after] in $later_path"

# master, place and orientation as in the floorplan, fixed and kept from repair
set moved {}
set swapped {}
set loose {}
set missing {}
dict for {name record} $before {
  if { ![dict exists $after $name] } {
    lappend missing $name
    continue
  }
  lassign $record master x y orient
  lassign [dict get $after $name] later_master later_x later_y later_orient status kept
  if { $later_master ne $master } {
    lappend swapped "$name $master -> $later_master"
  }
  if { $later_x != $x || $later_y != $y || $later_orient ne $orient } {
    lappend moved [format "%s (%.3f %.3f) %s -> (%.3f %.3f) %s" $name [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] $orient [expr {$later_x / double($dbu)}] [expr {$later_y / double($dbu)}] \
      $later_orient]
  }
  if { $status ni {FIRM LOCKED} || !$kept } {
    lappend loose "$name $status"
  }
}
set added [lmap name [dict keys $after] {expr {[dict exists $before $name] ? [continue] : $name}}]
result cells [expr {[llength $missing] == 0 && [llength $added] == 0}] \
  "[llength $missing] spare cells gone ([join [lrange $missing 0 4] {, }]),\
  [llength $added] new ([join [lrange $added 0 4] {, }])"
result masters [expr {[llength $swapped] == 0}] \
  "[llength $swapped] spare cells with another master ([join [lrange $swapped 0 4] {, }])"
result places [expr {[llength $moved] == 0}] \
  "[llength $moved] spare cells moved ([join [lrange $moved 0 4] {, }])"
result fixed [expr {[llength $loose] == 0}] \
  "[llength $loose] spare cells not fixed or not kept from repair ([join [lrange $loose 0 4] {, }])"

# Lane columns: the lane step places the lane ports' cells by location after
# the tree, in columns inside their region, and the legalizer would move
# them off a fixed cell. No spare may touch the region or the box of those
# cells.
set region_name [setting ULTX_SPARE_LANE_REGION]
if { $region_name eq "" } {
  puts "N/A lanes: $level has no lane region (ULTX_SPARE_LANE_REGION)"
  finish
}
set region [$later findRegion $region_name]
if { $region == "NULL" } {
  result lanes 0 "$later_path has no region $region_name"
  finish
}
set boxes {}
foreach box [$region getBoundaries] {
  lappend boxes [list region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set group [$later findGroup $region_name]
set columns {}
if { $group != "NULL" } {
  foreach inst [$group getInsts] {
    if { [$inst isPlaced] && [[$inst getMaster] getType] eq "CORE" } {
      set box [$inst getBBox]
      set name [$inst getName]
      if { ![regexp {^(u_lane_port[0-9]+)} $name -> lane] } {
        set lane other
      }
      if { [dict exists $columns $lane] } {
        lassign [dict get $columns $lane] x0 y0 x1 y1
        dict set columns $lane [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      } else {
        dict set columns $lane [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
dict for {lane box} $columns {
  lappend boxes [list $lane {*}$box]
}
set overlaps {}
foreach inst [$later getInsts] {
  if { ![string match spare_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  foreach item $boxes {
    lassign $item what x0 y0 x1 y1
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      lappend overlaps "[$inst getName] on $what"
    }
  }
}
result lanes [expr {[llength $overlaps] == 0}] \
  "[llength $overlaps] spare cells on region $region_name or its [dict size $columns] lane cell boxes\
  ([join [lrange $overlaps 0 4] {, }])"
finish
