# Arles-RTR build

DESIGN := arles_rtr
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/inputs
KIT := $(FLOW_HOME)/platforms/asap7
THREADS := 8
# Every OpenROAD and Yosys stage takes its thread count from ARLES_THREADS (flow/settings.tcl).
export ARLES_THREADS = $(THREADS)

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit

SETTINGS := flow/settings.tcl
SDC := constraints/$(DESIGN).sdc constraints/$(DESIGN)_shift.sdc
RTL := $(sort $(wildcard rtl/*.sv))
SETUP := flow/setup.tcl $(SETTINGS) $(SDC)

# Uncompressed copies of the kit's Liberty, for ABC
LIB_SOURCES := $(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_*VT_[SF][SF]_nldm_2[12]*.lib*))
LIBS := $(addprefix $(BUILD)/lib/,$(notdir $(LIB_SOURCES:.gz=)))

.PHONY: all synth floorplan pdn place cts grt route finish check-floorplan test-check-floorplan clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
grt: $(BUILD)/5_grt.odb
route: $(BUILD)/6_route.odb
finish: $(BUILD)/6_final.gds

# A stage reruns only when the content of its inputs changes: each stamp holds their checksums
# and is rewritten only when those differ.
define stamp
	@mkdir -p $(STAMPS)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi
endef

$(BUILD)/lib/%.lib: $(KIT)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(BUILD)/lib/%.lib: $(KIT)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Synthesis reads only the settings ahead of the scan section.
$(STAMPS)/synth: flow/synth.tcl $(RTL) FORCE
	@mkdir -p $(STAMPS)
	@{ md5sum $(filter-out FORCE,$^); sed '/^# Scan/,$$d' $(SETTINGS) | md5sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: synth"; fi

$(BUILD)/1_synth.v: $(STAMPS)/synth | $(LIBS)
	@mkdir -p $(LOGS)
	$(YOSYS) -c flow/synth.tcl -l $(LOGS)/1_synth.log > /dev/null

$(STAMPS)/floorplan: flow/floorplan.tcl flow/pin_order.tcl flow/channels.tcl $(SETUP) $(BUILD)/1_synth.v FORCE
	$(stamp)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(OPENROAD) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl

$(STAMPS)/pdn: flow/pdn.tcl flow/channels.tcl $(SETUP) $(BUILD)/2_floorplan.odb FORCE
	$(stamp)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn
	$(OPENROAD) -log $(LOGS)/3_pdn.log flow/pdn.tcl

$(STAMPS)/place: flow/place.tcl flow/port_register.tcl $(SETUP) $(BUILD)/3_pdn.odb FORCE
	@mkdir -p $(STAMPS)
	@{ md5sum $(filter-out FORCE,$^); echo "repair iterations: $(ARLES_PLACE_REPAIR_ITERATIONS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: place"; fi

$(BUILD)/4_place.odb: $(STAMPS)/place
	$(OPENROAD) -log $(LOGS)/4_place.log flow/place.tcl

# Time caps of the later stages: a stage that runs past its cap is stopped and fails.
CTS_TIME := 90m
# Run grt-18 took 173 minutes on 8 threads: 15 to route, about 60 in design repair and about 95 in
# the first pass of its hold repair, which visits every failing endpoint (2,545) whatever the cap on
# its iterations.
GRT_TIME := 360m
ROUTE_TIME := 360m
FINISH_TIME := 60m

$(STAMPS)/cts: flow/cts.tcl flow/scan_order.tcl flow/tree.tcl $(SETUP) $(BUILD)/4_place.odb FORCE
	@mkdir -p $(STAMPS)
	@{ md5sum $(filter-out FORCE,$^); echo "setup repair iterations: $(ARLES_CTS_SETUP_ITERATIONS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: cts"; fi

$(BUILD)/5_cts.odb: $(STAMPS)/cts
	timeout $(CTS_TIME) $(OPENROAD) -log $(LOGS)/5_cts.log flow/cts.tcl

$(STAMPS)/grt: flow/grt.tcl flow/tree.tcl $(SETUP) $(BUILD)/5_cts.odb FORCE
	$(stamp)

$(BUILD)/5_grt.odb: $(STAMPS)/grt
	timeout $(GRT_TIME) $(OPENROAD) -log $(LOGS)/5_grt.log flow/grt.tcl

$(STAMPS)/route: flow/route.tcl flow/tree.tcl $(SETUP) $(BUILD)/5_grt.odb FORCE
	@mkdir -p $(STAMPS)
	@{ md5sum $(filter-out FORCE,$^); echo "detailed route iterations: $(ARLES_DR_ITERATIONS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: route"; fi

# The detailed router takes memory for a batch of regions at a time and frees it after the batch. With
# jemalloc (Debian package libjemalloc2) the freed memory goes back to the system between batches; with
# the C library's allocator a run had reached 42 GB at a fifth of its first pass when it was stopped.
JEMALLOC := $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2)

$(BUILD)/6_route.odb: $(STAMPS)/route
	LD_PRELOAD=$(JEMALLOC) timeout $(ROUTE_TIME) $(OPENROAD) -log $(LOGS)/6_route.log \
	  flow/route.tcl

$(STAMPS)/finish: flow/finish.tcl flow/tree.tcl $(SETUP) $(BUILD)/6_route.odb FORCE
	$(stamp)

$(BUILD)/6_final.gds: $(STAMPS)/finish
	timeout $(FINISH_TIME) $(OPENROAD) -log $(LOGS)/6_finish.log flow/finish.tcl

# Hand-off views: a Liberty model for each corner, abstract LEF, netlist, parasitics, GDS and constraints
.PHONY: views
views: $(BUILD)/6_final.gds
	VIEW_CORNER=ss $(OPENROAD) -log $(LOGS)/views_ss.log flow/views.tcl
	VIEW_CORNER=ff $(OPENROAD) -log $(LOGS)/views_ff.log flow/views.tcl

# Floorplan rules on the placed database
check-floorplan: $(BUILD)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl -log $(LOGS)/check_floorplan.log

test-check-floorplan: $(BUILD)/4_place.odb
	@echo "check_floorplan must reject tests/cases/floorplan_bad_settings.tcl"
	@if SETTINGS=tests/cases/floorplan_bad_settings.tcl $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "FAIL: the bad settings passed"; exit 1; else echo "PASS: the bad settings were rejected"; fi
	@echo "check_floorplan must reject the link pins of tests/cases/floorplan_pins_unfaced.tcl"
	@if CASE=tests/cases/floorplan_pins_unfaced.tcl $(OPENROAD) -log $(LOGS)/test_floorplan_pins.log \
	    scripts/check_floorplan.tcl; then echo "FAIL: the unfaced pins passed"; exit 1; fi
	@grep -q "^FAIL pins_face_across:" $(LOGS)/test_floorplan_pins.log || { echo "FAIL: pins_face_across not reported"; exit 1; }
	@echo "PASS: the unfaced pins were rejected"
	@echo "check_floorplan must reject the output register of tests/cases/floorplan_register_away.tcl"
	@if CASE=tests/cases/floorplan_register_away.tcl $(OPENROAD) -log $(LOGS)/test_floorplan_register.log \
	    scripts/check_floorplan.tcl; then echo "FAIL: the moved register passed"; exit 1; fi
	@grep -q "^FAIL link_output_registers:.*link_w_out_data\[241\]" $(LOGS)/test_floorplan_register.log || \
	  { echo "FAIL: link_output_registers did not report link_w_out_data[241]"; exit 1; }
	@echo "PASS: the moved register was rejected"

clean:
	rm -rf $(BUILD)

# Sign-off and project checks
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES := 8

.PHONY: bench front early model picture picture-final ci

# Lock, design, bench, mutants and coverage of the RTL (coverage from RTL freeze on)
front:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/front

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

# Constraints and taps on the placed database
early: $(BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

# The whole sign-off on the final database, then the project's own checks on it (outside CI)
# Each step runs even when one before it fails, and the target fails when any of them did.
SIGNOFF_STEPS := check-global-route signoff-run check-scan-shift-final check-four-state-final check-targets \
  test-checks

.PHONY: signoff signoff-run check-scan-shift-final check-four-state-final $(SIGNOFF_STEPS)

signoff: $(BUILD)/6_final.gds
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Overflow left in the global route's database, as flow/grt.tcl counts it
OVERFLOW_REPORT := $(BUILD)/reports/5_grt_overflow.txt

check-global-route: $(BUILD)/5_grt.odb
	@if [ ! -s $(OVERFLOW_REPORT) ]; then echo "FAIL global_route_overflow: no $(OVERFLOW_REPORT)"; exit 1; fi; \
	line=$$(tail -n 1 $(OVERFLOW_REPORT)); \
	units=$$(echo "$$line" | sed -n 's/^[a-z ]*: \(-\{0,1\}[0-9][0-9]*\) units of overflow$$/\1/p'); \
	if [ -z "$$units" ]; then echo "FAIL global_route_overflow: no figure in $(OVERFLOW_REPORT)"; exit 1; fi; \
	if [ "$$units" -ne 0 ]; then echo "FAIL global_route_overflow: $$line"; exit 1; fi; \
	echo "PASS global_route_overflow: $$line"

signoff-run: $(BUILD)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/full

check-scan-shift-final: $(BUILD)/6_final.gds
	ODB=$(FINAL_ODB) CHECK_DIR=$(BUILD)/checks/scan_shift_final \
	  $(OPENROAD) -log $(LOGS)/check_scan_shift_final.log scripts/check_scan_shift.tcl

check-four-state-final: $(BUILD)/6_final.gds
	ODB=$(FINAL_ODB) CHECK_DIR=$(BUILD)/checks/four_state_final \
	  $(OPENROAD) -log $(LOGS)/check_four_state_final.log scripts/check_four_state.tcl

# Murphi protocol models (outside CI)
model:
	$(MAKE) -C model

# Layout picture of the placed database
PYTHON_EXE ?= python3

picture: $(BUILD)/4_place.odb
	printf 'read_db %s\nwrite_def %s\n' $(BUILD)/4_place.odb $(BUILD)/4_place.def > $(BUILD)/write_def.tcl
	$(OPENROAD) $(BUILD)/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/4_place.def runs/layout_place.png

# Layout picture of the routed database
picture-final: $(BUILD)/6_final.gds
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/6_final.def runs/layout_route.png

# The test command of the README
# The placement's setup repair is capped at 300 iterations here, to hold CI's run time; the flow's own
# cap is in flow/settings.tcl.
ci: export ARLES_PLACE_REPAIR_ITERATIONS = 300
ci: front place early check-floorplan test-check-floorplan

# Project checks
FINAL_ODB ?= $(BUILD)/6_final.odb

.PHONY: check-scan-shift check-four-state check-targets test-checks

# Scan shift through every chain, in Icarus on the placed netlist
check-scan-shift: $(BUILD)/4_place.odb
	$(OPENROAD) -log $(LOGS)/check_scan_shift.log scripts/check_scan_shift.tcl

# No control output unknown after reset, in Icarus on the placed netlist
check-four-state: $(BUILD)/4_place.odb
	$(OPENROAD) -log $(LOGS)/check_four_state.log scripts/check_four_state.tcl

# SLVT share, utilization, M7 reservation, clock skew and insertion delay on the final database
check-targets: $(BUILD)/6_final.gds
	ODB=$(FINAL_ODB) $(OPENROAD) -log $(LOGS)/check_targets.log scripts/check_targets.tcl

# Each check on its bad input from tests/cases/ must report the failure that the input causes
test-checks: $(BUILD)/4_place.odb $(BUILD)/6_final.gds
	@echo "check-global-route must fail on the overflow of tests/cases/global_route_overflow.txt"
	@if $(MAKE) --no-print-directory check-global-route OVERFLOW_REPORT=tests/cases/global_route_overflow.txt \
	    > $(LOGS)/test_global_route.log; then echo "FAIL: the overflow passed"; exit 1; fi
	@grep -q "^FAIL global_route_overflow: incremental route: 240 units" $(LOGS)/test_global_route.log || \
	  { echo "FAIL: the overflow not reported"; exit 1; }
	@echo "check_scan_shift must fail chain 5 with tests/cases/scan_chain_broken.tcl"
	@if CASE=tests/cases/scan_chain_broken.tcl CHECK_DIR=$(BUILD)/checks/scan_shift_case \
	    $(OPENROAD) -log $(LOGS)/test_scan_shift.log scripts/check_scan_shift.tcl; then \
	  echo "FAIL: the broken chain passed"; exit 1; fi
	@grep -q "^FAIL chain 5:" $(LOGS)/test_scan_shift.log || { echo "FAIL: chain 5 not reported"; exit 1; }
	@echo "check_four_state must fail cfg_arready with tests/cases/four_state_forced_x.sv"
	@if CASE=tests/cases/four_state_forced_x.sv CHECK_DIR=$(BUILD)/checks/four_state_case \
	    $(OPENROAD) -log $(LOGS)/test_four_state.log scripts/check_four_state.tcl; then \
	  echo "FAIL: the forced X passed"; exit 1; fi
	@grep -q "^FAIL cfg_arready:" $(LOGS)/test_four_state.log || { echo "FAIL: cfg_arready not reported"; exit 1; }
	@echo "check_targets must fail every item with tests/cases/targets_bad_settings.tcl"
	@if SETTINGS=tests/cases/targets_bad_settings.tcl ODB=$(FINAL_ODB) \
	    $(OPENROAD) -log $(LOGS)/test_targets_settings.log scripts/check_targets.tcl; then \
	  echo "FAIL: the bad settings passed"; exit 1; fi
	@for item in slvt_share utilization_settings utilization_start m7_stripes skew_clk_core skew_clk_cfg; do \
	  grep -q "^FAIL $$item:" $(LOGS)/test_targets_settings.log || { echo "FAIL: $$item not reported"; exit 1; }; \
	done
	@echo "check_targets must find the wires of tests/cases/targets_m7_intrusion.tcl"
	@if CASE=tests/cases/targets_m7_intrusion.tcl ODB=$(FINAL_ODB) ITEMS=m7 \
	    $(OPENROAD) -log $(LOGS)/test_targets_m7.log scripts/check_targets.tcl; then \
	  echo "FAIL: the M7 intrusion passed"; exit 1; fi
	@grep -q "^FAIL m7_signal: .*case_m7_signal" $(LOGS)/test_targets_m7.log || { echo "FAIL: signal wire not found"; exit 1; }
	@grep -q "^FAIL m7_supply: .*VDD" $(LOGS)/test_targets_m7.log || { echo "FAIL: VDD strap not found"; exit 1; }
	@echo "PASS: every project check rejects its bad input"
