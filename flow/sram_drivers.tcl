set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# The kit limits the slew at the SRAM address and write mask pins to 0.04 ns.
# At the slow corner a buffer's own output stage is slower than that, so each
# pin gets a pair of inverters: inv_16 at the pin, fed by inv_12 beside it.
# Write mask pins that are tied need nothing.
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]

set count 0
set distances {}
set held_nets {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]] } {
      continue
    }
    set net [$iterm getNet]
    set tied 0
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] && [[$other getInst] getMaster] eq $tie_master } {
        set tied 1
      }
    }
    if { $tied } {
      continue
    }

    set name sram_address_$count
    lassign [place_cell sky130_fd_sc_hd__inv_12 ${name}_feed {*}[center [$iterm getBBox]]] feed distance
    lassign [place_cell sky130_fd_sc_hd__inv_16 ${name}_driver {*}[center [$iterm getBBox]]] driver distance
    lappend distances [expr { $distance / double($units) }]
    set inner_net [odb::dbNet_create $block ${name}_inverted]
    set pin_net [odb::dbNet_create $block $name]
    $iterm disconnect
    [$feed findITerm A] connect $net
    [$feed findITerm Y] connect $inner_net
    [$driver findITerm A] connect $inner_net
    [$driver findITerm Y] connect $pin_net
    $iterm connect $pin_net
    lappend held_nets [$inner_net getName] [$pin_net getName]
    incr count
  }
}

# Only the two nets of each pair are held, so that repair never buffers
# them. Hold repair fails (RSZ-3009) on a net whose only loads are held
# cells, and a held feed inverter is such a load, so the cells stay free.
global_connect
set_dont_touch [get_nets $held_nets]

set near 0
foreach distance $distances {
  if { $distance <= 30.0 } {
    incr near
  }
}
puts [format "SRAM address drivers on %d pins, %d within 30 um of their row site, farthest %.0f um" \
  $count $near [tcl::mathfunc::max {*}$distances]]
