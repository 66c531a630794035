# the tree is routed on M5 and above, whose resistance is well under the
# platform's clock estimate, so the builder sizes it with M5's values
set_wire_rc -clock -layer M5

# memory clock pins off the tree
# The builder puts macros on a tree of their own, clocked well apart from the
# registers that talk to them. Their pins are joined to the register tree after
# it is built.
set ::ultx_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![string match $::env(ULTX_LATE_CLOCK_MACROS) [$master getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![string match *clk [[$iterm getMTerm] getName]] } {
      continue
    }
    lappend ::ultx_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 930 "[llength $::ultx_macro_clock_pins] memory clock pins held off the tree"


# partition clock pins off the tree
# Each partition brings its own tree, so its pins are fed by branches of their
# own after the top's tree is built, and the top's registers are delayed to match.
set ::ultx_partition_clock_pins {}
if { [info exists ::env(ULTX_PARTITION_MASTER)] } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] != $::env(ULTX_PARTITION_MASTER) } {
      continue
    }
    foreach pin $::env(ULTX_PARTITION_CLOCKS) {
      set iterm [$inst findITerm $pin]
      lappend ::ultx_partition_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 938 "[llength $::ultx_partition_clock_pins] partition clock pins held off the tree"
}

# clock muxes beside their pins
# A clock pin that feeds a single gate (the scan clock mux) gets that gate next
# to it, so that the pin drives a short wire and the tree starts at the edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if { ![info exists ::env(ULTX_CLOCK_PORTS)] ||
       [lsearch -exact $::env(ULTX_CLOCK_PORTS) [$bterm getName]] < 0 } {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if { [llength $loads] != 1 } {
    continue
  }
  set gate [[lindex $loads 0] getInst]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 3000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 3000)}]
  $gate setLocation $x $y
  utl::info FLW 944 "[$gate getName] moved beside [$bterm getName]"
}
