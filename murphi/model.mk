# ============================================================================
# model.mk
# Protocol models, built with rumur and run
# ============================================================================

MODEL_DIR   := build/murphi
MODEL_LIMIT := 300
MODEL_CC    := cc -O2 -mcx16 -pthread

# Verifier threads, fixed so that run times compare between machines
MODEL_THREADS := 2
MODELS      := receive_order reorder_pipeline load_row

# Each model also runs as the interface specification stands, with every
# constant marked "specified" set to that value.
MODEL_RUNS  := $(MODELS) $(MODELS:%=%.specified)

receive_order_FLAGS    := --deadlock-detection stuck
reorder_pipeline_FLAGS := --deadlock-detection off
load_row_FLAGS         := --deadlock-detection off

SPECIFIED_SED := s/^\(  [A-Z_]*: *\)[a-z0-9]*;\( *\)-- specified: \([a-z0-9]*\)$$/\1\3;\2-- specified: \3/

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

.PHONY: model model-tools

model-tools:
	@command -v rumur > /dev/null || \
	  { echo "model: rumur is not on PATH (Debian package rumur)" >&2; exit 1; }

$(MODEL_DIR)/%.m: murphi/%.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/%.specified.m: murphi/%.m
	@mkdir -p $(MODEL_DIR)
	sed '$(SPECIFIED_SED)' $< > $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m | model-tools
	rumur --quiet --threads $(MODEL_THREADS) $($(basename $*)_FLAGS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $<

.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.specified.m $(MODEL_DIR)/%.c

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# Every run goes ahead, so that one failure does not hide another.
model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.bin)
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  log=$(MODEL_DIR)/$$run.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$run.bin > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$log | tail -1); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model $$run: pass, $$states, $${seconds} s"; \
	  elif [ $$code -eq 124 ]; then \
	    echo "model $$run: FAIL, over $(MODEL_LIMIT) s"; status=1; \
	  else \
	    reason=$$(grep -v '^[[:space:]]*$$' $$log | grep -A1 'error trace for' | tail -1 | sed 's/^[[:space:]]*//'); \
	    echo "model $$run: FAIL, $$reason, $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
