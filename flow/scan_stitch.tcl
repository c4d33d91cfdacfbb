source [file join [file dirname [info script]] sites.tcl]

proc box_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Clock port behind repeaters and clock gates
proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set master [$driver getMaster]
    if { [$master findMTerm GCLK] ne "NULL" } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {__(clk)?(buf|inv)_} [$master getName]] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Net at the far end of the buffers that placement put on an enable
proc buffered_root { net } {
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || ![regexp {__(clk)?(buf|dlybuf4s[0-9]+|dlygate4sd[0-9])_[0-9]+$} [[$driver getMaster] getName]] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc path_length { flops entry exit } {
  lassign $entry last_x last_y
  set length 0
  foreach flop [concat $flops [list [list {} {*}$exit]]] {
    lassign $flop inst x y
    set length [expr { $length + abs($x - $last_x) + abs($y - $last_y) }]
    set last_x $x
    set last_y $y
  }
  return $length
}

# Orders flops, each {inst x y}, along a serpentine of columns or rows.
# Every strip count and first direction is tried and the shortest path from
# entry to exit is kept, since the flops crowd into the macro channels and
# no strip width taken from the mean density suits them.
proc serpentine { flops entry exit } {
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr { [tcl::mathfunc::max {*}$xs] - $x_min + 1 }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - $y_min + 1 }]
  set most_strips [expr { min(64, max(1, [llength $flops] / 4)) }]
  set best {}
  set best_length inf
  foreach axis { columns rows } {
    if { $axis eq "columns" } {
      set sorted [lsort -integer -index 2 $flops]
    } else {
      set sorted [lsort -integer -index 1 $flops]
    }
    for { set strips 1 } { $strips <= $most_strips } { incr strips } {
      set runs [dict create]
      foreach flop $sorted {
        lassign $flop inst x y
        if { $axis eq "columns" } {
          dict lappend runs [expr { ($x - $x_min) * $strips / $width }] $flop
        } else {
          dict lappend runs [expr { ($y - $y_min) * $strips / $height }] $flop
        }
      }

      # Alternate over occupied strips
      foreach first_reversed { 0 1 } {
        set ordered {}
        set reversed $first_reversed
        foreach strip [lsort -integer [dict keys $runs]] {
          set run [dict get $runs $strip]
          lappend ordered {*}[expr { $reversed ? [lreverse $run] : $run }]
          set reversed [expr { !$reversed }]
        }
        set length [path_length $ordered $entry $exit]
        if { $length < $best_length } {
          set best_length $length
          set best $ordered
        }
      }
    }
  }
  return $best
}

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 8
set core_chains 7

# SCAN PORTS
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_inputs {}
set scan_outputs {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if { $input eq "NULL" || $output eq "NULL" } {
    error "no scan_in or scan_out port for chain $chain"
  }
  lappend scan_inputs $input
  lappend scan_outputs $output
}

# SCAN FLOPS AND CLOCK GATES
set core_flops {}
set register_flops {}
set unclocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] ne "NULL" } {
    if { [[$inst findITerm SCD] getNet] ne "NULL" } {
      error "[$inst getName] already has its SCD connected"
    }
    set enable [[$inst findITerm SCE] getNet]
    if { $enable ne "NULL" && [buffered_root $enable] ne $scan_enable } {
      error "[$inst getName] has its SCE on [$enable getName]"
    }
    lassign [box_center [$inst getBBox]] x y
    switch -- [clock_port $inst] {
      core_clk { lappend core_flops [list $inst $x $y] }
      reg_clk { lappend register_flops [list $inst $x $y] }
      default { lappend unclocked [$inst getName] }
    }
  } elseif { [$master findMTerm GCLK] ne "NULL" } {
    if { [$master findMTerm SCE] eq "NULL" || [buffered_root [[$inst findITerm SCE] getNet]] ne $scan_enable } {
      error "clock gate [$inst getName] has no SCE on scan_en"
    }
  } elseif { [$master isSequential] && [$master getType] ne "BLOCK" } {
    error "[$inst getName] ([$master getName]) is not a scan flop"
  }
}
if { [llength $unclocked] > 0 } {
  error "[llength $unclocked] scan flops are clocked by neither core_clk nor reg_clk, such as [lindex $unclocked 0]"
}

# CORE BANDS
# The bands run north to south because the flops sit in the spine and the
# read channels. Bands across them would cross the macros in every strip.
set core_flops [lsort -integer -index 1 $core_flops]
set band_size [expr { [llength $core_flops] / $core_chains }]
set larger_bands [expr { [llength $core_flops] % $core_chains }]
set chain_flops {}
set start 0
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set size [expr { $band_size + ($chain < $larger_bands) }]
  lappend chain_flops [lrange $core_flops $start [expr { $start + $size - 1 }]]
  incr start $size
}
lappend chain_flops $register_flops

# CHAIN ORDER
# A chain must not end on a synchronizer's first stage, which would then
# drive scan_out as well as its second stage. The sync_2ff wrapper names
# that register first_stage, and the last other flop is moved behind it.
set first_stage {(^|\.)first_stage(\$|\\?\[|$)}
set orders {}
set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set entry [box_center [[lindex [[lindex $scan_inputs $chain] getBPins] 0] getBBox]]
  set exit [box_center [[lindex [[lindex $scan_outputs $chain] getBPins] 0] getBBox]]
  if { [llength [lindex $chain_flops $chain]] == 0 } {
    error "chain $chain has no flops"
  }
  set order [serpentine [lindex $chain_flops $chain] $entry $exit]
  set index [expr { [llength $order] - 1 }]
  while { $index >= 0 && [regexp $first_stage [[lindex $order $index 0] getName]] } {
    incr index -1
  }
  if { $index < 0 } {
    error "chain $chain holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  lappend lengths [path_length $order $entry $exit]
  lappend orders [lmap flop $order { lindex $flop 0 }]
}

# TIE CELLS ON SCAN_OUT
foreach bterm $scan_outputs {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      error "[$bterm getName] also drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set driver [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$driver getITerms] {
      if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
        set used 1
      }
    }
    if { !$used } {
      odb::dbInst_destroy $driver
    }
  }
}

# STITCH
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set bterm [lindex $scan_inputs $chain]
  set previous [$bterm getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $previous
  }

  # Each chain starts behind a buffer at its input pin, as every other port
  # does after buffer_ports.
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [nearest_site [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm X] connect $previous

  set position 0
  foreach flop [lindex $orders $chain] {
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $scan_enable
    set output [$flop findITerm Q]
    set previous [$output getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_link_${chain}_$position"]
      $output connect $previous
    }
    incr position
  }

  # The buffer keeps the port wire off the last flop's functional net.
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  set location [[lindex [lindex $orders $chain] end] getLocation]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect [[lindex $scan_outputs $chain] getNet]
}
global_connect

# REPORT
set table {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order [lindex $orders $chain]
  lappend table [format "%-5d %-8s %5d %8.1f  %-46s %s" $chain [expr { $chain < $core_chains ? "core_clk" : "reg_clk" }] \
    [llength $order] [expr { double([lindex $lengths $chain]) / $units / 1000 }] \
    [string map {\\ ""} [[lindex $order 0] getName]] [string map {\\ ""} [[lindex $order end] getName]]]
}
puts [format "%-5s %-8s %5s %8s  %-46s %s" chain clock flops "wire mm" first last]
puts [join $table \n]
set core_lengths [lmap order [lrange $orders 0 [expr { $core_chains - 1 }]] { llength $order }]
puts [format "core chains hold %d to %d flops, %d flops in all" [tcl::mathfunc::min {*}$core_lengths] \
  [tcl::mathfunc::max {*}$core_lengths] [expr { [llength $core_flops] + [llength $register_flops] }]]
