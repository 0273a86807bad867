# PATHS
SHELL := /bin/bash
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
IBA_ROOT := $(abspath $(FLOW_DIR)/..)
IBA_BUILD ?= $(IBA_ROOT)/build/iba
IBA_RTL ?= $(IBA_ROOT)/rtl
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS := 6
export FLOW_HOME FLOW_DIR IBA_ROOT IBA_BUILD IBA_RTL

IBA_SDC := $(IBA_ROOT)/constraints/flow.sdc
ORFS_WORK := $(IBA_BUILD)/orfs
SYNTH_NETLIST := $(ORFS_WORK)/results/asap7/iba/base/1_2_yosys.v
PLACED_ODB := $(IBA_BUILD)/3_3_place.odb
STAMPS := $(IBA_BUILD)/stamps
IBA_NETLIST := $(SYNTH_NETLIST)
export IBA_SDC IBA_NETLIST

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 is added because it has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(SYNTH_DONT_USE)'

.PHONY: synth floorplan place flow-check FORCE

# STAGE INPUTS
# Each stage reruns when the content of its own inputs changes, or when the stage
# before it wrote a new database.
COMMON_TCL := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/checks.tcl
SYNTH_INPUTS := $(sort $(wildcard $(IBA_RTL)/*.sv)) $(FLOW_DIR)/config.mk $(IBA_SDC)
FLOORPLAN_INPUTS := $(FLOW_DIR)/floorplan.tcl $(COMMON_TCL) $(IBA_SDC)
SCAN_INPUTS := $(FLOW_DIR)/scan_replace.tcl $(COMMON_TCL)
MACROS_INPUTS := $(FLOW_DIR)/macros.tcl $(COMMON_TCL)
PDN_INPUTS := $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/bump_map.tcl $(COMMON_TCL)
PINS_INPUTS := $(FLOW_DIR)/pins.tcl $(COMMON_TCL)
GLOBAL_INPUTS := $(FLOW_DIR)/place_global.tcl $(FLOW_DIR)/timing_setup.tcl $(COMMON_TCL) $(IBA_SDC)
STITCH_INPUTS := $(FLOW_DIR)/scan_stitch.tcl $(COMMON_TCL)
DETAIL_INPUTS := $(FLOW_DIR)/place_detail.tcl $(FLOW_DIR)/timing_setup.tcl $(COMMON_TCL) $(IBA_SDC)

# A stamp holds the checksums of a stage's inputs and is rewritten only when they
# differ, so a fresh checkout or a touched file starts nothing again.
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $($(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One OpenROAD stage: script name, log name
define openroad_stage
	@mkdir -p $(IBA_BUILD)/logs
	@echo "== $(2)"
	@rm -f $(IBA_BUILD)/$(2).odb
	@set -o pipefail; start=$$SECONDS; \
	openroad -exit -no_init -threads $(FLOW_THREADS) $(FLOW_DIR)/$(1).tcl 2>&1 | tee $(IBA_BUILD)/logs/$(2).log && \
	echo "$(2): $$((SECONDS - start)) s" | tee -a $(IBA_BUILD)/logs/runtime.txt
endef

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth.md5
	@mkdir -p $(IBA_BUILD)/logs $(IBA_BUILD)/reports
	$(ORFS) clean_synth
	@set -o pipefail; start=$$SECONDS; \
	$(ORFS) synth 2>&1 | tee $(IBA_BUILD)/logs/1_synth.log && \
	echo "1_synth: $$((SECONDS - start)) s" | tee -a $(IBA_BUILD)/logs/runtime.txt
	@grep -E '^ +[0-9]+ .* cells$$' $(ORFS_WORK)/reports/asap7/iba/base/synth_stat.txt | tee $(IBA_BUILD)/reports/1_synth_cells.txt

# FLOORPLAN
floorplan: $(IBA_BUILD)/2_5_pins.odb

$(IBA_BUILD)/2_1_floorplan.odb: $(SYNTH_NETLIST) $(STAMPS)/floorplan.md5
	$(call openroad_stage,floorplan,2_1_floorplan)

$(IBA_BUILD)/2_2_scan.odb: $(IBA_BUILD)/2_1_floorplan.odb $(STAMPS)/scan.md5
	$(call openroad_stage,scan_replace,2_2_scan)

$(IBA_BUILD)/2_3_macros.odb: $(IBA_BUILD)/2_2_scan.odb $(STAMPS)/macros.md5
	$(call openroad_stage,macros,2_3_macros)

$(IBA_BUILD)/2_4_pdn.odb: $(IBA_BUILD)/2_3_macros.odb $(STAMPS)/pdn.md5
	$(call openroad_stage,pdn,2_4_pdn)

$(IBA_BUILD)/2_5_pins.odb: $(IBA_BUILD)/2_4_pdn.odb $(STAMPS)/pins.md5
	$(call openroad_stage,pins,2_5_pins)

# PLACEMENT
place: $(PLACED_ODB)

$(IBA_BUILD)/3_1_global.odb: $(IBA_BUILD)/2_5_pins.odb $(STAMPS)/global.md5
	$(call openroad_stage,place_global,3_1_global)

$(IBA_BUILD)/3_2_stitched.odb: $(IBA_BUILD)/3_1_global.odb $(STAMPS)/stitch.md5
	$(call openroad_stage,scan_stitch,3_2_stitched)

$(PLACED_ODB): $(IBA_BUILD)/3_2_stitched.odb $(STAMPS)/detail.md5
	$(call openroad_stage,place_detail,3_3_place)

# CHECKS
# The placed database against the floorplan and scan targets, then the func and
# capture SDCs against the placed netlist. Shift is left to signoff's early run:
# OpenSTA passes no rising edge through a clock gate that scan_en holds open, so
# check_setup reports every register behind one as unconstrained.
flow-check: $(PLACED_ODB)
	@set -o pipefail; IBA_PLACED=$(PLACED_ODB) openroad -exit -no_init -threads $(FLOW_THREADS) \
	  $(IBA_ROOT)/scripts/check_floorplan.tcl 2>&1 | tee $(IBA_BUILD)/logs/check_floorplan.log
	@set -o pipefail; for mode in func capture; do \
	  IBA_PLACED=$(PLACED_ODB) IBA_MODE_SDC=$(IBA_ROOT)/constraints/$$mode.sdc \
	  openroad -exit -no_init -threads $(FLOW_THREADS) $(FLOW_DIR)/check_modes.tcl 2>&1 \
	  | tee $(IBA_BUILD)/logs/check_$$mode.log || exit 1; \
	done
