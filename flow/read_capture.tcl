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

# In the narrow outline repair may upsize a register where it stands, and a
# fixed register cannot move off the tap cell that it then overlaps once the
# strip ends are blocked below. Each register there keeps room for two sizes
# up (sdfxtp_4 is three sites wider than sdfxtp_1).
set narrow [expr { $::env(FLOW_VARIANT) eq "narrow" }]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_sites [expr { $narrow ? 3 : 0 }]

set placed 0
set farthest 0
set captures {}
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
      set room [expr { $width + $spare_sites * $site_width }]
      set site [free_site $x $y $room [expr { 60 * $units }]]
      if { $site eq "" } {
        error "no free site within 60 um of [$memory getName]/[[$iterm getMTerm] getName]"
      }
      lassign $site site_x site_y orient distance
      $flop setOrient $orient
      $flop setLocation $site_x $site_y
      $flop setPlacementStatus FIRM
      occupy $site_y $site_x [expr { $site_x + $room }]
      lappend captures [list $site_x $site_y [expr { $site_y + [[$flop getMaster] getHeight] }]]
      incr placed
      set farthest [expr { max($farthest, $distance) }]
    }
  }
}
puts [format "read capture registers fixed at their pins: %d, farthest %.1f um" $placed [expr { $farthest / double($units) }]]

# STRIP ENDS
# Between the capture registers and the macro ends the strips hold only the
# SRAM pin drivers. Global placement filled those ends with the register port
# and the west pins' buffers, which lie on the way from the west pins to the
# spine, and their nets then passed each channel mouth twice and overflowed
# it. A soft blockage keeps global placement out of the ends. Legalization,
# the tree and the SRAM pin drivers ignore it and still use the rows. The base
# outline routes without them (21 cells in its strip ends, against 82 in the
# narrow outline), and there they cost 0.27 ns of setup after the tree, so
# only the narrow outline gets them.
set blocked 0
if { $narrow } {
  set strips [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend strips [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
  }

  dict for { span boxes } $strips {
    lassign $span x0 x1
    set runs {}
    foreach box [lsort -integer -index 0 $boxes] {
      lassign $box y0 y1
      if { [llength $runs] > 0 && $y0 == [lindex $runs end 1] } {
        lset runs end 1 $y1
      } else {
        lappend runs [list $y0 $y1]
      }
    }
    foreach run $runs {
      lassign $run y0 y1
      set low $y1
      set high $y0
      foreach capture $captures {
        lassign $capture x bottom top
        if { $x >= $x0 && $x < $x1 && $bottom >= $y0 && $top <= $y1 } {
          set low [expr { min($low, $bottom) }]
          set high [expr { max($high, $top) }]
        }
      }
      if { $low >= $high } {
        continue
      }
      foreach { bottom top } [list $y0 $low $high $y1] {
        if { $top > $bottom } {
          set blockage [odb::dbBlockage_create $block $x0 $bottom $x1 $top]
          $blockage setSoft
          incr blocked
        }
      }
    }
  }
}
puts "strip ends soft-blocked for global placement: $blocked"
