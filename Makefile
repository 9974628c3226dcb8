# Arles-RTR build

DESIGN := arles_rtr
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/inputs
KIT := $(FLOW_HOME)/platforms/asap7
THREADS := 8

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

.PHONY: all synth floorplan pdn place check-floorplan test-check-floorplan clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb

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

$(STAMPS)/floorplan: flow/floorplan.tcl flow/pin_order.tcl $(SETUP) $(BUILD)/1_synth.v FORCE
	$(stamp)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(OPENROAD) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl

$(STAMPS)/pdn: flow/pdn.tcl $(SETUP) $(BUILD)/2_floorplan.odb FORCE
	$(stamp)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn
	$(OPENROAD) -log $(LOGS)/3_pdn.log flow/pdn.tcl

$(STAMPS)/place: flow/place.tcl $(SETUP) $(BUILD)/3_pdn.odb FORCE
	$(stamp)

$(BUILD)/4_place.odb: $(STAMPS)/place
	$(OPENROAD) -log $(LOGS)/4_place.log flow/place.tcl

# Floorplan rules on the placed database
check-floorplan: $(BUILD)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl -log $(LOGS)/check_floorplan.log

test-check-floorplan: $(BUILD)/4_place.odb
	@echo "check_floorplan must reject tests/cases/floorplan_bad_settings.tcl"
	@if SETTINGS=tests/cases/floorplan_bad_settings.tcl $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "FAIL: the bad settings passed"; exit 1; else echo "PASS: the bad settings were rejected"; fi

clean:
	rm -rf $(BUILD)

# Sign-off and project checks
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES := 8

.PHONY: bench front early model picture ci

# Lock, design, bench and mutants of the RTL
front:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/front

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

# Constraints and taps on the placed database
early: $(BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

# Murphi protocol models (outside CI)
model:
	$(MAKE) -C model

# Layout picture of the placed database
PYTHON_EXE ?= python3

picture: $(BUILD)/4_place.odb
	printf 'read_db %s\nwrite_def %s\n' $(BUILD)/4_place.odb $(BUILD)/4_place.def > $(BUILD)/write_def.tcl
	$(OPENROAD) $(BUILD)/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/4_place.def runs/layout_place.png

# The test command of the README
ci: front place early check-floorplan test-check-floorplan
