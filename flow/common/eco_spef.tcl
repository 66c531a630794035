# extraction of the ECO session, read again after changes of pins
# (sourced by eco_clock.tcl; $::spef is the routed database's extraction)
# The session loses the extracted network of a net whose pins change, and
# then times it without wire: four gates moved to another net made the
# registers below their old net look 23 ps earlier than they were routed
# (make_signoff_14). The extraction is read again after every change of
# pins, which restores every net whose route stays. A net that a gate leaves
# keeps the wire to the gate's old pin there, so its registers read late (by
# 10 ps in top_eco_4). A tap's own net is new and has no route: it is given
# a wire from the tap's output to the gate's clock pin, a single resistor
# with half the wire's capacitance at each end, as long as the pins'
# Manhattan distance, so that a far tap is not judged as if the gate sat
# beside it (top_eco_4 left those wires out).
set spef_file [open $::spef]
set spef_text [read $spef_file]
close $spef_file
set spef_body [string first "\n*D_NET " $spef_text]
set spef_map_at [string first "\n*NAME_MAP" $spef_text]
if { $spef_body < 0 || $spef_map_at < 0 || $spef_map_at > $spef_body } {
  utl::error FLW 958 "$::spef: no name map ahead of the nets"
}
# the name map runs to the ports or to the first net
set spef_map_end [string first "\n*PORTS" $spef_text $spef_map_at]
if { $spef_map_end < 0 || $spef_map_end > $spef_body } {
  set spef_map_end $spef_body
}
incr spef_map_end
set spef_index {}
set spef_last 0
foreach {- index name} [regexp -all -inline -line {^\*([0-9]+) (\S+)$} \
                          [string range $spef_text $spef_map_at $spef_map_end]] {
  dict set spef_index [string map {\\ {}} $name] $index
  set spef_last [expr {max($spef_last, $index)}]
}
if { $spef_last == 0 } {
  utl::error FLW 958 "$::spef: an empty name map"
}
if { ![regexp -line {^\*C_UNIT +([0-9.]+) +(PF|FF)$} $spef_text -> c_scale c_unit] ||
     ![regexp -line {^\*R_UNIT +([0-9.]+) +(OHM|KOHM)$} $spef_text -> r_scale r_unit] } {
  utl::error FLW 959 "$::spef: no capacitance or resistance unit in the header"
}
# per um: the platform's M5 figures (setRC.tcl), whose resistance lies
# between M7's and the platform's estimate for clock wires
set tap_ohm_per_um 19.3
set tap_ff_per_um 0.172
set ::eco_taps {}
# names are matched without their escapes, which the database's names
# carry too (g_antenna\[0\])
proc spef_name { name } {
  global spef_index
  set name [string map {\\ {}} $name]
  if { ![dict exists $spef_index $name] } {
    utl::error FLW 960 "$name is not in the extraction's name map"
  }
  return "*[dict get $spef_index $name]"
}
proc tap_nets { } {
  global spef_last tap_ohm_per_um tap_ff_per_um c_scale c_unit r_scale r_unit
  set block [ord::get_db_block]
  set map ""
  set nets ""
  set next $spef_last
  foreach tap_name [lsort [dict keys $::eco_taps]] {
    set tap [$block findInst $tap_name]
    if { $tap == "NULL" } {
      continue
    }
    set out [output_iterm $tap]
    set net [$out getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    # a tap being weighed against another has no load for the while
    if { [llength $loads] == 0 } {
      continue
    }
    if { [llength $loads] != 1 } {
      utl::error FLW 961 "tap [$tap getName] has [llength $loads] loads, not one"
    }
    set load [lindex $loads 0]
    lassign [iterm_center $out] x0 y0
    lassign [iterm_center $load] x1 y1
    set um [expr {(abs($x0 - $x1) + abs($y0 - $y1)) / double([$block getDbUnitsPerMicron])}]
    set cap [expr {$um * $tap_ff_per_um / ($c_unit == "PF" ? 1000.0 : 1.0) / $c_scale}]
    set res [expr {$um * $tap_ohm_per_um / ($r_unit == "KOHM" ? 1000.0 : 1.0) / $r_scale}]
    set tap_index [incr next]
    set net_index [incr next]
    append map "*$tap_index [$tap getName]\n*$net_index [$net getName]\n"
    set load_name "[spef_name [[$load getInst] getName]]:[[$load getMTerm] getName]"
    set out_name "*$tap_index:[[$out getMTerm] getName]"
    append nets "\n*D_NET *$net_index [format %g $cap]\n*CONN\n*I $out_name O\n*I $load_name I\n" \
      "*CAP\n1 $out_name [format %g [expr {$cap / 2}]]\n2 $load_name [format %g [expr {$cap / 2}]]\n" \
      "*RES\n1 $out_name $load_name [format %g $res]\n*END\n"
  }
  return [list $map $nets]
}
proc reannotate { } {
  global spef_text spef_map_end
  lassign [tap_nets] map nets
  set path $::env(OBJECTS_DIR)/5_4_eco_taps.spef
  set out [open $path w]
  puts -nonewline $out [string range $spef_text 0 [expr {$spef_map_end - 1}]]
  puts -nonewline $out $map
  puts -nonewline $out [string range $spef_text $spef_map_end end]
  puts -nonewline $out $nets
  close $out
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $path
  }
}
