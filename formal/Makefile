BUILD := $(CURDIR)/../build/formal
RUMUR := rumur
CC := gcc
CFLAGS := -O2 -mcx16
THREADS := 4
TIME_LIMIT := 300

# each run is a model with its constants set, and the result it must give
RUNS := messages messages_plan messages_reserve_only messages_pass_only \
        pipeline pipeline_one_slot pipeline_no_same_cycle pipeline_uncompared_granted

messages_MODEL := ordering_messages
messages_EXPECT := pass

messages_plan_MODEL := ordering_messages
messages_plan_SET := RESERVE_CREDIT=false WRITE_BACK_PASSES=false
messages_plan_EXPECT := deadlock

messages_reserve_only_MODEL := ordering_messages
messages_reserve_only_SET := WRITE_BACK_PASSES=false
messages_reserve_only_EXPECT := deadlock

messages_pass_only_MODEL := ordering_messages
messages_pass_only_SET := RESERVE_CREDIT=false
messages_pass_only_EXPECT := deadlock

pipeline_MODEL := ordering_pipeline
pipeline_EXPECT := pass

pipeline_one_slot_MODEL := ordering_pipeline
pipeline_one_slot_SET := SLOTS=1
pipeline_one_slot_EXPECT := pass

pipeline_no_same_cycle_MODEL := ordering_pipeline
pipeline_no_same_cycle_SET := SAME_CYCLE_COMPARE=false
pipeline_no_same_cycle_EXPECT := granted a packet that overlaps a live entry

pipeline_uncompared_granted_MODEL := ordering_pipeline
pipeline_uncompared_granted_SET := HOLD_UNCOMPARED=false
pipeline_uncompared_granted_EXPECT := granted a packet that overlaps a live entry

.PHONY: all model clean
all model: $(foreach run,$(RUNS),$(BUILD)/$(run).result)
	@cat $^

# runs that must find an error use one thread, so that their trace is the shortest and repeats
# a constant that the substitution does not find fails the run, so no variant can silently equal its base
define run_rules
$(BUILD)/$(1).m: $($(1)_MODEL).m Makefile
	@mkdir -p $(BUILD)
	@cp $$< $$@.tmp
	@for setting in $($(1)_SET); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  grep -q "^  $$$$name: " $$@.tmp || { echo "$(1): no constant $$$$name"; exit 1; }; \
	  sed -i "s/^  $$$$name: .*;/  $$$$name: $$$$value;/" $$@.tmp; \
	done
	@mv $$@.tmp $$@

$(BUILD)/$(1): $(BUILD)/$(1).m
	$(RUMUR) --quiet --threads $(if $(filter pass,$($(1)_EXPECT)),$(THREADS),1) --colour off --output $$@.c $$<
	$(CC) $(CFLAGS) -o $$@ $$@.c -lpthread

$(BUILD)/$(1).result: $(BUILD)/$(1)
	cd $(BUILD) && { timeout $(TIME_LIMIT) ./$(1) > $(1).log 2>&1; echo $$$$? > $(1).status; }
	@cd $(BUILD) && status=$$$$(cat $(1).status); \
	  states=$$$$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $(1).log | sed 's/^[[:space:]]*//'); \
	  if [ "$$$$status" = 124 ]; then echo "$(1): time limit of $(TIME_LIMIT) s reached"; exit 1; fi; \
	  if [ -z "$$$$states" ]; then echo "$(1): no state count in $(1).log"; exit 1; fi; \
	  if [ "$($(1)_EXPECT)" = pass ]; then \
	    [ "$$$$status" = 0 ] && grep -q 'No error found' $(1).log \
	      || { echo "$(1): expected no error, see $(BUILD)/$(1).log"; exit 1; }; \
	    found="no error"; \
	  else \
	    [ "$$$$status" != 0 ] && grep -q 'error(s) found' $(1).log \
	      && grep -A2 'error trace for the error' $(1).log | grep -q "$($(1)_EXPECT)" \
	      || { echo "$(1): expected '$($(1)_EXPECT)', see $(BUILD)/$(1).log"; exit 1; }; \
	    found="$($(1)_EXPECT) (as expected), trace of $$$$(grep -c '^Rule' $(1).log) steps"; \
	  fi; \
	  printf '%-30s %-60s %s\n' "$(1)" "$$$$found" "$$$$states" > $(1).result
endef

$(foreach run,$(RUNS),$(eval $(call run_rules,$(run))))

clean:
	rm -rf $(BUILD)
