proc dbu_to_um { value } {
  return [expr { double($value) / [[ord::get_db_tech] getDbUnitsPerMicron] }]
}

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_connect -grid core -layers { met1 met4 }
add_pdn_connect -grid core -layers { met4 met5 }

# SRAM SUPPLY BARS
# Turned SRAMs carry their vccd1 and vssd1 met4 bars along the short edges,
# parallel to met5, so a regular met5 pitch would meet them only by chance.
# The regular straps stay clear of the bars.
set block [ord::get_db_block]
set core_lly [dbu_to_um [[$block getCoreArea] yMin]]
set core_ury [dbu_to_um [[$block getCoreArea] yMax]]
set pairs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "BLOCK" } {
    continue
  }
  set lly [dbu_to_um [[$inst getBBox] yMin]]
  set ury [dbu_to_um [[$inst getBBox] yMax]]
  set bottom {}
  set top {}
  foreach pin { vccd1 vssd1 } net { POWER GROUND } {
    foreach mpin [[$master findMTerm $pin] getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] ne "met4" || [$box xMax] > [$master getWidth] / 2 } {
          continue
        }
        set inset [dbu_to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
        lappend bottom [list [expr { $lly + $inset }] $net]
        lappend top [list [expr { $ury - $inset }] $net]
      }
    }
  }
  foreach edge [list $bottom $top] {
    lassign [lsort -real -index 0 $edge] lower upper
    dict set pairs [format %.3f [lindex $lower 0]] \
      [list [lindex $lower 1] [expr { [lindex $upper 0] - [lindex $lower 0] - 1.6 }]]
  }
}

# Each pair of bars gets a pair of met5 straps centred on it, across the core.
dict for { y pair } $pairs {
  lassign $pair first spacing
  add_pdn_stripe -grid core -layer met5 -width 1.6 -spacing $spacing -starts_with $first \
    -offset [expr { $y - $core_lly }] -pitch 27.2 -number_of_straps 1
}

# REGULAR MET5 STRAPS
set clearance 12.0
set band_start $core_lly
foreach y [concat [lsort -real [dict keys $pairs]] $core_ury] {
  set band_end [expr { $y - $clearance }]
  set count [expr { int(($band_end - $band_start) / 27.2) }]
  if { $count > 0 } {
    add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 \
      -offset [expr { $band_start - $core_lly + 13.6 }] -number_of_straps $count
  }
  set band_start [expr { $y + $clearance }]
}

# SRAM GRID
# The macro grid adds only the vias from the bars to the core grid's straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
  -halo { 2 2 2 2 } -grid_over_boundary
add_pdn_connect -grid sram -layers { met4 met5 }
