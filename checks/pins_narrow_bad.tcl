read_db $::env(NARROW_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc pin_box { block name } {
  return [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
}

switch $::env(FAULT) {
  south {
    # SOUTH PIN ONE TRACK EAST
    set box [pin_box $block stripe_tvalid]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $micron + 0.46 }]
    place_pin -pin_name stripe_tvalid -layer met2 -location [list $x 0] -pin_size { 0.28 1.0 } -force_to_die_boundary
    puts "stripe_tvalid moved 0.46 um east"
  }
  east {
    # EAST PIN ONE TRACK NORTH
    set box [pin_box $block pt_line_start]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $micron + 0.68 }]
    set x [expr { double([[$block getDieArea] xMax]) / $micron }]
    place_pin -pin_name pt_line_start -layer met3 -location [list $x $y] -pin_size { 1.0 0.3 } -force_to_die_boundary
    puts "pt_line_start moved 0.68 um north"
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(BAD_ODB)
