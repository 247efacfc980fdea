# Functional ECO eco1 on release 1.0
#
# Included by the Makefile of release 1.1 (commit 3edabb9) and run there.
# Later Makefiles leave it out, because the sources hold the ECO's change.
#
# Release 1.0's RTL, benches and model stay as they are. The ECO's patches
# (eco/eco1/*.patch, applied in name order) change a copy of them in
# ECO_SRC, which the ECO's synthesis, benches and sign-off read.
ECO = eco1
ECO_SRC = build/$(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_TREES = rtl tb model
ECO_SOURCES = $(sort $(wildcard rtl/*.v tb/*.sv model/*.py model/*.m model/Makefile))
.PHONY: $(ECO)-src

$(ECO)-src: $(ECO_SRC)/patched.txt

$(ECO_SRC)/patched.txt: $(call src,$(ECO_PATCHES) $(ECO_SOURCES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch; echo "$$patch" >> $@.new; done
	mv $@.new $@

# Partition layout
#
# The ECO starts from release 1.0's final partition database. The changed
# RTL is synthesized as the release was, eco_plan.py finds the logic that
# the database lacks, eco_patch.tcl brings it in, places it with every
# other cell held and routes the changed nets, the release's ECO rounds
# repair timing, eco_close.tcl repairs antennas with the route stage's
# margin and puts the fill back, and the release's finish and GDS steps
# end it.
ECO_BUILD = build/bin_partition_$(ECO)
ECO_START_DB = build/bin_partition/6_final.odb
ECO_START_SYNTH = build/bin_partition/1_synth.v
ECO_START_CHAINS = build/bin_partition/reports/scan_chains.txt
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_ENV = DESIGN=bin_partition BUILD_DIR=$(ECO_BUILD)
ECO_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_JSON = $(YOSYS) -p "read_liberty -lib $(ECO_LIBERTY); $(foreach lib,$(wildcard $(MEM_DIR)/RM_*_slow_1p08V_125C.lib),read_liberty -lib $(lib);) read_verilog $(1); write_json $(2)"
.PHONY: $(ECO) $(ECO)-synth $(ECO)-plan $(ECO)-patch $(ECO)-timing $(ECO)-close $(ECO)-finish

$(ECO): $(ECO_BUILD)/6_final.gds
$(ECO)-synth: $(ECO_BUILD)/1_synth.v
$(ECO)-plan: $(ECO_BUILD)/eco_plan.tcl
$(ECO)-patch: $(ECO_BUILD)/timing/7_route.odb
$(ECO)-timing: $(ECO_BUILD)/timing/7_3_eco.odb
$(ECO)-close: $(ECO_BUILD)/7_3_eco.odb
$(ECO)-finish: $(ECO_BUILD)/6_final.odb

$(ECO_BUILD)/1_synth.v: $(call src,flow/scripts/synth.tcl flow/config/synth.tcl $(CONFIG)) $(ECO_SRC)/patched.txt $(MEM_STAMP)
	mkdir -p $(ECO_BUILD)/logs
	$(ECO_ENV) RTL_FILES="$(ECO_RTL_FILES)" $(YOSYS) -l $(ECO_BUILD)/logs/1_synth.log -c flow/scripts/synth.tcl

# Release 1.0's files are read, never built, here. The stamp holds their
# checksums and changes only with them.
ECO_START_FILES = $(ECO_START_DB) $(ECO_START_SYNTH) $(ECO_START_CHAINS)
ECO_START_STAMP = $(ECO_BUILD)/start.txt

$(ECO_START_STAMP): FORCE
	@for file in $(ECO_START_FILES); do \
	    test -f $$file || { echo "$(ECO): no release 1.0 file $$file; make signoff builds release 1.0 first"; exit 1; }; \
	done
	@mkdir -p $(dir $@)
	@md5sum $(ECO_START_FILES) | cmp -s - $@ || md5sum $(ECO_START_FILES) > $@

$(ECO_BUILD)/eco_plan.tcl: $(call src,flow/scripts/eco_plan.py) $(ECO_BUILD)/1_synth.v $(ECO_START_STAMP)
	$(call ECO_JSON,$(ECO_START_SYNTH),$(ECO_BUILD)/start_synth.json)
	$(call ECO_JSON,$(ECO_BUILD)/1_synth.v,$(ECO_BUILD)/1_synth.json)
	python3 flow/scripts/eco_plan.py --liberty $(ECO_LIBERTY) --top bin_partition --prefix $(ECO) \
		--old $(ECO_BUILD)/start_synth.json --new $(ECO_BUILD)/1_synth.json \
		--tcl $@ --report $(ECO_BUILD)/reports/eco_plan.txt

# The patch session checks its netlist against the new synthesis before it
# routes (eco1-check-patch). eco1-check-patch-broken runs the same check on
# release 1.0's own netlist, which lacks the change, and must fail. The
# session calls make by name, since a recipe that names $(MAKE) runs even
# under make -n.
$(ECO_BUILD)/timing/7_route.odb: $(call src,flow/scripts/eco_patch.tcl flow/scripts/eco_route.tcl flow/scripts/eco_route_pass.tcl flow/scripts/eco_plan.py flow/scripts/corners.tcl flow/config/route.tcl flow/config/finish.tcl flow/config/scan.tcl flow/config/eco.tcl $(CONFIG) flow/sdc/bin_partition.sdc) $(ECO_BUILD)/eco_plan.tcl $(ECO_START_STAMP)
	$(ECO_ENV) ECO_START=$(ECO_START_DB) ECO_PLAN=$(ECO_BUILD)/eco_plan.tcl ECO_PREFIX=$(ECO) ECO_START_CHAINS=$(ECO_START_CHAINS) \
		ECO_CHECK="make --no-print-directory $(ECO)-check-patch" \
		$(OPENROAD) -log $(ECO_BUILD)/logs/7_0_patch.log flow/scripts/eco_patch.tcl

ECO_CHECK_NETLIST ?= $(ECO_BUILD)/7_0_patch.v
ECO_CHECK_ARGS = --check --liberty $(ECO_LIBERTY) --top bin_partition --new $(ECO_BUILD)/1_synth.json \
	--hold scan_en test_mode --inserted 'scan_out.*'
.PHONY: $(ECO)-check-patch $(ECO)-check-patch-broken

$(ECO)-check-patch:
	$(call ECO_JSON,$(ECO_CHECK_NETLIST),$(ECO_BUILD)/check_netlist.json)
	python3 flow/scripts/eco_plan.py $(ECO_CHECK_ARGS) --old $(ECO_BUILD)/check_netlist.json \
		--report $(ECO_BUILD)/reports/eco_check.txt

$(ECO)-check-patch-broken:
	mkdir -p $(ECO_BUILD)/broken
	SCAN_DB=$(ECO_START_DB) SCAN_NETLIST=$(ECO_BUILD)/broken/start.v \
		$(OPENROAD) -log $(ECO_BUILD)/broken/start_netlist.log scripts/scan_shift/write_netlist.tcl
	$(call ECO_JSON,$(ECO_BUILD)/broken/start.v,$(ECO_BUILD)/broken/start.json)
	python3 flow/scripts/eco_plan.py $(ECO_CHECK_ARGS) --old $(ECO_BUILD)/broken/start.json \
		--report $(ECO_BUILD)/broken/eco_check.txt

# The release's timing rounds, in a folder of their own so that their
# last database does not stand in for the ECO's. A stage with no round
# reports the route stage's router violations, which here are the patch's.
$(ECO_BUILD)/timing/7_3_eco.odb: $(call src,flow/scripts/eco.tcl flow/scripts/eco_rounds.sh flow/scripts/port_buffers.tcl flow/scripts/extract.tcl flow/scripts/corners.tcl flow/scripts/parasitics.tcl flow/config/route.tcl flow/config/finish.tcl flow/config/eco.tcl $(CONFIG) flow/sdc/bin_partition.sdc) $(ECO_BUILD)/timing/7_route.odb
	mkdir -p $(ECO_BUILD)/timing/logs $(ECO_BUILD)/timing/reports
	cp $(ECO_BUILD)/reports/eco_patch_drc.rpt $(ECO_BUILD)/timing/reports/droute_drc.rpt
	DESIGN=bin_partition BUILD_DIR=$(ECO_BUILD)/timing flow/scripts/eco_rounds.sh $(ECO_BUILD)/timing $(ECO_ROUNDS) $(OPENROAD)
	touch $@

$(ECO_BUILD)/7_3_eco.odb: $(call src,flow/scripts/eco_close.tcl flow/scripts/eco_route.tcl flow/scripts/corners.tcl flow/config/route.tcl flow/config/finish.tcl $(CONFIG)) $(ECO_BUILD)/timing/7_3_eco.odb
	$(ECO_ENV) ECO_PREFIX=$(ECO) $(OPENROAD) -log $(ECO_BUILD)/logs/7_4_close.log flow/scripts/eco_close.tcl

$(ECO_BUILD)/6_final.odb: $(call src,flow/scripts/finish.tcl flow/scripts/port_buffers.tcl flow/scripts/corners.tcl flow/scripts/parasitics.tcl flow/config/finish.tcl $(CONFIG) flow/sdc/bin_partition.sdc) $(ECO_BUILD)/7_3_eco.odb
	$(ECO_ENV) $(OPENROAD) -log $(ECO_BUILD)/logs/8_finish.log flow/scripts/finish.tcl

$(ECO_BUILD)/6_final.gds: $(call src,flow/scripts/stream_gds.py) $(ECO_BUILD)/6_final.odb
	set -o pipefail; $(PYTHON_EXE) flow/scripts/stream_gds.py $(ECO_BUILD)/6_final.def $@ $(PLATFORM_DIR) $(MEM_DIR) 2>&1 | tee $(ECO_BUILD)/logs/8_gds.log

# The frozen check's exceptions, from the run's reports, into a file that
# the ECO's sign-off configuration includes and that is committed with the
# run of record
.PHONY: $(ECO)-except
$(ECO)-except: $(ECO_BUILD)/7_3_eco.odb
	python3 flow/scripts/eco_except.py --eco $(ECO) --removed $(ECO_BUILD)/reports/eco_removed.txt \
		--out signoff/bin_partition_$(ECO).except.toml

# Early takes that the ports cannot show, counted inside the partition on
# the ECO's early-replay run and the workload run. eco1-probe-release runs
# it on release 1.0's RTL, which takes empty and stale buckets, and must
# fail.
.PHONY: $(ECO)-probe $(ECO)-probe-release
$(ECO)-probe: $(ECO_SRC)/patched.txt $(MEM_STAMP)
	THREADS=$(THREADS) tests/units/partition/early_probe.sh $(ECO_SRC)/rtl

$(ECO)-probe-release: $(ECO_SRC)/patched.txt $(MEM_STAMP)
	THREADS=$(THREADS) tests/units/partition/early_probe.sh rtl
