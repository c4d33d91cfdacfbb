source [file join [file dirname [info script]] sites.tcl]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# CLOCK PORT BUFFERS
# The tree's root buffers sit at the middle of their sinks, far from the west
# pins, and the port's own driver cannot drive that wire. A buffer at the
# nearest row takes the wire over.
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    lassign [nearest_site {*}[center [[lindex [$bterm getBPins] 0] getBBox]]] x y orient distance
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
      -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
      -buffer_name [get_full_name $port]_port_buffer
    puts [format "%s buffered %.0f um from its pin" [get_full_name $port] [expr { $distance / double($units) }]]
  }
}

# REGISTER TREE LEAVES
# A leaf buffer drives the clock pins of flops. Branches behind a clock gate
# are left out, since the SRAMs run on the free clock.
set leaves [dict create]
foreach { iterm root_name } $::sram_clock_pins {
  dict set leaves $root_name {}
}
foreach root_name [dict keys $leaves] {
  set pending [list [$block findNet $root_name]]
  set found {}
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    set flops 0
    foreach sink [$net getITerms] {
      if { ![$sink isInputSignal] } {
        continue
      }
      set inst [$sink getInst]
      set master [$inst getMaster]
      if { [$master findMTerm GCLK] ne "NULL" } {
        continue
      } elseif { [$master isSequential] } {
        incr flops
      } elseif { [regexp {__(clk)?(buf|inv)_} [$master getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if { $flops > 0 } {
      foreach driver [$net getITerms] {
        if { [$driver isOutputSignal] && [[[$driver getInst] getMaster] findMTerm A] ne "NULL" } {
          lappend found [$driver getInst]
        }
      }
    }
  }
  dict set leaves $root_name $found
}

# SRAM CLOCK BUFFERS
# Each SRAM clock pin gets a buffer of its own at the nearest row, fed from
# the net that feeds the nearest leaf buffer. The SRAM is then clocked at the
# depth of the flops around it, and its pin sees a short wire.
set count 0
foreach { iterm root_name } $::sram_clock_pins {
  lassign [center [$iterm getBBox]] x y
  set best_distance inf
  foreach leaf [dict get $leaves $root_name] {
    lassign [center [$leaf getBBox]] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best_leaf $leaf
    }
  }
  lassign [place_cell sky130_fd_sc_hd__clkbuf_16 sram_clock_buffer_$count $x $y] buffer site_distance
  set net [odb::dbNet_create $block sram_clock_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best_leaf findITerm A] getNet]
  [$buffer findITerm X] connect $net
  $iterm connect $net
  puts [format "%s/%s beside %s, buffer %.0f um from the pin" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best_leaf getName] [expr { $site_distance / double($units) }]]
  incr count
}
global_connect

# CLOCK GATE SIZE
# The wrappers instantiate sdlclkp_2, and a gate that stands far from its
# branch drives the wire to the branch's root buffer itself (2.15 ns at the
# slow corner with routed wires). Every such gate is sized up.
set weak_gate [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_2]
set strong_gate [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $weak_gate } {
    $inst swapMaster $strong_gate
  }
}

# LONG CLOCK NETS
# The tree builder gives a small gated branch a few leaves, and where its
# registers spread along a channel one clock net spans up to 700 um. Routed,
# such nets reached 357 ps of slew at tt against the 150 ps limit. Each net
# of a clock buffer whose sinks span more than net_span is cut into groups
# of at most group_span, and each group gets a buffer of its own at the row
# nearest its centre.
set net_span [expr { 350 * $units }]
set group_span [expr { 200 * $units }]

proc span { pins } {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [center [$pin getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr { [lindex $xs end] - [lindex $xs 0] }] [expr { [lindex $ys end] - [lindex $ys 0] }]]
}

proc split_pins { pins limit } {
  lassign [span $pins] width height
  if { $width + $height <= $limit || [llength $pins] < 2 } {
    return [list $pins]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [center [$pin getBBox]] $axis] $pin]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_pins [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [split_pins [lrange $sorted $half end] $limit]]
}

# Port registers are held within 0.5 ns of the mean register arrival. Behind
# a cut they came one buffer late (release 1.0: 26 of 183 over, up to
# 0.602 ns at ss). A group that holds a port register therefore gets its
# buffer beside the leaf buffer, on the leaf's own input net, and keeps the
# leaf's depth.
# Scan ports are left out, since func holds scan_en at 0 and every flop's
# scan enable would count. The register port's reg_clk tree met the limit
# without this, and moving its groups raised its clock slew.
set ::port_registers [dict create]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if { ![string match scan_* [get_full_name $port]] && ![string match reg_* [get_full_name $port]] } {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if { ![string match scan_* [get_full_name $port]] && ![string match reg_* [get_full_name $port]] } {
    lappend outputs $port
  }
}
foreach pin [concat [get_pins -quiet [get_fanout -from $inputs -endpoints_only -flat]] \
    [get_pins -quiet [get_fanin -to $outputs -startpoints_only -flat]]] {
  dict set ::port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}
puts "port registers: [dict size $::port_registers]"

# Whether a clock net reaches a port register through buffers and gates
set ::port_reach [dict create]
proc reaches_port { net } {
  set name [$net getName]
  if { [dict exists $::port_reach $name] } {
    return [dict get $::port_reach $name]
  }
  dict set ::port_reach $name 0
  set found 0
  foreach sink [$net getITerms] {
    if { ![$sink isInputSignal] } {
      continue
    }
    set inst [$sink getInst]
    if { [dict exists $::port_registers [$inst getName]] } {
      set found 1
      break
    }
    if { [$inst isBlock] || [[$inst getMaster] isSequential] && [[$inst getMaster] findMTerm GCLK] eq "NULL" } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet]] } {
        set found 1
      }
    }
    if { $found } {
      break
    }
  }
  dict set ::port_reach $name $found
  return $found
}

# Only leaf nets are cut. Cut trunk nets got a buffer in front of each of
# their branches, and the branches then ended at different depths (release
# 1.1: 130 nets cut, 5.3 ns of insertion at ss and the port registers up to
# 0.94 ns before the mean).
proc drives_buffer { sinks } {
  foreach iterm $sinks {
    if { [regexp {__(clk)?(buf|inv|dlybuf)} [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

set split_count 0
set parallel_count 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driven 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf [$iterm getInst]
      set driven [regexp {__clk(buf|inv)_} [[$leaf getMaster] getName]]
    } else {
      lappend sinks $iterm
    }
  }
  if { !$driven || [llength $sinks] < 2 || [drives_buffer $sinks] } {
    continue
  }
  lassign [span $sinks] width height
  if { $width + $height <= $net_span } {
    continue
  }
  set groups [split_pins $sinks $group_span]
  foreach group $groups {
    set x 0
    set y 0
    set load_pins {}
    foreach iterm $group {
      lassign [center [$iterm getBBox]] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      lappend load_pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set port_group 0
    foreach iterm $group {
      set inst [$iterm getInst]
      if { [dict exists $::port_registers [$inst getName]] } {
        set port_group 1
      } elseif { [regexp {__clk(buf|inv)_} [[$inst getMaster] getName]] } {
        set output [$inst findITerm [expr { [$inst findITerm X] ne "NULL" ? "X" : "Y" }]]
        if { [$output getNet] ne "NULL" && [reaches_port [$output getNet]] } {
          set port_group 1
        }
      }
    }
    set leaf_master [[$leaf getMaster] getName]
    # The clock port buffer stays the only load of its pin.
    set feed [[$leaf findITerm A] getNet]
    if { $port_group && [regexp {__clkbuf_} $leaf_master] && [llength [$feed getBTerms]] == 0 } {
      # Halfway between the leaf and the group, so that neither the feed
      # nor the group wire takes the whole distance.
      lassign [center [$leaf getBBox]] leaf_x leaf_y
      lassign [place_cell $leaf_master clock_split_$split_count \
        [expr { ($leaf_x + $x / [llength $group]) / 2 }] [expr { ($leaf_y + $y / [llength $group]) / 2 }]] buffer
      set group_net [odb::dbNet_create $block clock_split_${split_count}_net]
      $group_net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm X] connect $group_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $group_net
      }
      incr parallel_count
    } else {
      lassign [nearest_site [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]] site_x site_y
      insert_buffer -net [$net getName] -load_pins $load_pins -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
        -location [list [expr { double($site_x) / $units }] [expr { double($site_y) / $units }]] \
        -buffer_name clock_split_$split_count -net_name clock_split_$split_count
      [[lindex $group 0] getNet] setSigType CLOCK
    }
    incr split_count
  }

  puts [format "%s spans %.0f um, cut into %d groups" [$net getName] \
    [expr { ($width + $height) / double($units) }] [llength $groups]]

  # A leaf whose groups all moved beside it drives nothing and goes.
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads == 0 } {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
  }
}
puts "long clock nets: $split_count buffers added, $parallel_count of them beside their leaf for port registers"

# CLOCK BUFFERS AT THEIR SINKS
# Some leaf buffers of the read capture registers stood in the spine, 460 um
# from their registers in the read channel, and their clock pins saw 423 ps
# of slew at tt. A clock buffer more than 100 um from the middle of its sinks
# moves to the free site nearest that middle, and the feed wire takes the
# distance instead.
# A net that also feeds clock buffers stays where it is: in release 1.2 the
# driver of such a net was moved 278 um toward its registers and its branch
# buffers saw the whole wire. The tree builder's dummy loads (clkload*) count
# for nothing in the middle and move with their driver, since one left behind
# in the spine drew a 450 um wire.
proc dummy_load { inst } {
  if { ![regexp {__clk(buf|inv)_} [[$inst getMaster] getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return 0
    }
  }
  return 1
}

map_occupancy
set moved_count 0
set dummy_count 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver ""
  set x 0
  set y 0
  set loads 0
  set dummies {}
  set branch 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      set driver $inst
    } elseif { [dummy_load $inst] } {
      lappend dummies $inst
    } else {
      if { [regexp {__(clk)?(buf|inv|dlybuf)} [[$inst getMaster] getName]] } {
        set branch 1
      }
      lassign [center [$iterm getBBox]] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      incr loads
    }
  }
  if { $driver eq "" || $loads == 0 || $branch || ![regexp {__clk(buf|inv)_} [[$driver getMaster] getName]] } {
    continue
  }
  set x [expr { $x / $loads }]
  set y [expr { $y / $loads }]
  lassign [center [$driver getBBox]] driver_x driver_y
  set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
  if { $distance <= 100 * $units } {
    continue
  }
  set width [[$driver getMaster] getWidth]
  set site [free_site $x $y $width [expr { 60 * $units }]]
  if { $site eq "" } {
    puts [format "%s stays %.0f um from its sinks, no free site" [$driver getName] [expr { $distance / double($units) }]]
    continue
  }
  lassign $site site_x site_y orient
  $driver setOrient $orient
  $driver setLocation $site_x $site_y
  occupy $site_y $site_x [expr { $site_x + $width }]
  puts [format "%s moved to its sinks from %.0f um" [$driver getName] [expr { $distance / double($units) }]]
  incr moved_count

  foreach dummy $dummies {
    set dummy_width [[$dummy getMaster] getWidth]
    set site [free_site $site_x $site_y $dummy_width [expr { 60 * $units }]]
    if { $site eq "" } {
      puts "[$dummy getName] stays, no free site"
      continue
    }
    lassign $site dummy_x dummy_y dummy_orient
    $dummy setOrient $dummy_orient
    $dummy setLocation $dummy_x $dummy_y
    occupy $dummy_y $dummy_x [expr { $dummy_x + $dummy_width }]
    incr dummy_count
  }
}
puts "clock buffers moved to their sinks: $moved_count, with $dummy_count dummy loads"

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

# CLOCK GATE BRANCHES
# The tree builder balances each gated branch against the free tree from its
# own estimates. At the slow corner the branch means then lay from 1.7 ns
# before the free tree's mean to 0.6 ns after it, and setup between gated
# and free registers failed by as much. Each early branch gets delay buffers
# between the tree and its gate, one a round, until it is within 0.15 ns.
proc branch_clock_pins { gate } {
  set pins {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach sink [$net getITerms] {
      if { ![$sink isInputSignal] } {
        continue
      }
      set master [[$sink getInst] getMaster]
      if { [$master isSequential] && [$master findMTerm GCLK] eq "NULL" } {
        lappend pins [sta::find_pin [[$sink getInst] getName]/[[$sink getMTerm] getName]]
      } elseif { [regexp {__clk(buf|inv)_|__(buf|inv)_} [$master getName]] } {
        foreach output [[$sink getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

set branches [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm GCLK] ne "NULL" } {
    set pins [branch_clock_pins $inst]
    if { [llength $pins] > 0 } {
      dict set branches $inst $pins
    }
  }
}
set gated [dict create]
foreach pin [concat {*}[dict values $branches]] {
  dict set gated [get_full_name $pin] 1
}
set delay_count 0
for { set round 0 } { $round < 8 } { incr round } {
  estimate_parasitics -placement
  set free {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if { ![dict exists $gated [get_full_name $pin]] } {
      lappend free $pin
    }
  }
  set target [mean_arrival $free]
  set inserted 0
  dict for { gate pins } $branches {
    set gap [expr { $target - [mean_arrival $pins] }]
    if { $gap < 0.15 } {
      continue
    }
    set cell [expr { $gap > 0.5 ? "sky130_fd_sc_hd__clkdlybuf4s25_2" : "sky130_fd_sc_hd__clkbuf_2" }]
    set clock_pin [$gate findITerm CLK]
    lassign [center [$gate getBBox]] x y
    insert_buffer -buffer_cell $cell -net [[$clock_pin getNet] getName] \
      -load_pins [sta::find_pin [$gate getName]/CLK] \
      -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
      -buffer_name branch_delay_$delay_count -net_name branch_delay_$delay_count
    incr delay_count
    incr inserted
  }
  puts [format "branch round %d: free tree mean %.3f ns, %d delay buffers added" $round $target $inserted]
  if { $inserted == 0 } {
    break
  }
}
estimate_parasitics -placement
dict for { gate pins } $branches {
  puts [format "branch %-48s %4d clock pins, mean %.3f ns" [$gate getName] [llength $pins] [mean_arrival $pins]]
}

# PORT REGISTERS
# Sign-off holds the port registers within 0.5 ns of the mean arrival of all
# registers. A leaf whose port registers come early by more than 0.2 ns gets
# a delay buffer in front of its leaf buffer, one a round, so that the leaf
# wire keeps its strong driver.
proc port_leaves {} {
  set leaves [dict create]
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { ![dict exists $::port_registers [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [regexp {__clk(buf|inv)_} [[[$iterm getInst] getMaster] getName]] } {
        dict lappend leaves [[$iterm getInst] getName] $pin
      }
    }
  }
  return $leaves
}

set port_delay_count 0
for { set round 0 } { $round < 6 } { incr round } {
  estimate_parasitics -placement
  set target [mean_arrival [all_registers -clock core_clk -edge_triggered -clock_pins]]
  set inserted 0
  set worst 0.0
  dict for { name pins } [port_leaves] {
    set gap [expr { $target - [mean_arrival $pins] }]
    set worst [expr { max($worst, abs($gap)) }]
    if { $gap < 0.2 } {
      continue
    }
    set leaf [$block findInst $name]
    set cell [expr { $gap > 0.5 ? "sky130_fd_sc_hd__clkdlybuf4s25_2" : "sky130_fd_sc_hd__clkbuf_2" }]
    lassign [center [$leaf getBBox]] x y
    insert_buffer -buffer_cell $cell -net [[[$leaf findITerm A] getNet] getName] \
      -load_pins [sta::find_pin $name/A] \
      -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
      -buffer_name port_delay_$port_delay_count -net_name port_delay_$port_delay_count
    incr port_delay_count
    incr inserted
  }
  puts [format "port round %d: register mean %.3f ns, farthest port leaf %.3f ns away, %d delay buffers added" \
    $round $target $worst $inserted]
  if { $inserted == 0 } {
    break
  }
}

# SRAM ADDRESS DRIVERS
source [file join [file dirname [info script]] sram_drivers.tcl]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing_helper

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
