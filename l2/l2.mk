# Two-lane derivative (release 1.5): L = 2 in its own outline

# The RTL is ECO 2's doubly patched copy with the derivative's own patch
# (two lanes and the lane-count field), synthesised at 678 ps. The bench is
# ECO 2's with the derivative's bench patch, in a folder of its own, so that
# a change of the bench never makes the layout stale.
ifndef GRADE_STAGES

L2_BUILD := build/l2
L2_SRC := $(L2_SOURCE_DIR)
L2_BENCH := $(L2_BUILD)/bench
L2_SDC := flow/vavau_doa.sdc
L2_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('l2/design.json'))['files']))")

.PHONY: l2-source l2-bench l2-synth

# Derivative RTL, with the synthesis script and the functional constraints
l2-source: $(L2_SRC)/patched

$(L2_SRC)/patched: $(ECO2_SRC)/patched l2/rtl.patch tools/synth.tcl $(L2_SDC)
	rm -rf $(L2_SRC)
	mkdir -p $(L2_SRC)/tools $(L2_SRC)/flow
	cp -r $(ECO2_SRC)/rtl $(L2_SRC)/
	patch -d $(L2_SRC) -p1 -s < l2/rtl.patch
	cp tools/synth.tcl $(L2_SRC)/tools/
	cp $(L2_SDC) $(L2_SRC)/flow/vavau_doa.sdc
	touch $@

# Derivative bench, with the model and the cases of ECO 2
l2-bench: $(L2_BENCH)/patched

$(L2_BENCH)/patched: $(ECO2_SRC)/patched $(wildcard l2/tb.patch)
	rm -rf $(L2_BENCH)
	mkdir -p $(L2_BENCH)
	cp -r $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO2_SRC)/tests $(L2_BENCH)/
	if [ -s l2/tb.patch ]; then \
	  patch -d $(L2_BENCH) -p1 -s < l2/tb.patch || exit 1; \
	else \
	  echo "l2-bench: l2/tb.patch is missing or empty, so the copy keeps ECO 2's testbench"; \
	fi
	touch $@

l2-synth: $(L2_SYNTH_NETLIST)

endif
