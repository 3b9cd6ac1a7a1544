# ECO 2: the guard tests against planted faults

ifndef GRADE_STAGES

# The guard tests and the threshold run of the doubly patched bench run on
# the doubly patched RTL, where all must pass, on release 1.3's RTL (ECO 1's
# copy, without the guard), where every guard test must fail, and on the
# planted faults, each a copy of the doubly patched RTL with one patch of
# eco/eco2/faults applied. Every fault must be caught by at least one run
# and every guard test must catch at least one fault. A fault that a run
# lets through is printed as a survivor, and the table of faults against
# runs closes the output.
ECO2_BENCH_TESTS := sat_guard_reset sat_guard_results sat_guard_window sat_guard_mix sat_guard_core_reset \
  sat_guard_ahb_reset
ECO2_BENCH_RUNS := $(ECO2_BENCH_TESTS) threshold
ECO2_BENCH_FAULTS := ignored beam_sat reset_zero ahb_copy
ECO2_BENCH_FILES = tb/models/asap7_clock_gate.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_64x28.sv \
  $(ECO2_SRC)/tb/vavau_doa_tb_pkg.sv $(ECO2_SRC)/tb/vavau_doa_protocol.sv $(ECO2_SRC)/tb/vavau_doa_tb.sv
ECO2_BENCH_PERIOD ?= 0.624
ECO2_BENCH_DIR := $(ECO2_BUILD)/bench/faults

.PHONY: eco2-bench-faults
eco2-bench-faults: $(ECO2_SRC)/patched
	@status=0; table=$(ECO2_BENCH_DIR)/table.txt; rm -rf $(ECO2_BENCH_DIR); mkdir -p $(ECO2_BENCH_DIR); \
	for fault in none release_1_3 $(ECO2_BENCH_FAULTS); do \
	  dir=$(ECO2_BENCH_DIR)/$$fault; mkdir -p $$dir; \
	  case $$fault in \
	    none) rtl="$(ECO2_RTL)";; \
	    release_1_3) rtl="$(ECO_RTL)";; \
	    *) cp -r $(ECO2_SRC)/rtl $$dir/; rtl="$(patsubst $(ECO2_SRC)/%,$$dir/%,$(ECO2_RTL))"; \
	      if ! patch -d $$dir -p1 -s < eco/eco2/faults/$$fault.patch > $$dir/patch.log 2>&1; then \
	        echo "FAIL eco2-bench-faults: eco/eco2/faults/$$fault.patch does not apply"; cat $$dir/patch.log; exit 1; fi; \
	      if diff -rq $(ECO2_SRC)/rtl $$dir/rtl > /dev/null; then \
	        echo "FAIL eco2-bench-faults: the fault $$fault was not planted"; exit 1; fi;; \
	  esac; \
	  for run in $(ECO2_BENCH_RUNS); do \
	    printf '%s\n' $(ECO2_BENCH_FILES) $$rtl +test=$$run +period_ns=$(ECO2_BENCH_PERIOD) > $$dir/$$run.f; \
	    start=$$(date +%s.%N); \
	    $(call SIMULATE,$$dir/$$run.f,vavau_doa_tb,1) > $$dir/$$run.log 2>&1; \
	    code=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    passed=0; if [ $$code -eq 0 ] && ! grep -q 'BENCH FAIL' $$dir/$$run.log && tail -1 $$dir/$$run.log | grep -q 'BENCH PASS'; then passed=1; fi; \
	    misses=$$(grep -c '^MISMATCH \[' $$dir/$$run.log); \
	    if ! grep -q "run $$run, clk_core" $$dir/$$run.log; then \
	      echo "FAIL eco2-bench-faults: test=$$run did not start on $$fault"; tail -3 $$dir/$$run.log; status=1; verdict=error; \
	    elif [ $$fault = none ] && [ $$passed = 1 ]; then \
	      echo "passes: test=$$run on the doubly patched RTL ($$seconds s)"; verdict=pass; \
	    elif [ $$fault = none ]; then \
	      echo "FAIL eco2-bench-faults: test=$$run fails on the doubly patched RTL"; status=1; verdict=FAIL; \
	    elif [ $$passed = 0 ]; then \
	      echo "caught: $$fault by test=$$run, $$misses misses ($$seconds s): $$(grep -m1 -E 'BENCH FAIL|MISMATCH' $$dir/$$run.log | cut -c1-150)"; \
	      verdict=caught; \
	    else \
	      echo "survives: $$fault passes test=$$run ($$seconds s)"; verdict=survives; \
	    fi; \
	    echo "$$fault $$run $$verdict" >> $$table; \
	  done; \
	done; \
	for test in $(ECO2_BENCH_TESTS); do \
	  if grep -q "^release_1_3 $$test pass\|^release_1_3 $$test survives" $$table; then \
	    echo "FAIL eco2-bench-faults: test=$$test passes on release 1.3's RTL"; status=1; fi; \
	  if ! grep -E "^($(subst $(space),|,$(ECO2_BENCH_FAULTS))) $$test caught" $$table > /dev/null; then \
	    echo "FAIL eco2-bench-faults: test=$$test catches none of the planted faults"; status=1; fi; \
	done; \
	for fault in $(ECO2_BENCH_FAULTS); do \
	  if ! grep -q "^$$fault .* caught" $$table; then \
	    echo "FAIL eco2-bench-faults: the fault $$fault survives every run"; status=1; fi; \
	done; \
	echo; printf '%-12s' fault; for run in $(ECO2_BENCH_RUNS); do printf ' %-20s' $$run; done; echo; \
	for fault in none release_1_3 $(ECO2_BENCH_FAULTS); do \
	  printf '%-12s' $$fault; \
	  for run in $(ECO2_BENCH_RUNS); do printf ' %-20s' $$(awk -v f=$$fault -v r=$$run '$$1 == f && $$2 == r {print $$3}' $$table); done; \
	  echo; \
	done; \
	exit $$status

endif
