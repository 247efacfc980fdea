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

# Source files count by content. Each has a checksum stamp in build/sums
# that is rewritten only when the file changes, and the stages depend on the
# stamps, so a fresh checkout or a touched file rebuilds nothing.
SUMS = build/sums
src = $(addprefix $(SUMS)/,$(addsuffix .md5,$(1)))

$(SUMS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: FORCE
FORCE:

# Memory set-up
mem: $(MEM_STAMP)

$(MEM_STAMP): $(call src,flow/scripts/mem_setup.tcl scripts/mem_install.sh)
	scripts/mem_install.sh $(MEM_DIR)

check-memories: $(MEM_STAMP)
	tclsh flow/scripts/check_memories.tcl build $(MEM_DIR)

# Memory set-ups side by side, as make signoff starts them
.PHONY: check-mem-parallel
check-mem-parallel:
	tests/mem/parallel.sh

# Synthesis
synth: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/1_synth.v: $(call src,flow/scripts/synth.tcl flow/config/synth.tcl $(CONFIG) $(RTL_FILES)) $(MEM_STAMP)
	mkdir -p $(BUILD_DIR)/logs
	$(YOSYS) -l $(BUILD_DIR)/logs/1_synth.log -c flow/scripts/synth.tcl

# Floorplan, macros and pins
floorplan: $(BUILD_DIR)/2_floorplan.odb

$(BUILD_DIR)/2_floorplan.odb: $(call src,flow/scripts/floorplan.tcl flow/config/floorplan.tcl $(CONFIG)) $(BUILD_DIR)/1_synth.v
	$(OPENROAD) -log $(BUILD_DIR)/logs/2_floorplan.log flow/scripts/floorplan.tcl

# Power grid
pdn: $(BUILD_DIR)/3_pdn.odb

$(BUILD_DIR)/3_pdn.odb: $(call src,flow/scripts/pdn.tcl flow/config/pdn.tcl $(CONFIG)) $(BUILD_DIR)/2_floorplan.odb
	$(OPENROAD) -log $(BUILD_DIR)/logs/3_pdn.log flow/scripts/pdn.tcl

# Scan
scan: $(BUILD_DIR)/4_scan.odb

$(BUILD_DIR)/4_scan.odb: $(call src,flow/scripts/scan.tcl flow/config/scan.tcl $(CONFIG)) $(BUILD_DIR)/3_pdn.odb
	$(OPENROAD) -log $(BUILD_DIR)/logs/4_scan.log flow/scripts/scan.tcl

# Global placement
global-place: $(BUILD_DIR)/5_1_global_place.odb

$(BUILD_DIR)/5_1_global_place.odb: $(call src,flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/timing.tcl flow/config/place.tcl flow/config/scan.tcl $(CONFIG) flow/sdc/$(DESIGN).sdc) $(BUILD_DIR)/4_scan.odb
	$(OPENROAD) -log $(BUILD_DIR)/logs/5_1_global_place.log flow/scripts/global_place.tcl

# Repair, legalization and the placed design's checks
place: $(BUILD_DIR)/5_place.odb

$(BUILD_DIR)/5_place.odb: $(call src,flow/scripts/place.tcl flow/scripts/port_buffers.tcl flow/scripts/timing.tcl flow/config/place.tcl $(CONFIG) flow/sdc/$(DESIGN).sdc) $(BUILD_DIR)/5_1_global_place.odb
	$(OPENROAD) -log $(BUILD_DIR)/logs/5_place.log flow/scripts/place.tcl

# Layout picture. OpenROAD's save_image crashes without a display here, so
# KLayout draws the placed DEF.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
picture: $(BUILD_DIR)/reports/place.png

$(BUILD_DIR)/reports/place.png: $(call src,flow/scripts/layout_image.py) $(BUILD_DIR)/5_place.odb
	$(PYTHON_EXE) flow/scripts/layout_image.py $(BUILD_DIR)/5_place.def $@ --width 800 \
		--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		$(foreach lef,$(abspath $(wildcard $(MEM_DIR)/*.lef)),--lef $(lef))

# Clock tree, repair after the tree, hold repair at both corners
.PHONY: cts route finish
cts: $(BUILD_DIR)/6_cts.odb

$(BUILD_DIR)/6_cts.odb: $(call src,flow/scripts/cts.tcl flow/scripts/corners.tcl flow/config/cts.tcl $(CONFIG) flow/sdc/$(DESIGN).sdc) $(BUILD_DIR)/5_place.odb
	$(OPENROAD) -log $(BUILD_DIR)/logs/6_cts.log flow/scripts/cts.tcl

# Total overflow from the first congestion table of a stage's log
overflow = set -o pipefail; grep -A 12 -m 1 'Final congestion report' $(1) | grep '^Total' | \
	awk '{print "global-route overflow", $$NF}' | tee -a $(2) | grep -q overflow

# Global route, repair with its parasitics and antennas
.PHONY: groute
groute: $(BUILD_DIR)/7_1_groute.odb

$(BUILD_DIR)/7_1_groute.odb: $(call src,flow/scripts/groute.tcl flow/scripts/corners.tcl flow/config/route.tcl $(CONFIG) flow/sdc/$(DESIGN).sdc) $(BUILD_DIR)/6_cts.odb
	$(OPENROAD) -log $(BUILD_DIR)/logs/7_1_groute.log flow/scripts/groute.tcl
	$(call overflow,$(BUILD_DIR)/logs/7_1_groute.log,$(BUILD_DIR)/reports/groute.txt)

# Detailed route on the stored global route, and antenna repair
route: $(BUILD_DIR)/7_route.odb

$(BUILD_DIR)/7_route.odb: $(call src,flow/scripts/route.tcl flow/scripts/corners.tcl flow/config/route.tcl $(CONFIG) flow/sdc/$(DESIGN).sdc) $(BUILD_DIR)/7_1_groute.odb
	$(OPENROAD) -log $(BUILD_DIR)/logs/7_route.log flow/scripts/route.tcl

# Timing ECO on the routed database, in rounds until one finds nothing to
# repair (flow/scripts/eco_rounds.sh). A stage that needs no round copies
# the routed database, which keeps its time to the second and so reads
# older than its source: the target is touched, or every later make would
# run the stage again (top-route-10's scan simulation ran it beside the
# clock check and both wrote one SPEF).
ECO_ROUNDS ?= 12
TOP_ECO_ROUNDS ?= 4
.PHONY: eco
eco: $(BUILD_DIR)/7_3_eco.odb

$(BUILD_DIR)/7_3_eco.odb: $(call src,flow/scripts/eco.tcl flow/scripts/eco_rounds.sh flow/scripts/port_buffers.tcl flow/scripts/extract.tcl flow/scripts/corners.tcl flow/scripts/parasitics.tcl flow/config/route.tcl flow/config/finish.tcl flow/config/eco.tcl $(CONFIG) flow/sdc/$(DESIGN).sdc) $(BUILD_DIR)/7_route.odb
	flow/scripts/eco_rounds.sh $(BUILD_DIR) $(ECO_ROUNDS) $(OPENROAD)
	touch $@

# Fill, extraction, final timing, netlist and GDS
finish: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/6_final.odb: $(call src,flow/scripts/finish.tcl flow/scripts/port_buffers.tcl flow/scripts/corners.tcl flow/scripts/parasitics.tcl flow/config/finish.tcl $(CONFIG) flow/sdc/$(DESIGN).sdc) $(BUILD_DIR)/7_3_eco.odb
	$(OPENROAD) -log $(BUILD_DIR)/logs/8_finish.log flow/scripts/finish.tcl

$(BUILD_DIR)/6_final.gds: $(call src,flow/scripts/stream_gds.py) $(BUILD_DIR)/6_final.odb
	set -o pipefail; $(PYTHON_EXE) flow/scripts/stream_gds.py $(BUILD_DIR)/6_final.def $@ $(PLATFORM_DIR) $(MEM_DIR) 2>&1 | tee $(BUILD_DIR)/logs/8_gds.log

flow: place picture

# DB names another database of the level, such as 6_final.odb.
check-floorplan: $(or $(DB),$(BUILD_DIR)/5_place.odb)
	CHECK_DB=$< $(OPENROAD) -log $(BUILD_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl

# Scan shift simulation through every chain, on the netlist of SCAN_DB.
# scan-sim-broken rewires one scan input first and must fail.
SCAN_DB ?= $(BUILD_DIR)/5_place.odb
SCAN_SIM_DIR = $(BUILD_DIR)/scan_sim
SCAN_SIM = tclsh scripts/scan_shift/scan_shift.tcl
.PHONY: scan-sim scan-sim-broken

scan-sim: $(SCAN_DB)
	mkdir -p $(SCAN_SIM_DIR)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_SIM_DIR)/netlist.v $(OPENROAD) -log $(SCAN_SIM_DIR)/netlist.log scripts/scan_shift/write_netlist.tcl
	$(SCAN_SIM) -out $(SCAN_SIM_DIR) -netlist $(SCAN_SIM_DIR)/netlist.v -chains $(BUILD_DIR)/reports/scan_chains.txt

scan-sim-broken: $(SCAN_DB)
	mkdir -p $(SCAN_SIM_DIR)/broken
	SCAN_DB=$(SCAN_DB) SCAN_BREAK=1 SCAN_NETLIST=$(SCAN_SIM_DIR)/broken/netlist.v $(OPENROAD) -log $(SCAN_SIM_DIR)/broken/netlist.log scripts/scan_shift/write_netlist.tcl
	$(SCAN_SIM) -out $(SCAN_SIM_DIR)/broken -netlist $(SCAN_SIM_DIR)/broken/netlist.v -chains $(BUILD_DIR)/reports/scan_chains.txt

clean-flow:
	rm -rf $(BUILD_DIR)

# Top level
#
# The partition enters the top as a hardened block: its abstract and one
# timing model per corner, from its latest database (PARTITION_DB).
TOP = sardine_bin
TOP_DIR ?= build/$(TOP)
PARTITION = bin_partition
VIEWS_DIR ?= build/$(PARTITION)/views
PARTITION_DB ?= build/$(PARTITION)/6_final.odb
TOP_ENV = DESIGN=$(TOP) BUILD_DIR=$(TOP_DIR) VIEWS_DIR=$(VIEWS_DIR)
TOP_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TOP).json"))["files"]))')
TOP_CONFIG = $(CONFIG) flow/config/$(TOP).tcl
VIEWS = $(VIEWS_DIR)/$(PARTITION).lef $(VIEWS_DIR)/$(PARTITION).v $(foreach corner,slow typ fast,$(VIEWS_DIR)/$(PARTITION)_$(corner).lib)

# The top only reads PARTITION_DB and never runs the partition's stages, even
# when it is the partition's own 6_final.odb. The stamp holds its path and
# checksum, and changes (so the views are written again) only with them.
PARTITION_STAMP = $(VIEWS_DIR)/partition_db.txt

$(PARTITION_STAMP): FORCE
	@test -f $(PARTITION_DB) || { echo "top: no partition database $(PARTITION_DB)"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	@md5sum $(PARTITION_DB) | cmp -s - $@ || md5sum $(PARTITION_DB) > $@

.PHONY: partition-views top-synth top-floorplan top-pdn top-scan top-global-place top-place top-cts top-line top-groute top-route top-eco top-finish top-flow check-top-floorplan

# Partition views, each in a session of its own
partition-views: $(VIEWS)

$(VIEWS_DIR)/$(PARTITION).lef: $(call src,flow/scripts/top_views.tcl $(TOP_CONFIG)) $(PARTITION_STAMP)
	mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) VIEW=lef PARTITION_DB=$(PARTITION_DB) $(OPENROAD) -log $(TOP_DIR)/logs/views_lef.log flow/scripts/top_views.tcl

$(VIEWS_DIR)/$(PARTITION).v: $(call src,flow/scripts/top_views.tcl $(TOP_CONFIG)) $(PARTITION_STAMP)
	mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) VIEW=netlist PARTITION_DB=$(PARTITION_DB) $(OPENROAD) -log $(TOP_DIR)/logs/views_netlist.log flow/scripts/top_views.tcl

$(VIEWS_DIR)/$(PARTITION)_%.lib: $(call src,flow/scripts/top_views.tcl flow/scripts/parasitics.tcl $(TOP_CONFIG) flow/sdc/$(PARTITION).sdc) $(PARTITION_STAMP)
	mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) VIEW=$* PARTITION_DB=$(PARTITION_DB) $(OPENROAD) -log $(TOP_DIR)/logs/views_$*.log flow/scripts/top_views.tcl

# Top synthesis, the partition as a black box
top-synth: $(TOP_DIR)/1_synth.v

$(TOP_DIR)/1_synth.v: $(call src,flow/scripts/synth.tcl flow/config/synth.tcl $(TOP_CONFIG) designs/$(TOP).json $(TOP_RTL_FILES)) $(MEM_STAMP)
	mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) RTL_FILES="$(TOP_RTL_FILES)" $(YOSYS) -l $(TOP_DIR)/logs/1_synth.log -c flow/scripts/synth.tcl

# Top floorplan: partitions, keep-out, column and pins
top-floorplan: $(TOP_DIR)/2_floorplan.odb

$(TOP_DIR)/2_floorplan.odb: $(call src,flow/scripts/top_floorplan.tcl $(TOP_CONFIG)) $(TOP_DIR)/1_synth.v $(VIEWS_DIR)/$(PARTITION).lef $(VIEWS_DIR)/$(PARTITION)_slow.lib
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/logs/2_floorplan.log flow/scripts/top_floorplan.tcl

# Top power grid
top-pdn: $(TOP_DIR)/3_pdn.odb

$(TOP_DIR)/3_pdn.odb: $(call src,flow/scripts/top_pdn.tcl $(TOP_CONFIG)) $(TOP_DIR)/2_floorplan.odb
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/logs/3_pdn.log flow/scripts/top_pdn.tcl

# Top scan chain
top-scan: $(TOP_DIR)/4_scan.odb

$(TOP_DIR)/4_scan.odb: $(call src,flow/scripts/top_scan.tcl flow/config/scan.tcl $(TOP_CONFIG)) $(TOP_DIR)/3_pdn.odb
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/logs/4_scan.log flow/scripts/top_scan.tcl

# Top global placement
top-global-place: $(TOP_DIR)/5_1_global_place.odb

$(TOP_DIR)/5_1_global_place.odb: $(call src,flow/scripts/top_global_place.tcl flow/scripts/scan_stitch.tcl flow/config/scan.tcl $(TOP_CONFIG) flow/sdc/$(TOP).sdc) $(TOP_DIR)/4_scan.odb
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/logs/5_1_global_place.log flow/scripts/top_global_place.tcl

# Top repair and legalization, timed with the partitions' models
top-place: $(TOP_DIR)/5_place.odb

$(TOP_DIR)/5_place.odb: $(call src,flow/scripts/top_place.tcl flow/scripts/timing.tcl flow/scripts/port_buffers.tcl $(TOP_CONFIG) flow/sdc/$(TOP).sdc) $(TOP_DIR)/5_1_global_place.odb
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/logs/5_place.log flow/scripts/top_place.tcl

# Top clock tree, repair after it and hold at the fast corner
TOP_STAGE_TCL = $(call src,flow/scripts/corners.tcl flow/scripts/top_reports.tcl $(TOP_CONFIG) flow/sdc/$(TOP).sdc) $(VIEWS)
top-cts: $(TOP_DIR)/6_cts.odb

$(TOP_DIR)/6_cts.odb: $(call src,flow/scripts/top_cts.tcl flow/config/top_cts.tcl) $(TOP_STAGE_TCL) $(TOP_DIR)/5_place.odb
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/logs/6_cts.log flow/scripts/top_cts.tcl

# Top core_clk delay line, set again on global-route parasitics
top-line: $(TOP_DIR)/6_1_line.odb

$(TOP_DIR)/6_1_line.odb: $(call src,flow/scripts/top_line.tcl flow/config/top_route.tcl) $(TOP_STAGE_TCL) $(TOP_DIR)/6_cts.odb
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/logs/6_1_line.log flow/scripts/top_line.tcl

# Top global route: antenna cells at the partitions, overflow and TopMetal2
# over the partitions
top-groute: $(TOP_DIR)/7_1_groute.odb

$(TOP_DIR)/7_1_groute.odb: $(call src,flow/scripts/top_groute.tcl flow/scripts/top_picture.py flow/config/top_route.tcl) $(TOP_STAGE_TCL) $(TOP_DIR)/6_1_line.odb
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/logs/7_1_groute.log flow/scripts/top_groute.tcl

# Top detailed route and antenna repair
top-route: $(TOP_DIR)/7_route.odb

$(TOP_DIR)/7_route.odb: $(call src,flow/scripts/top_route.tcl flow/config/top_route.tcl) $(TOP_STAGE_TCL) $(TOP_DIR)/7_1_groute.odb
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/logs/7_route.log flow/scripts/top_route.tcl

# Top timing ECO on the routed database: the partition's ECO stage with the
# top's settings (flow/scripts/eco.tcl)
.PHONY: top-eco
top-eco: $(TOP_DIR)/7_3_eco.odb

$(TOP_DIR)/7_3_eco.odb: $(call src,flow/scripts/eco.tcl flow/scripts/eco_rounds.sh flow/scripts/port_buffers.tcl flow/scripts/extract.tcl flow/scripts/parasitics.tcl flow/config/route.tcl flow/config/finish.tcl flow/config/eco.tcl flow/config/top_route.tcl) $(TOP_STAGE_TCL) $(TOP_DIR)/7_route.odb
	$(TOP_ENV) flow/scripts/eco_rounds.sh $(TOP_DIR) $(TOP_ECO_ROUNDS) $(OPENROAD)
	touch $@

# core_clk delay line measured again on the ECO stage's database, its
# surplus stages removed (flow/scripts/top_line_eco.tcl), then the ECO's
# rounds again on the result, in a folder of their own so that the ECO
# stage's database and reports stay as they are. With nothing removed, the
# rounds find nothing to repair.
.PHONY: top-line-eco
top-line-eco: $(TOP_DIR)/7_4_line.odb

$(TOP_DIR)/7_4_line.odb: $(call src,flow/scripts/top_line_eco.tcl flow/scripts/eco.tcl flow/scripts/eco_rounds.sh flow/scripts/port_buffers.tcl flow/scripts/extract.tcl flow/scripts/parasitics.tcl flow/config/route.tcl flow/config/finish.tcl flow/config/eco.tcl flow/config/top_route.tcl) $(TOP_STAGE_TCL) $(TOP_DIR)/7_3_eco.odb
	rm -rf $(TOP_DIR)/line_eco $(TOP_DIR)/reports/line_eco_drc.rpt
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/logs/7_4_line.log flow/scripts/top_line_eco.tcl
	mkdir -p $(TOP_DIR)/line_eco/logs $(TOP_DIR)/line_eco/reports
	cp $(TOP_DIR)/7_4_line_cut.odb $(TOP_DIR)/line_eco/7_route.odb
	cp $(TOP_DIR)/reports/$$(test -f $(TOP_DIR)/reports/line_eco_drc.rpt && echo line_eco_drc.rpt || echo eco_drc.rpt) \
		$(TOP_DIR)/line_eco/reports/droute_drc.rpt
	DESIGN=$(TOP) BUILD_DIR=$(TOP_DIR)/line_eco VIEWS_DIR=$(VIEWS_DIR) flow/scripts/eco_rounds.sh $(TOP_DIR)/line_eco $(TOP_ECO_ROUNDS) $(OPENROAD)
	cp $(TOP_DIR)/line_eco/7_3_eco.odb $@

# Top fill, final database and timing, and the GDS with the partitions and
# SRAMs merged
PARTITION_GDS ?= build/$(PARTITION)/6_final.gds
top-finish: $(TOP_DIR)/6_final.gds

$(TOP_DIR)/6_final.odb: $(call src,flow/scripts/top_finish.tcl flow/scripts/port_buffers.tcl flow/scripts/parasitics.tcl) $(TOP_STAGE_TCL) $(TOP_DIR)/7_4_line.odb
	$(TOP_ENV) $(OPENROAD) -log $(TOP_DIR)/logs/8_finish.log flow/scripts/top_finish.tcl

$(TOP_DIR)/6_final.gds: $(call src,flow/scripts/top_gds.py) $(TOP_DIR)/6_final.odb $(MEM_STAMP)
	$(PYTHON_EXE) flow/scripts/top_gds.py $(TOP_DIR)/6_final.def $@ --top $(TOP) --platform $(PLATFORM_DIR) \
		--lef $(VIEWS_DIR)/$(PARTITION).lef --gds $(MEM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
		--gds $(MEM_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.gds --block-gds $(PARTITION_GDS) 2>&1 | tee $(TOP_DIR)/logs/8_gds.log

top-flow: top-finish

check-top-floorplan: $(or $(DB),$(TOP_DIR)/5_place.odb)
	$(TOP_ENV) CHECK_DB=$< $(OPENROAD) -log $(TOP_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl

# Top scan shift simulation, each partition from the netlist of PARTITION_DB
TOP_SCAN_DB ?= $(TOP_DIR)/5_place.odb
TOP_SCAN_SIM_DIR = $(TOP_DIR)/scan_sim
.PHONY: top-scan-sim

top-scan-sim: $(TOP_SCAN_DB) $(PARTITION_STAMP)
	mkdir -p $(TOP_SCAN_SIM_DIR)
	SCAN_DB=$(PARTITION_DB) SCAN_NETLIST=$(TOP_SCAN_SIM_DIR)/$(PARTITION).v $(OPENROAD) -log $(TOP_SCAN_SIM_DIR)/$(PARTITION)_netlist.log scripts/scan_shift/write_netlist.tcl
	SCAN_DB=$(TOP_SCAN_DB) SCAN_NETLIST=$(TOP_SCAN_SIM_DIR)/netlist.v $(OPENROAD) -log $(TOP_SCAN_SIM_DIR)/netlist.log scripts/scan_shift/write_netlist.tcl
	$(SCAN_SIM) -out $(TOP_SCAN_SIM_DIR) -netlist $(TOP_SCAN_SIM_DIR)/netlist.v -chains $(TOP_DIR)/reports/scan_chains.txt \
		-block $(TOP_SCAN_SIM_DIR)/$(PARTITION).v -block_chains $(dir $(PARTITION_DB))reports/scan_chains.txt \
		-instances "u_part0 u_part1 u_part2 u_part3"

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

# Four-state reset simulation of both levels (Icarus). XSIM_FAULT=noreset or
# early runs it on a fault that it must report.
XSIM_DIR ?= build/xsim
XSIM_FAULT ?= none
.PHONY: xsim
xsim: $(MEM_STAMP)
	XSIM_DIR=$(XSIM_DIR) XSIM_FAULT=$(XSIM_FAULT) tests/xprop/run.sh

# Flat timing of the top with the four partitions in full, one sta session
# for each mode and corner. With FLAT_ESTIMATE=1 the netlists are timed
# without SPEF, and the results are marked as estimates. The netlists are
# written again from each level's final database with the antenna cells
# kept, since the extracted wires of a net can run through an antenna
# cell's pin, and a netlist without that cell leaves the loads beyond it
# unannotated (top-route-4: 259 drivers).
FLAT_DIR ?= build/flat_timing
FLAT_TOP_DB ?= $(TOP_DIR)/6_final.odb
FLAT_PARTITION_DB ?= $(PARTITION_DB)
FLAT_TOP_NETLIST = $(FLAT_DIR)/$(TOP).v
FLAT_PARTITION_NETLIST = $(FLAT_DIR)/$(PARTITION).v
FLAT_TOP_SPEF ?= $(basename $(FLAT_TOP_DB)).spef
FLAT_PARTITION_SPEF ?= $(basename $(FLAT_PARTITION_DB)).spef
FLAT_ESTIMATE ?= 0
FLAT_RUNS = func:slow func:fast shift:slow shift:fast
FLAT_ENV = DESIGN=$(TOP) BUILD_DIR=$(FLAT_DIR) FLAT_OUT=$(FLAT_DIR) FLAT_ESTIMATE=$(FLAT_ESTIMATE) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF)
.PHONY: flat-timing
flat-timing: $(MEM_STAMP)
	mkdir -p $(FLAT_DIR)
	FLAT_DB=$(FLAT_TOP_DB) FLAT_NETLIST=$(FLAT_TOP_NETLIST) $(OPENROAD) -log $(FLAT_DIR)/netlist_top.log scripts/flat_netlist.tcl
	FLAT_DB=$(FLAT_PARTITION_DB) FLAT_NETLIST=$(FLAT_PARTITION_NETLIST) $(OPENROAD) -log $(FLAT_DIR)/netlist_partition.log scripts/flat_netlist.tcl
	status=0; \
	for run in $(FLAT_RUNS); do \
	    log=$(FLAT_DIR)/$${run/:/_}.log; \
	    $(FLAT_ENV) FLAT_MODE=$${run%%:*} FLAT_CORNER=$${run##*:} \
	        sta -no_init -no_splash -exit -threads $(THREADS) scripts/flat_timing.tcl >$$log 2>&1 || status=1; \
	    grep '^flat_timing:' $$log || { echo "flat_timing: FAIL $$run wrote nothing, see $$log"; status=1; }; \
	done; \
	exit $$status

# Top clock tree: latency and skew at the registers and the partitions'
# clock pins, figures at the slow corner and bounds at the fast one. A
# database without SPEF is timed on a global route made by the check,
# about two minutes a corner.
.PHONY: check-top-clock
check-top-clock: $(or $(DB),$(TOP_DIR)/6_cts.odb)
	mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) CHECK_DB=$< CLOCK_CORNER=slow $(OPENROAD) -log $(TOP_DIR)/logs/check_top_clock_slow.log scripts/check_top_clock.tcl
	$(TOP_ENV) CHECK_DB=$< CLOCK_CORNER=fast $(OPENROAD) -log $(TOP_DIR)/logs/check_top_clock_fast.log scripts/check_top_clock.tcl

# Every level to GDS, the sign-off command at each level and the project's
# own checks (hours; outside CI)
.PHONY: signoff
signoff:
	THREADS=$(THREADS) scripts/signoff_all.sh

# Hand-off views
#
# Both levels' views for the chip, written from their final databases
# (BUILD_DIR and TOP_DIR) into HANDOFF_DIR with a manifest. The partition's
# abstract and models are the ones the top was built with (VIEWS_DIR), and
# the top's come from top-views. Nothing here runs a stage of the flow: a
# missing database or view stops the hand-off with its name.
HANDOFF_DIR ?= build/handoff
HANDOFF_RUN ?=
HANDOFF_MANIFEST ?=
TOP_VIEWS_DIR ?= $(TOP_DIR)/views
COMMITTED_VIEWS_DIR ?= views
TOP_VIEWS = $(TOP_VIEWS_DIR)/$(TOP).lef $(foreach corner,slow typ fast,$(TOP_VIEWS_DIR)/$(TOP)_$(corner).lib)
TOP_VIEWS_INPUTS = $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(foreach corner,slow typ fast,$(VIEWS_DIR)/$(PARTITION)_$(corner).lib)
TOP_VIEWS_STAMP = $(TOP_VIEWS_DIR)/top_db.txt
HANDOFF_ENV = BUILD_DIR=$(BUILD_DIR) TOP_DIR=$(TOP_DIR) VIEWS_DIR=$(VIEWS_DIR) TOP_VIEWS_DIR=$(TOP_VIEWS_DIR) \
	MEM_DIR=$(MEM_DIR) OPENROAD="$(OPENROAD)"
.PHONY: top-views handoff handoff-compare handoff-compare-selftest handoff-commit-views

# The stamp holds the checksums of the top's database, its SPEF and the
# partition's models, and changes only with them.
$(TOP_VIEWS_STAMP): FORCE
	@for file in $(TOP_VIEWS_INPUTS); do test -f $$file || { echo "top-views: no $$file"; exit 1; }; done
	@mkdir -p $(TOP_VIEWS_DIR)
	@md5sum $(TOP_VIEWS_INPUTS) | cmp -s - $@ || md5sum $(TOP_VIEWS_INPUTS) > $@

# Top abstract and timing models, each in a session of its own
top-views: $(TOP_VIEWS)

$(TOP_VIEWS_DIR)/$(TOP).lef: $(call src,flow/scripts/handoff_top_views.tcl $(TOP_CONFIG)) $(TOP_VIEWS_STAMP)
	mkdir -p $(TOP_VIEWS_DIR)/logs
	$(TOP_ENV) TOP_VIEWS_DIR=$(TOP_VIEWS_DIR) VIEW=lef $(OPENROAD) -log $(TOP_VIEWS_DIR)/logs/lef.log flow/scripts/handoff_top_views.tcl

$(TOP_VIEWS_DIR)/$(TOP)_%.lib: $(call src,flow/scripts/handoff_top_views.tcl flow/scripts/parasitics.tcl $(TOP_CONFIG) flow/sdc/$(TOP).sdc) $(TOP_VIEWS_STAMP)
	mkdir -p $(TOP_VIEWS_DIR)/logs
	$(TOP_ENV) TOP_VIEWS_DIR=$(TOP_VIEWS_DIR) VIEW=$* $(OPENROAD) -log $(TOP_VIEWS_DIR)/logs/$*.log flow/scripts/handoff_top_views.tcl

# HANDOFF_RUN names the run that made the databases, such as route-19.
handoff:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the run with HANDOFF_RUN, such as HANDOFF_RUN=route-19"; exit 1; }
	$(MAKE) top-views
	$(HANDOFF_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RUN=$(HANDOFF_RUN) scripts/handoff.sh

# A rebuilt hand-off against a committed manifest
handoff-compare:
	@test -n "$(HANDOFF_MANIFEST)" || { echo "handoff-compare: name the committed manifest with HANDOFF_MANIFEST"; exit 1; }
	python3 scripts/handoff_compare.py compare $(HANDOFF_MANIFEST) $(HANDOFF_DIR)

handoff-compare-selftest:
	python3 scripts/handoff_compare.py selftest

# The partition's and the top's abstracts and models, copied for a commit
# into COMMITTED_VIEWS_DIR, which sign-off's rebuilt check compares with
# the build's
handoff-commit-views:
	$(HANDOFF_ENV) COMMITTED_VIEWS_DIR=$(COMMITTED_VIEWS_DIR) scripts/handoff.sh commit-views

# Rebank note against the SRAMs of a final partition DEF. The DEF is only
# read, never built, and a missing one fails. check-rebank-broken moves the
# first SRAM of a copy 10,000 database units east and must fail.
DEF ?= $(BUILD_DIR)/6_final.def
REBANK_CHECK = python3 scripts/check_rebank.py doc/rebank.rst
.PHONY: check-rebank check-rebank-broken

check-rebank:
	$(REBANK_CHECK) $(DEF)

check-rebank-broken:
	copy=$$(mktemp -d)/moved.def; trap 'rm -rf $$(dirname $$copy)' EXIT; \
	awk '!moved && $$3 ~ /^RM_IHPSG13_/ && $$6 == "(" { $$7 += 10000; moved = 1 } { print } \
	    END { if (!moved) { print "check-rebank-broken: no SRAM to move" > "/dev/stderr"; exit 1 } }' $(DEF) > $$copy && \
	$(REBANK_CHECK) $$copy
