# BUFFER SIZING BY LOAD
# The resizer's fanout and capacitance repair inserts its weakest buffer,
# sg13g2_buf_1, and leaves it on routed loads of up to 230 fF, where it
# takes 0.8 to 1.1 ns at slow (run I after round 2: fanout18078 on the
# worst path to u_recovery's acc_q[0]; repair round 3's fanout repair added
# fanout18254 behind it and took that path from -0.552 to -1.353 ns). Setup
# repair then sizes few of them up. This gives every signal buffer the
# smallest drive whose load per drive step stays within a bound, up only,
# timed on the parasitics loaded, where its output's setup slack is below
# a bound (so that paths with slack to spare keep their delay, and their
# hold). Clock nets are left alone.
proc iprx_size_buffers {scene_name per_step slack_limit} {
  set scene [sta::find_scene $scene_name]
  set steps {sg13g2_buf_1 1 sg13g2_buf_2 2 sg13g2_buf_4 4 sg13g2_buf_8 8 sg13g2_buf_16 16}
  set strength [dict create {*}$steps]
  # Every buffer is judged on the timing before any is resized, since each
  # change would make the next slack query time the design again.
  set changes {}
  set seen 0
  foreach inst [get_cells -filter "ref_name =~ sg13g2_buf_*"] {
    set master [get_property $inst ref_name]
    if {![dict exists $strength $master]} {
      continue
    }
    set pin [get_pins -of_objects $inst -filter "direction == output"]
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set dbnet [sta::sta_to_db_net $net]
    if {$dbnet eq "NULL" || [$dbnet getSigType] ne "SIGNAL"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack >= $slack_limit} {
      continue
    }
    incr seen
    set load [expr {[$net capacitance $scene max] * 1e15}]
    set want $master
    foreach {candidate drive} $steps {
      set want $candidate
      if {$load <= $per_step * $drive} {
        break
      }
    }
    if {[dict get $strength $want] > [dict get $strength $master]} {
      lappend changes [list $inst $want]
    }
  }
  foreach change $changes {
    replace_cell {*}$change
  }
  set sized [llength $changes]
  puts "buffer sizing: $sized of $seen signal buffers with setup slack under $slack_limit ns sized up\
    (load at most $per_step fF per drive step at $scene_name)"
  return $sized
}
