proc um_to_dbu { value } {
  return [expr { round($value * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

proc dbu_to_um { value } {
  return [expr { double($value) / [[ord::get_db_tech] getDbUnitsPerMicron] }]
}

proc covers { box x0 y0 x1 y1 } {
  lassign $box bx0 by0 bx1 by1
  return [expr { $bx0 <= $x0 && $bx1 >= $x1 && $by0 <= $y0 && $by1 >= $y1 }]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [dbu_to_um [$core xMin]]
set core_lly [dbu_to_um [$core yMin]]
set core_urx [dbu_to_um [$core xMax]]
set core_ury [dbu_to_um [$core yMax]]

# SRAM COLUMNS AND ROWS
set macros {}
set columns {}
set rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    set outline [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
    lappend macros $outline
    dict set columns [lindex $outline 0] [lindex $outline 2]
    dict set rows [lindex $outline 1] [lindex $outline 3]
  }
}
lassign [lsort -real [dict keys $columns]] west centre east
lassign [lsort -real [dict keys $rows]] south middle north
set west_right [dict get $columns $west]
set centre_right [dict get $columns $centre]
set middle_top [dict get $rows $middle]

# PIN STRIPS
# Rows stand beyond the halo of a macro only where its pins need cells: the
# address, mask and control pins that get a driver within 20 um, and the write
# and read data that the bank slice registers. Pins on one edge less than 60 um apart
# share a strip, which runs 15 um past its end pins. Strips are 20 um deep
# on the long edges and 30 um on the short edges, so that a short-edge strip
# always holds a met4 strap of both supplies.
set halo 10.0
set long_strip 20.0
set short_strip 30.0
set margin 15.0
set gap 60.0
set regions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  lassign [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]] x0 y0 x1 y1
  set spans [dict create W {} E {} S {} N {}]
  foreach iterm [$inst getITerms] {
    if { ![regexp {^(addr0|addr1|wmask0|din0|dout1)\[|^(csb0|csb1|web0|clk0|clk1)$} [[$iterm getMTerm] getName]] } {
      continue
    }
    set pin [$iterm getBBox]
    set x [dbu_to_um [expr { ([$pin xMin] + [$pin xMax]) / 2 }]]
    set y [dbu_to_um [expr { ([$pin yMin] + [$pin yMax]) / 2 }]]
    set distance [dict create W [expr { $x - $x0 }] E [expr { $x1 - $x }] S [expr { $y - $y0 }] N [expr { $y1 - $y }]]
    set edge [lindex [lsort -stride 2 -index 1 -real $distance] 0]
    dict lappend spans $edge [expr { $edge in { S N } ? $x : $y }]
  }
  dict for { edge positions } $spans {
    set clusters {}
    foreach position [lsort -real $positions] {
      if { [llength $clusters] > 0 && $position - [lindex $clusters end 1] < $gap } {
        lset clusters end 1 $position
      } else {
        lappend clusters [list $position $position]
      }
    }
    foreach cluster $clusters {
      set low [expr { [lindex $cluster 0] - $margin }]
      set high [expr { [lindex $cluster 1] + $margin }]
      switch $edge {
        S { lappend regions [list $low [expr { $y0 - $halo - $long_strip }] $high [expr { $y0 - $halo }]] }
        N { lappend regions [list $low [expr { $y1 + $halo }] $high [expr { $y1 + $halo + $long_strip }]] }
        W { lappend regions [list [expr { $x0 - $halo - $short_strip }] $low [expr { $x0 - $halo }] $high] }
        E { lappend regions [list [expr { $x1 + $halo }] $low [expr { $x1 + $halo + $short_strip }] $high] }
      }
    }
  }
}

# LOGIC REGION
# The logic fills the south-centre position between the west and east
# columns, from the core's south edge to the halo of the middle row, both
# column channels from there to the core's north edge, and the channel
# between the two centre macros.
lappend regions \
  [list $centre [expr { $middle_top + $halo }] $centre_right [expr { $north - $halo }]] \
  [list [expr { $west_right + $halo }] $core_lly [expr { $east - $halo }] [expr { $middle - $halo }]] \
  [list [expr { $west_right + $halo }] [expr { $middle - $halo }] [expr { $centre - $halo }] $core_ury] \
  [list [expr { $centre_right + $halo }] [expr { $middle - $halo }] [expr { $east - $halo }] $core_ury]

set clipped {}
foreach region $regions {
  lassign $region x0 y0 x1 y1
  set x0 [expr { max($x0, $core_llx) }]
  set y0 [expr { max($y0, $core_lly) }]
  set x1 [expr { min($x1, $core_urx) }]
  set y1 [expr { min($y1, $core_ury) }]
  if { $x1 > $x0 && $y1 > $y0 } {
    lappend clipped [list $x0 $y0 $x1 $y1]
  }
}
set regions $clipped

# ROWS
# Each stock row is cut to the spans that the regions cover over its whole
# height. Channels outside the regions get no rows, so their met1 tracks
# count for routing.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y0 [dbu_to_um [$box yMin]]
  set row_y1 [dbu_to_um [$box yMax]]
  set spans {}
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if { $y0 <= $row_y0 && $y1 >= $row_y1 } {
      lappend spans [list $x0 $x1]
    }
  }
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span x0 x1
    if { [llength $merged] > 0 && $x0 <= [lindex $merged end 1] } {
      lset merged end 1 [expr { max($x1, [lindex $merged end 1]) }]
    } else {
      lappend merged $span
    }
  }
  set row_x [$box xMin]
  foreach span $merged {
    lassign $span x0 x1
    set first [expr { int(ceil(double([um_to_dbu $x0] - $row_x) / $site_width)) }]
    set last [expr { int(floor(double([um_to_dbu $x1] - $row_x) / $site_width)) }]
    if { $last > $first } {
      odb::dbRow_create $block ROW_$row_index $site \
        [expr { $row_x + $first * $site_width }] [$box yMin] \
        [$row getOrient] HORIZONTAL [expr { $last - $first }] $site_width
      incr row_index
    }
  }
  odb::dbRow_destroy $row
}

# HALOS AND HARD CHANNELS
# Whatever lies outside the regions and the macros is a hard placement
# blockage, so that global placement spreads cells over the rows only. The
# core is cut into a grid at every region and macro edge, and each uncovered
# grid cell is blocked, merged along x.
set xs [list $core_llx $core_urx]
set ys [list $core_lly $core_ury]
foreach box [concat $regions $macros] {
  lassign $box x0 y0 x1 y1
  lappend xs [expr { max($x0, $core_llx) }] [expr { min($x1, $core_urx) }]
  lappend ys [expr { max($y0, $core_lly) }] [expr { min($y1, $core_ury) }]
}
set xs [lsort -real -unique $xs]
set ys [lsort -real -unique $ys]
set blockages 0
foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
  set start {}
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set covered 0
    foreach box [concat $regions $macros] {
      if { [covers $box $x0 $y0 $x1 $y1] } {
        set covered 1
        break
      }
    }
    if { !$covered && $start eq "" } {
      set start $x0
    } elseif { $covered && $start ne "" } {
      odb::dbBlockage_create $block [um_to_dbu $start] [um_to_dbu $y0] [um_to_dbu $x0] [um_to_dbu $y1]
      incr blockages
      set start {}
    }
  }
  if { $start ne "" } {
    odb::dbBlockage_create $block [um_to_dbu $start] [um_to_dbu $y0] [um_to_dbu $core_urx] [um_to_dbu $y1]
    incr blockages
  }
}
puts "rows in [llength $regions] regions, $row_index row spans, $blockages hard blockages"

# CROSSBAR FENCE
# Left to itself, global placement pulled the crossbar's multiplexer trees
# toward the banks that their group words feed, into the column channels
# along the centre macro, and took the 256 line bits up with them: global
# routing overflowed on 27,068 edges there, and on 38,320 when the channels
# were closed to placement and the logic region filled up. The crossbar's
# registers and the whole cone in front of its group words are therefore
# fenced into the upper part of the logic region, where only the group words
# leave it. The fence is sized for the cone at 55% density.
set crossbar {}
set pending {}
foreach inst [$block getInsts] {
  if { [string match crossbar.* [$inst getName]] } {
    dict set crossbar $inst 1
    if { [string match crossbar.group_word* [$inst getName]] } {
      lappend pending [[$inst findITerm D] getNet]
    }
  }
}
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  if { $net eq "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isOutputSignal] || [dict exists $crossbar $inst] || [[$inst getMaster] isSequential] } {
      continue
    }
    dict set crossbar $inst 1
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] } {
        lappend pending [$input getNet]
      }
    }
  }
}
set cone_area 0.0
foreach inst [dict keys $crossbar] {
  set master [$inst getMaster]
  set cone_area [expr { $cone_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]] }]
}
set fence_x0 [expr { $west_right + $halo }]
set fence_x1 [expr { $east - $halo }]
set fence_y1 [expr { $middle - $halo }]
set fence_y0 [expr { $fence_y1 - $cone_area / 0.55 / ($fence_x1 - $fence_x0) }]
set region [odb::dbRegion_create $block crossbar]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [um_to_dbu $fence_x0] [um_to_dbu $fence_y0] [um_to_dbu $fence_x1] [um_to_dbu $fence_y1]
set group [odb::dbGroup_create $region crossbar]
foreach inst [dict keys $crossbar] {
  $group addInst $inst
}
puts [format "crossbar fence: %d cells, %.0f um2, from y %.1f to %.1f um" \
  [dict size $crossbar] $cone_area $fence_y0 $fence_y1]

# CENTRE CHANNEL
# The channel between the two centre macros opens only to the column
# channels. Logic placed there overflowed their mouths, so a soft blockage
# keeps global placement out of it. Its rows stay for the SRAM drivers.
set blockage [odb::dbBlockage_create $block [um_to_dbu $centre] [um_to_dbu [expr { $middle_top + $halo }]] \
  [um_to_dbu $centre_right] [um_to_dbu [expr { $north - $halo }]]]
$blockage setSoft
