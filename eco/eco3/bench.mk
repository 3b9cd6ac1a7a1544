# ECO 3: the reset handshake test with and without the change

ifndef GRADE_STAGES

# Each delivered configuration runs the handshake test of its changed bench
# twice: on its copy with the change, where it must pass, and on the same
# configuration's RTL without the change, where it must fail at the rules of
# the core reset. Those are the test's port checks and the checkers bound to
# the input stage and the decision. The ports fall on the same edge in both
# designs, so the run without the change fails at the checkers. A run that
# fails for any other reason, runs without both checkers, or does not start
# is an error and fails the target. The table of configurations against RTL
# closes the output.
ECO3_BENCH_TEST := reset_handshake
ECO3_BENCH_DIR := $(ECO3_BUILD)/bench
ECO3_BENCH_MODELS := tb/models/asap7_clock_gate.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_64x28.sv
ECO3_RESET_RULES := since rst_core_n fell|with rst_n low

.PHONY: eco3-bench-faults
eco3-bench-faults: $(foreach product,$(ECO3_PRODUCTS),$(ECO3_BUILD)/$(product)/src/patched) \
  $(ECO_SRC)/patched $(ECO2_SRC)/patched $(L2_SRC)/patched
	@status=0; table=$(ECO3_BENCH_DIR)/table.txt; rm -rf $(ECO3_BENCH_DIR); mkdir -p $(ECO3_BENCH_DIR); \
	for product in $(ECO3_PRODUCTS); do \
	  case $$product in \
	    g1475) design=eco/eco3/design_1475.json; changed="$(ECO3_RTL_1475)"; unchanged="$(ECO_RTL)";; \
	    g1600) design=eco/eco3/design_1600.json; changed="$(ECO3_RTL_1600)"; unchanged="$(ECO2_RTL)";; \
	    l2) design=eco/eco3/design_l2.json; changed="$(ECO3_RTL_L2)"; unchanged="$(L2_RTL)";; \
	  esac; \
	  period=$$(python3 -c "import json; clocks = json.load(open('$$design'))['clocks']; print([clock['period_ns'] for clock in clocks if clock['port'] == 'clk_core'][0])"); \
	  budget=$$(python3 -c "import json; print(json.load(open('$$design'))['bench']['seconds'])"); \
	  bench=$(ECO3_BUILD)/$$product/src/tb; \
	  for version in changed unchanged; do \
	    dir=$(ECO3_BENCH_DIR)/$$product/$$version; mkdir -p $$dir; \
	    if [ $$version = changed ]; then rtl="$$changed"; else rtl="$$unchanged"; fi; \
	    printf '%s\n' $(ECO3_BENCH_MODELS) $$bench/vavau_doa_tb_pkg.sv $$bench/vavau_doa_protocol.sv $$bench/vavau_doa_tb.sv \
	      $$bench/vavau_doa_reset_checker.sv $$rtl +test=$(ECO3_BENCH_TEST) +period_ns=$$period > $$dir/run.f; \
	    echo "test=$(ECO3_BENCH_TEST) on $$product, RTL $$version, clk_core $$period ns"; \
	    start=$$(date +%s.%N); \
	    $(call SIMULATE,$$dir/run.f,vavau_doa_tb,1) > $$dir/run.log 2>&1; \
	    code=$$?; seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	    passed=0; if [ $$code -eq 0 ] && ! grep -q 'BENCH FAIL' $$dir/run.log && tail -1 $$dir/run.log | grep -q 'BENCH PASS'; then passed=1; fi; \
	    finished=0; if grep -q '$(ECO3_BENCH_TEST): [0-9]* of [0-9]* phases failed' $$dir/run.log; then finished=1; fi; \
	    judged=0; if [ $$code -eq 0 ] && tail -1 $$dir/run.log | grep -q '^BENCH FAIL'; then judged=1; fi; \
	    port_faults=$$(grep -c '^MISMATCH .*since rst_core_n fell' $$dir/run.log); \
	    checker_faults=$$(grep -c '^MISMATCH .*with rst_n low' $$dir/run.log); \
	    other_faults=$$(grep -E '^(MISMATCH \[|PROTOCOL |WATCHDOG)' $$dir/run.log | grep -Evc '$(ECO3_RESET_RULES)'); \
	    if ! grep -q "run $(ECO3_BENCH_TEST), clk_core" $$dir/run.log || [ $$finished = 0 ]; then \
	      echo "FAIL eco3-bench-faults: the run on $$product, RTL $$version, did not start or finish ($$seconds s)"; \
	      tail -3 $$dir/run.log; status=1; verdict=error; \
	    elif ! grep -q '2 reset checkers bound' $$dir/run.log; then \
	      echo "FAIL eco3-bench-faults: the run on $$product, RTL $$version, ran without both reset checkers ($$seconds s)"; \
	      status=1; verdict=error; \
	    elif [ $$(echo "$$seconds > $$budget" | bc) = 1 ]; then \
	      echo "FAIL eco3-bench-faults: the run on $$product, RTL $$version, took $$seconds s, over $$budget s"; \
	      status=1; verdict=slow; \
	    elif [ $$version = changed ] && [ $$passed = 1 ]; then \
	      echo "passes: $$product with the change ($$seconds s): $$(grep -m1 'phases failed' $$dir/run.log | cut -c1-150)"; \
	      verdict=pass; \
	    elif [ $$version = changed ]; then \
	      echo "FAIL eco3-bench-faults: $$product fails with the change ($$seconds s): $$(grep -m1 -E 'MISMATCH|PROTOCOL|WATCHDOG|BENCH FAIL' $$dir/run.log | cut -c1-200)"; \
	      status=1; verdict=fail; \
	    elif [ $$passed = 1 ]; then \
	      echo "FAIL eco3-bench-faults: $$product passes without the change ($$seconds s)"; status=1; verdict=pass; \
	    elif [ $$((port_faults + checker_faults)) = 0 ] || [ $$other_faults != 0 ] || [ $$judged = 0 ]; then \
	      echo "FAIL eco3-bench-faults: $$product fails without the change, but not only at the reset rules ($$seconds s): $$(grep -E 'MISMATCH|PROTOCOL|WATCHDOG|BENCH FAIL' $$dir/run.log | grep -Ev '$(ECO3_RESET_RULES)' | head -1 | cut -c1-200)"; \
	      status=1; verdict=error; \
	    else \
	      echo "fails as it must: $$product without the change, $$port_faults port faults and $$checker_faults checker faults ($$seconds s): $$(grep -m1 -E '^MISMATCH .*($(ECO3_RESET_RULES))' $$dir/run.log | cut -c1-220)"; \
	      verdict=fail; \
	    fi; \
	    echo "$$product $$version $$verdict $$seconds" >> $$table; \
	  done; \
	done; \
	echo; printf '%-10s %-20s %-20s\n' product "with the change" "without the change"; \
	for product in $(ECO3_PRODUCTS); do \
	  printf '%-10s' $$product; \
	  for version in changed unchanged; do \
	    printf ' %-20s' "$$(awk -v p=$$product -v v=$$version '$$1 == p && $$2 == v {print $$3 " (" $$4 " s)"}' $$table)"; \
	  done; \
	  echo; \
	done; \
	exit $$status

endif
