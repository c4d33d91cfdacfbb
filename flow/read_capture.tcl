source [file join [file dirname [info script]] sites.tcl]

# READ CAPTURE REGISTERS AT THE SRAM
# The read word has half a cycle from dout1 to its capture register. Left to
# the placer, the registers followed the nibble multiplexer into the spine,
# up to 600 um from their pins, and their wires overflowed the ends of the
# read channels (208 edges). Each register is fixed at the free site nearest
# its pin before global placement, and the multiplexer then follows the 32
# registers into the channel.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Occupied spans of each row, from the taps and anything else already placed
map_occupancy

set placed 0
set farthest 0
foreach memory [$block getInsts] {
  if { [[$memory getMaster] getType] ne "BLOCK" } {
    continue
  }
  foreach iterm [$memory getITerms] {
    if { ![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set flop [$sink getInst]
      if { $sink eq $iterm || ![[$flop getMaster] isSequential] } {
        continue
      }
      lassign [center [$iterm getBBox]] x y
      set width [[$flop getMaster] getWidth]
      set site [free_site $x $y $width [expr { 60 * $units }]]
      if { $site eq "" } {
        error "no free site within 60 um of [$memory getName]/[[$iterm getMTerm] getName]"
      }
      lassign $site site_x site_y orient distance
      $flop setOrient $orient
      $flop setLocation $site_x $site_y
      $flop setPlacementStatus FIRM
      occupy $site_y $site_x [expr { $site_x + $width }]
      incr placed
      set farthest [expr { max($farthest, $distance) }]
    }
  }
}
puts [format "read capture registers fixed at their pins: %d, farthest %.1f um" $placed [expr { $farthest / double($units) }]]
