# Two-lane derivative: the lane-count tests against planted faults

ifndef GRADE_STAGES

# The lane-count tests run on the derivative's RTL, where all must pass, on
# ECO 2's RTL, where the field reads 0 and every test must fail, and on the
# planted faults, each a copy of the derivative's RTL with one patch of
# l2/faults applied. Every fault must be caught by at least one test and
# every test must catch at least one fault.
L2_BENCH_TESTS := lane_count_reset lane_count_core_reset lane_count_ahb_reset lane_count_in_reset
L2_BENCH_FAULTS := field_zero field_four field_core_reset
L2_BENCH_FILES = tb/models/asap7_clock_gate.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_64x28.sv \
  $(L2_BENCH)/tb/vavau_doa_tb_pkg.sv $(L2_BENCH)/tb/vavau_doa_protocol.sv $(L2_BENCH)/tb/vavau_doa_tb.sv
L2_BENCH_PERIOD ?= 0.678
L2_BENCH_DIR := $(L2_BUILD)/bench_faults

.PHONY: l2-bench-faults
l2-bench-faults: $(L2_SRC)/patched $(L2_BENCH)/patched $(ECO2_SRC)/patched
	@status=0; table=$(L2_BENCH_DIR)/table.txt; rm -rf $(L2_BENCH_DIR); mkdir -p $(L2_BENCH_DIR); \
	for fault in none eco2 $(L2_BENCH_FAULTS); do \
	  dir=$(L2_BENCH_DIR)/$$fault; mkdir -p $$dir; \
	  case $$fault in \
	    none) rtl="$(L2_RTL)";; \
	    eco2) rtl="$(ECO2_RTL)";; \
	    *) cp -r $(L2_SRC)/rtl $$dir/; rtl="$(patsubst $(L2_SRC)/%,$$dir/%,$(L2_RTL))"; \
	      if ! patch -d $$dir -p1 -s < l2/faults/$$fault.patch > $$dir/patch.log 2>&1; then \
	        echo "FAIL l2-bench-faults: l2/faults/$$fault.patch does not apply"; exit 1; fi; \
	      if diff -rq $(L2_SRC)/rtl $$dir/rtl > /dev/null; then \
	        echo "FAIL l2-bench-faults: the fault $$fault was not planted"; exit 1; fi;; \
	  esac; \
	  for run in $(L2_BENCH_TESTS); do \
	    printf '%s\n' $(L2_BENCH_FILES) $$rtl +test=$$run +period_ns=$(L2_BENCH_PERIOD) > $$dir/$$run.f; \
	    start=$$(date +%s.%N); \
	    $(call SIMULATE,$$dir/$$run.f,vavau_doa_tb,1) > $$dir/$$run.log 2>&1; \
	    code=$$?; seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	    passed=0; if [ $$code -eq 0 ] && ! grep -q 'BENCH FAIL' $$dir/$$run.log && tail -1 $$dir/$$run.log | grep -q 'BENCH PASS'; then passed=1; fi; \
	    misses=$$(grep -c '^MISMATCH \[' $$dir/$$run.log); \
	    if ! grep -q "run $$run, clk_core" $$dir/$$run.log; then \
	      echo "FAIL l2-bench-faults: test=$$run did not start on $$fault"; tail -3 $$dir/$$run.log; status=1; verdict=error; \
	    elif [ $$fault = none ] && [ $$passed = 1 ]; then \
	      echo "passes: test=$$run on the derivative's RTL ($$seconds s)"; verdict=pass; \
	    elif [ $$fault = none ]; then \
	      echo "FAIL l2-bench-faults: test=$$run fails on the derivative's RTL"; status=1; verdict=FAIL; \
	    elif [ $$passed = 0 ]; then \
	      echo "caught: $$fault by test=$$run, $$misses misses ($$seconds s): $$(grep -m1 -E 'BENCH FAIL|MISMATCH' $$dir/$$run.log | cut -c1-150)"; \
	      verdict=caught; \
	    else \
	      echo "survives: $$fault passes test=$$run ($$seconds s)"; verdict=survives; \
	    fi; \
	    echo "$$fault $$run $$verdict" >> $$table; \
	  done; \
	done; \
	for test in $(L2_BENCH_TESTS); do \
	  if ! grep -q "^eco2 $$test caught" $$table; then \
	    echo "FAIL l2-bench-faults: test=$$test does not fail on ECO 2's RTL"; status=1; fi; \
	  if ! grep -E "^($(subst $(space),|,$(L2_BENCH_FAULTS))) $$test caught" $$table > /dev/null; then \
	    echo "FAIL l2-bench-faults: test=$$test catches none of the planted faults"; status=1; fi; \
	done; \
	for fault in $(L2_BENCH_FAULTS); do \
	  if ! grep -q "^$$fault .* caught" $$table; then \
	    echo "FAIL l2-bench-faults: the fault $$fault survives every test"; status=1; fi; \
	done; \
	echo; printf '%-18s' fault; for run in $(L2_BENCH_TESTS); do printf ' %-22s' $$run; done; echo; \
	for fault in none eco2 $(L2_BENCH_FAULTS); do \
	  printf '%-18s' $$fault; \
	  for run in $(L2_BENCH_TESTS); do printf ' %-22s' $$(awk -v f=$$fault -v r=$$run '$$1 == f && $$2 == r {print $$3}' $$table); done; \
	  echo; \
	done; \
	exit $$status

endif
