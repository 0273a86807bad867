# PATHS
# flow/flow.mk sets these when both are read; the defaults serve this file alone.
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
IBA_HANDOFF ?= $(abspath $(IBA_BUILD)/../handoff)
export FLOW_HOME FLOW_DIR IBA_ROOT IBA_BUILD IBA_HANDOFF

HANDOFF_SPEF := $(IBA_HANDOFF)/iba_nominal.spef
HANDOFF_LIBS := $(IBA_HANDOFF)/iba_slow.lib $(IBA_HANDOFF)/iba_fast.lib
HANDOFF_NETLISTS := $(IBA_HANDOFF)/iba.v $(IBA_HANDOFF)/iba_pg.v
HANDOFF_SDCS := $(IBA_HANDOFF)/iba_func.sdc $(IBA_HANDOFF)/iba_shift.sdc $(IBA_HANDOFF)/iba_capture.sdc
HANDOFF_VIEWS := $(IBA_HANDOFF)/iba.gds $(IBA_HANDOFF)/iba.lef $(HANDOFF_SPEF) $(HANDOFF_LIBS) \
  $(HANDOFF_NETLISTS) $(HANDOFF_SDCS)
MODEL_SDC := $(IBA_BUILD)/handoff_func.sdc

.PHONY: handoff handoff-lef handoff-spef handoff-lib handoff-verilog handoff-sdc

# One OpenROAD session: script, log name, outputs, environment
define handoff_session
	@mkdir -p $(IBA_BUILD)/logs $(IBA_HANDOFF)
	@echo "== $(2)"
	@for file in $^; do test -s $$file || { echo "$(2): input $$file is missing or empty"; exit 1; }; done
	@rm -f $(3)
	@set -o pipefail; start=$$SECONDS; \
	$(4) openroad -exit -no_init -threads $(FLOW_THREADS) $(FLOW_DIR)/$(1).tcl 2>&1 | tee $(IBA_BUILD)/logs/$(2).log && \
	echo "$(2): $$((SECONDS - start)) s" | tee -a $(IBA_BUILD)/logs/runtime.txt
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
	$(call handoff_session,handoff_lef,7_lef,$@)

# PARASITICS
$(HANDOFF_SPEF): $(FINAL_ODB) $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(FLOW_DIR)/handoff_spef.tcl \
  $(FLOW_DIR)/settings.tcl
	$(call handoff_session,handoff_spef,7_spef,$@)

# TIMING MODELS
# The driving cells come out of a copy of the functional SDC in the build folder.
$(MODEL_SDC): $(IBA_ROOT)/constraints/func.sdc
	@test -s $< || { echo "$<: missing or empty"; exit 1; }
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@test -s $@ || { echo "$@ is empty"; rm -f $@; exit 1; }

$(HANDOFF_LIBS): $(IBA_HANDOFF)/iba_%.lib: $(FINAL_ODB) $(HANDOFF_SPEF) $(MODEL_SDC) \
  $(FLOW_DIR)/handoff_liberty.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/checks.tcl
	$(call handoff_session,handoff_liberty,7_lib_$*,$@,IBA_CORNER=$*)

# NETLISTS
$(HANDOFF_NETLISTS) &: $(FINAL_ODB) $(FLOW_DIR)/handoff_verilog.tcl
	$(call handoff_session,handoff_verilog,7_verilog,$(HANDOFF_NETLISTS))

# MODES
$(HANDOFF_SDCS): $(IBA_HANDOFF)/iba_%.sdc: $(IBA_ROOT)/constraints/%.sdc
	$(handoff_copy)
