# Protocol model checking

RUMUR ?= rumur
CC ?= cc
VERIFIER_CFLAGS := -O2 -mcx16 -pthread
THREADS := 4
TIME_LIMIT := 300

BUILD := $(shell readlink -f $(CURDIR)/../build)/model
MODELS := lbs_protocol lbs_reorder_pipe
RUNS := $(MODELS:%=run-%)

# Run one verifier at a time so that no more than THREADS threads are busy
.NOTPARALLEL:

RUMUR_FLAGS := --threads $(THREADS) --colour off --deadlock-detection stuttering

.PHONY: model model-broken model-wide tool $(RUNS) run-reorder_pipe_joint
.PHONY: broken-protocol broken-reorder-pipe broken-reorder-pipe-joint wide-protocol wide-reorder-pipe

model: $(RUNS) run-reorder_pipe_joint
	@echo "model: all models passed"

# Install the checker when the machine lacks it
tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur missing, installing the Debian package"; apt-get update && apt-get install -y rumur; }
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur is not available"; exit 1; }

$(BUILD):
	mkdir -p $@

# Derive a variant of the model by editing its constants.
# Arguments: variant name, sed expression, number of lines it must change.
define derive
	sed '$(2)' $< > $(BUILD)/$(1).m
	@if [ "$$(diff $< $(BUILD)/$(1).m | grep -c '^>')" != "$(3)" ]; then echo "model: the edits for $(1) did not all apply"; exit 1; fi
endef

# Generate, compile and run one verifier, and pass only on a clean result.
# Arguments: name, model source.
define verify
	@echo "model: generating the verifier of $(1)"
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$(1).c $(2)
	@echo "model: compiling $(1)"
	$(CC) $(VERIFIER_CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c
	@echo "model: checking $(1) within $(TIME_LIMIT) s"
	@status=0; timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	sed -n '/^Status:/,$$p' $(BUILD)/$(1).log; \
	if [ $$status -eq 124 ]; then echo "model: $(1) FAILED, still running after $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$(1).log; then echo "model: $(1) FAILED, trace in $(BUILD)/$(1).log"; exit 1; fi; \
	echo "model: $(1) passed"
endef

# Run a broken variant and pass only if the checker reports the expected error.
# Arguments: name, expected message.
define expect_failure
	@echo "model: checking broken variant $(1)"
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(VERIFIER_CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c
	@status=0; timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -qF '$(2)' $(BUILD)/$(1).log; then \
	  echo 'model: $(1) caught as expected: $(2)'; \
	else \
	  echo "model: $(1) NOT caught, log in $(BUILD)/$(1).log"; exit 1; \
	fi
endef

$(RUNS): run-%: murphi/%.m tool | $(BUILD)
	$(call verify,$*,$<)

# Check the reorder pipeline with the joint write schedule
run-reorder_pipe_joint: murphi/lbs_reorder_pipe.m tool | $(BUILD)
	$(call derive,reorder_pipe_joint,s/^  JOINT_WRITE: false;$$/  JOINT_WRITE: true;/,1)
	$(call verify,reorder_pipe_joint,$(BUILD)/reorder_pipe_joint.m)

model-broken: broken-protocol broken-reorder-pipe broken-reorder-pipe-joint
	@echo "model: every broken variant was caught"

# Let ingress send W + 1 cells per flow
broken-protocol: murphi/lbs_protocol.m tool | $(BUILD)
	$(call derive,broken_protocol,s/^  HOLD_AT: WINDOW;$$/  HOLD_AT: WINDOW + 1;/,1)
	$(call expect_failure,broken_protocol,invariant "one owner per reorder slot" failed)

# Take the release decision in the first cycle of a slot
broken-reorder-pipe: murphi/lbs_reorder_pipe.m tool | $(BUILD)
	$(call derive,broken_reorder_pipe,s/^  DECIDE_PHASE: 1;$$/  DECIDE_PHASE: 0;/,1)
	$(call expect_failure,broken_reorder_pipe,RAM A accessed twice in one cycle)

broken-reorder-pipe-joint: murphi/lbs_reorder_pipe.m tool | $(BUILD)
	$(call derive,broken_reorder_pipe_joint,s/^  JOINT_WRITE: false;$$/  JOINT_WRITE: true;/;s/^  DECIDE_PHASE: 1;$$/  DECIDE_PHASE: 0;/,2)
	$(call expect_failure,broken_reorder_pipe_joint,RAM A accessed twice in one cycle)

model-wide: wide-protocol wide-reorder-pipe
	@echo "model: wider models passed"

# Check three inputs, then a window of 3
wide-protocol: murphi/lbs_protocol.m tool | $(BUILD)
	$(call derive,protocol_3_inputs,s/^  INPUTS: 2;$$/  INPUTS: 3;/,1)
	$(call verify,protocol_3_inputs,$(BUILD)/protocol_3_inputs.m)
	$(call derive,protocol_window_3,s/^  WINDOW: 2;$$/  WINDOW: 3;/,1)
	$(call verify,protocol_window_3,$(BUILD)/protocol_window_3.m)

# Check three inputs, then a window of 4, with both write schedules
wide-reorder-pipe: murphi/lbs_reorder_pipe.m tool | $(BUILD)
	$(call derive,reorder_pipe_3_inputs,s/^  INPUTS: 2;$$/  INPUTS: 3;/,1)
	$(call verify,reorder_pipe_3_inputs,$(BUILD)/reorder_pipe_3_inputs.m)
	$(call derive,reorder_pipe_joint_3_inputs,s/^  INPUTS: 2;$$/  INPUTS: 3;/;s/^  JOINT_WRITE: false;$$/  JOINT_WRITE: true;/,2)
	$(call verify,reorder_pipe_joint_3_inputs,$(BUILD)/reorder_pipe_joint_3_inputs.m)
	$(call derive,reorder_pipe_window_4,s/^  WINDOW: 2;$$/  WINDOW: 4;/,1)
	$(call verify,reorder_pipe_window_4,$(BUILD)/reorder_pipe_window_4.m)
	$(call derive,reorder_pipe_joint_window_4,s/^  WINDOW: 2;$$/  WINDOW: 4;/;s/^  JOINT_WRITE: false;$$/  JOINT_WRITE: true;/,2)
	$(call verify,reorder_pipe_joint_window_4,$(BUILD)/reorder_pipe_joint_window_4.m)
