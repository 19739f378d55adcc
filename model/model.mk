MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_BREAK ?= 0
# other constants of the model, as NAME=VALUE words
MODEL_SET ?=
model_space := $(subst ,, )
MODEL_TAG := $(subst $(model_space),-,$(strip $(MODEL_BREAK) $(subst =,,$(MODEL_SET))))
model_set_sed = $(foreach item,$(MODEL_SET),-e 's/^  $(word 1,$(subst =, ,$(item))): [0-9]*;/  $(word 1,$(subst =, ,$(item))): $(word 2,$(subst =, ,$(item)));/')
MODEL_CFLAGS ?= -std=gnu11 -O2 -mcx16
# The seen set starts at 2 GB and the states stay unpacked, which takes the
# message model from about 270 s to about 210 s on two threads.
MODEL_RUMUR_FLAGS ?= --pack-state off --set-capacity 2000000000

MODEL_NAMES := link pipeline
MODEL_NEGATIVE := link:1 link:2 link:3 link:4 link:5 link:6 link:7 pipeline:1 pipeline:2 pipeline:3

.PHONY: model model-negative model-ce7

# MODEL_BREAK=N builds both models with a deliberately wrong rule, see the
# BREAK constant at the top of each model
model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).$(MODEL_TAG).log)

$(MODEL_BUILD)/%.$(MODEL_TAG).log: model/%.m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  BREAK: 0;/  BREAK: $(MODEL_BREAK);/' $(model_set_sed) $< > $(MODEL_BUILD)/$*.$(MODEL_TAG).m
	rumur --quiet --threads $(MODEL_THREADS) --value-type int32_t $(MODEL_RUMUR_FLAGS) \
	  --output $(MODEL_BUILD)/$*.$(MODEL_TAG).c $(MODEL_BUILD)/$*.$(MODEL_TAG).m
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$*.$(MODEL_TAG) $(MODEL_BUILD)/$*.$(MODEL_TAG).c -lpthread
	status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$*.$(MODEL_TAG) > $@.part 2>&1 || status=$$?; \
	  grep -A3 '^Status' $@.part || true; grep -A2 'error trace for' $@.part || true; \
	  if [ $$status -eq 124 ]; then echo "$*: over $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.part; then echo "$*: FAILED"; exit 1; fi
	mv $@.part $@

# every broken rule must be caught
model-negative:
	@failed=0; \
	for item in $(MODEL_NEGATIVE); do \
	  name=$${item%%:*}; number=$${item##*:}; \
	  if $(MAKE) --no-print-directory MODEL_BREAK=$$number $(MODEL_BUILD)/$$name.$$number.log > /dev/null 2>&1; then \
	    echo "$$name BREAK=$$number: not caught"; failed=1; \
	  elif grep -q 'error trace for' $(MODEL_BUILD)/$$name.$$number.log.part; then \
	    echo "$$name BREAK=$$number: caught, $$(grep -A2 'error trace for' $(MODEL_BUILD)/$$name.$$number.log.part | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "$$name BREAK=$$number: no counterexample"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# A core reset inside training. The rules without round numbers must give a
# counterexample (CE7). With round numbers the full model runs past the
# limit, so it is run in three configurations, each with the core reset:
# without line errors, once with a lane lost at port 0 and the retrain write,
# once with a lane lost at port 1 and lanes still locking, and with line
# errors and no other disturbance. In each, round 0 reused (BREAK 8) must be
# caught and the round rules must give no error.
MODEL_CE7_CONFIGS := LINE_ERRORS=0,OTHER_EVENTS=5 LINE_ERRORS=0,OTHER_EVENTS=10 OTHER_EVENTS=0

model-ce7:
	@failed=0; \
	for item in 0:RESET_IN_TRAINING=1 $(foreach config,$(MODEL_CE7_CONFIGS),8:RESET_IN_TRAINING=1,ROUNDS=1,$(config)); do \
	  number=$${item%%:*}; set=$$(echo $${item##*:} | tr , ' '); \
	  tag=$$number-$$(echo $${item##*:} | tr -d = | tr , -); \
	  if $(MAKE) --no-print-directory MODEL_BREAK=$$number MODEL_SET="$$set" $(MODEL_BUILD)/link.$$tag.log > /dev/null 2>&1; then \
	    echo "link BREAK=$$number $$set: not caught"; failed=1; \
	  else \
	    echo "link BREAK=$$number $$set: $$(grep -A2 'error trace for' $(MODEL_BUILD)/link.$$tag.log.part | tail -1 | sed 's/^[[:space:]]*//')"; \
	  fi; \
	done; \
	for config in $(MODEL_CE7_CONFIGS); do \
	  set="RESET_IN_TRAINING=1 ROUNDS=1 $$(echo $$config | tr , ' ')"; \
	  tag=0-RESET_IN_TRAINING1-ROUNDS1-$$(echo $$config | tr -d = | tr , -); \
	  if $(MAKE) --no-print-directory MODEL_SET="$$set" $(MODEL_BUILD)/link.$$tag.log > /dev/null 2>&1; then \
	    echo "link $$set: $$(grep -A2 'State Space' $(MODEL_BUILD)/link.$$tag.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "link $$set: FAILED"; tail -3 $(MODEL_BUILD)/link.$$tag.log.part; failed=1; \
	  fi; \
	done; \
	exit $$failed
