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

# MET5 STRAPS
# Each SRAM carries its vccd1 and vssd1 bars upright on met4 along its short
# edges, so the horizontal met5 straps cross them at every pitch.
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6

# SRAM GRID
# The macro grid adds only the vias from the bars to the core grid's straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
  -halo { 2 2 2 2 } -grid_over_boundary
add_pdn_connect -grid sram -layers { met4 met5 }
