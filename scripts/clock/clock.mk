# HOLD BUFFERS BY ENDPOINT CLASS
#   make hold-classes HOLD_RUN=build/iba    the clock tree, global route and final databases
#   make hold-classes-faults                 the script on broken inputs, each must fail
HOLD_RUN ?= $(IBA_BUILD)
HOLD_OUT ?= build/clock
HOLD_SCRIPT := scripts/clock/hold_classes.tcl
HOLD_FAULTS := $(HOLD_OUT)/faults
HOLD_OPENROAD := openroad -exit -no_init -threads 4

.PHONY: hold-classes hold-classes-faults

# Each stage after the first also prints the buffers it added, by name against the stage before.
hold-classes:
	@mkdir -p $(HOLD_OUT)
	set -o pipefail; \
	HOLD_DB=$(HOLD_RUN)/4_1_cts.odb HOLD_LIST=$(HOLD_OUT)/cts.txt \
	  $(HOLD_OPENROAD) $(HOLD_SCRIPT) | tee $(HOLD_OUT)/cts.log && \
	HOLD_DB=$(HOLD_RUN)/5_1_grt.odb HOLD_BEFORE=$(HOLD_OUT)/cts.txt HOLD_LIST=$(HOLD_OUT)/grt.txt \
	  $(HOLD_OPENROAD) $(HOLD_SCRIPT) | tee $(HOLD_OUT)/grt.log && \
	HOLD_DB=$(HOLD_RUN)/6_final.odb HOLD_BEFORE=$(HOLD_OUT)/grt.txt HOLD_LIST=$(HOLD_OUT)/final.txt \
	  $(HOLD_OPENROAD) $(HOLD_SCRIPT) | tee $(HOLD_OUT)/final.log

# Arguments: fault name, text the error must hold, environment for the script.
define hold_expect_fail
	@out=$$($(3) $(HOLD_OPENROAD) $(HOLD_SCRIPT) 2>&1); status=$$?; \
	if [ $$status -eq 0 ]; then echo "HOLD CLASSES FAIL faults $(1) was not rejected"; exit 1; fi; \
	if [[ "$$out" != *"$(2)"* ]]; then \
	  echo "HOLD CLASSES FAIL faults $(1) failed for another reason:"; printf '%s\n' "$$out" | tail -3; exit 1; fi; \
	echo "fault $(1) rejected: $$(printf '%s\n' "$$out" | grep -m1 'hold classes:')"
endef

# The placed database is read because it is older than the first hold repair.
hold-classes-faults:
	@rm -rf $(HOLD_FAULTS)
	@mkdir -p $(HOLD_FAULTS)
	$(call hold_expect_fail,missing-database,cannot read,HOLD_DB=$(HOLD_FAULTS)/none.odb)
	$(call hold_expect_fail,no-database,set HOLD_DB,HOLD_DB=)
	$(call hold_expect_fail,no-hold-buffer,no hold buffer,HOLD_DB=$(HOLD_RUN)/3_3_place.odb)
	@: > $(HOLD_FAULTS)/empty.txt
	$(call hold_expect_fail,empty-list,lists no buffer,HOLD_DB=$(HOLD_RUN)/4_1_cts.odb HOLD_BEFORE=$(HOLD_FAULTS)/empty.txt)
	@echo "HOLD CLASSES PASS faults 4 broken inputs rejected"
