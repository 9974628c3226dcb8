# Murphi protocol models

# Each run sets a few constants of a model and states the verdict it must
# give. A run that gives another verdict, or runs past the time limit, fails.
# The verifiers are compiled in parallel and run one at a time, because each
# verifier uses every core.

BUILD ?= ../build/model
LIMIT_SECONDS ?= 300
JOBS ?= $(shell nproc)
RUMUR ?= rumur
CC ?= gcc
CFLAGS ?= -O2 -mcx16

# message protocol runs
MESSAGE_RUNS := crossing_long crossing_cut crossing_full crossing_reserve_any \
	crossing_unicast mcast_responses reduce_over reduce_within mixed mixed_eco_a

crossing_long_EXPECT := deadlock
crossing_long_SET := USE_RED=false USE_UNI=false MCAST_FLITS=3 MCAST_BURST=3

crossing_cut_EXPECT := pass
crossing_cut_SET := USE_RED=false USE_UNI=false MCAST_FLITS=1 MCAST_BURST=3 MCAST_RESPONSES=false

crossing_full_EXPECT := pass
crossing_full_SET := USE_RED=false USE_UNI=false MCAST_FLITS=2 MCAST_BURST=3 MCAST_RESPONSES=false

crossing_reserve_any_EXPECT := deadlock
crossing_reserve_any_SET := USE_RED=false USE_UNI=false MCAST_FLITS=1 MCAST_BURST=3 MCAST_RESPONSES=false RESERVE=1

crossing_unicast_EXPECT := pass
crossing_unicast_SET := USE_RED=false MCAST_FLITS=1 MCAST_BURST=1 MCAST_RESPONSES=false

mcast_responses_EXPECT := pass
mcast_responses_SET := USE_RED=false USE_UNI=false MCAST_FLITS=1 MCAST_BURST=1 MCAST_RESPONSES=true

reduce_over_EXPECT := deadlock
reduce_over_SET := USE_MCAST=false USE_UNI=false RED_FLITS=2

reduce_within_EXPECT := pass
reduce_within_SET := USE_MCAST=false RED_FLITS=1

mixed_EXPECT := pass
mixed_SET := USE_UNI=false MCAST_FLITS=1 MCAST_BURST=1 MCAST_RESPONSES=false RED_FLITS=1

mixed_eco_a_EXPECT := pass
mixed_eco_a_SET := USE_UNI=false MCAST_FLITS=1 MCAST_BURST=1 MCAST_RESPONSES=false RED_FLITS=1 ECO_A=true

# pipeline runs
PIPELINE_RUNS := queue queue_staging_late reduce reduce_lanes4 reduce_unaligned

queue_EXPECT := pass
queue_SET := CHECK_REDUCE=false

queue_staging_late_EXPECT := error
queue_staging_late_SET := CHECK_REDUCE=false STAGING_AHEAD=false

reduce_EXPECT := pass
reduce_SET := CHECK_QUEUE=false

reduce_lanes4_EXPECT := pass
reduce_lanes4_SET := CHECK_QUEUE=false INT_LANES=4

reduce_unaligned_EXPECT := error
reduce_unaligned_SET := CHECK_QUEUE=false ALIGN_WRITES=false

RUNS := $(addprefix messages-,$(MESSAGE_RUNS)) $(addprefix pipeline-,$(PIPELINE_RUNS))

.PHONY: model verifiers runs clean
.DELETE_ON_ERROR:
model:
	@$(MAKE) --no-print-directory -j$(JOBS) verifiers
	@$(MAKE) --no-print-directory -j1 runs
	@echo "model: every run gave its expected verdict"

verifiers: $(foreach run,$(RUNS),$(BUILD)/$(run)/verifier)
runs: $(addprefix run-,$(RUNS))

# Generate a variant of the model and compile its verifier
.SECONDEXPANSION:
$(BUILD)/%/verifier: $$(firstword $$(subst -, ,$$*)).m Makefile
	@set -e; \
	model=$(firstword $(subst -, ,$*)); \
	run=$(word 2,$(subst -, ,$*)); \
	dir=$(BUILD)/$*; \
	mkdir -p $$dir; \
	cp $$model.m $$dir/$$model.m; \
	for setting in $($(word 2,$(subst -, ,$*))_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $$dir/$$model.m || { echo "$$model $$run: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $$dir/$$model.m; \
	done; \
	echo "$$model $$run: compiling verifier ($($(word 2,$(subst -, ,$*))_SET))"; \
	$(RUMUR) --quiet --pack-state off --deadlock-detection stuck \
	  --counterexample-trace diff -o $$dir/$$model.c $$dir/$$model.m; \
	$(CC) $(CFLAGS) -o $$dir/verifier $$dir/$$model.c -lpthread

# Run a verifier and compare its verdict with the expected one
run-%: $(BUILD)/%/verifier
	@set -e; \
	model=$(firstword $(subst -, ,$*)); \
	run=$(word 2,$(subst -, ,$*)); \
	dir=$(BUILD)/$*; \
	start=$$(date +%s.%N); \
	status=0; timeout $(LIMIT_SECONDS) $$dir/verifier > $$dir/$$model.log 2>&1 || status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' $$dir/$$model.log); \
	if [ $$status -eq 124 ]; then verdict=timeout; \
	elif grep -q "No error found" $$dir/$$model.log; then verdict=pass; \
	elif grep -q "^[[:space:]]*deadlock" $$dir/$$model.log; then verdict=deadlock; \
	else verdict=error; fi; \
	detail=$$(awk '/error trace for/ {found = 1; next} found && NF {sub(/^[ \t]+/, ""); sub(/^Assertion failed: [^ ]* /, ""); print; exit}' $$dir/$$model.log); \
	printf '%-9s %-21s %-8s %9s states %6.1f s  %s\n' $$model $$run $$verdict "$$states" $$seconds "$$detail"; \
	if [ $$verdict != $($(word 2,$(subst -, ,$*))_EXPECT) ]; then \
	  echo "$$model $$run: expected $($(word 2,$(subst -, ,$*))_EXPECT), see $$dir/$$model.log"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
