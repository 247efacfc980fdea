# Murphi models: memory-port protocol and accumulator pipeline

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OUT := $(ROOT)/build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
LIMIT ?= 300

MODELS := protocol accumulator
PROTOCOL_BUGS := 1 2 3 4 5 6 7 8
ACCUMULATOR_BUGS := 1 2 3 4 5
SEEDED := $(PROTOCOL_BUGS:%=protocol-bug%) $(ACCUMULATOR_BUGS:%=accumulator-bug%)

.PHONY: model model-seeded model-clean
.SECONDARY:

model: $(MODELS:%=$(OUT)/%.pass)

model-seeded: $(SEEDED:%=$(OUT)/%.caught)

$(OUT):
	mkdir -p $@

$(MODELS:%=$(OUT)/%.m): $(OUT)/%.m: $(ROOT)/model/%.m | $(OUT)
	cp $< $@

# Seeded faults are selected by the BUG constant
$(OUT)/protocol-bug%.m: $(ROOT)/model/protocol.m | $(OUT)
	sed 's/^  BUG: 0;/  BUG: $*;/' $< > $@

$(OUT)/accumulator-bug%.m: $(ROOT)/model/accumulator.m | $(OUT)
	sed 's/^  BUG: 0;/  BUG: $*;/' $< > $@

$(OUT)/%.verifier: $(OUT)/%.m
	$(RUMUR) --quiet --pack-state off --threads $(THREADS) --output $(OUT)/$*.c $<
	$(CC) -O2 -mcx16 -o $@ $(OUT)/$*.c -lpthread

# A pass needs a full search without error inside the time limit
$(OUT)/%.pass: $(OUT)/%.verifier
	@rm -f $@
	timeout $(LIMIT) $< > $(OUT)/$*.log 2>&1; status=$$?; \
	grep -E "states, .* rules fired|error" $(OUT)/$*.log | tail -3; \
	if [ $$status -eq 0 ] && grep -q "No error found" $(OUT)/$*.log; then touch $@; \
	else echo "$*: FAIL (exit $$status), see $(OUT)/$*.log"; exit 1; fi

# A seeded fault must end in an error trace, not a time-out
$(OUT)/%.caught: $(OUT)/%.verifier
	@rm -f $@
	timeout $(LIMIT) $< > $(OUT)/$*.log 2>&1; status=$$?; \
	grep -A2 "error trace for" $(OUT)/$*.log | tail -1; \
	if [ $$status -ne 124 ] && grep -q "error trace for" $(OUT)/$*.log; then touch $@; \
	else echo "$*: seeded fault not caught (exit $$status)"; exit 1; fi

model-clean:
	rm -rf $(OUT)
