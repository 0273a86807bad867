# PATHS
SHELL := /bin/bash
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
IBA_ROOT := $(abspath $(FLOW_DIR)/..)
IBA_BUILD ?= $(IBA_ROOT)/build/iba
IBA_RTL ?= $(IBA_ROOT)/rtl
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS := 8
# The detailed route and the ECO's route have the machine to themselves (runs R9
# and M2): 12 threads, with jemalloc as the allocator, which hands the router's
# freed worker memory back between batches (M2: 9.6 GB at 30% of the first pass
# against 33.0 GB with the C library's allocator in R9, the same route).
ROUTE_THREADS := 12
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_ENV := LD_PRELOAD=$(JEMALLOC) MALLOC_CONF=background_thread:true
export FLOW_HOME FLOW_DIR IBA_ROOT IBA_BUILD IBA_RTL

IBA_SDC := $(IBA_ROOT)/constraints/flow.sdc
ORFS_WORK := $(IBA_BUILD)/orfs
SYNTH_NETLIST := $(ORFS_WORK)/results/asap7/iba/base/1_2_yosys.v
PLACED_ODB := $(IBA_BUILD)/3_4_spares.odb
FINAL_ODB := $(IBA_BUILD)/6_final.odb
FINAL_GDS := $(IBA_BUILD)/6_final.gds
STAMPS := $(IBA_BUILD)/stamps
IBA_NETLIST := $(SYNTH_NETLIST)
export IBA_SDC IBA_NETLIST

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 is added because it has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(SYNTH_DONT_USE)'

.PHONY: synth floorplan place cts route eco eco2 eco3 eco4 final gds picture flow-check FORCE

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
GLOBAL_INPUTS := $(FLOW_DIR)/place_global.tcl $(FLOW_DIR)/place_regions.tcl $(FLOW_DIR)/timing_setup.tcl $(COMMON_TCL) $(IBA_SDC)
STITCH_INPUTS := $(FLOW_DIR)/scan_stitch.tcl $(COMMON_TCL)
DETAIL_INPUTS := $(FLOW_DIR)/place_detail.tcl $(FLOW_DIR)/scan_enable.tcl $(FLOW_DIR)/timing_setup.tcl $(COMMON_TCL) $(IBA_SDC)
SPARES_INPUTS := $(FLOW_DIR)/spares.tcl $(COMMON_TCL)
CTS_INPUTS := $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/cts_mirror.tcl $(FLOW_DIR)/clock_common.tcl $(FLOW_DIR)/scan_enable.tcl $(FLOW_DIR)/scan_restitch.tcl $(FLOW_DIR)/timing_setup.tcl $(COMMON_TCL) $(IBA_SDC)
GRT_INPUTS := $(FLOW_DIR)/route_global.tcl $(FLOW_DIR)/clock_common.tcl $(FLOW_DIR)/scan_enable.tcl $(FLOW_DIR)/timing_setup.tcl $(COMMON_TCL) $(IBA_SDC)
DRT_INPUTS := $(FLOW_DIR)/route_detail.tcl $(COMMON_TCL)
ECO_INPUTS := $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_clock_slew.tcl $(FLOW_DIR)/eco_handover.tcl $(FLOW_DIR)/clock_common.tcl $(FLOW_DIR)/eco_route.tcl \
  $(FLOW_DIR)/eco_join.tcl $(FLOW_DIR)/eco_splice.tcl $(FLOW_DIR)/eco_markers.tcl $(FLOW_DIR)/names.tcl $(FLOW_DIR)/timing_setup.tcl $(COMMON_TCL) $(IBA_SDC)
FINISH_INPUTS := $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/names.tcl $(COMMON_TCL)

# A stamp holds the checksums of a stage's inputs and is rewritten only when they
# differ, so a fresh checkout or a touched file starts nothing again.
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $($(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One OpenROAD stage: script name, log name, and for a routing stage the thread
# count and the environment
define openroad_stage
	@mkdir -p $(IBA_BUILD)/logs
	@echo "== $(2)"
	@rm -f $(IBA_BUILD)/$(2).odb
	@set -o pipefail; start=$$SECONDS; \
	$(4) openroad -exit -no_init -threads $(or $(3),$(FLOW_THREADS)) $(FLOW_DIR)/$(1).tcl 2>&1 | tee $(IBA_BUILD)/logs/$(2).log && \
	echo "$(2): $$((SECONDS - start)) s" | tee -a $(IBA_BUILD)/logs/runtime.txt
endef

# The allocator must be there: a missing preload is only a warning to the loader.
$(JEMALLOC):
	@echo "missing $(JEMALLOC): install Debian's libjemalloc2"; exit 1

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

$(IBA_BUILD)/3_3_place.odb: $(IBA_BUILD)/3_2_stitched.odb $(STAMPS)/detail.md5
	$(call openroad_stage,place_detail,3_3_place)

# Spare cells for metal-only changes, after detailed placement and before the
# clock tree.
$(PLACED_ODB): $(IBA_BUILD)/3_3_place.odb $(STAMPS)/spares.md5
	$(call openroad_stage,spares,3_4_spares)

# CLOCK TREE
cts: $(IBA_BUILD)/4_1_cts.odb

# The tree, its repair and legalization, then mirroring in a session of its own.
$(IBA_BUILD)/4_1_cts.odb: $(PLACED_ODB) $(STAMPS)/cts.md5
	@rm -f $(IBA_BUILD)/4_1_cts_legal.odb $(IBA_BUILD)/4_1_cts.odb
	$(call openroad_stage,cts,4_1_cts_legal)
	$(call openroad_stage,cts_mirror,4_1_cts)

# ROUTING
route: $(IBA_BUILD)/5_2_route.odb

$(IBA_BUILD)/5_1_grt.odb: $(IBA_BUILD)/4_1_cts.odb $(STAMPS)/grt.md5
	$(call openroad_stage,route_global,5_1_grt)

$(IBA_BUILD)/5_2_route.odb: $(IBA_BUILD)/5_1_grt.odb $(STAMPS)/drt.md5 | $(JEMALLOC)
	$(call openroad_stage,route_detail,5_2_route,$(ROUTE_THREADS),$(ROUTE_ENV))

# TIMING ECO
# Setup and hold repaired on the routed database with extracted parasitics. The
# extraction runs in its own session and writes the SPEF that the ECO reads. The
# repaired design is routed in a session read from DEF, and its wires are then
# joined to the repaired database.
eco: $(IBA_BUILD)/5_3_eco.odb

$(IBA_BUILD)/5_3_eco.odb: $(IBA_BUILD)/5_2_route.odb $(STAMPS)/eco.md5 | $(JEMALLOC)
	@rm -f $(IBA_BUILD)/5_2_route.spef $(IBA_BUILD)/5_3_eco_nets.txt $(IBA_BUILD)/5_3_eco_wires.txt
	$(call openroad_stage,eco_extract,5_2_extract)
	$(call openroad_stage,eco,5_3_eco_repair)
	$(call openroad_stage,eco_route,5_3_eco_route,$(ROUTE_THREADS),$(ROUTE_ENV))
	$(call openroad_stage,eco_join,5_3_eco)

# SECOND ECO ROUND
# The repair reads the nets that it changes on placement estimates, and those
# lie on the paths it repairs. On this block the estimates are optimistic
# against routed wires: in run S7 the repair split a buffer's loads and read
# the remaining 30-pin net at 10.2 ps of wire delay, where the routed net took
# 22.3 ps, so a path it read at +22.0 ps ended at -6.7 ps in sign-off. The same
# scripts therefore run a second time, in a folder of their own whose
# 5_2_route.odb is the first round's result: extraction of the first round's
# route, repair, route of the nets it touched, join. Run E10 did this by hand
# on S7's files: the second round read -6.71 ps (sign-off's figure), changed 16
# cells, routed 105 nets again, and sign-off then read setup +6.6 ps.
ECO2_BUILD := $(IBA_BUILD)/eco2
eco2: $(ECO2_BUILD)/5_3_eco.odb

$(ECO2_BUILD)/5_3_eco.odb: $(IBA_BUILD)/5_3_eco.odb $(STAMPS)/eco.md5 | $(JEMALLOC)
	@mkdir -p $(ECO2_BUILD)/reports
	@rm -f $@ $(ECO2_BUILD)/5_2_route.spef $(ECO2_BUILD)/5_3_eco_nets.txt $(ECO2_BUILD)/5_3_eco_wires.txt
	ln -sfn ../5_3_eco.odb $(ECO2_BUILD)/5_2_route.odb
	$(call openroad_stage,eco_extract,5_4_extract,,IBA_BUILD=$(ECO2_BUILD))
	$(call openroad_stage,eco,5_4_eco_repair,,IBA_BUILD=$(ECO2_BUILD))
	$(call openroad_stage,eco_route,5_4_eco_route,$(ROUTE_THREADS),$(ROUTE_ENV) IBA_BUILD=$(ECO2_BUILD))
	$(call openroad_stage,eco_join,5_4_eco,,IBA_BUILD=$(ECO2_BUILD))

# THIRD ECO ROUND
# The same scripts once more, in a folder of their own whose 5_2_route.odb is
# the second round's result, with IBA_ECO_IF_MISSED=1: the round repairs only
# if its extraction misses setup or hold, and otherwise carries the second
# round's database over unchanged. In W2 the second round read lane 1's data at
# +20.0 ps on placement estimates of the nets it had changed, and sign-off read
# -4.9 ps once they were routed.
ECO3_BUILD := $(IBA_BUILD)/eco3
eco3: $(ECO3_BUILD)/5_3_eco.odb

$(ECO3_BUILD)/5_3_eco.odb: $(ECO2_BUILD)/5_3_eco.odb $(STAMPS)/eco.md5 | $(JEMALLOC)
	@mkdir -p $(ECO3_BUILD)/reports
	@rm -f $@ $(ECO3_BUILD)/5_2_route.spef $(ECO3_BUILD)/5_3_eco_nets.txt $(ECO3_BUILD)/5_3_eco_wires.txt
	ln -sfn ../eco2/5_3_eco.odb $(ECO3_BUILD)/5_2_route.odb
	$(call openroad_stage,eco_extract,5_5_extract,,IBA_BUILD=$(ECO3_BUILD))
	$(call openroad_stage,eco,5_5_eco_repair,,IBA_BUILD=$(ECO3_BUILD) IBA_ECO_IF_MISSED=1)
	$(call openroad_stage,eco_route,5_5_eco_route,$(ROUTE_THREADS),$(ROUTE_ENV) IBA_BUILD=$(ECO3_BUILD))
	$(call openroad_stage,eco_join,5_5_eco,,IBA_BUILD=$(ECO3_BUILD))

# SPLIT ECO
# High-fanout and long nets on the paths that still miss setup after the third
# round are split by location or given a repeater (flow/eco_split.tcl), in a
# folder of its own whose 5_2_route.odb is the third round's result; route and
# join are the rounds' own. With no miss it changes nothing.
ECO4_BUILD := $(IBA_BUILD)/eco4
SPLIT_INPUTS := $(FLOW_DIR)/eco_split.tcl $(ECO_INPUTS)
eco4: $(ECO4_BUILD)/5_3_eco.odb

$(ECO4_BUILD)/5_3_eco.odb: $(ECO3_BUILD)/5_3_eco.odb $(STAMPS)/split.md5 | $(JEMALLOC)
	@mkdir -p $(ECO4_BUILD)/reports
	@rm -f $@ $(ECO4_BUILD)/5_2_route.spef $(ECO4_BUILD)/5_3_eco_nets.txt $(ECO4_BUILD)/5_3_eco_wires.txt
	ln -sfn ../eco3/5_3_eco.odb $(ECO4_BUILD)/5_2_route.odb
	$(call openroad_stage,eco_extract,5_6_extract,,IBA_BUILD=$(ECO4_BUILD))
	$(call openroad_stage,eco_split,5_6_eco_split,,IBA_BUILD=$(ECO4_BUILD))
	$(call openroad_stage,eco_route,5_6_eco_route,$(ROUTE_THREADS),$(ROUTE_ENV) IBA_BUILD=$(ECO4_BUILD))
	$(call openroad_stage,eco_join,5_6_eco,,IBA_BUILD=$(ECO4_BUILD))

# The ECO route's marker checks on the first round's files, and on three broken
# inputs that they must stop.
.PHONY: eco-markers-faults
eco-markers-faults: | $(IBA_BUILD)/5_3_eco.odb
	@set -o pipefail; for case in round broken; do \
	  IBA_MARKER_CASE=$$case openroad -exit -no_init -threads $(FLOW_THREADS) $(FLOW_DIR)/eco_markers_fault.tcl 2>&1 \
	  | tee $(IBA_BUILD)/logs/eco_markers_$$case.log || exit 1; \
	done

# ECO is the number of ECO rounds: 4 by default (the third repairs only a
# miss, the fourth is the split ECO), 3, 2 or 1 for the first rounds alone, 0
# for the final database from the detailed route alone.
ECO ?= 4
ROUTED_ODB := $(if $(filter 4,$(ECO)),$(ECO4_BUILD)/5_3_eco.odb,$(if $(filter 3,$(ECO)),$(ECO3_BUILD)/5_3_eco.odb,$(if $(filter 2,$(ECO)),$(ECO2_BUILD)/5_3_eco.odb,$(if $(filter 1,$(ECO)),$(IBA_BUILD)/5_3_eco.odb,$(IBA_BUILD)/5_2_route.odb))))
export ROUTED_ODB

# FILL, FINAL VIEWS AND GDS
# The cells are kept as instances of the library's own layouts. The SRAMs have
# no layout and stay empty.
final: $(FINAL_ODB)

$(FINAL_ODB): $(ROUTED_ODB) $(STAMPS)/finish.md5
	$(call openroad_stage,finish,6_final)

gds: $(FINAL_GDS)

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_DIR)/lef/fakeram7_256x256.lef \
  $(ASAP7_DIR)/lef/fakeram7_256x32.lef

$(FINAL_GDS): $(FINAL_ODB)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(IBA_BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(IBA_BUILD)
	@rm -f $@
	@set -o pipefail; start=$$SECONDS; \
	GDS_ALLOW_EMPTY='fakeram7_256x(256|32)' klayout -zz -rd design_name=iba -rd in_def=$(IBA_BUILD)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(IBA_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(IBA_BUILD)/logs/6_gds.log && \
	echo "6_gds: $$((SECONDS - start)) s" | tee -a $(IBA_BUILD)/logs/runtime.txt

# LAYOUT PICTURE
# M3 and M4 only, which carry most signal wires and the SRAM pins but neither
# the M2 followpins nor the supply straps.
picture: $(IBA_BUILD)/6_final.png

$(IBA_BUILD)/6_final.png: $(FINAL_GDS)
	klayout -zz -rd layout_file=$(FINAL_GDS) -rd tech_file=$(IBA_BUILD)/klayout.lyt \
	  -rd layer_file=$(ASAP7_DIR)/KLayout/asap7.lyp -rd layers="30/0,40/0" \
	  -rd width=900 -rd height=650 -rd out_file=$@ -r $(FLOW_DIR)/picture.py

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

# The floorplan check on two broken copies of the placed database: a spare flop
# renamed, which stands for a functional flop off the chains, and a spare flop
# on the clock.
FLOORPLAN_FAULTS := $(IBA_BUILD)/faults/floorplan
.PHONY: flow-check-faults
flow-check-faults: $(PLACED_ODB)
	@mkdir -p $(FLOORPLAN_FAULTS)
	@for case in "loose-flop:scan flops are on the chains" "clocked-spare:CLK of spare flop spare_0_sdfh_0"; do \
	  fault=$${case%%:*}; expected=$${case#*:}; \
	  IBA_PLACED=$(PLACED_ODB) IBA_SPARE_FAULT=$$fault IBA_SPARE_FAULT_ODB=$(FLOORPLAN_FAULTS)/$$fault.odb \
	    openroad -exit -no_init -threads $(FLOW_THREADS) $(IBA_ROOT)/scripts/spares/spare_faults.tcl \
	    > $(FLOORPLAN_FAULTS)/$$fault.make.log 2>&1 || { tail -3 $(FLOORPLAN_FAULTS)/$$fault.make.log; exit 1; }; \
	  if IBA_PLACED=$(FLOORPLAN_FAULTS)/$$fault.odb openroad -exit -no_init -threads $(FLOW_THREADS) \
	    $(IBA_ROOT)/scripts/check_floorplan.tcl > $(FLOORPLAN_FAULTS)/$$fault.log 2>&1; then \
	    echo "floorplan fault $$fault was not rejected"; exit 1; fi; \
	  verdict=$$(grep -m1 "^FAIL .*$$expected" $(FLOORPLAN_FAULTS)/$$fault.log) \
	    || { echo "floorplan fault $$fault failed for another reason:"; grep -E '^(FAIL|Error)' $(FLOORPLAN_FAULTS)/$$fault.log; exit 1; }; \
	  echo "floorplan fault $$fault rejected: $$verdict"; \
	done

# SIGN-OFF
# The whole flow from synthesis to GDS, the bump sources for the drop analysis,
# then every sign-off check and the project's own. The own checks (about 30
# minutes on three threads) run beside sign-off rather than after it, each to
# its end even when another fails; their log is printed when both have ended,
# and the target fails if either does.
.PHONY: signoff
signoff: $(FINAL_GDS)
	tclsh $(FLOW_DIR)/bump_sources.tcl $(IBA_BUILD)/bumps.txt $(IBA_ROOT)/signoff/bumps.toml
	@rm -f $(IBA_BUILD)/signoff.failed $(IBA_BUILD)/own.failed
	@mkdir -p $(IBA_BUILD)/logs
	@{ $(MAKE) --no-print-directory -k own-checks > $(IBA_BUILD)/logs/own_checks.log 2>&1 \
	  || touch $(IBA_BUILD)/own.failed; } & \
	$(SIGNOFF) run $(CONFIG) -j 8 $(SIGNOFF_FLAGS) || touch $(IBA_BUILD)/signoff.failed; \
	wait; cat $(IBA_BUILD)/logs/own_checks.log
	@test ! -e $(IBA_BUILD)/signoff.failed || { echo "signoff failed"; exit 1; }
	@test ! -e $(IBA_BUILD)/own.failed || { echo "own checks failed"; exit 1; }
