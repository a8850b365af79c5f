MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_LIMIT ?= 300
MODELS := l2_messages pipeline

.PHONY: model

model: $(addprefix $(MODEL_BUILD)/,$(MODELS))
	@command -v rumur > /dev/null || { echo "rumur is missing: apt-get install rumur"; exit 1; }
	@status=0; \
	for name in $(MODELS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  code=$$?; \
	  elapsed=$$(($$(date +%s) - start)); \
	  summary=$$(grep -E "^[[:space:]]+[0-9]+ states, [0-9]+ rules fired" $$log | tr -s ' \t' ' '); \
	  if [ $$code -eq 124 ]; then \
	    echo "$$name: FAIL, stopped after $(MODEL_LIMIT) s"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q "No error found" $$log || [ -z "$$summary" ]; then \
	    grep -m 1 -E "failed|deadlock|not hit|liveness" $$log; \
	    echo "$$name: FAIL (exit $$code), see $$log"; status=1; \
	  else \
	    echo "$$name: PASS,$$summary wall $$elapsed s"; \
	  fi; \
	done; \
	exit $$status

# a missing rumur stops here, before any build
$(addsuffix .c,$(addprefix $(MODEL_BUILD)/,$(MODELS))): $(MODEL_BUILD)/%.c: model/%.m
	@command -v rumur > /dev/null || { echo "rumur is missing: apt-get install rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

# never -march=native, so that the verifier runs on any machine of the farm
$(addprefix $(MODEL_BUILD)/,$(MODELS)): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
