# ECO eco1 at the top level, its hand-off and its checks
#
# Included by the Makefile of release 1.1 (commit 3edabb9) and run there.
# Later Makefiles leave it out, because the sources hold the ECO's change.
#
# The top keeps release 1.0's database, DEF and SPEF in build/sardine_bin.
# What the ECO's partition changes goes to ECO1_TOP_DIR: the top's GDS and
# views, and the checks' logs and reports. The partition's ECO views are
# written beside its database. Like the release's top and hand-off rules,
# nothing here runs a stage of either level: a missing database or view
# stops the rule with its name.
ECO1_PARTITION_DIR := build/$(PARTITION)_eco1
ECO1_PARTITION_DB := $(ECO1_PARTITION_DIR)/6_final.odb
ECO1_VIEWS_DIR := $(ECO1_PARTITION_DIR)/views
ECO1_RELEASE_TOP_DIR := build/$(TOP)
ECO1_RELEASE_TOP_DB := $(ECO1_RELEASE_TOP_DIR)/6_final.odb
ECO1_TOP_DIR := build/$(TOP)_eco1
ECO1_TOP_VIEWS_DIR := $(ECO1_TOP_DIR)/views
ECO1_HANDOFF_DIR := build/handoff_eco1
ECO1_COMMITTED_VIEWS_DIR := views/eco1
ECO1_SRC := build/eco1/src

need_files = @for file in $(1); do test -f $$file || { echo "$@: no $$file"; exit 1; }; done

# A sub-make with BUILD_DIR in the ECO's folder has the partition's stage
# rules for the ECO's database, and one with the ECO's VIEWS_DIR makes the
# release top's stages depend on the ECO's views. Such a call names the
# database that it reads with -o, so that make never runs a stage to remake
# it (it would overwrite the ECO's or the release's layout).

.PHONY: eco1-views eco1-top-gds eco1-top-views eco1-handoff eco1-handoff-compare eco1-handoff-commit-views
.PHONY: eco1-check-floorplan eco1-scan-sim eco1-top-scan-sim eco1-check-top-clock eco1-flat-timing eco1-check-rebank eco1-xsim

# Partition views for the top
eco1-views:
	$(call need_files,$(ECO1_PARTITION_DB))
	$(MAKE) partition-views VIEWS_DIR=$(ECO1_VIEWS_DIR) PARTITION_DB=$(ECO1_PARTITION_DB) TOP_DIR=$(ECO1_TOP_DIR)

# Top GDS: release 1.0's DEF with the ECO's partition merged. The stamp holds
# the checksums of the three inputs and changes only with them.
ECO1_TOP_GDS_INPUTS := $(ECO1_RELEASE_TOP_DIR)/6_final.def $(ECO1_VIEWS_DIR)/$(PARTITION).lef $(ECO1_PARTITION_DIR)/6_final.gds
ECO1_TOP_GDS_STAMP := $(ECO1_TOP_DIR)/gds_inputs.txt

eco1-top-gds: $(ECO1_TOP_DIR)/6_final.gds

# A sub-make with TOP_DIR in the ECO's folder has the top's own finish rule
# for this GDS, so the rule is left out there.
ifneq ($(TOP_DIR),$(ECO1_TOP_DIR))
$(ECO1_TOP_GDS_STAMP): FORCE
	$(call need_files,$(ECO1_TOP_GDS_INPUTS))
	@mkdir -p $(dir $@)
	@md5sum $(ECO1_TOP_GDS_INPUTS) | cmp -s - $@ || md5sum $(ECO1_TOP_GDS_INPUTS) > $@

$(ECO1_TOP_DIR)/6_final.gds: $(call src,flow/scripts/top_gds.py) $(ECO1_TOP_GDS_STAMP) $(MEM_STAMP)
	mkdir -p $(ECO1_TOP_DIR)/logs
	set -o pipefail; $(PYTHON_EXE) flow/scripts/top_gds.py $(ECO1_RELEASE_TOP_DIR)/6_final.def $@ --top $(TOP) --platform $(PLATFORM_DIR) \
		--lef $(ECO1_VIEWS_DIR)/$(PARTITION).lef --gds $(MEM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
		--gds $(MEM_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.gds --block-gds $(ECO1_PARTITION_DIR)/6_final.gds 2>&1 | tee $(ECO1_TOP_DIR)/logs/8_gds.log
endif

# Top views for the chip, from release 1.0's top with the ECO's partition models
eco1-top-views:
	$(MAKE) top-views TOP_DIR=$(ECO1_RELEASE_TOP_DIR) VIEWS_DIR=$(ECO1_VIEWS_DIR) TOP_VIEWS_DIR=$(ECO1_TOP_VIEWS_DIR)

# Hand-off of both levels with the ECO's partition, and its views for a
# commit into views/eco1. HANDOFF_RUN names the ECO's run.
ECO1_HANDOFF_VARS := BUILD_DIR=$(ECO1_PARTITION_DIR) TOP_DIR=$(ECO1_RELEASE_TOP_DIR) VIEWS_DIR=$(ECO1_VIEWS_DIR) \
	TOP_VIEWS_DIR=$(ECO1_TOP_VIEWS_DIR) TOP_GDS=$(ECO1_TOP_DIR)/6_final.gds

eco1-handoff:
	$(MAKE) handoff $(ECO1_HANDOFF_VARS) HANDOFF_DIR=$(ECO1_HANDOFF_DIR) HANDOFF_RUN=$(HANDOFF_RUN)

eco1-handoff-compare:
	$(MAKE) handoff-compare HANDOFF_DIR=$(ECO1_HANDOFF_DIR) HANDOFF_MANIFEST=$(or $(HANDOFF_MANIFEST),$(ECO1_COMMITTED_VIEWS_DIR)/MANIFEST.tsv)

eco1-handoff-commit-views:
	$(MAKE) handoff-commit-views $(ECO1_HANDOFF_VARS) COMMITTED_VIEWS_DIR=$(ECO1_COMMITTED_VIEWS_DIR)

# Floorplan and scan targets on the ECO's final database. Its utilization is
# held within one point of release 1.0's final database (60.6%, route-22),
# since the placed target of 53% holds for placement alone.
ECO1_UTILIZATION = 60.6

eco1-check-floorplan:
	$(call need_files,$(ECO1_PARTITION_DB))
	CHECK_UTILIZATION=$(ECO1_UTILIZATION) $(MAKE) -o $(ECO1_PARTITION_DB) check-floorplan \
		BUILD_DIR=$(ECO1_PARTITION_DIR) DB=$(ECO1_PARTITION_DB)

# Scan shift through every chain of the ECO's database, by its own chain list
eco1-scan-sim:
	$(call need_files,$(ECO1_PARTITION_DB) $(ECO1_PARTITION_DIR)/reports/scan_chains.txt)
	$(MAKE) -o $(ECO1_PARTITION_DB) scan-sim BUILD_DIR=$(ECO1_PARTITION_DIR) SCAN_DB=$(ECO1_PARTITION_DB)

# Top scan shift, each partition from the ECO's netlist and chains
eco1-top-scan-sim:
	$(call need_files,$(ECO1_RELEASE_TOP_DB) $(ECO1_PARTITION_DB) $(ECO1_PARTITION_DIR)/reports/scan_chains.txt)
	$(MAKE) -o $(ECO1_RELEASE_TOP_DB) top-scan-sim TOP_SCAN_DB=$(ECO1_RELEASE_TOP_DB) PARTITION_DB=$(ECO1_PARTITION_DB) \
		VIEWS_DIR=$(ECO1_VIEWS_DIR) TOP_SCAN_SIM_DIR=$(ECO1_TOP_DIR)/scan_sim

# Top clock latency and skew with the ECO's partition models
eco1-check-top-clock:
	$(call need_files,$(ECO1_RELEASE_TOP_DB))
	$(MAKE) -o $(ECO1_RELEASE_TOP_DB) check-top-clock TOP_DIR=$(ECO1_TOP_DIR) VIEWS_DIR=$(ECO1_VIEWS_DIR) DB=$(ECO1_RELEASE_TOP_DB)

# Flat timing of release 1.0's top with the ECO's partition in full
eco1-flat-timing:
	$(call need_files,$(ECO1_RELEASE_TOP_DB) $(ECO1_PARTITION_DB))
	$(MAKE) flat-timing FLAT_DIR=$(ECO1_TOP_DIR)/flat_timing FLAT_TOP_DB=$(ECO1_RELEASE_TOP_DB) FLAT_PARTITION_DB=$(ECO1_PARTITION_DB)

# Rebank note against the ECO's final DEF
eco1-check-rebank:
	$(MAKE) check-rebank DEF=$(ECO1_PARTITION_DIR)/6_final.def

# Four-state reset simulation of both levels on the patched RTL
eco1-xsim: $(ECO1_SRC)/patched.txt
	$(MAKE) xsim XSIM_RTL=$(ECO1_SRC)/rtl XSIM_DIR=build/eco1/xsim
