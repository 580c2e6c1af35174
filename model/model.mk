# ============================================================================
# model.mk
# Murphi model checks of flow control and buffer
# ============================================================================

MODEL_NAMES   := irp_msg irp_pipe
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

# The verifier exits 0 on success, but its summary is also required, so that
# a crash or a cut log is never taken as a pass.
$(MODEL_NAMES:%=model-%): model-%: model/%.m
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model: no C compiler (cc) found" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$*.c $<
	cc -std=gnu11 -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_TIMEOUT) s" >&2; exit 1; fi; \
	  if [ $$status -ne 0 ]; then grep -A2 'error trace for the error' $(MODEL_BUILD)/$*.log | tail -n 1 >&2; echo "model: $* failed (exit $$status), trace in $(MODEL_BUILD)/$*.log" >&2; exit 1; fi
	@grep -q 'No error found' $(MODEL_BUILD)/$*.log || { echo "model: $* gave no summary, see $(MODEL_BUILD)/$*.log" >&2; exit 1; }
	@grep 'states,' $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*/model: $* passed, /'
