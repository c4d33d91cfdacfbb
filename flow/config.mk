FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = sky130hd
export DESIGN_NAME = zokor_bss
export DESIGN_NICKNAME = zokor_bss

# MACRO VIEWS
# The root Makefile writes run-time copies of the SRAM's LEF and Liberty under
# MACRO_VIEWS. The LEF copy adds antenna gate area, and the Liberty copy drops
# the 0.04 ns pin slew limit that stops repair at the slow corner.
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
MACRO_VIEWS ?= $(WORK_HOME)/macro
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/$(SRAM).lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/$(SRAM).lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# CORNERS
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# SYNTHESIS
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
SDC ?= $(PROJECT_DIR)/constraints/func.sdc
export SDC_FILE = $(SDC)

# The narrow outline re-fits the base netlist, so it never synthesizes.
ifeq ($(FLOW_VARIANT),narrow)
export SYNTH_NETLIST_FILES = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.v
endif

# FLOORPLAN
# The base die is the core with a 10 um margin. The narrow revision moves the
# east edge west by 3% of the base die width, so its die is at most 0.97 times
# as wide. Its core is that width less the margins, snapped down to whole
# sites, and the margins follow from the core.
BASE_CORE_WIDTH = 2552
CORE_HEIGHT = 1571
CORE_MARGIN_UM = 10
SITE_WIDTH_UM = 0.46
ifeq ($(FLOW_VARIANT),narrow)
CORE_WIDTH = $(shell awk 'BEGIN { base = $(BASE_CORE_WIDTH) + 2 * $(CORE_MARGIN_UM); \
	printf "%.2f", $(SITE_WIDTH_UM) * int((0.97 * base - 2 * $(CORE_MARGIN_UM)) / $(SITE_WIDTH_UM)) }')
else
CORE_WIDTH = $(BASE_CORE_WIDTH)
endif
outline = $(if $(1),$(shell awk 'BEGIN { printf "%.2f %.2f %.2f %.2f", $(1), $(2), $(3), $(4) }'))
export DIE_AREA = $(call outline,0,0,$(CORE_WIDTH) + 2 * $(CORE_MARGIN_UM),$(CORE_HEIGHT) + 2 * $(CORE_MARGIN_UM))
export CORE_AREA = $(call outline,$(CORE_MARGIN_UM),$(CORE_MARGIN_UM),$(CORE_WIDTH) + $(CORE_MARGIN_UM),$(CORE_HEIGHT) + $(CORE_MARGIN_UM))
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/channels.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
# The SRAM read capture registers are fixed at their pins first.
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/read_capture.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl

# SCAN CHAINS
# Every pin is placed at the floorplan, so ORFS skips the step that sources
# POST_GLOBAL_PLACE_SKIP_IO_TCL. The chains are stitched after the timing
# global placement instead.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_enable_tree.tcl

# CLOCK TREE
# Port delays follow the built tree, so the constraints are read again after
# it and timing is repaired in POST_CTS_TCL, not by the stock step.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(SDC)
export HOLD_SLACK_MARGIN = 0.05

# The tree's non-default rules cost the crowded spine tracks, and global
# routing drops them again one net per round of its overflow iterations.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none

# ROUTING
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# ROUTING AND FINISH
# Antennas are repaired after global routing with a ratio margin in
# route.tcl, in place of the stock repair without one.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# The stock repair after global routing moved a buffer 302 um in legalization
# and its incremental route stopped with GRT-0232, as the narrow outline's did
# in the first pass. Slew, capacitance and timing are repaired once the block
# is routed, on extracted parasitics and after the diodes (eco.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export SKIP_ANTENNA_REPAIR = 1

# The detailed router's last violations sit at the met4 pins on the side
# edges of the turned SRAMs. With the layer adjustments of global_route.tcl
# the count fell to 808 by the 11th pass (about 35 minutes on 14 threads),
# and the next four passes took nearly two hours to reach 803, so routing
# stops after 11 passes and the rest is left to the ECO.
export DETAILED_ROUTE_END_ITERATION = 11

# The stock repair after detailed routing would run the router again after
# each round of diodes, over the same stuck regions at the SRAM pins. Antennas
# are repaired after global routing (route.tcl), and what is left is
# reported by check_antennas and sign-off.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ECO
# The last slew, capacitance and timing misses are repaired on the routed
# database with parasitics extracted from its wires, and the block is routed
# again (eco.tcl). It runs ahead of the fill cells, in the fill-cell step.
export PRE_FILLCELL_TCL = $(FLOW_DIR)/eco.tcl

# Each antenna round after the ECO's reroute costs a detailed route of the
# whole block, about an hour on eight threads.
export ECO_ANTENNA_ROUNDS = 1
