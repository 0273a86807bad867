MODEL_DIR := model/murphi
MODEL_BUILD := build/murphi
MODEL_CHECK := $(MODEL_DIR)/check.sh

.PHONY: model model-port model-queue model-faults

model: model-port model-queue model-faults

model-port:
	$(MODEL_CHECK) $(MODEL_DIR)/port_protocol.m $(MODEL_BUILD)

model-queue:
	$(MODEL_CHECK) $(MODEL_DIR)/queue_pipeline.m $(MODEL_BUILD)

# Each edit below breaks one rule of the models, and the run must then fail.
model-faults:
	$(MODEL_CHECK) $(MODEL_DIR)/port_protocol.m $(MODEL_BUILD)/faults \
	  's/READY_LOW_MIN: 3;/READY_LOW_MIN: 1;/' 'credits conserved while ready'
	$(MODEL_CHECK) $(MODEL_DIR)/port_protocol.m $(MODEL_BUILD)/faults \
	  '/if !old_in_reg.start then/{n;s/return_credit();/credit_count := credit_count;/;}' 'credits conserved while ready'
	$(MODEL_CHECK) $(MODEL_DIR)/port_protocol.m $(MODEL_BUILD)/faults \
	  's/START_AGE_MAX: 3;/START_AGE_MAX: 2;/' 'start beat sampled too long after pause'
	$(MODEL_CHECK) $(MODEL_DIR)/queue_pipeline.m $(MODEL_BUILD)/faults \
	  's/if count\[rq\] >= 2 then/if count[rq] >= 1 then/' 'read of undefined value in link_out'
	$(MODEL_CHECK) $(MODEL_DIR)/queue_pipeline.m $(MODEL_BUILD)/faults \
	  's/if hr\[q\] > 0 then/if false then/' 'overflow in subtraction'
	$(MODEL_CHECK) $(MODEL_DIR)/queue_pipeline.m $(MODEL_BUILD)/faults \
	  's/credit := stage_credit + (old_free_pulse ? 1 : 0);/credit := stage_credit + 1;/' 'out-of-range value into stage_credit'
