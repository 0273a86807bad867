# PATHS
# flow/flow.mk sets these when both are read; the defaults serve this file alone.
# Read alone (make -f flow/handoff.mk), the final database is an input with no rule,
# so nothing in the build folder is made again.
SHELL := /bin/bash
ifndef FLOW_DIR
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
endif
IBA_ROOT ?= $(abspath $(FLOW_DIR)/..)
IBA_BUILD ?= $(IBA_ROOT)/build/iba
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
FINAL_ODB ?= $(IBA_BUILD)/6_final.odb
FINAL_GDS ?= $(IBA_BUILD)/6_final.gds
FINAL_DEF ?= $(IBA_BUILD)/6_final.def
IBA_HANDOFF ?= $(abspath $(IBA_BUILD)/../handoff)
# Logs, the SDC copies that sessions read, and the checks' results; the views folder
# holds views only.
HANDOFF_WORK ?= $(IBA_HANDOFF)_work
# The sign-off run whose timing the hand-off SDCs must give again
SIGNOFF_RUN ?= $(IBA_ROOT)/build/signoff/iba
export FLOW_HOME FLOW_DIR IBA_ROOT IBA_BUILD IBA_HANDOFF HANDOFF_WORK

HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := slow fast
HANDOFF_SPEF := $(IBA_HANDOFF)/iba_nominal.spef
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(IBA_HANDOFF)/iba_$(corner).lib)
HANDOFF_NETLISTS := $(IBA_HANDOFF)/iba.v $(IBA_HANDOFF)/iba_pg.v
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(IBA_HANDOFF)/iba_$(mode)_$(corner).sdc))
HANDOFF_VIEWS := $(IBA_HANDOFF)/iba.gds $(IBA_HANDOFF)/iba.lef $(HANDOFF_SPEF) $(HANDOFF_LIBS) \
  $(HANDOFF_NETLISTS) $(HANDOFF_SDCS)
HANDOFF_LOGS := $(HANDOFF_WORK)/logs

.PHONY: handoff handoff-lef handoff-spef handoff-lib handoff-verilog handoff-sdc

# One OpenROAD or OpenSTA session: script, log name, outputs, environment, program
define handoff_session
	@mkdir -p $(HANDOFF_LOGS) $(IBA_HANDOFF)
	@echo "== $(2)"
	@for file in $^; do test -s $$file || { echo "$(2): input $$file is missing or empty"; exit 1; }; done
	@rm -f $(3)
	@set -o pipefail; start=$$SECONDS; \
	$(4) $(if $(5),$(5),openroad -threads $(FLOW_THREADS)) -exit -no_init $(FLOW_DIR)/$(1) 2>&1 | tee $(HANDOFF_LOGS)/$(2).log && \
	echo "$(2): $$((SECONDS - start)) s" | tee -a $(HANDOFF_LOGS)/runtime.txt
	@for file in $(3); do test -s $$file || { echo "$(2): $$file is missing or empty"; rm -f $$file; exit 1; }; done
endef

# One file copied as it is
define handoff_copy
	@mkdir -p $(IBA_HANDOFF)
	@test -s $< || { echo "$<: missing or empty"; exit 1; }
	cp $< $@
endef

# HAND-OFF VIEWS
handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

handoff-lef: $(IBA_HANDOFF)/iba.lef
handoff-spef: $(HANDOFF_SPEF)
handoff-lib: $(HANDOFF_LIBS)
handoff-verilog: $(HANDOFF_NETLISTS)
handoff-sdc: $(HANDOFF_SDCS)

# LAYOUT
$(IBA_HANDOFF)/iba.gds: $(FINAL_GDS)
	$(handoff_copy)

$(IBA_HANDOFF)/iba.lef: $(FINAL_ODB) $(FLOW_DIR)/handoff_lef.tcl
	$(call handoff_session,handoff_lef.tcl,7_lef,$@)

# PARASITICS
$(HANDOFF_SPEF): $(FINAL_ODB) $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(FLOW_DIR)/handoff_spef.tcl \
  $(FLOW_DIR)/settings.tcl
	$(call handoff_session,handoff_spef.tcl,7_spef,$@)

# TIMING MODELS
# From the functional SDC without its driving cells and port loads (handoff_liberty.tcl).
# The inputs that the SDC bounds by a maximum delay (rst_n, bist_start) feed
# synchronizers and get no setup or hold arc.
$(HANDOFF_LIBS): $(IBA_HANDOFF)/iba_%.lib: $(FINAL_ODB) $(HANDOFF_SPEF) $(IBA_ROOT)/constraints/func.sdc \
  $(FLOW_DIR)/handoff_liberty.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/checks.tcl
	$(call handoff_session,handoff_liberty.tcl,7_lib_$*,$@,IBA_CORNER=$*)

# NETLISTS
$(HANDOFF_NETLISTS) &: $(FINAL_ODB) $(FLOW_DIR)/handoff_verilog.tcl
	$(call handoff_session,handoff_verilog.tcl,7_verilog,$(HANDOFF_NETLISTS))

# MODES
# One SDC for each mode and corner of the timing models, with the port budgets as
# numbers measured on the final database (flow/handoff_sdc.tcl). Shift measures
# the clock's arrival with the func SDC: with scan_en held, OpenSTA passes no rising
# edge through the kit's clock gates, and the registers behind them lose their clock.
# For the same reason the written shift SDC holds the pins that scan_en reaches
# rather than the port, and leaves the gates' SE pins free.
HANDOFF_REFERENCE_shift := func
define handoff_sdc_rule
$(IBA_HANDOFF)/iba_$(1)_$(2).sdc: $(IBA_ROOT)/constraints/$(1).sdc \
  $(IBA_ROOT)/constraints/$(or $(HANDOFF_REFERENCE_$(1)),$(1)).sdc $(FINAL_ODB) $(HANDOFF_SPEF) \
  $(FLOW_DIR)/handoff_sdc.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/checks.tcl
	$$(call handoff_session,handoff_sdc.tcl,7_sdc_$(1)_$(2),$$@,IBA_MODE=$(1) IBA_CORNER=$(2) \
	  IBA_REFERENCE_MODE=$(or $(HANDOFF_REFERENCE_$(1)),$(1)))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# CHECKS
# Each view against the block: the LEF against the final DEF, each timing model
# against OpenSTA on the hand-off netlist and SPEF at its corner, each SDC read
# alone by OpenSTA against the slack of the last sign-off run. A report is kept
# only when its check passes; a failed one stays beside it as NAME.failed.
.PHONY: handoff-check handoff-faults
HANDOFF_CHECKS := $(HANDOFF_WORK)/checks
LIB_MARGIN ?= 5
SDC_MARGIN ?= 1
CHECK_LOADS ?= 5.76 23.04
CHECK_REPORTS := $(HANDOFF_CHECKS)/lef.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/lib_$(corner).txt) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/sdc_$(mode)_$(corner).txt))
STA_CHECK_INPUTS := $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) $(FLOW_DIR)/handoff_sta.tcl $(FLOW_DIR)/settings.tcl
# The measurements stay for the broken-input cases and for reading.
.SECONDARY: $(patsubst %.txt,%.tsv,$(filter-out %/lef.txt,$(CHECK_REPORTS)))

# A comparison: command; its report is the target
define handoff_compare
	@mkdir -p $(@D)
	@set -o pipefail; $(1) 2>&1 | tee $@.tmp; status=$$?; \
	if [ $$status -eq 0 ]; then mv $@.tmp $@; rm -f $@.failed; else mv $@.tmp $@.failed; exit 1; fi
endef

handoff-check: $(HANDOFF_VIEWS)
	@$(MAKE) --no-print-directory -k -f $(FLOW_DIR)/handoff.mk $(CHECK_REPORTS) IBA_HANDOFF=$(IBA_HANDOFF) \
	  HANDOFF_WORK=$(HANDOFF_WORK) FLOW_THREADS=$(FLOW_THREADS) SIGNOFF_RUN=$(SIGNOFF_RUN) \
	  FINAL_ODB=$(FINAL_ODB) FINAL_DEF=$(FINAL_DEF) FINAL_GDS=$(FINAL_GDS) || true
	@echo "== hand-off checks"; failed=0; \
	for report in $(CHECK_REPORTS); do \
	  if [ -s $$report ]; then echo "PASS  $$report"; else echo "FAIL  $$report"; failed=1; fi; \
	done; exit $$failed

# LEF
$(HANDOFF_CHECKS)/lef.txt: $(IBA_HANDOFF)/iba.lef $(FINAL_DEF) $(FLOW_DIR)/handoff_check_lef.py
	$(call handoff_compare,python3 $(FLOW_DIR)/handoff_check_lef.py $(IBA_HANDOFF)/iba.lef $(FINAL_DEF))

# TIMING MODELS
$(HANDOFF_CHECKS)/lib_%.tsv: $(IBA_HANDOFF)/iba_func_%.sdc $(STA_CHECK_INPUTS) $(FLOW_DIR)/handoff_check_liberty.tcl
	@mkdir -p $(@D)
	$(call handoff_session,handoff_check_liberty.tcl,8_check_lib_$*,$@,IBA_CORNER=$* IBA_CHECK_OUT=$@ \
	  IBA_CHECK_LOADS="$(CHECK_LOADS)",sta -threads $(FLOW_THREADS) -no_splash)

$(HANDOFF_CHECKS)/lib_%.txt: $(IBA_HANDOFF)/iba_%.lib $(HANDOFF_CHECKS)/lib_%.tsv $(FLOW_DIR)/handoff_check_liberty.py
	$(call handoff_compare,python3 $(FLOW_DIR)/handoff_check_liberty.py $< $(HANDOFF_CHECKS)/lib_$*.tsv \
	  --margin $(LIB_MARGIN) --signoff-conditions $(HANDOFF_CHECKS)/lib_$*.tsv.signoff)

# MODES
$(HANDOFF_CHECKS)/sdc_%.tsv: $(IBA_HANDOFF)/iba_%.sdc $(STA_CHECK_INPUTS) $(FLOW_DIR)/handoff_check_sdc.tcl
	$(call handoff_session,handoff_check_sdc.tcl,8_check_sdc_$*,$@,IBA_CORNER=$(lastword $(subst _, ,$*)) \
	  IBA_CHECK_SDC=$< IBA_CHECK_OUT=$@,sta -threads $(FLOW_THREADS) -no_splash)

$(HANDOFF_CHECKS)/sdc_%.txt: $(IBA_HANDOFF)/iba_%.sdc $(HANDOFF_CHECKS)/sdc_%.tsv $(FLOW_DIR)/handoff_check_sdc.py \
  $(SIGNOFF_RUN)/report.json
	$(call handoff_compare,python3 $(FLOW_DIR)/handoff_check_sdc.py $< $(HANDOFF_CHECKS)/sdc_$*.tsv \
	  --mode $(firstword $(subst _, ,$*)) --corner $(lastword $(subst _, ,$*)) --signoff $(SIGNOFF_RUN) \
	  --source-sdc $(IBA_ROOT)/constraints/$(firstword $(subst _, ,$*)).sdc --root $(IBA_ROOT) --margin $(SDC_MARGIN))

# BROKEN INPUTS
# Each check must fail, with the expected finding, on a broken copy of a view.
# A case passes only when the check exits 1 and prints the finding; a crash
# (exit 2 or other) or a pass fails it.
HANDOFF_FAULTS := $(HANDOFF_WORK)/faults
FAULT_GOOD_SDC := $(IBA_HANDOFF)/iba_func_slow.sdc
FAULT_GOOD_SDC_TSV := $(HANDOFF_CHECKS)/sdc_func_slow.tsv
SDC_CHECK_ARGS := --mode func --corner slow --signoff $(SIGNOFF_RUN) --source-sdc $(IBA_ROOT)/constraints/func.sdc \
  --root $(IBA_ROOT) --margin $(SDC_MARGIN)

# name, check command on the broken copy, text that the check must print
define expect_fault
	@echo "== fault $(1)"
	@set -o pipefail; $(2) > $(HANDOFF_FAULTS)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -F -q -- '$(3)' $(HANDOFF_FAULTS)/$(1).log; then \
	  echo "fault $(1): detected ($$(grep -F -m1 -- '$(3)' $(HANDOFF_FAULTS)/$(1).log))"; \
	else \
	  echo "fault $(1): NOT detected as expected (exit $$status); see $(HANDOFF_FAULTS)/$(1).log"; exit 1; \
	fi
endef

define break_view
	@python3 $(FLOW_DIR)/handoff_faults.py $(1) $(2) $(HANDOFF_FAULTS)/$(3)
endef

handoff-faults: $(IBA_HANDOFF)/iba.lef $(FINAL_DEF) $(HANDOFF_LIBS) $(HANDOFF_CHECKS)/lib_slow.tsv $(FINAL_ODB) \
  $(FAULT_GOOD_SDC) $(FAULT_GOOD_SDC_TSV) $(IBA_HANDOFF)/iba_func_fast.sdc $(IBA_HANDOFF)/iba_shift_slow.sdc \
  $(SIGNOFF_RUN)/report.json \
  $(STA_CHECK_INPUTS) $(FLOW_DIR)/handoff_faults.py $(FLOW_DIR)/handoff_check_lef.py \
  $(FLOW_DIR)/handoff_check_liberty.py $(FLOW_DIR)/handoff_check_sdc.py $(FLOW_DIR)/handoff_check_sdc.tcl \
  $(FLOW_DIR)/handoff_sdc.tcl
	@rm -rf $(HANDOFF_FAULTS); mkdir -p $(HANDOFF_FAULTS) $(HANDOFF_FAULTS)/signoff
	$(call break_view,lef-moved,$(IBA_HANDOFF)/iba.lef,moved.lef)
	$(call expect_fault,lef-moved,python3 $(FLOW_DIR)/handoff_check_lef.py $(HANDOFF_FAULTS)/moved.lef $(FINAL_DEF),MISMATCH pin )
	$(call break_view,lef-layer,$(IBA_HANDOFF)/iba.lef,layer.lef)
	$(call expect_fault,lef-layer,python3 $(FLOW_DIR)/handoff_check_lef.py $(HANDOFF_FAULTS)/layer.lef $(FINAL_DEF),LEF M6)
	$(call break_view,lef-missing,$(IBA_HANDOFF)/iba.lef,missing.lef)
	$(call expect_fault,lef-missing,python3 $(FLOW_DIR)/handoff_check_lef.py $(HANDOFF_FAULTS)/missing.lef $(FINAL_DEF),not in the LEF)
	$(call break_view,lef-obs,$(IBA_HANDOFF)/iba.lef,obs.lef)
	$(call expect_fault,lef-obs,python3 $(FLOW_DIR)/handoff_check_lef.py $(HANDOFF_FAULTS)/obs.lef $(FINAL_DEF),M6 is not blocked)
	$(call break_view,lef-supply,$(IBA_HANDOFF)/iba.lef,supply.lef)
	$(call expect_fault,lef-supply,python3 $(FLOW_DIR)/handoff_check_lef.py $(HANDOFF_FAULTS)/supply.lef $(FINAL_DEF),supply pin VSS: no M9 shape)
	$(call expect_fault,lib-corner,python3 $(FLOW_DIR)/handoff_check_liberty.py $(IBA_HANDOFF)/iba_fast.lib \
	  $(HANDOFF_CHECKS)/lib_slow.tsv --margin $(LIB_MARGIN),MISMATCH lane0_credit rise hold: model)
	$(call break_view,lib-value,$(IBA_HANDOFF)/iba_slow.lib,value.lib)
	$(call expect_fault,lib-value,python3 $(FLOW_DIR)/handoff_check_liberty.py $(HANDOFF_FAULTS)/value.lib \
	  $(HANDOFF_CHECKS)/lib_slow.tsv --margin $(LIB_MARGIN),mac0_bytes[0] rise setup: model)
	$(call break_view,lib-bounded,$(IBA_HANDOFF)/iba_slow.lib,bounded.lib)
	$(call expect_fault,lib-bounded,python3 $(FLOW_DIR)/handoff_check_liberty.py $(HANDOFF_FAULTS)/bounded.lib \
	  $(HANDOFF_CHECKS)/lib_slow.tsv --margin $(LIB_MARGIN),rst_n rise setup: the model has)
	$(call break_view,lib-bound,$(HANDOFF_CHECKS)/lib_slow.tsv,bound.tsv)
	$(call expect_fault,lib-bound,python3 $(FLOW_DIR)/handoff_check_liberty.py $(IBA_HANDOFF)/iba_slow.lib \
	  $(HANDOFF_FAULTS)/bound.tsv --margin $(LIB_MARGIN),rst_n rise bound: the block takes)
	$(call break_view,sdc-sourced,$(FAULT_GOOD_SDC),sourced.sdc)
	$(call expect_fault,sdc-sourced,python3 $(FLOW_DIR)/handoff_check_sdc.py $(HANDOFF_FAULTS)/sourced.sdc \
	  $(FAULT_GOOD_SDC_TSV) $(SDC_CHECK_ARGS),the SDC sources a file)
	$(call expect_fault,sdc-corner,python3 $(FLOW_DIR)/handoff_check_sdc.py $(IBA_HANDOFF)/iba_func_fast.sdc \
	  $(FAULT_GOOD_SDC_TSV) $(SDC_CHECK_ARGS),not func at the slow corner)
	$(call break_view,report-database,$(SIGNOFF_RUN)/report.json,signoff/report.json)
	@ln -s $(SIGNOFF_RUN)/timing $(HANDOFF_FAULTS)/signoff/timing
	$(call expect_fault,sdc-reference,python3 $(FLOW_DIR)/handoff_check_sdc.py $(FAULT_GOOD_SDC) $(FAULT_GOOD_SDC_TSV) \
	  $(subst --signoff $(SIGNOFF_RUN),--signoff $(HANDOFF_FAULTS)/signoff,$(SDC_CHECK_ARGS)),nothing compared)
	$(call break_view,sdc-budget,$(FAULT_GOOD_SDC),budget.sdc)
	@set -o pipefail; FLOW_DIR=$(FLOW_DIR) IBA_HANDOFF=$(IBA_HANDOFF) IBA_CORNER=slow IBA_CHECK_SDC=$(HANDOFF_FAULTS)/budget.sdc \
	  IBA_CHECK_OUT=$(HANDOFF_FAULTS)/budget.tsv sta -threads $(FLOW_THREADS) -no_splash -no_init -exit \
	  $(FLOW_DIR)/handoff_check_sdc.tcl > $(HANDOFF_FAULTS)/budget_sta.log 2>&1 || \
	  { echo "fault sdc-budget: the STA session failed; see $(HANDOFF_FAULTS)/budget_sta.log"; exit 1; }
	$(call expect_fault,sdc-budget,python3 $(FLOW_DIR)/handoff_check_sdc.py $(HANDOFF_FAULTS)/budget.sdc \
	  $(HANDOFF_FAULTS)/budget.tsv $(SDC_CHECK_ARGS),worst output setup)
	$(call expect_fault,sdc-unclocked,IBA_MODE=shift IBA_CORNER=slow IBA_REFERENCE_MODE=shift \
	  IBA_SDC_OUT=$(HANDOFF_FAULTS)/shift_own_reference.sdc openroad -threads $(FLOW_THREADS) -exit -no_init \
	  $(FLOW_DIR)/handoff_sdc.tcl,leaves registers without a clock)
	@test ! -e $(HANDOFF_FAULTS)/shift_own_reference.sdc || { echo "fault sdc-unclocked: an SDC was written"; exit 1; }
	$(call break_view,sdc-gate-held,$(IBA_HANDOFF)/iba_shift_slow.sdc,gate_held.sdc)
	$(call expect_fault,sdc-gate-held,FLOW_DIR=$(FLOW_DIR) IBA_HANDOFF=$(IBA_HANDOFF) IBA_CORNER=slow \
	  IBA_CHECK_SDC=$(HANDOFF_FAULTS)/gate_held.sdc IBA_CHECK_OUT=$(HANDOFF_FAULTS)/gate_held.tsv sta \
	  -threads $(FLOW_THREADS) -no_splash -no_init -exit $(FLOW_DIR)/handoff_check_sdc.tcl,without both clock edges)
	@test ! -e $(HANDOFF_FAULTS)/gate_held.tsv || { echo "fault sdc-gate-held: a measurement was written"; exit 1; }
	@echo "handoff-faults: every broken input was caught"
