# PROTOCOL MODELS

MODEL_SOURCE := $(if $(ECO),build/$(ECO)/model,model)
MODEL_BUILD := $(if $(ECO),build/$(ECO)/model_build,build/model)
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

.PHONY: model
model: $(MODEL_BUILD)/messages.pass $(MODEL_BUILD)/pipeline.pass \
       $(MODEL_BUILD)/messages_match.fail $(MODEL_BUILD)/pipeline_window.fail \
       $(if $(filter base3,$(ECO)),$(MODEL_BUILD)/pipeline_park.fail)

# variants that switch one rule off and must fail
$(MODEL_BUILD)/messages_match.m: $(MODEL_SOURCE)/messages.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  MATCH_UNTIL_CLOSE: true;/  MATCH_UNTIL_CLOSE: false;/' $< > $@

$(MODEL_BUILD)/pipeline_window.m: $(MODEL_SOURCE)/pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  BACK_INVALIDATE_WINDOW: true;/  BACK_INVALIDATE_WINDOW: false;/' $< > $@

$(MODEL_BUILD)/pipeline_park.m: $(MODEL_SOURCE)/pipeline.m
	mkdir -p $(MODEL_BUILD)
	grep -q '^  PARK_HOLDS_CLOSE: true;' $<
	sed 's/^  PARK_HOLDS_CLOSE: true;/  PARK_HOLDS_CLOSE: false;/' $< > $@

# an ECO's models, patched in a copy
# The third base takes release 1.2's model patch first. Release 2.1 has none.
ifneq ($(ECO),)
MODEL_FILES := $(notdir $(wildcard model/*.m))
MODEL_PATCHES := $(if $(filter base3,$(ECO)),eco/eco1/model.patch) eco/$(ECO)/model.patch

$(addprefix $(MODEL_SOURCE)/,$(MODEL_FILES)) &: $(addprefix model/,$(MODEL_FILES)) $(MODEL_PATCHES)
	rm -rf $(MODEL_SOURCE)
	mkdir -p $(dir $(MODEL_SOURCE))
	cp -r model $(MODEL_SOURCE)
	for file in $(MODEL_PATCHES); do patch -s -p1 -d $(dir $(MODEL_SOURCE)) < $$file || exit 1; done
endif

$(MODEL_BUILD)/messages_match.expect := held requests replayed out of arrival order
$(MODEL_BUILD)/pipeline_window.expect := invariant "owner is the only holder" failed
$(MODEL_BUILD)/pipeline_park.expect := park reached a closed tracker

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || true
	grep -A3 "State Space Explored" $(MODEL_BUILD)/$*.log
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	touch $@

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || true
	grep -F '$($(MODEL_BUILD)/$*.expect)' $(MODEL_BUILD)/$*.log
	touch $@

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier $(MODEL_BUILD)/%.m
