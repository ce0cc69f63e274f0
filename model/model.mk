MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

# RUNS
# Each run is a model with at most one constant changed. A run with an expected
# property must fail on exactly that property, which shows that the check can
# see the fault the fixed design avoids.
MODEL_RUNS := \
  learn_messages \
  learn_walk_lag \
  learn_walk_over \
  learn_walk_stalls \
  learn_stored_count \
  bank_pipeline \
  bank_hot_bucket \
  bank_two_hot_buckets \
  bank_naive_start \
  bank_naive_forward \
  bank_naive_copy_fill \
  bank_naive_copy_tag \
  bank_naive_copy_read_data \
  bank_naive_sweep_copy

# run: model | constant | value | property that must fail, if any
model_learn_messages := learn_messages|||
model_learn_walk_lag := learn_messages|WALK_PERIOD|4|
model_learn_walk_over := learn_messages|WALK_PERIOD|5|closed window never seen open
model_learn_walk_stalls := learn_messages|WALK_STALLS|true|closed window never seen open
model_learn_stored_count := learn_messages|STORED_COUNT_EVENTS|true|event matches the ideal table
model_bank_pipeline := bank_pipeline|||
model_bank_hot_bucket := bank_pipeline|LOOKUP_STREAM|1|
model_bank_two_hot_buckets := bank_pipeline|LOOKUP_STREAM|2|
model_bank_naive_start := bank_pipeline|NAIVE_START|true|locked bucket unchanged since its read
model_bank_naive_forward := bank_pipeline|NAIVE_FORWARD|true|lookup result matches the table at its read
model_bank_naive_copy_fill := bank_pipeline|NAIVE_COPY_FILL|true|lookup result matches the table at its read
model_bank_naive_copy_tag := bank_pipeline|NAIVE_COPY_TAG|true|copy still holds the bucket
model_bank_naive_copy_read_data := bank_pipeline|NAIVE_COPY_READ_DATA|true|locked bucket unchanged since its read
model_bank_naive_sweep_copy := bank_pipeline|NAIVE_SWEEP_COPY|true|lookup result matches the table at its read

model_empty :=
model_space := $(model_empty) $(model_empty)
model_field = $(subst ~, ,$(word $(2),$(subst |, ,$(subst |,|~,$(subst $(model_space),~,$(model_$(1)))))))
model_source = $(strip $(call model_field,$(1),1))
model_constant = $(strip $(call model_field,$(1),2))
model_value = $(strip $(call model_field,$(1),3))
model_expect = $(strip $(call model_field,$(1),4))

.PHONY: model $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))
	@echo "model: all $(words $(MODEL_RUNS)) runs as expected"
	@cat $(addprefix $(MODEL_DIR)/,$(addsuffix .result,$(MODEL_RUNS)))

# BUILD AND RUN
# A run that times out, crashes or fails in any other way than expected stops make.
define model_rule
$(MODEL_DIR)/$(1).m: model/$(call model_source,$(1)).m model/model.mk
	mkdir -p $(MODEL_DIR)
	$(if $(call model_constant,$(1)),sed -e 's/^  $(call model_constant,$(1)): [^;]*;/  $(call model_constant,$(1)): $(call model_value,$(1));/' $$< > $$@,cp $$< $$@)
	$(if $(call model_constant,$(1)),if cmp -s $$< $$@; then echo "$(1): constant not found"; exit 1; fi)

$(MODEL_DIR)/$(1): $(MODEL_DIR)/$(1).m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --pack-state off --output $$@.c $$<
	cc -O2 -mcx16 -pthread -o $$@ $$@.c

model-$(1): $(MODEL_DIR)/$(1)
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$$$?; \
	summary=$$$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_DIR)/$(1).log); \
	if [ $$$$status -eq 124 ]; then \
	  echo "$(1): did not finish within $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ -z '$(call model_expect,$(1))' ]; then \
	  if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	    echo "$(1): FAILED (exit $$$$status), see $(MODEL_DIR)/$(1).log"; exit 1; \
	  fi; \
	  echo "$(1): no error, $$$$summary" | tee $(MODEL_DIR)/$(1).result; \
	else \
	  if [ $$$$status -ne 1 ] || ! grep -qF '$(call model_expect,$(1))' $(MODEL_DIR)/$(1).log; then \
	    echo "$(1): expected '$(call model_expect,$(1))' (exit $$$$status), see $(MODEL_DIR)/$(1).log"; exit 1; \
	  fi; \
	  echo "$(1): fails as expected on '$(call model_expect,$(1))', $$$$summary" | tee $(MODEL_DIR)/$(1).result; \
	fi
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_rule,$(run))))
