read_db $::env(ODB_FILE)

# NETLISTS
# Fill, tap and antenna diode cells carry no logic. The netlist without
# supplies leaves them out, as the flow's own does, and the one with supplies
# keeps every cell of the layout.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] in { CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL } } {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(VIEWS_DIR)/zokor_bss.v

write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/zokor_bss_power.v

# ABSTRACT
# The block uses every layer up to met5 across the whole outline, so each
# layer gets one obstruction over the outline. The merged shapes would be
# about 137,000 rectangles, most of them pwell.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/zokor_bss.lef
