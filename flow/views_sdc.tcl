read_liberty $::env(CELL_LIBERTY)
read_liberty $::env(SRAM_LIBERTY)
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# The mode's SDC picks its port reference registers with at_mean_arrival from
# the sign-off installation. Written out, the constraints stand without it.
set ::clock_tree_built 1
source $::env(MODE_SDC)
write_sdc -no_timestamp $::env(RESOLVED_SDC)
