# WIRE RC OF THE PLACEMENT ESTIMATE, CALIBRATED ON THE ROUTED DATABASE
# A repair round times the nets that it changes with placement estimates and
# every other net with extracted parasitics. On run I after its second round
# the extracted wire capacitance of the 61,235 signal nets was 1.139 times
# their placement estimate (1.10 on nets under 5 fF, 1.15 over 100 fF), and
# sign-off scales it by 1.12 at slow: the nets that repair changed were timed
# about 28% light at slow, and the round lost 0.4 ns of setup slack between
# repair and the routed database (round 2: -0.547 ns in repair, -0.940 at
# sign-off). This measures that ratio on the database loaded, with its
# placement estimates and then its extracted parasitics read, and scales the
# signal wire resistance and capacitance of the placement estimate by it at
# each corner, capacitance also by the corner's factor. The same factor goes
# on the resistance since the ratio is taken as wire length lost to detours.
proc iprx_signal_nets {} {
  set nets {}
  foreach net [get_nets *] {
    if {[[sta::sta_to_db_net $net] getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}
proc iprx_wire_cap_total {nets scene} {
  set total 0.0
  foreach net $nets {
    set total [expr {$total + [$net wire_capacitance $scene max]}]
  }
  return $total
}
# corners: a list of corner name and capacitance factor; spefs: the scaled
# extracted parasitics of each corner, in the same order. Expects placement
# estimates overlaid with those parasitics, and leaves it so, with the
# calibrated wire RC in force for nets that the resizer changes.
proc iprx_wire_rc_calibrate {corners spefs} {
  set nets [iprx_signal_nets]
  lassign $corners first first_scale
  set scene [sta::find_scene $first]
  set extracted [iprx_wire_cap_total $nets $scene]
  estimate_parasitics -placement
  set estimated [iprx_wire_cap_total $nets $scene]
  if {$estimated <= 0.0 || $extracted <= 0.0} {
    error "wire rc calibrate: no wire capacitance measured (estimate $estimated, extracted $extracted)"
  }
  set ratio [expr {$extracted / $estimated / $first_scale}]
  if {$ratio < 0.8 || $ratio > 1.6} {
    error "wire rc calibrate: ratio $ratio of extracted to estimated wire capacitance is out of 0.8 to 1.6"
  }
  puts [format "wire rc calibrate: %d signal nets, extracted %.1f pF at %s (factor %.2f), placement estimate %.1f pF, ratio %.3f" \
    [llength $nets] [expr {$extracted * 1e12}] $first $first_scale [expr {$estimated * 1e12}] $ratio]
  foreach {corner scale} $corners {
    set scene [sta::find_scene $corner]
    set resistance [expr {[est::wire_signal_resistance $scene] * $ratio}]
    set capacitance [expr {[est::wire_signal_capacitance $scene] * $ratio * $scale}]
    est::set_h_wire_signal_rc_cmd $scene $resistance $capacitance
    est::set_v_wire_signal_rc_cmd $scene $resistance $capacitance
    puts [format "wire rc calibrate: %s signal wire %.4g ohm/um, %.4g fF/um" $corner \
      [expr {$resistance * 1e-6}] [expr {$capacitance * 1e9}]]
  }
  estimate_parasitics -placement
  foreach {corner scale} $corners spef $spefs {
    read_spef -corner $corner $spef
  }
  return $ratio
}
