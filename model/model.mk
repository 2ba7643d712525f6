MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_LIMIT := 300

MODEL_RUNS := messages messages-eco pipeline pipeline-eco pipeline-wide
MODEL_LOGS := $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_RUNS)))

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
model: $(MODEL_LOGS)
	@grep -H -E 'states, ' $(MODEL_LOGS)

# VARIANTS
$(MODEL_BUILD)/messages.m: $(MODEL_DIR)/messages.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/messages-eco.m: $(MODEL_DIR)/messages.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  ECO: false;/  ECO: true;/' $< > $@
	grep -q '^  ECO: true;' $@

$(MODEL_BUILD)/pipeline.m: $(MODEL_DIR)/pipeline.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/pipeline-eco.m: $(MODEL_DIR)/pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  ECO: false;/  ECO: true;/' $< > $@
	grep -q '^  ECO: true;' $@

# Four lanes and four FIFO heads fit only with primitives of at most one quad.
$(MODEL_BUILD)/pipeline-wide.m: $(MODEL_DIR)/pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  LANES: 2;/  LANES: 4;/' -e 's/^  SLOTS: 2;/  SLOTS: 4;/' \
	    -e 's/^  PRIMS: 3;/  PRIMS: 4;/' -e 's/^  QUADS: 3;/  QUADS: 1;/' $< > $@
	grep -q '^  LANES: 4;' $@
	grep -q '^  QUADS: 1;' $@

# BUILD
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# RUN
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@status=0; timeout $(MODEL_LIMIT) $< > $@.part 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: stopped after $(MODEL_LIMIT) s, the model must be cut down" >&2; exit 1; \
	fi; \
	if [ $$status -ne 0 ]; then \
	  grep -v '^	 thread' $@.part | tail -60 >&2; echo "$*: failed, see $@.part" >&2; exit 1; \
	fi; \
	mv $@.part $@
