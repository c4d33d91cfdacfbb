source [file join [file dirname [info script]] sites.tcl]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# SCAN ENABLE LOADS
# The stitched scan_en net reaches every flop. Repair buffers such a net as
# one long chain of buffers, so the buffers that placement put on it are
# taken out and the net gets a tree by location.
set port_net [[$block findBTerm scan_en] getNet]
set sinks {}
set buffers {}
set pending [list $port_net]
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {__buf_[0-9]+$} [[$inst getMaster] getName]] } {
      lappend buffers $inst
      lappend pending [[$inst findITerm X] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $buffers {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# TREE
# Sinks are grouped in squares that grow four times a level, and each group
# is driven by a buffer at its centre.
set count 0
foreach { size master } { 80 sky130_fd_sc_hd__buf_12 320 sky130_fd_sc_hd__buf_16 1280 sky130_fd_sc_hd__buf_16 } {
  set groups [dict create]
  foreach iterm $sinks {
    lassign [center [$iterm getBBox]] x y
    dict lappend groups [list [expr { $x / ($size * $units) }] [expr { $y / ($size * $units) }]] $iterm
  }
  set sinks {}
  dict for { key members } $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [center [$iterm getBBox]] x y
      incr sum_x $x
      incr sum_y $y
    }
    lassign [place_cell $master scan_enable_buffer_$count \
      [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]] buffer distance
    set net [odb::dbNet_create $block scan_enable_$count]
    [$buffer findITerm X] connect $net
    foreach iterm $members {
      $iterm connect $net
    }
    lappend sinks [$buffer findITerm A]
    incr count
  }
  puts [format "scan_en level of %d um: %d buffers" $size [dict size $groups]]
}
foreach iterm $sinks {
  $iterm connect $port_net
}
global_connect
