# CELLS BY UNIT
# Included after flow/flow.mk, whose paths, ORFS settings and dont-use list it
# reuses. The flat netlist and its statistics are read as they are: nothing here
# reruns the flow's synthesis.
#
#   make cells-table          hierarchical synthesis, then doc/cells_by_unit.rst
#   make cells-table-fault    the generator on broken inputs, each must fail
ifndef SYNTH_DONT_USE
$(error scripts/cells.mk needs flow/flow.mk included before it)
endif

CELLS_OUT ?= $(IBA_ROOT)/build/cells
CELLS_THREADS ?= 4
CELLS_ORFS := $(CELLS_OUT)/orfs
CELLS_HIER_STAT := $(CELLS_ORFS)/reports/asap7/iba/base/synth_stat.txt
CELLS_FLAT_STAT := $(ORFS_WORK)/reports/asap7/iba/base/synth_stat.txt
CELLS_TABLE := $(IBA_ROOT)/doc/cells_by_unit.rst
CELLS_SCRIPT := $(IBA_ROOT)/scripts/cells_by_unit.py
CELLS_FAULTS := $(CELLS_OUT)/faults

# The same ORFS synthesis as the flow's (config.mk, slang, STAGE_DEPTH, ABC speed
# script, LVT and SLVT at the WC corner, the flow's dont-use list), except that
# every module is kept: SYNTH_HIERARCHICAL=1 with an empty minimum keep size.
CELLS_ORFS_CMD := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(CELLS_ORFS) NUM_CORES=$(CELLS_THREADS) \
  DONT_USE_CELLS='$(SYNTH_DONT_USE)' SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=

.PHONY: cells-hier cells-table cells-table-fault

CELLS_GOOD_ARGS := --flat-netlist $(SYNTH_NETLIST) --flat-stat $(CELLS_FLAT_STAT) \
  --hier-stat $(CELLS_HIER_STAT) \
  --hier-label 'CELLS_OUT/orfs/reports/asap7/iba/base/synth_stat.txt of make cells-hier'

cells-hier: $(CELLS_HIER_STAT)

$(CELLS_HIER_STAT): $(SYNTH_INPUTS) $(FLOW_DIR)/flow.mk
	@mkdir -p $(CELLS_OUT)
	@rm -f $@
	$(CELLS_ORFS_CMD) clean_synth
	@set -o pipefail; start=$$SECONDS; TMPDIR=/tmp \
	$(CELLS_ORFS_CMD) $(CELLS_ORFS)/results/asap7/iba/base/1_2_yosys.v 2>&1 \
	  | tee $(CELLS_OUT)/hier_synth.log && \
	echo "hierarchical synthesis: $$((SECONDS - start)) s" | tee $(CELLS_OUT)/hier_runtime.txt
	@test -s $@ || { echo "CELLS FAIL hierarchical synthesis wrote no $@"; exit 1; }

cells-table: $(CELLS_HIER_STAT)
	python3 $(CELLS_SCRIPT) $(CELLS_GOOD_ARGS) --out $(CELLS_TABLE)

# BROKEN INPUTS
# The generator runs on a copy of a good input with one fault and must fail with
# the stated reason; its table goes to the fault folder, never to doc/.
# Arguments: fault name, expected text of the CELLS FAIL line, command.
define cells_expect_fail
	@out=$$($(3) 2>&1); status=$$?; \
	verdict=$$(printf '%s\n' "$$out" | grep -E '^CELLS (PASS|FAIL) ' | tail -1); \
	if [ $$status -eq 0 ] || [[ "$$verdict" != "CELLS FAIL "* ]]; then \
	  echo "CELLS FAIL faults $(1) was not rejected (exit $$status, $${verdict:-no verdict})"; exit 1; fi; \
	if [[ "$$verdict" != *"$(2)"* ]]; then \
	  echo "CELLS FAIL faults $(1) failed for another reason: $$verdict"; exit 1; fi; \
	echo "fault $(1) rejected (exit $$status): $$verdict"
endef


cells-table-fault: $(CELLS_HIER_STAT)
	@rm -rf $(CELLS_FAULTS)
	@mkdir -p $(CELLS_FAULTS)
	head -n $$(( $$(wc -l < $(CELLS_HIER_STAT)) / 2 )) $(CELLS_HIER_STAT) > $(CELLS_FAULTS)/hier_stat_half.txt
	$(call cells_expect_fail,hier-stat-cut-in-half,ends before,\
	  python3 $(CELLS_SCRIPT) $(CELLS_GOOD_ARGS) --hier-stat $(CELLS_FAULTS)/hier_stat_half.txt \
	  --out $(CELLS_FAULTS)/table.rst)
	sed '/^=== design hierarchy ===$$/,$$d' $(CELLS_HIER_STAT) > $(CELLS_FAULTS)/hier_stat_no_hierarchy.txt
	$(call cells_expect_fail,hier-stat-without-hierarchy,no design hierarchy section,\
	  python3 $(CELLS_SCRIPT) $(CELLS_GOOD_ARGS) --hier-stat $(CELLS_FAULTS)/hier_stat_no_hierarchy.txt \
	  --out $(CELLS_FAULTS)/table.rst)
	head -n 60 $(CELLS_FLAT_STAT) > $(CELLS_FAULTS)/flat_stat_cut.txt
	$(call cells_expect_fail,flat-stat-cut,ends before,\
	  python3 $(CELLS_SCRIPT) $(CELLS_GOOD_ARGS) --flat-stat $(CELLS_FAULTS)/flat_stat_cut.txt \
	  --out $(CELLS_FAULTS)/table.rst)
	$(call cells_expect_fail,missing-netlist,missing input,\
	  python3 $(CELLS_SCRIPT) $(CELLS_GOOD_ARGS) --flat-netlist $(CELLS_FAULTS)/none.v \
	  --out $(CELLS_FAULTS)/table.rst)
	@test ! -e $(CELLS_FAULTS)/table.rst || { echo "CELLS FAIL faults a broken input wrote a table"; exit 1; }
	@echo "CELLS PASS faults 4 broken inputs rejected"
