# HAND-OFF TABLES FOR CHIP INTEGRATION
# Generated documents and their checks, read from the final DEF and the last
# sign-off run:
#   pin-table          doc/pin_order.rst, the pin order of the layout
#   pin-order-check    the layout's pin order against the interface note
#   pin-order-fault    the check on broken copies, each of which must fail
#   grid-description   doc/grid.rst, straps, meshes and bump map, checked
#                      against the settings, the bump map and the sign-off sources
#   grid-fault         the grid cross-check on broken copies, each must fail
#   ir-picture         the drop map (HANDOFF_DOCS_PICTURE) and the IR figures of
#                      the sign-off run
#   spare-list         doc/spare_cells.csv, the spare cells of the final database
#   spare-list-fault   the spare list on broken inputs, each must fail
# HANDOFF_DOCS_RUN names the run whose database the tables describe, and
# HANDOFF_DOCS_PICTURE the drop map's file; change both with the database. The
# variables are HANDOFF_DOCS_*, apart from flow/handoff.mk.
SHELL := /bin/bash
HANDOFF_DOCS_DEF ?= build/iba/6_final.def
HANDOFF_DOCS_SIGNOFF ?= build/signoff/iba
HANDOFF_DOCS_RUN ?= the final database of run W6
HANDOFF_DOCS_PICTURE ?= runs/ir_peak_w6.png
HANDOFF_DOCS_OUT ?= build/handoff_docs
HANDOFF_DOCS_PYTHON ?= python3
HANDOFF_DOCS_LEF_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef
HANDOFF_DOCS_SCRIPTS := scripts/handoff
HANDOFF_DOCS_FAULTS := $(HANDOFF_DOCS_OUT)/faults
HANDOFF_DOCS_EXPECT := scripts/own/expect_fail.sh

.PHONY: pin-table pin-order-check pin-order-fault grid-description grid-fault ir-picture

pin-table:
	$(HANDOFF_DOCS_PYTHON) $(HANDOFF_DOCS_SCRIPTS)/pin_table.py $(HANDOFF_DOCS_DEF) doc/pin_order.rst --run "$(HANDOFF_DOCS_RUN)"

pin-order-check:
	$(HANDOFF_DOCS_PYTHON) $(HANDOFF_DOCS_SCRIPTS)/pin_order_check.py $(HANDOFF_DOCS_DEF) doc/interface.rst \
	  flow/settings.tcl --table doc/pin_order.rst

# BROKEN INPUTS
# Each case is a copy of a good input with one fault, and the check must fail
# for the stated reason.
pin-order-fault:
	@rm -rf $(HANDOFF_DOCS_FAULTS)/pins
	@mkdir -p $(HANDOFF_DOCS_FAULTS)/pins
	$(HANDOFF_DOCS_PYTHON) $(HANDOFF_DOCS_SCRIPTS)/make_def_fault.py $(HANDOFF_DOCS_DEF) $(HANDOFF_DOCS_FAULTS)/pins/swap_bits.def \
	  'mac3_data[17]' 'mac3_data[18]'
	$(HANDOFF_DOCS_EXPECT) swap-bits "south edge order differs" $(HANDOFF_DOCS_PYTHON) \
	  $(HANDOFF_DOCS_SCRIPTS)/pin_order_check.py $(HANDOFF_DOCS_FAULTS)/pins/swap_bits.def doc/interface.rst flow/settings.tcl
	$(HANDOFF_DOCS_PYTHON) $(HANDOFF_DOCS_SCRIPTS)/make_def_fault.py $(HANDOFF_DOCS_DEF) $(HANDOFF_DOCS_FAULTS)/pins/clock_low.def \
	  clk ready
	$(HANDOFF_DOCS_EXPECT) clock-low "clk is not at mid-height" $(HANDOFF_DOCS_PYTHON) \
	  $(HANDOFF_DOCS_SCRIPTS)/pin_order_check.py $(HANDOFF_DOCS_FAULTS)/pins/clock_low.def doc/interface.rst flow/settings.tcl
	sed 's/^\(0  *mac0_valid  *south  *M5  *\)2\.172/\12.220/' doc/pin_order.rst > $(HANDOFF_DOCS_FAULTS)/pins/stale_table.rst
	$(HANDOFF_DOCS_EXPECT) stale-table "differs from the DEF" $(HANDOFF_DOCS_PYTHON) \
	  $(HANDOFF_DOCS_SCRIPTS)/pin_order_check.py $(HANDOFF_DOCS_DEF) doc/interface.rst flow/settings.tcl \
	  --table $(HANDOFF_DOCS_FAULTS)/pins/stale_table.rst
	sed 's/MAC 0 to MAC 5, lane 0, lane 1,/MAC 0 to MAC 5, lane 1, lane 0,/' doc/interface.rst \
	  > $(HANDOFF_DOCS_FAULTS)/pins/interface.rst
	$(HANDOFF_DOCS_EXPECT) changed-specification "cannot read the specification's pin order" $(HANDOFF_DOCS_PYTHON) \
	  $(HANDOFF_DOCS_SCRIPTS)/pin_order_check.py $(HANDOFF_DOCS_DEF) $(HANDOFF_DOCS_FAULTS)/pins/interface.rst flow/settings.tcl
	$(HANDOFF_DOCS_EXPECT) missing-def "cannot read" $(HANDOFF_DOCS_PYTHON) \
	  $(HANDOFF_DOCS_SCRIPTS)/pin_order_check.py $(HANDOFF_DOCS_FAULTS)/pins/none.def doc/interface.rst flow/settings.tcl
	@echo "OWN PASS pin-order-fault 5 broken inputs rejected"

grid-description:
	$(HANDOFF_DOCS_PYTHON) $(HANDOFF_DOCS_SCRIPTS)/grid_description.py $(HANDOFF_DOCS_DEF) flow/settings.tcl \
	  build/iba/bumps.txt signoff/bumps.toml doc/grid.rst --run "$(HANDOFF_DOCS_RUN)"

grid-fault:
	@rm -rf $(HANDOFF_DOCS_FAULTS)/grid
	@mkdir -p $(HANDOFF_DOCS_FAULTS)/grid
	sed 's/^set m8_strap {1.6 3.4 10.0 2.5}/set m8_strap {1.6 3.4 10.8 2.5}/' flow/settings.tcl \
	  > $(HANDOFF_DOCS_FAULTS)/grid/settings.tcl
	$(HANDOFF_DOCS_EXPECT) m8-pitch "M8 straps" $(HANDOFF_DOCS_PYTHON) $(HANDOFF_DOCS_SCRIPTS)/grid_description.py \
	  $(HANDOFF_DOCS_DEF) $(HANDOFF_DOCS_FAULTS)/grid/settings.tcl build/iba/bumps.txt signoff/bumps.toml \
	  $(HANDOFF_DOCS_FAULTS)/grid/m8_pitch.rst
	sed '0,/\["M9", 39.660, 9.320\]/s//["M9", 39.660, 9.330]/' signoff/bumps.toml > $(HANDOFF_DOCS_FAULTS)/grid/bumps.toml
	$(HANDOFF_DOCS_EXPECT) feed-point "sign-off feed points, VDD" $(HANDOFF_DOCS_PYTHON) $(HANDOFF_DOCS_SCRIPTS)/grid_description.py \
	  $(HANDOFF_DOCS_DEF) flow/settings.tcl build/iba/bumps.txt $(HANDOFF_DOCS_FAULTS)/grid/bumps.toml \
	  $(HANDOFF_DOCS_FAULTS)/grid/feed_point.rst
	sed 's/^B2_2  VDD /B2_2  VSS /' build/iba/bumps.txt > $(HANDOFF_DOCS_FAULTS)/grid/bumps.txt
	$(HANDOFF_DOCS_EXPECT) bump-rail "bumps, rails, pads and feed points" $(HANDOFF_DOCS_PYTHON) \
	  $(HANDOFF_DOCS_SCRIPTS)/grid_description.py $(HANDOFF_DOCS_DEF) flow/settings.tcl $(HANDOFF_DOCS_FAULTS)/grid/bumps.txt \
	  signoff/bumps.toml $(HANDOFF_DOCS_FAULTS)/grid/bump_rail.rst
	@echo "OWN PASS grid-fault 3 broken inputs rejected"

ir-picture:
	@mkdir -p $(HANDOFF_DOCS_OUT)
	set -o pipefail; $(HANDOFF_DOCS_PYTHON) $(HANDOFF_DOCS_SCRIPTS)/ir_map.py $(HANDOFF_DOCS_SIGNOFF) signoff/iba.limits.toml \
	  $(HANDOFF_DOCS_DEF) build/iba/bumps.txt $(HANDOFF_DOCS_LEF_DIR) $(HANDOFF_DOCS_PICTURE) | tee $(HANDOFF_DOCS_OUT)/ir_summary.txt

# SPARE CELLS
# doc/spare_cells.csv, every spare cell of the final database with its master,
# lower-left corner and orientation, for a later metal-only ECO. The fault
# cases read a database from before the spare stage and a missing file.
HANDOFF_DOCS_ODB ?= build/iba/6_final.odb
.PHONY: spare-list spare-list-fault
spare-list:
	IBA_SPARE_INPUT=$(HANDOFF_DOCS_ODB) IBA_SPARE_LIST=doc/spare_cells.csv \
	  openroad -exit -no_init -threads 2 scripts/spares/spare_list.tcl

define spare_list_expect_fail
	@out=$$(IBA_SPARE_INPUT=$(2) IBA_SPARE_LIST=$(HANDOFF_DOCS_FAULTS)/spares.csv \
	  openroad -exit -no_init -threads 2 scripts/spares/spare_list.tcl 2>&1); status=$$?; \
	if [ $$status -eq 0 ] || [[ "$$out" != *"$(3)"* ]]; then \
	  echo "OWN FAIL spare-list-fault $(1) was not rejected for its reason (exit $$status)"; exit 1; fi; \
	echo "fault $(1) rejected: $$(printf '%s\n' "$$out" | grep -m1 'spare list:')"
endef

spare-list-fault:
	@mkdir -p $(HANDOFF_DOCS_FAULTS)
	$(call spare_list_expect_fail,before-spares,build/iba/3_3_place.odb,no spare cell)
	$(call spare_list_expect_fail,missing-file,$(HANDOFF_DOCS_FAULTS)/none.odb,missing input)
	@echo "OWN PASS spare-list-fault 2 broken inputs rejected"
