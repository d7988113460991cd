# ============================================================================
# model.mk
# Murphi model checks of lookup, fill and invalidation order
# ============================================================================

MODEL_SOURCE      := model/murphi
MODEL_BUILD       := build/model
MODEL_MODELS      := stlb_messages stlb_pipeline
MODEL_THREADS     := 2
MODEL_LIMIT       := 300
MODEL_FAULT_LIMIT := 900
MODEL_RUMUR       := rumur --deadlock-detection stuttering
MODEL_CC          := cc -O2 -mcx16

# FIX_S1 of the cycle model has no counterexample. A fill offered in the
# acceptance cycle and not accepted waits behind a fill in the buffer, whose
# write holds tlbi_done until after the waiting fill's check cycle, so the
# flag never decides the tlbi_done cycle.
MODEL_FAULTS_stlb_messages := FIX_R1 FIX_R2 FIX_S1 FIX_S2 FIX_S5
MODEL_FAULTS_stlb_pipeline := FIX_R1 FIX_R2 FIX_S2 FIX_S5 FIX_M1 FIX_M2

.PHONY: model model-faults model-tool
.SECONDARY: $(MODEL_MODELS:%=$(MODEL_BUILD)/%.c)

# ---------------------------------------------------------------------------- tool
model-tool:
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }

# ---------------------------------------------------------------------------- fixed models
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# Every run starts afresh, so a pass is never taken from an earlier build.
model: $(MODEL_MODELS:%=$(MODEL_BUILD)/%.verifier)
	@status=0; \
	for name in $(MODEL_MODELS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1; \
	  code=$$?; \
	  counts=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $$log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model: PASS $$name: $$counts"; \
	  elif [ $$code -eq 124 ]; then \
	    echo "model: FAIL $$name: over $(MODEL_LIMIT) s"; status=1; \
	  else \
	    echo "model: FAIL $$name (exit $$code), see $$log"; \
	    grep -A 2 'error trace for the error' $$log | tail -n 1; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------- faulty variants
# Each switch is turned off in a copy of its model, which must then fail.
# One thread keeps the breadth-first trace the shortest one. The completion
# bound of the cycle model is reached late in the search, so these runs get
# a longer limit than the fixed models.
model-faults: | model-tool
	@mkdir -p $(MODEL_BUILD)/faults
	@status=0; \
	for name in $(MODEL_MODELS); do \
	  case $$name in \
	    stlb_messages) switches="$(MODEL_FAULTS_stlb_messages)";; \
	    stlb_pipeline) switches="$(MODEL_FAULTS_stlb_pipeline)";; \
	  esac; \
	  for switch in $$switches; do \
	    base=$(MODEL_BUILD)/faults/$${name}_$$switch; \
	    sed "s/^  $$switch : true;/  $$switch : false;/" $(MODEL_SOURCE)/$$name.m > $$base.m; \
	    if ! grep -q "^  $$switch : false;" $$base.m; then \
	      echo "model: FAIL $$name $$switch: switch not found"; status=1; continue; \
	    fi; \
	    $(MODEL_RUMUR) --threads 1 --quiet --output $$base.c $$base.m && \
	    $(MODEL_CC) -o $$base.verifier $$base.c -lpthread || { status=1; continue; }; \
	    timeout $(MODEL_FAULT_LIMIT) $$base.verifier > $$base.log 2>&1; \
	    code=$$?; \
	    found=$$(grep -A 2 'error trace for the error' $$base.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	    steps=$$(( $$(grep -c ' fired\.$$' $$base.log) - 1 )); \
	    if [ $$code -ne 0 ] && [ $$code -ne 124 ] && [ -n "$$found" ]; then \
	      echo "model: FOUND $$name $$switch: $$found ($$steps steps)"; \
	    else \
	      echo "model: FAIL $$name $$switch: no counterexample (exit $$code)"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
