MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MURPHI_MODELS := smem_messages cluster_e2

RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -O2 -mcx16

# the cluster model has a clock rule that is always enabled, so a stuck
# pipeline shows as a state that only leads back to itself
MODEL_DEADLOCK_smem_messages := stuck
MODEL_DEADLOCK_cluster_e2 := stuttering

.PHONY: model model-mutants

model: $(foreach m,$(MURPHI_MODELS),$(MODEL_DIR)/$(m).pass)

# a verifier that finds an error, is cut off or prints no verdict leaves no
# .pass file behind
$(MODEL_DIR)/%.pass: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	@rm -f $@
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) \
	  -o $(MODEL_DIR)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 \
	  || { grep -v 'thread [0-9]*:' $(MODEL_DIR)/$*.log | tail -40; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep -E 'states, .* rules fired' $(MODEL_DIR)/$*.log | tee $@

# every broken rule must make its model fail
MODEL_MUTANTS := smem_messages:NO_LOCK smem_messages:ARRIVAL_ORDER \
  smem_messages:TWO_IN_ARBITRATION cluster_e2:RETURN_UNDER_STALL \
  cluster_e2:COMPARE_MOVER_ONLY

model-mutants:
	@mkdir -p $(MODEL_DIR)
	@set -e; for pair in $(MODEL_MUTANTS); do \
	  m=$${pair%%:*}; v=$${pair##*:}; out=$(MODEL_DIR)/$$m-$$v; \
	  grep -q "^  BROKEN_$$v: false;" model/murphi/$$m.m; \
	  sed "s/^  BROKEN_$$v: false;/  BROKEN_$$v: true;/" model/murphi/$$m.m > $$out.m; \
	  if [ $$m = smem_messages ]; then d=$(MODEL_DEADLOCK_smem_messages); \
	  else d=$(MODEL_DEADLOCK_cluster_e2); fi; \
	  $(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $$d -o $$out.c $$out.m; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$out $$out.c -lpthread; \
	  rc=0; timeout $(MODEL_TIMEOUT) $$out > $$out.log 2>&1 || rc=$$?; \
	  if [ $$rc -eq 124 ] || ! grep -q 'error(s) found' $$out.log; then \
	    echo "$$m with BROKEN_$$v: not caught"; exit 1; \
	  fi; \
	  echo "$$m with BROKEN_$$v: $$(grep -A2 'error trace for the error' $$out.log | tail -1)"; \
	done
