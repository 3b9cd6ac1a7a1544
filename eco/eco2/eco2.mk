# ECO 2: saturation guard on speed grade 1600 (release 1.4)

# The patches apply on top of ECO 1's patched copy, and the new copy is
# synthesised against the grade's constraints as the reference of the change.
ifndef GRADE_STAGES

ECO2_BUILD := build/eco2
ECO2_SRC := $(ECO2_SOURCE_DIR)
ECO2_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('eco/eco2/design.json'))['files']))")
ECO2_CASES := saturation saturation_mixed
ECO2_COMMITTED ?= tests/cases
ECO2_COMMITTED_CASES = $(foreach case,$(ECO2_CASES),$(wildcard $(ECO2_COMMITTED)/$(case)/*.hex))

.PHONY: eco2-source eco2-synth

# Doubly patched copy of the RTL, testbench and model, with the new cases
eco2-source: $(ECO2_SRC)/patched

$(ECO2_SRC)/patched: $(ECO_SRC)/patched eco/eco2/rtl.patch eco/eco2/model.patch $(wildcard eco/eco2/tb.patch) \
  $(GRADE_SDC) $(ECO2_COMMITTED_CASES)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO_SRC)/. $(ECO2_SRC)/
	rm $(ECO2_SRC)/patched
	for patch in eco/eco2/rtl.patch eco/eco2/model.patch; do patch -d $(ECO2_SRC) -p1 -s < $$patch || exit 1; done

# The testbench patch is written apart from the RTL patch, by another
# author, so the copy keeps ECO 1's bench until that patch holds a change.
	if [ -s eco/eco2/tb.patch ]; then \
	  patch -d $(ECO2_SRC) -p1 -s < eco/eco2/tb.patch || exit 1; \
	else \
	  echo "eco2-source: eco/eco2/tb.patch is missing or empty, so the copy keeps ECO 1's testbench"; \
	fi
	cp $(GRADE_SDC) $(ECO2_SRC)/flow/vavau_doa.sdc

# Generate the new cases afresh, check the model, and hold the cases to the
# committed ones
	rm -rf $(addprefix $(ECO2_SRC)/tests/cases/,$(ECO2_CASES))
	python3 $(ECO2_SRC)/model/make_cases.py $(ECO2_CASES)
	python3 $(ECO2_SRC)/model/check_model.py
	for case in $(ECO2_CASES); do \
	  if ! diff -r $(ECO2_COMMITTED)/$$case $(ECO2_SRC)/tests/cases/$$case > /dev/null; then \
	    echo "FAIL eco2-source: the generated case $$case differs from $(ECO2_COMMITTED)/$$case"; \
	    diff -rq $(ECO2_COMMITTED)/$$case $(ECO2_SRC)/tests/cases/$$case; \
	    exit 1; \
	  fi; \
	  echo "eco2-source: the generated case $$case equals $(ECO2_COMMITTED)/$$case"; \
	done
	touch $@

# Reference netlist of the change
eco2-synth: $(ECO2_SYNTH_NETLIST)

endif
