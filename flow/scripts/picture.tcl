read_db $::env(IPRX_PICTURE_DB)

# VIEW
# Macros, standard cells, soft blockages and the block's pins, without the
# power grid. A control this release lacks is skipped.
foreach {control visible} {
  "Nets/Power" false
  "Nets/Ground" false
  "Shape Types/Pins" true
  "Shape Types/Pin Names" true
  "Misc/Instances/Names" false
  "Misc/Instances/Pins" false
  "Misc/Scale bar" true
  "Blockages/Placement" true
} {
  if {[catch {gui::set_display_controls $control visible $visible} message]} {
    puts "picture: $message"
  }
}

# PINS
# The signal pins are far below a pixel at this scale, so each gets a marker.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  add_label -position [list $x $y] -anchor center -color yellow -size 8 "\u25cf"
}

# A margin keeps the pin markers whole.
set die [[ord::get_db_block] getDieArea]
set area [list -30 -30 [expr {[ord::dbu_to_microns [$die dx]] + 30}] [expr {[ord::dbu_to_microns [$die dy]] + 30}]]
if {[catch {save_image -width $::env(IPRX_PICTURE_WIDTH) -area $area $::env(IPRX_PICTURE)} message]} {
  puts "picture: $message"
  exit 1
}
puts "picture: $::env(IPRX_PICTURE)"
exit
