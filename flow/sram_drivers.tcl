set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc pin_driver { iterm } {
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] } {
      return $other
    }
  }
  return NULL
}

# Puts a new cell at the row site nearest to an SRAM pin, between the pin and
# its old net, and returns the cell, its output net and its distance in um.
# The output net is not named as the cell, since Verilog readers refuse a net
# and an instance of one name.
proc drive_pin { iterm master name input output } {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [place_cell $master $name {*}[center [$iterm getBBox]]] cell distance
  set net [$iterm getNet]
  set pin_net [odb::dbNet_create $block ${name}_out]
  $iterm disconnect
  [$cell findITerm $input] connect $net
  [$cell findITerm $output] connect $pin_net
  $iterm connect $pin_net
  return [list $cell $pin_net [expr { $distance / double($units) }]]
}

# SRAM PIN DRIVERS
# The kit limits the slew at the address and write mask pins to 0.04 ns. At
# the slow corner a pair of clkinv_16 gives 0.034 ns into 12 fF, so each such
# pin gets one at the nearest row, fed by a second beside it. Tied write
# mask pins get a tie cell of their own at the pin. The chip select and
# write enable pins get a buffer at the pin, so that no SRAM input hangs on a
# long wire.
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set pairs 0
set ties 0
set buffers 0
set distances {}
set held_nets {}
set old_ties {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [$iterm getNet] eq "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set driver [pin_driver $iterm]
    if { [regexp {^(addr0|addr1|wmask0)\[} $pin] && $driver ne "NULL" \
      && [[$driver getInst] getMaster] eq $tie_master } {
      set name sram_tie_$ties
      lassign [center [$iterm getBBox]] x y
      lassign [place_cell sky130_fd_sc_hd__conb_1 $name $x $y] tie distance
      set tie_net [odb::dbNet_create $block ${name}_out]
      $iterm disconnect
      [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
      $iterm connect $tie_net
      lappend old_ties [$driver getInst]
      lappend distances [expr { $distance / double($units) }]
      lappend held_nets ${name}_out
      incr ties
    } elseif { [regexp {^(addr0|addr1|wmask0)\[} $pin] } {
      set name sram_address_$pairs
      lassign [drive_pin $iterm sky130_fd_sc_hd__clkinv_16 ${name}_driver A Y] cell pin_net distance
      lassign [drive_pin [$cell findITerm A] sky130_fd_sc_hd__clkinv_16 ${name}_feed A Y] feed inner_net
      lappend distances $distance
      lappend held_nets [$pin_net getName] [$inner_net getName]
      incr pairs
    } elseif { [regexp {^(csb0|csb1|web0)$} $pin] } {
      set name sram_control_$buffers
      lassign [drive_pin $iterm sky130_fd_sc_hd__buf_6 $name A X] cell pin_net distance
      lappend distances $distance
      lappend held_nets [$pin_net getName]
      incr buffers
    }
  }
}

# Tie cells left without a load are removed.
foreach tie [lsort -unique $old_ties] {
  set loads 0
  foreach iterm [$tie getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1 } {
      incr loads
    }
  }
  if { $loads == 0 } {
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$iterm isOutputSignal] } {
        $iterm disconnect
        if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $tie
  }
}

# Only the nets at the pins are held, so that repair never buffers them.
# Hold repair fails (RSZ-3009) on a net whose only loads are held cells, and
# a held feed inverter is such a load, so the cells stay free.
global_connect
set_dont_touch [get_nets $held_nets]

puts [format "SRAM pins: %d driver pairs, %d tie cells, %d control buffers, farthest row site %.1f um" \
  $pairs $ties $buffers [tcl::mathfunc::max {*}$distances]]
