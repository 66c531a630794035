# The smp_clk trunk to the partitions' pins, the shift clock's branch, the
# trunks' wiring rule and the top's own registers against the partitions'.
set dbu [$block getDbUnitsPerMicron]
set trunk_cell $::env(ULTX_TRUNK_CELL)
set spacing [expr {$::env(ULTX_TRUNK_SPACING) * $dbu}]
foreach clock $::env(ULTX_PARTITION_CLOCKS) {
  if { ![dict exists $::ultx_trunk_taps $clock] } {
    build_trunk $clock
  }
}

# shift clock to the far mux
# scan_clk enters beside the core_clk mux and also feeds the smp_clk mux at
# the opposite edge, so that pin gets a repeated branch of its own.
lassign $::env(ULTX_SHIFT_BRANCH) scan_port far_mux
set scan_net [[$block findBTerm $scan_port] getNet]
set loads [$scan_net getITerms]
if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
  set scan_net [[output_iterm [[lindex $loads 0] getInst]] getNet]
}
set far_pin "NULL"
foreach iterm [$scan_net getITerms] {
  if { [string match $far_mux [[$iterm getInst] getName]] } {
    set far_pin $iterm
  }
}
if { $far_pin == "NULL" } {
  utl::error FLW 983 "$scan_port does not reach $far_mux"
}
$far_pin disconnect
lassign [inst_center [net_driver $scan_net]] from_x from_y
lassign [iterm_center $far_pin] to_x to_y
set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
set stages [expr {max(1, int(round($length / $spacing)))}]
set net $scan_net
for { set stage 0 } { $stage < $stages } { incr stage } {
  set along [expr {($stage + 0.5) / $stages}]
  set buffer [clock_buffer $trunk_cell ${scan_port}_branch_$stage [expr {$from_x + $along * ($to_x - $from_x)}] \
                [expr {$from_y + $along * ($to_y - $from_y)}] $net]
  lappend ::ultx_trunk_nets $net
  set net [[output_iterm $buffer] getNet]
}
$far_pin connect $net
lappend ::ultx_trunk_nets $net
utl::info FLW 984 "$scan_port: branch of $stages stages over [format %.0f [expr {$length / $dbu}]] um to $far_mux"

# double width and spacing on the trunk's upper layers
create_ndr -name ultx_trunk -width $::env(ULTX_TRUNK_NDR_WIDTH) -spacing $::env(ULTX_TRUNK_NDR_SPACING)
foreach net [lsort -unique $::ultx_trunk_nets] {
  assign_ndr -ndr ultx_trunk -net [$net getName]
}

# top registers level with the partitions' registers
# The partition's view gives the mean latency of its registers behind its
# pin, so the top's own tree is delayed at its root until its registers'
# mean arrival meets the partitions' pins plus that latency, plus
# ULTX_LEVEL_ALLOWANCE, the routed layout's lag behind this step's estimate
# (flow/ultx_top/config.mk).
proc trim_root { tree registers target } {
  set best {}
  foreach name $::env(ULTX_ROOT_CELLS) {
    $tree swapMaster [[ord::get_db] findMaster $name]
    estimate_parasitics -placement
    set mean [mean [timed_arrivals $registers]]
    if { $best == {} || abs($mean - $target) < abs([lindex $best 1] - $target) } {
      set best [list $name $mean]
    }
  }
  return $best
}

source $::env(ULTX_PARTITION_LATENCY)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_master [[ord::get_db] findMaster $::env(ULTX_DELAY_CELL)]
foreach clock $::env(ULTX_LEVEL_CLOCKS) {
  set pins {}
  foreach record $::ultx_partition_pins {
    lassign $record inst_name pin_name pin_clock
    if { $pin_clock == $clock } {
      lappend pins $inst_name/$pin_name
    }
  }
  set partition [mean [timed_arrivals $pins]]
  set target [expr {$partition + [dict get $partition_latency $clock] + $::env(ULTX_LEVEL_ALLOWANCE)}]
  set registers {}
  foreach inst [$block getInsts] {
    if { [is_register $inst] && [lindex [clock_depth [$inst findITerm CLK]] 1] == [dict get $::ultx_partition_roots $clock] } {
      lappend registers [$inst getName]/CLK
    }
  }
  set tree [$block findInst ${clock}_tree]
  set stages 0
  while { [set own [mean [timed_arrivals $registers]]] < $target - $::env(ULTX_DELAY_STEP) / 2.0 && $stages < 40 } {
    lassign [inst_center $tree] x y
    set delay [clock_buffer $::env(ULTX_DELAY_CELL) ${clock}_level_$stages $x $y [[input_iterm $tree] getNet]]
    [input_iterm $tree] disconnect
    [input_iterm $tree] connect [[output_iterm $delay] getNet]
    estimate_parasitics -placement
    incr stages
  }
  # root trim
  # A delay stage moves the registers by about 25 ps. Then the tree's root
  # cell takes the size, of ULTX_ROOT_CELLS, that brings their mean nearest
  # the aim. Every one of them hangs behind it, so the tree moves as one and
  # the balance below it is kept (each size moved all 4,057 registers by the
  # same amount on the placed top of make_signoff_7). The loop above judges a
  # stage with the root's present size, and the trim spans less than a stage,
  # so the last stage is also sized, of ULTX_LEVEL_CELLS, and left out if
  # that comes nearer: in make_signoff_12 the loop's last stage left the
  # registers 11.6 ps after their aim with the fastest root.
  set best [concat [trim_root $tree $registers $target] [list $::env(ULTX_DELAY_CELL)]]
  if { $stages > 0 } {
    set last [$block findInst ${clock}_level_[expr {$stages - 1}]]
    foreach name $::env(ULTX_LEVEL_CELLS) {
      $last swapMaster [[ord::get_db] findMaster $name]
      set trial [trim_root $tree $registers $target]
      if { abs([lindex $trial 1] - $target) < abs([lindex $best 1] - $target) } {
        set best [concat $trial [list $name]]
      }
    }
    $last swapMaster [[ord::get_db] findMaster [lindex $best 2]]
    set below [[output_iterm $last] getNet]
    [input_iterm $tree] disconnect
    [input_iterm $tree] connect [[input_iterm $last] getNet]
    set trial [trim_root $tree $registers $target]
    if { abs([lindex $trial 1] - $target) < abs([lindex $best 1] - $target) } {
      odb::dbInst_destroy $last
      odb::dbNet_destroy $below
      incr stages -1
      set best [concat $trial [list {}]]
    } else {
      [input_iterm $tree] disconnect
      [input_iterm $tree] connect $below
    }
  }
  $tree swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  estimate_parasitics -placement
  set own [mean [timed_arrivals $registers]]
  utl::info FLW 982 [format "%s: partition pins at %.1f ps, their registers at %.1f, top registers at %.1f\
    behind %d delay stages and a root %s" $clock $partition $target $own $stages [lindex $best 0]]
}
