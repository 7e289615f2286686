# ==========================================================================
# model.mk -- Murphi protocol models
# ==========================================================================

MODEL_WORK    := build/formal
MODEL_NAMES   := mbx_messages mbx_line_pipe
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_MEMORY  := 8000000

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

# --------------------------------------------------------------------------
# Verifier build
# --------------------------------------------------------------------------

$(MODEL_WORK)/%: formal/%.m
	mkdir -p $(MODEL_WORK)
	rumur --quiet --threads $(MODEL_THREADS) --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

# The verifier exits non-zero on a failed assertion or invariant, a read of
# an undefined value and a deadlock. The time and memory caps make a run
# that does not finish fail as well (MODEL_MEMORY is in KiB).
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_WORK)/%
	ulimit -v $(MODEL_MEMORY); \
	  /usr/bin/time -f 'wall %e s, peak %M KiB' timeout $(MODEL_SECONDS) $< > $(MODEL_WORK)/$*.log 2>&1; \
	  status=$$?; \
	  grep -A 2 -E '^(Status|State Space Explored):' $(MODEL_WORK)/$*.log; \
	  tail -n 1 $(MODEL_WORK)/$*.log; \
	  test $$status -eq 0 && grep -q 'No error found' $(MODEL_WORK)/$*.log
