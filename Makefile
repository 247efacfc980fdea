# Sardine-BIN build

SHELL := /bin/bash
.DELETE_ON_ERROR:

DESIGN ?= bin_partition
BUILD_DIR ?= build/$(DESIGN)
MEM_DIR ?= build/mem
THREADS ?= 4
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(DESIGN).json"))["files"]))')

export DESIGN BUILD_DIR MEM_DIR THREADS RTL_FILES

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS = yosys -q
CONFIG = flow/config/common.tcl
MEM_STAMP = $(MEM_DIR)/shapes.txt

.PHONY: mem check-memories synth floorplan pdn scan global-place place picture flow check-floorplan clean-flow

# Memory set-up
mem: $(MEM_STAMP)

$(MEM_STAMP): flow/scripts/mem_setup.tcl
	tclsh $< $(MEM_DIR)

check-memories: $(MEM_STAMP)
	tclsh flow/scripts/check_memories.tcl build $(MEM_DIR)

# Synthesis
synth: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/1_synth.v: flow/scripts/synth.tcl flow/config/synth.tcl $(CONFIG) $(RTL_FILES) $(MEM_STAMP)
	mkdir -p $(BUILD_DIR)/logs
	$(YOSYS) -l $(BUILD_DIR)/logs/1_synth.log -c $<

# Floorplan, macros and pins
floorplan: $(BUILD_DIR)/2_floorplan.odb

$(BUILD_DIR)/2_floorplan.odb: flow/scripts/floorplan.tcl flow/config/floorplan.tcl $(CONFIG) $(BUILD_DIR)/1_synth.v
	$(OPENROAD) -log $(BUILD_DIR)/logs/2_floorplan.log $<

# Power grid
pdn: $(BUILD_DIR)/3_pdn.odb

$(BUILD_DIR)/3_pdn.odb: flow/scripts/pdn.tcl flow/config/pdn.tcl $(CONFIG) $(BUILD_DIR)/2_floorplan.odb
	$(OPENROAD) -log $(BUILD_DIR)/logs/3_pdn.log $<

# Scan
scan: $(BUILD_DIR)/4_scan.odb

$(BUILD_DIR)/4_scan.odb: flow/scripts/scan.tcl flow/config/scan.tcl $(CONFIG) $(BUILD_DIR)/3_pdn.odb
	$(OPENROAD) -log $(BUILD_DIR)/logs/4_scan.log $<

# Global placement
global-place: $(BUILD_DIR)/5_1_global_place.odb

$(BUILD_DIR)/5_1_global_place.odb: flow/scripts/global_place.tcl flow/scripts/timing.tcl flow/config/place.tcl $(CONFIG) $(BUILD_DIR)/4_scan.odb flow/sdc/$(DESIGN).sdc
	$(OPENROAD) -log $(BUILD_DIR)/logs/5_1_global_place.log $<

# Repair, legalization and the placed design's checks
place: $(BUILD_DIR)/5_place.odb

$(BUILD_DIR)/5_place.odb: flow/scripts/place.tcl flow/scripts/timing.tcl flow/config/place.tcl $(CONFIG) $(BUILD_DIR)/5_1_global_place.odb flow/sdc/$(DESIGN).sdc
	$(OPENROAD) -log $(BUILD_DIR)/logs/5_place.log $<

# Layout picture. OpenROAD's save_image crashes without a display here, so
# KLayout draws the placed DEF.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
picture: $(BUILD_DIR)/reports/place.png

$(BUILD_DIR)/reports/place.png: $(BUILD_DIR)/5_place.odb flow/scripts/layout_image.py
	$(PYTHON_EXE) flow/scripts/layout_image.py $(BUILD_DIR)/5_place.def $@ --width 800 \
		--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(foreach lef,$(abspath $(wildcard $(MEM_DIR)/*.lef)),--lef $(lef))

flow: place picture

check-floorplan: $(BUILD_DIR)/5_place.odb
	$(OPENROAD) -log $(BUILD_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD_DIR)

# Top level
#
# The partition enters the top as a hardened block: its abstract and one
# timing model per corner, from its latest database (PARTITION_DB).
TOP = sardine_bin
TOP_DIR = build/$(TOP)
PARTITION = bin_partition
VIEWS_DIR = build/$(PARTITION)/views
PARTITION_DB ?= build/$(PARTITION)/5_place.odb
TOP_ENV = DESIGN=$(TOP) BUILD_DIR=$(TOP_DIR) VIEWS_DIR=$(VIEWS_DIR)
TOP_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TOP).json"))["files"]))')
TOP_CONFIG = $(CONFIG) flow/config/$(TOP).tcl
VIEWS = $(VIEWS_DIR)/$(PARTITION).lef $(foreach corner,slow typ fast,$(VIEWS_DIR)/$(PARTITION)_$(corner).lib)

.PHONY: partition-views top-synth top-floorplan top-pdn top-scan top-global-place top-place top-route top-flow check-top-floorplan

# Partition views, each in a session of its own
partition-views: $(VIEWS)

$(VIEWS_DIR)/$(PARTITION).lef: flow/scripts/top_views.tcl $(TOP_CONFIG) $(PARTITION_DB)
	mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) VIEW=lef PARTITION_DB=$(PARTITION_DB) $(OPENROAD) -log $(TOP_DIR)/logs/views_lef.log $<

$(VIEWS_DIR)/$(PARTITION)_%.lib: flow/scripts/top_views.tcl $(TOP_CONFIG) $(PARTITION_DB) flow/sdc/$(PARTITION).sdc
	mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) VIEW=$* PARTITION_DB=$(PARTITION_DB) $(OPENROAD) -log $(TOP_DIR)/logs/views_$*.log $<

# Top synthesis, the partition as a black box
top-synth: $(TOP_DIR)/1_synth.v

$(TOP_DIR)/1_synth.v: flow/scripts/synth.tcl flow/config/synth.tcl $(TOP_CONFIG) designs/$(TOP).json $(TOP_RTL_FILES) $(MEM_STAMP)
	mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) RTL_FILES="$(TOP_RTL_FILES)" $(YOSYS) -l $(TOP_DIR)/logs/1_synth.log -c $<

# Top floorplan: partitions, keep-out, column and pins
top-floorplan: $(TOP_DIR)/2_floorplan.odb

$(TOP_DIR)/2_floorplan.odb: flow/scripts/top_floorplan.tcl $(TOP_CONFIG) $(TOP_DIR)/1_synth.v $(VIEWS_DIR)/$(PARTITION).lef $(VIEWS_DIR)/$(PARTITION)_slow.lib
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/logs/2_floorplan.log $<

# Top power grid
top-pdn: $(TOP_DIR)/3_pdn.odb

$(TOP_DIR)/3_pdn.odb: flow/scripts/top_pdn.tcl $(TOP_CONFIG) $(TOP_DIR)/2_floorplan.odb
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/logs/3_pdn.log $<

# Top scan chain
top-scan: $(TOP_DIR)/4_scan.odb

$(TOP_DIR)/4_scan.odb: flow/scripts/top_scan.tcl flow/config/scan.tcl $(TOP_CONFIG) $(TOP_DIR)/3_pdn.odb
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/logs/4_scan.log $<

# Top global placement
top-global-place: $(TOP_DIR)/5_1_global_place.odb

$(TOP_DIR)/5_1_global_place.odb: flow/scripts/top_global_place.tcl $(TOP_CONFIG) $(TOP_DIR)/4_scan.odb flow/sdc/$(TOP).sdc
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/logs/5_1_global_place.log $<

# Top repair and legalization, timed with the partitions' models
top-place: $(TOP_DIR)/5_place.odb

$(TOP_DIR)/5_place.odb: flow/scripts/top_place.tcl flow/scripts/timing.tcl $(TOP_CONFIG) $(TOP_DIR)/5_1_global_place.odb flow/sdc/$(TOP).sdc
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/logs/5_place.log $<

# Top global route: overflow and TopMetal2 over the partitions
top-route: $(TOP_DIR)/6_groute.odb

$(TOP_DIR)/6_groute.odb: flow/scripts/top_groute.tcl $(TOP_CONFIG) $(TOP_DIR)/5_place.odb
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/logs/6_groute.log $<

top-flow: top-place

check-top-floorplan: $(TOP_DIR)/5_place.odb
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl

# Protocol models (outside CI; needs Debian's rumur) and the reference model
.PHONY: model model-seeded model-selftest
model:
	$(MAKE) -f model/Makefile model

model-seeded:
	$(MAKE) -f model/Makefile model-seeded

model-selftest:
	python3 model/sardine_model.py --selftest

tests/cases/mlp_vectors.hex: model/gen_cases.py model/sardine_model.py
	python3 model/gen_cases.py
