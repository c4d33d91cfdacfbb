read_liberty $::env(CELL_LIBERTY)
read_liberty $::env(SRAM_LIBERTY)
read_db $::env(ODB_FILE)

# PARASITICS
set spef $::env(VIEWS_DIR)/zokor_bss_$::env(CORNER).spef
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# TIMING MODEL
# write_timing_model sets the SDC's port delays, loads and derates aside, so
# the model carries no OCV margin. The user's SDC applies its own.
set ::clock_tree_built 1
source $::env(MODEL_SDC)
write_timing_model -library_name zokor_bss_$::env(CORNER) -cell_name zokor_bss \
  $::env(VIEWS_DIR)/zokor_bss_$::env(CORNER).lib
