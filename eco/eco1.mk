# Functional ECO eco1 on release 1.0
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
