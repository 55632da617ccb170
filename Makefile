# valley_tm build
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: FORCE

BUILD := build
LIB_DIR := $(BUILD)/lib
FLOW ?= $(BUILD)/flow
FLOW_HOME ?= /opt/orfs/flow

include flow/config.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# A stage reruns only when the content of its inputs or settings changes: each
# key file is rewritten only when its hash differs, so make compares keys.
define key
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

export TOP WINDOW_DEPTH CLOCK_PERIOD_PS FLOW_HOME PLATFORM_DIR THREADS
export TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS LIBS_SS LIBS_FF
export SCAN_CHAINS_LANE CORE_WIDTH CORE_HEIGHT SRAM_ROW_FROM_BOTTOM LANE_CENTRE CAPTURE_STRIP_LENGTH
export FLOW_DIR := flow

# run-time liberty
$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(dir $@)
	gunzip -c $< > $@

$(LIB_DIR)/asap7sc7p5t_SEQ_%.lib: $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(dir $@)
	cp $< $@

# The copy is replaced only when its content changes, so that a new checkout
# of the same script does not send synthesis and every later stage round again.
$(LIB_DIR)/fakeram_%.lib: $(KIT_LIB_DIR)/fakeram_%.lib scripts/macro_liberty.py
	@mkdir -p $(dir $@)
	python3 scripts/macro_liberty.py $< $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: libs
libs: $(LIBS_SS) $(LIBS_FF) $(MACRO_LIBS)

# synthesis
SYNTH_SETTINGS := $(ABC_SCRIPT) $(WINDOW_DEPTH) $(CLOCK_PERIOD_PS) $(DONT_USE) $(ABC_DRIVER) $(ABC_LOAD) $(TIEHI) $(TIELO) $(MIN_BUF)
$(FLOW)/synth.key: FORCE | $(LIBS_SS_LVT) $(MACRO_LIBS)
	$(call key,flow/synth.tcl $(ABC_SCRIPT) $(RTL_FILES) $(LIBS_SS_LVT) $(MACRO_LIBS),$(SYNTH_SETTINGS))

$(FLOW)/synth.v: $(FLOW)/synth.key $(LIBS_SS_LVT) $(MACRO_LIBS)
	@mkdir -p $(FLOW)/logs
	OUT=$(FLOW) RTL_FILES="$(RTL_FILES)" SYNTH_LIBS="$(LIBS_SS_LVT)" DFF_LIB=$(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	DONT_USE="$(DONT_USE)" ABC_DRIVER=$(ABC_DRIVER) ABC_LOAD=$(ABC_LOAD) TIEHI="$(TIEHI)" TIELO="$(TIELO)" \
	MIN_BUF="$(MIN_BUF)" ABC_SCRIPT=$(ABC_SCRIPT) TMPDIR=/tmp \
	yosys -q -l $(FLOW)/logs/synth.log -c flow/synth.tcl
	@grep -E "Number of cells|Chip area" $(FLOW)/synth.stat.txt | head -2

.PHONY: synth
synth: $(FLOW)/synth.v

# floorplan: outline, pins, macros, fences, taps and power grid
$(FLOW)/floorplan.key: FORCE | $(FLOW)/synth.v
	$(call key,flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl $(FLOW)/synth.v,$(CORE_WIDTH) $(CORE_HEIGHT) $(SRAM_ROW_FROM_BOTTOM) $(LANE_CENTRE) $(CAPTURE_STRIP_LENGTH))

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.key $(FLOW)/synth.v | libs
	OUT=$(FLOW) $(OPENROAD) -log $(FLOW)/logs/floorplan.log flow/floorplan.tcl

.PHONY: floorplan
floorplan: $(FLOW)/floorplan.odb

# scan flop swap
$(FLOW)/scan.key: FORCE | $(FLOW)/floorplan.odb
	$(call key,flow/setup.tcl flow/scan.tcl $(FLOW)/floorplan.odb,)

$(FLOW)/scan.odb: $(FLOW)/scan.key $(FLOW)/floorplan.odb
	OUT=$(FLOW) $(OPENROAD) -log $(FLOW)/logs/scan.log flow/scan.tcl

.PHONY: scan
scan: $(FLOW)/scan.odb

# global placement with timing, chains stitched by location
$(FLOW)/place.key: FORCE | $(FLOW)/scan.odb
	$(call key,flow/setup.tcl flow/place.tcl flow/stitch.tcl flow/capture.tcl sdc/func.sdc $(FLOW)/scan.odb,$(PLACE_DENSITY) $(SCAN_CHAINS_LANE))

$(FLOW)/placed.odb: $(FLOW)/place.key $(FLOW)/scan.odb
	OUT=$(FLOW) SDC=sdc/func.sdc PLACE_DENSITY=$(PLACE_DENSITY) $(OPENROAD) -log $(FLOW)/logs/place.log flow/place.tcl

.PHONY: place
place: $(FLOW)/placed.odb

# placement picture
$(FLOW)/placed.png: $(FLOW)/placed.odb scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(FLOW)/placed.def -rd lefs="$(CELL_LEFS) $(MACRO_LEFS)" -rd out=$@

.PHONY: picture
picture: $(FLOW)/placed.png

# checks on the placed design
.PHONY: check-floorplan early ci-flow
check-floorplan: $(FLOW)/placed.odb
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $(FLOW)/placed.odb

early: $(FLOW)/placed.odb
	signoff run signoff/valley_tm.toml --early $(FLOW)/placed.odb --out $(BUILD)/signoff/early -j $(THREADS)

ci-flow: place
	$(MAKE) early
	$(MAKE) check-floorplan

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW)

# stages after placement
-include flow/backend.mk

# tests that CI runs
.PHONY: test bench-check model-test reset-check model
bench-check:
	signoff run signoff/valley_tm.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/bench

model-test:
	python3 -m pytest -q model/test_model.py tests/test_shift_exceptions.py

reset-check:
	OUT=$(BUILD)/reset_check scripts/reset_xcheck.sh

test: bench-check model-test reset-check ci-flow

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi model
