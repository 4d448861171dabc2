# Protocol models

MODEL_OUT := build/model
MODEL_LIMIT := 300
MODEL_RUNS := messages messages_one_core pipeline
RUMUR_FLAGS := --threads 4 --pack-state off --deadlock-detection stuck

# The second message run trades a core for a second tag, so that one core's requests can overlap
MODEL_ONE_CORE := -e 's/^  CORE_COUNT: 2;/  CORE_COUNT: 1;/' -e 's/^  TAG_COUNT: 1;/  TAG_COUNT: 2;/'

.PHONY: model model-rumur model-trace
.SECONDARY: $(MODEL_RUNS:%=$(MODEL_OUT)/%.c)

model: $(MODEL_RUNS:%=$(MODEL_OUT)/%.verifier)
	@failed=0; \
	for run in $(MODEL_RUNS); do \
	  echo "model: checking $$run (limit $(MODEL_LIMIT) s)"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_OUT)/$$run.verifier > $(MODEL_OUT)/$$run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_OUT)/$$run.log | tail -1); \
	  if [ $$status -eq 0 ]; then \
	    echo "model: $$run passed, $$states, $$seconds s"; \
	  elif [ $$status -eq 124 ]; then \
	    echo "model: $$run FAILED, over $(MODEL_LIMIT) s, see $(MODEL_OUT)/$$run.log"; \
	    failed=1; \
	  else \
	    echo "model: $$run FAILED, see $(MODEL_OUT)/$$run.log"; \
	    grep -A2 'error trace for' $(MODEL_OUT)/$$run.log | grep -v 'error trace for' | grep . ; \
	    grep 'cover .* not hit' $(MODEL_OUT)/$$run.log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

model-rumur:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install it with apt-get install -y rumur"; exit 1; }

$(MODEL_OUT)/messages.m: model/messages.m
	@mkdir -p $(MODEL_OUT)
	cp $< $@

$(MODEL_OUT)/messages_one_core.m: model/messages.m
	@mkdir -p $(MODEL_OUT)
	sed $(MODEL_ONE_CORE) $< > $@
	grep -q '^  CORE_COUNT: 1;' $@

$(MODEL_OUT)/pipeline.m: model/pipeline.m
	@mkdir -p $(MODEL_OUT)
	cp $< $@

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m | model-rumur
	@echo "model: generating $@"
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	@echo "model: compiling $@"
	cc -O2 -mcx16 -o $@ $< -lpthread

# Reproduce a counterexample, for example make model-trace MODEL=pipeline SET=VICTIM_HISTORY=3
model-trace: source = model/$(if $(filter messages_one_core,$(MODEL)),messages,$(MODEL)).m
model-trace: resize = $(if $(filter messages_one_core,$(MODEL)),$(MODEL_ONE_CORE))
model-trace: model-rumur
	@test -n "$(MODEL)" -a -n "$(SET)" || { echo "model: give MODEL=run and SET=NAME=VALUE"; exit 1; }
	@mkdir -p $(MODEL_OUT)
	@name=$$(echo '$(SET)' | cut -d= -f1); \
	value=$$(echo '$(SET)' | cut -d= -f2); \
	sed $(resize) -e "s/^  $$name: .*;/  $$name: $$value;/" $(source) > $(MODEL_OUT)/trace.m; \
	grep -q "^  $$name: $$value;" $(MODEL_OUT)/trace.m || { echo "model: no constant $$name in $(source)"; exit 1; }; \
	echo "model: checking $(MODEL) with $$name = $$value"; \
	rumur $(RUMUR_FLAGS) --output $(MODEL_OUT)/trace.c $(MODEL_OUT)/trace.m && \
	cc -O2 -mcx16 -o $(MODEL_OUT)/trace.verifier $(MODEL_OUT)/trace.c -lpthread && \
	timeout $(MODEL_LIMIT) $(MODEL_OUT)/trace.verifier > $(MODEL_OUT)/trace.log 2>&1; \
	status=$$?; \
	grep -A2 'error trace for' $(MODEL_OUT)/trace.log | grep -v 'error trace for' | grep . ; \
	grep '^Rule' $(MODEL_OUT)/trace.log | sed 's/ fired\.$$//'; \
	echo "model: full trace in $(MODEL_OUT)/trace.log"; \
	test $$status -ne 0
