FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp
export PDK_ROOT ?= /opt/pdk
BUILD ?= build
WORK ?= $(BUILD)/flow
REVISION ?= base
THREADS ?= 4

WORK_HOME = $(abspath $(WORK))
MACRO_VIEWS = $(WORK_HOME)/macro
FLOW_RESULTS = $(WORK_HOME)/results/sky130hd/zokor_bss
RESULTS = $(FLOW_RESULTS)/$(REVISION)
REPORTS = $(WORK_HOME)/reports/sky130hd/zokor_bss/$(REVISION)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(REVISION) \
	NUM_CORES=$(THREADS) \
	MACRO_VIEWS=$(MACRO_VIEWS)

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: synth floorplan place grt images timing macro-views

# MACRO VIEWS
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

PYTHON_EXE ?= /opt/eda/bin/python3

# The LEF copy adds antenna gate area to every input, and takes the met3 and
# met4 obstruction along the macro edges from the kit's GDS (sram_lef.py).
$(MACRO_VIEWS)/$(SRAM).lef: $(SRAM_KIT)/lef/$(SRAM).lef $(SRAM_KIT)/gds/$(SRAM).gds flow/sram_lef.py
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@.antenna
	$(PYTHON_EXE) flow/sram_lef.py $@.antenna $(SRAM_KIT)/gds/$(SRAM).gds $@ > $(@D)/sram_lef.log \
		|| { cat $(@D)/sram_lef.log; exit 1; }
	cat $(@D)/sram_lef.log

# The kit's Liberty limits addr0, addr1 and wmask0 to 0.04 ns, which repair
# cannot reach at the slow corner. This copy is for the flow only.
$(MACRO_VIEWS)/$(SRAM).lib: $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

macro-views: $(MACRO_VIEWS)/$(SRAM).lef $(MACRO_VIEWS)/$(SRAM).lib

# FLOW STAGES
ifeq ($(REVISION),narrow)
# ORFS writes no canonical RTLIL when it copies a netlist, so each of its later
# calls would copy the base netlist again and rebuild every stage after it.
# An empty RTLIL file with the time of the copy stands in for it.
CANONICAL_RTLIL = $(RESULTS)/1_1_yosys_canonicalize.rtlil

synth: macro-views
	test -f $(FLOW_RESULTS)/base/1_2_yosys.v || $(MAKE) synth REVISION=base
	$(ORFS) synth
	if [ ! -e $(CANONICAL_RTLIL) ] || [ $(RESULTS)/1_2_yosys.sdc -nt $(CANONICAL_RTLIL) ]; then \
		touch -r $(RESULTS)/1_2_yosys.sdc $(CANONICAL_RTLIL) $(RESULTS)/1_2_yosys.v; \
	fi
else
synth: macro-views
	$(ORFS) synth
endif

floorplan: synth
	$(ORFS) floorplan
	ODB_FILE=$(RESULTS)/2_floorplan.odb $(OPENROAD) flow/report_floorplan.tcl > $(REPORTS)/floorplan_check.rpt \
		|| { cat $(REPORTS)/floorplan_check.rpt; exit 1; }
	cat $(REPORTS)/floorplan_check.rpt

place: floorplan
	$(ORFS) place

# Global route reads the placed database as it stands, so that a newer RTL
# does not start synthesis again underneath it.
grt:
	test -f $(RESULTS)/3_place.odb || $(MAKE) place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl RUN_LOG_NAME_STEM=congestion

images:
	test -f $(RESULTS)/3_place.odb || $(MAKE) place
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl RUN_LOG_NAME_STEM=images \
		IMAGE_DIR=$(CURDIR)/doc/images

timing:
	test -f $(RESULTS)/3_place.odb || $(MAKE) place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=place_timing

# Any other ORFS target, such as orfs-clean_floorplan or orfs-gui_place
orfs-%:
	$(ORFS) $*

# CLOCK TREE
.PHONY: cts clocks
REPORT_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
REPORT_ODB ?= $(firstword $(wildcard $(RESULTS)/6_final.odb) $(RESULTS)/4_cts.odb)
REPORT_SPEF ?= $(if $(findstring 6_final,$(REPORT_ODB)),$(RESULTS)/6_final.spef)
REPORT_ENV = PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) ODB_FILE=$(REPORT_ODB) SPEF_FILE=$(REPORT_SPEF) \
	CONSTRAINTS_SDC=$(CURDIR)/constraints/func.sdc

cts: place
	$(ORFS) cts

# Latency and skew of both clocks at each corner, from the final database
# once it exists and from the tree stage before that
clocks:
	for corner in $(REPORT_CORNERS); do \
		$(REPORT_ENV) CORNER=$$corner $(OPENROAD) flow/report_clock.tcl > $(REPORTS)/clock_$$corner.rpt \
			|| { cat $(REPORTS)/clock_$$corner.rpt; exit 1; }; \
	done
	grep -h "^corner\|flop clock pins\|memory" $(REPORTS)/clock_*.rpt

# IR FEED
# Sign-off feeds each rail at the ends of its met5 straps, from this file.
CONFIG_NAME = zokor_bss$(if $(filter narrow,$(REVISION)),_narrow)
SOURCES_FILE = signoff/$(CONFIG_NAME).sources.toml
.PHONY: power-sources
power-sources:
	test -f $(RESULTS)/2_floorplan.odb || $(MAKE) floorplan
	ODB_FILE=$(RESULTS)/2_floorplan.odb FLOORPLAN_NAME=2_floorplan.odb SOURCES_FILE=$(SOURCES_FILE) \
		$(OPENROAD) flow/power_sources.tcl

# ROUTING AND FINISH
.PHONY: route gds sram-pins layout-image route-image signoff signoff-revision
route: cts
	$(ORFS) route

gds: route
	$(ORFS) finish

# Slew at the SRAM address and write mask pins against the kit's view, and
# the distance from each address, mask and control pin to its driver
sram-pins:
	status=0; \
	for corner in $(REPORT_CORNERS); do \
		$(REPORT_ENV) CORNER=$$corner $(OPENROAD) flow/report_sram_pins.tcl > $(REPORTS)/sram_pins_$$corner.rpt \
			|| { cat $(REPORTS)/sram_pins_$$corner.rpt; exit 1; }; \
		grep "^corner" $(REPORTS)/sram_pins_$$corner.rpt; \
		grep -q " 0 over the kit limit.* 0 drivers over" $(REPORTS)/sram_pins_$$corner.rpt || status=1; \
	done; \
	exit $$status

layout-image:
	test -f $(RESULTS)/6_final.odb || $(MAKE) gds
	mkdir -p doc/images
	ODB_FILE=$(RESULTS)/6_final.odb IMAGE=$(CURDIR)/doc/images/routed_$(REVISION).png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/layout_image.tcl

# The congestion map at global route after the tree and repair
route-image:
	test -f $(RESULTS)/5_1_grt.odb || $(MAKE) route
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_congestion.tcl RUN_LOG_NAME_STEM=route_congestion \
		IMAGE_DIR=$(CURDIR)/doc/images

# HAND-OFF VIEWS
.PHONY: views
VIEWS = $(abspath $(BUILD))/views/$(REVISION)
VIEWS_WORK = $(WORK_HOME)/objects/sky130hd/zokor_bss/$(REVISION)/views
VIEWS_LOGS = $(WORK_HOME)/logs/sky130hd/zokor_bss/$(REVISION)
VIEWS_ENV = ODB_FILE=$(RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS) SRAM_LIBERTY=$(MACRO_VIEWS)/$(SRAM).lib
cell_liberty = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib

# The platform's RCX rules hold a single process corner. The kit's OpenRCX
# rules come at min, nom and max, so each corner is extracted with its own.
rcx_rules = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(1).calibre

# Parasitics and timing model at one corner. The models read the functional
# SDC as the flow does, with scan_en free so that the scan ports keep their
# arcs, and without set_driving_cell, whose delay would otherwise be folded
# into the clock insertion and every input arc.
views_corner = $(VIEWS_ENV) CORNER=$(1) CELL_LIBERTY=$(call cell_liberty,$(1)) RCX_RULES=$(call rcx_rules,$(2)) \
	MODEL_SDC=$(VIEWS_WORK)/func_model.sdc $(OPENROAD) flow/views_corner.tcl > $(VIEWS_LOGS)/views_$(1).log \
	|| { tail -20 $(VIEWS_LOGS)/views_$(1).log; exit 1; }

# SDC of one mode as sign-off reads it, written out with its reference pins
views_mode = $(VIEWS_ENV) SIGNOFF_MODE=$(1) CELL_LIBERTY=$(call cell_liberty,tt_025C_1v80) \
	SPEF_FILE=$(VIEWS)/zokor_bss_tt_025C_1v80.spef MODE_SDC=$(CURDIR)/constraints/$(1).sdc \
	RESOLVED_SDC=$(VIEWS)/$(1)_resolved.sdc $(OPENROAD) flow/views_sdc.tcl > $(VIEWS_LOGS)/views_$(1)_sdc.log \
	|| { tail -20 $(VIEWS_LOGS)/views_$(1)_sdc.log; exit 1; }

views: macro-views
	test -f $(RESULTS)/6_final.odb || $(MAKE) gds
	rm -rf $(VIEWS) $(VIEWS_WORK)
	mkdir -p $(VIEWS) $(VIEWS_WORK) $(VIEWS_LOGS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/zokor_bss.gds
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS)/
	$(VIEWS_ENV) $(OPENROAD) flow/views.tcl > $(VIEWS_LOGS)/views.log || { tail -20 $(VIEWS_LOGS)/views.log; exit 1; }
	sed '/^set_driving_cell/d' constraints/func.sdc > $(VIEWS_WORK)/func_model.sdc
	$(call views_corner,ss_100C_1v60,max)
	$(call views_corner,tt_025C_1v80,nom)
	$(call views_corner,ff_n40C_1v95,min)
	$(call views_mode,func)
	$(call views_mode,shift)
	@echo "Note: the kit has only a typical Liberty view of the SRAM (TT, 1.8 V, 25 C), so the SRAM paths in the ss and ff models are estimates."
	@echo "Views of $(REVISION) in $(VIEWS)"

# SCAN ENABLE
# Shift-mode paths from scan_en to both clocks at ss and ff, on the views'
# parasitics
.PHONY: scan-enable
SCAN_ENABLE_CORNERS = ss_100C_1v60 ff_n40C_1v95
scan-enable:
	test -f $(VIEWS)/zokor_bss_ss_100C_1v60.spef || $(MAKE) views
	for corner in $(SCAN_ENABLE_CORNERS); do \
		$(VIEWS_ENV) CORNER=$$corner CELL_LIBERTY=$(call cell_liberty,$$corner) SPEF_FILE=$(VIEWS)/zokor_bss_$$corner.spef \
			MODE_SDC=$(CURDIR)/constraints/shift.sdc $(OPENROAD) flow/report_scan_enable.tcl > $(REPORTS)/scan_enable_$$corner.rpt \
			|| { tail -20 $(REPORTS)/scan_enable_$$corner.rpt; exit 1; }; \
		grep "^corner\|^scan_en" $(REPORTS)/scan_enable_$$corner.rpt; \
	done

# PIN TABLE
# The outline and pin tables of the integration notes, from the final database
.PHONY: pin-table
PIN_TABLE = doc/pins_$(REVISION).inc
pin-table:
	test -f $(RESULTS)/6_final.odb || $(MAKE) gds
	ODB_FILE=$(RESULTS)/6_final.odb $(OPENROAD) flow/pin_table.tcl > $(PIN_TABLE) || { cat $(PIN_TABLE); exit 1; }

ifeq ($(filter checks/checks.mk,$(MAKEFILE_LIST)),)
include checks/checks.mk
endif

# SIGN-OFF
# One outline: a full build from the checkout, sign-off and the final checks
SIGNOFF = signoff run signoff/$(CONFIG_NAME).toml -D build=$(BUILD) -j $(THREADS)

signoff-revision: gds power-sources
	$(SIGNOFF) --record; echo $$? > $(REPORTS)/signoff.status
	status=0; \
	for target in checks-final check-floorplan sram-pins clocks views scan-enable; do \
		$(MAKE) --no-print-directory $$target || { echo "$$target failed"; status=1; }; \
	done; \
	test $$status -eq 0 && exit $$(cat $(REPORTS)/signoff.status)

# Both outlines side by side on half the threads each, once the base netlist
# that the narrow outline re-fits is synthesized, then the narrow outline's
# pins against the base's on the final databases. Each outline's output goes
# to its own log.
REVISION_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))

signoff:
	$(MAKE) --no-print-directory synth REVISION=base
	mkdir -p $(BUILD)/logs
	status=0; \
	$(MAKE) --no-print-directory signoff-revision REVISION=base THREADS=$(REVISION_THREADS) \
		> $(BUILD)/logs/signoff_base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory signoff-revision REVISION=narrow THREADS=$(REVISION_THREADS) \
		> $(BUILD)/logs/signoff_narrow.log 2>&1 & narrow=$$!; \
	wait $$base || { echo "base outline failed"; status=1; }; \
	wait $$narrow || { echo "narrow outline failed"; status=1; }; \
	tail -5 $(BUILD)/logs/signoff_base.log $(BUILD)/logs/signoff_narrow.log; \
	$(MAKE) --no-print-directory check-narrow-pins check-narrow-pins-bad \
		BASE_PINS_ODB=$(FLOW_RESULTS)/base/6_final.odb NARROW_PINS_ODB=$(FLOW_RESULTS)/narrow/6_final.odb || status=1; \
	exit $$status

# CI
# The bench, coverage and mutants on the RTL, then for each outline the flow
# through placement, the early sign-off of the placed design and the
# project's own checks on it.
.PHONY: ci ci-place
ci:
	signoff run signoff/zokor_bss.toml --only lock,design,bench,coverage,mutants -D build=$(BUILD) -j $(THREADS) \
		--out $(BUILD)/signoff/ci-function
	$(MAKE) ci-place REVISION=base
	$(MAKE) checks-ci
	$(MAKE) ci-place REVISION=narrow
	$(MAKE) check-floorplan check-narrow-pins check-narrow-pins-bad REVISION=narrow

ci-place:
	$(MAKE) place
	$(SIGNOFF) --early $(RESULTS)/3_place.odb --out $(BUILD)/signoff/ci-early-$(REVISION)
