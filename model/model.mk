# Protocol models

MODEL_SOURCE := model/murphi
MODEL_BUILD ?= build/model
MODEL_NAMES := mpr_fill_messages mpr_tag_pipeline mpr_staging_keep mprp_tag_pipeline
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)
	@echo "model: all protocol models passed"

# generate each checker with its thread count fixed
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found"; exit 1; }
	@echo "model: generating the checker for $*"
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	@echo "model: compiling $*"
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run each checker under the time limit. A model that needs longer is cut
# down rather than given more time.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@echo "model: checking $* (limit $(MODEL_TIME_LIMIT) s, $(MODEL_THREADS) threads)"
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	echo "model: $* finished in $$(( $$(date +%s) - start )) s with exit status $$status"; \
	grep -E 'cover .* (hit|not hit)|states, .* rules fired|violated|failed' $(MODEL_BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "model: $* ran out of time"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model: $* FAILED, trace in $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	if ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then echo "model: $* gave no verdict"; exit 1; fi
	@touch $@
	@echo "model: $* passed"

# Altered copies of the protocol models. Each case patches one model file, named on its +++ line,
# and the checker must refuse it with the error on the case's Expected line.
MODEL_CASES := $(basename $(notdir $(wildcard tests/cases/model/*.patch)))

.PHONY: model-case
model-case: $(MODEL_CASES:%=$(MODEL_BUILD)/case/%.refused)
	@echo "model-case: every altered model was refused"

$(MODEL_BUILD)/case/%.refused: tests/cases/model/%.patch $(wildcard $(MODEL_SOURCE)/*.m)
	@rm -rf $(MODEL_BUILD)/case/$* $@
	@mkdir -p $(MODEL_BUILD)/case/$*/model
	@command -v $(RUMUR) > /dev/null || { echo "model-case: $(RUMUR) not found"; exit 1; }
	@cp -r $(MODEL_SOURCE) $(MODEL_BUILD)/case/$*/model/
	@source="$$(sed -n 's|^+++ b/||p' $< | head -n 1)"; \
	if [ ! -f "$(MODEL_BUILD)/case/$*/$$source" ]; then echo "model-case: $* names no model file"; exit 1; fi; \
	echo "model-case: altering $$source as $*"; \
	patch -s -p1 -d $(MODEL_BUILD)/case/$* < $< || { echo "model-case: $* does not apply"; exit 1; }; \
	echo "$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --output $(MODEL_BUILD)/case/$*/checker.c $$source"; \
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --output $(MODEL_BUILD)/case/$*/checker.c \
	  $(MODEL_BUILD)/case/$*/$$source || exit 1
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/case/$*/checker.bin $(MODEL_BUILD)/case/$*/checker.c -lpthread
	@expected="$$(sed -n 's/^Expected: //p' $<)"; \
	if [ -z "$$expected" ]; then echo "model-case: $* has no Expected line"; exit 1; fi; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/case/$*/checker.bin > $(MODEL_BUILD)/case/$*.log 2>&1; status=$$?; \
	echo "model-case: $* ended with exit status $$status"; \
	if [ $$status -eq 0 ]; then echo "model-case: $* was not refused"; exit 1; fi; \
	if [ $$status -eq 124 ]; then echo "model-case: $* ran out of time"; exit 1; fi; \
	if ! grep -qF "$$expected" $(MODEL_BUILD)/case/$*.log; then \
	  echo "model-case: $* was refused without \"$$expected\", see $(MODEL_BUILD)/case/$*.log"; exit 1; fi; \
	echo "model-case: $* refused with \"$$expected\""
	@touch $@
