# Top-level smoke test: lint, a directed simulation and a synthesis with the partition as a black box.
ROOT  := ../../..
BUILD ?= $(ROOT)/build/units/top
RTL   := $(ROOT)/rtl
TOP_RTL := $(RTL)/reset_sync.v $(RTL)/record_crossbar.v $(RTL)/memory_scheduler.v $(RTL)/config_regs.v $(RTL)/sardine_bin.v
LIB   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The port-only partition for lint and synthesis is written by Yosys from the
# partition RTL. PARTITION=model runs against the behavioural partition here.
PORTS := $(BUILD)/bin_partition_ports.v
PARTITION ?= real
ifeq ($(PARTITION),model)
PART_RTL := bin_partition_model.v $(RTL)/link_fifo.v $(RTL)/packet_split.v $(RTL)/sync_bits.v
PLUSARGS := +model
else
PART_RTL := $(filter-out $(TOP_RTL),$(wildcard $(RTL)/*.v)) $(SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
            $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
endif

.PHONY: all lint sim sim_back_to_back synth synth_gated

all: lint sim synth

$(PORTS): $(RTL)/bin_partition.v
	mkdir -p $(BUILD)
	yosys -q -p "read_verilog -lib $<; write_verilog -noattr -blackboxes $@"

# Waivers are in lint.vlt.
lint: $(PORTS)
	verilator --lint-only -Wall --top-module sardine_bin lint.vlt $(PORTS) $(TOP_RTL)

$(BUILD)/smoke_$(PARTITION).vvp: top_smoke_tb.v $(TOP_RTL) $(PART_RTL)
	mkdir -p $(BUILD)
	iverilog -g2012 -DFUNCTIONAL -o $@ -s top_smoke_tb top_smoke_tb.v $(TOP_RTL) $(PART_RTL)

sim: $(BUILD)/smoke_$(PARTITION).vvp
	vvp -n $< $(PLUSARGS) | tee $(BUILD)/smoke_$(PARTITION).log
	grep -q '^PASS' $(BUILD)/smoke_$(PARTITION).log

sim_back_to_back: $(BUILD)/smoke_$(PARTITION).vvp
	vvp -n $< $(PLUSARGS) +back_to_back | tee $(BUILD)/smoke_$(PARTITION)_back_to_back.log
	grep -q '^PASS' $(BUILD)/smoke_$(PARTITION)_back_to_back.log

synth: $(PORTS)
	yosys -q -l $(BUILD)/synth.log -p "read_verilog -lib $(PORTS); read_verilog $(TOP_RTL); synth -flatten -top sardine_bin; dfflibmap -liberty $(LIB); abc -liberty $(LIB); opt_clean; tee -o $(BUILD)/synth_stat.txt stat -liberty $(LIB)"

# Same, with clock gates in place of enable muxes (as the flow inserts them), to size the column.
synth_gated: $(PORTS)
	yosys -q -l $(BUILD)/synth_gated.log -p "read_verilog -lib $(PORTS); read_verilog $(TOP_RTL); synth -flatten -top sardine_bin; clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8; dfflibmap -liberty $(LIB); abc -liberty $(LIB); opt_clean; tee -o $(BUILD)/synth_gated_stat.txt stat -liberty $(LIB)"
