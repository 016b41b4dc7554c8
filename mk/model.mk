# Murphi models of the messages and the bank pipeline, and the Python transaction model
MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off --colour off
MODEL_CFLAGS := -O2 -mcx16

# Runs that must pass, and faulty variants that must fail on the named property
MODEL_PASS := wmu_messages wmu_pipeline wmu_pipeline_depth2
MODEL_FAIL := wmu_messages_early_completion wmu_messages_stale_valid wmu_pipeline_no_w_forward

EXPECT_wmu_messages_early_completion := invariant "one writeback in flight per line" failed
EXPECT_wmu_messages_stale_valid := invariant "open buffer holds reference bytes" failed
EXPECT_wmu_pipeline_no_w_forward := invariant "open entry holds the reference bytes and count" failed

.PHONY: model model-test
model: $(MODEL_PASS:%=$(MODEL_DIR)/%.pass) $(MODEL_FAIL:%=$(MODEL_DIR)/%.fail)
	@grep -h -A2 '^State Space Explored' $(MODEL_DIR)/*.log | grep states

model-test:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider tests/model

# Model sources and their variants
$(MODEL_DIR)/wmu_messages.m: model/wmu_messages.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_DIR)/wmu_pipeline.m: model/wmu_pipeline.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_DIR)/wmu_pipeline_depth2.m: model/wmu_pipeline.m
	mkdir -p $(@D)
	sed 's/^  INGRESS_DEPTH: 3;/  INGRESS_DEPTH: 2;/' $< > $@
	grep -q '^  INGRESS_DEPTH: 2;' $@

$(MODEL_DIR)/wmu_pipeline_no_w_forward.m: model/wmu_pipeline.m
	mkdir -p $(@D)
	sed 's/^  W_FORWARD: true;/  W_FORWARD: false;/' $< > $@
	grep -q '^  W_FORWARD: false;' $@

$(MODEL_DIR)/wmu_messages_early_completion.m: model/wmu_messages.m
	mkdir -p $(@D)
	sed 's/^  SEND_COMPLETION_EARLY: false;/  SEND_COMPLETION_EARLY: true;/' $< > $@
	grep -q '^  SEND_COMPLETION_EARLY: true;' $@

$(MODEL_DIR)/wmu_messages_stale_valid.m: model/wmu_messages.m
	mkdir -p $(@D)
	sed 's/^  KEEP_VALID_ON_REOPEN: false;/  KEEP_VALID_ON_REOPEN: true;/' $< > $@
	grep -q '^  KEEP_VALID_ON_REOPEN: true;' $@

# Verifiers
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits 0 on a liveness failure, so its summary line decides.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	touch $@

$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.bin
	rm -f $@
	status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log || status=$$?; test $$status -ne 124
	grep -q 'error(s) found' $(MODEL_DIR)/$*.log
	grep -qF '$(EXPECT_$*)' $(MODEL_DIR)/$*.log
	touch $@

.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin
