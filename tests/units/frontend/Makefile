# Front-end unit benches (Icarus Verilog), lint (Verilator) and stand-alone synthesis (Yosys)

ROOT := ../../..
RTL := $(ROOT)/rtl
OUT := $(ROOT)/build/units/frontend
IVERILOG := iverilog -g2005 -Wall -Wno-timescale
VVP := vvp -n
PYTHON ?= python3

FIFO_RTL := $(RTL)/link_fifo.v $(RTL)/sync_bits.v $(RTL)/reset_sync.v

# Clock periods in ps, det_clk:core_clk
FIFO_CLOCKS := 10000:8695 10000:13711 7331:8695 10000:4999 3001:8695

.PHONY: all test lint synth timing clean

all: test lint synth

test: $(OUT)/vectors.stamp
	$(IVERILOG) -o $(OUT)/tb_link_fifo.vvp tb_link_fifo.v $(FIFO_RTL)
	for clocks in $(FIFO_CLOCKS); do \
	    det=$${clocks%%:*}; core=$${clocks##*:}; \
	    $(VVP) $(OUT)/tb_link_fifo.vvp +det_period=$$det +core_period=$$core +seed=$$det | tee $(OUT)/link_fifo_$${det}_$${core}.log; \
	    grep -q '^PASS' $(OUT)/link_fifo_$${det}_$${core}.log || exit 1; \
	done
	for part in 0 1; do \
	    $(IVERILOG) -P tb_packet_split.PART=$$part -o $(OUT)/tb_packet_split_$$part.vvp tb_packet_split.v $(RTL)/packet_split.v || exit 1; \
	    $(VVP) $(OUT)/tb_packet_split_$$part.vvp | tee $(OUT)/packet_split_$$part.log; \
	    grep -q '^PASS' $(OUT)/packet_split_$$part.log || exit 1; \
	done
	$(IVERILOG) -o $(OUT)/tb_mlp_unit.vvp tb_mlp_unit.v $(RTL)/mlp_unit.v
	$(VVP) $(OUT)/tb_mlp_unit.vvp +vectors=$(OUT)/mlp_vectors.hex | tee $(OUT)/mlp_unit.log
	grep -q '^PASS' $(OUT)/mlp_unit.log
	for buckets in 128 64; do \
	    $(IVERILOG) -P tb_voxelizer.BUCKETS=$$buckets -o $(OUT)/tb_voxelizer_$$buckets.vvp tb_voxelizer.v $(RTL)/voxelizer.v || exit 1; \
	    $(VVP) $(OUT)/tb_voxelizer_$$buckets.vvp +vectors=$(OUT)/voxel_vectors_$$buckets.hex | tee $(OUT)/voxelizer_$$buckets.log; \
	    grep -q '^PASS' $(OUT)/voxelizer_$$buckets.log || exit 1; \
	done

$(OUT)/vectors.stamp: golden.py
	mkdir -p $(OUT)
	$(PYTHON) golden.py $(OUT) 1
	touch $@

lint:
	verilator --lint-only -Wall --top-module sync_bits $(RTL)/sync_bits.v
	verilator --lint-only -Wall --top-module reset_sync $(RTL)/reset_sync.v
	verilator --lint-only -Wall --top-module link_fifo $(FIFO_RTL)
	verilator --lint-only -Wall --top-module packet_split $(RTL)/packet_split.v
	verilator --lint-only -Wall --top-module mlp_unit $(RTL)/mlp_unit.v
	verilator --lint-only -Wall --top-module voxelizer $(RTL)/voxelizer.v
	verilator --lint-only -Wall --top-module voxelizer -GBUCKETS=64 $(RTL)/voxelizer.v

synth:
	mkdir -p $(OUT)
	yosys -q -l $(OUT)/synth_sync_bits.log -p 'read_verilog $(RTL)/sync_bits.v; synth -top sync_bits; stat'
	yosys -q -l $(OUT)/synth_reset_sync.log -p 'read_verilog $(RTL)/reset_sync.v; synth -top reset_sync; stat'
	yosys -q -l $(OUT)/synth_link_fifo.log -p 'read_verilog $(FIFO_RTL); synth -top link_fifo; stat'
	yosys -q -l $(OUT)/synth_packet_split.log -p 'read_verilog $(RTL)/packet_split.v; synth -top packet_split; stat'
	yosys -q -l $(OUT)/synth_mlp_unit.log -p 'read_verilog $(RTL)/mlp_unit.v; synth -top mlp_unit; stat'
	yosys -q -l $(OUT)/synth_voxelizer.log -p 'read_verilog $(RTL)/voxelizer.v; synth -top voxelizer; stat'
	yosys -q -l $(OUT)/synth_voxelizer_64.log -p 'read_verilog $(RTL)/voxelizer.v; chparam -set BUCKETS 64 voxelizer; synth -top voxelizer; stat'

# mlp_unit's longest register-to-register paths at the slow corner
timing:
	mkdir -p $(OUT)/mlp_timing
	cd $(ROOT) && MLP_RTL=$(abspath $(RTL))/mlp_unit.v MLP_WORK=$(abspath $(OUT))/mlp_timing \
	    yosys -q -l $(abspath $(OUT))/mlp_timing/synth.log -c tests/units/frontend/mlp_synth.tcl
	MLP_WORK=$(abspath $(OUT))/mlp_timing sta -no_init -no_splash -exit -threads 1 mlp_timing.tcl \
	    > $(OUT)/mlp_timing/timing.rpt 2>&1 || (cat $(OUT)/mlp_timing/timing.rpt; exit 1)
	grep -A 8 '^Endpoint' $(OUT)/mlp_timing/timing.rpt | head -12

clean:
	rm -rf $(OUT)
