# POWER BY GROUP
#   make power-table POWER_RUN=build/signoff/iba POWER_TITLE="run S9" POWER_RECORD=runs/power_s9.rst
#   make power-table-faults    the script on broken inputs, each must fail
POWER_RUN ?= build/signoff/iba
POWER_TITLE ?=
POWER_RECORD ?= build/power/table.rst
POWER_SCRIPT := scripts/power/power_table.py
POWER_FAULTS := build/power/faults
POWER_ARGS = $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/layout/final.v --report $(POWER_RUN)/report.json

.PHONY: power-table power-table-faults

power-table:
	@mkdir -p $(dir $(POWER_RECORD))
	python3 $(POWER_SCRIPT) $(POWER_ARGS) --title "$(POWER_TITLE)" --out $(POWER_RECORD)

# Arguments: fault name, expected text of the FAIL line, command.
define power_expect_fail
	@out=$$($(3) 2>&1); status=$$?; \
	verdict=$$(printf '%s\n' "$$out" | grep -E '^POWER TABLE (PASS|FAIL)' | tail -1); \
	if [ $$status -eq 0 ] || [[ "$$verdict" != "POWER TABLE FAIL "* ]]; then \
	  echo "POWER TABLE FAIL faults $(1) was not rejected (exit $$status, $${verdict:-no verdict})"; exit 1; fi; \
	if [[ "$$verdict" != *"$(2)"* ]]; then \
	  echo "POWER TABLE FAIL faults $(1) failed for another reason: $$verdict"; exit 1; fi; \
	echo "fault $(1) rejected: $$verdict"
endef

power-table-faults:
	@rm -rf $(POWER_FAULTS)
	@mkdir -p $(POWER_FAULTS)
	head -n 1000 $(POWER_RUN)/power/instances.tsv > $(POWER_FAULTS)/cut.tsv
	printf 'u_broken\tINVx1_ASAP7_75t_L\t1e-6\t1e-6\n' >> $(POWER_FAULTS)/cut.tsv
	$(call power_expect_fail,cut-line,4 fields,\
	  python3 $(POWER_SCRIPT) $(POWER_FAULTS)/cut.tsv $(POWER_RUN)/layout/final.v)
	$(call power_expect_fail,missing-table,cannot read,\
	  python3 $(POWER_SCRIPT) $(POWER_FAULTS)/none.tsv $(POWER_RUN)/layout/final.v)
	awk -F'\t' '!($$2 ~ /^fakeram/ && !done++)' $(POWER_RUN)/power/instances.tsv > $(POWER_FAULTS)/no_sram.tsv
	$(call power_expect_fail,row-missing,differs from sign-off,\
	  python3 $(POWER_SCRIPT) $(POWER_FAULTS)/no_sram.tsv $(POWER_ARGS:$(POWER_RUN)/power/instances.tsv=))
	@echo "POWER TABLE PASS faults 3 broken inputs rejected"
