# Lowered loop slack

# Spoils the flow's final timing report: the slow-corner setup WNS of the
# scan_accumulator group is set to 10.0 ps, under its floor.
set -eu
report=build/flow/6_final_timing.rpt
awk '$1 == "slow" && $2 == "scan_accumulator" && NF == 8 {$3 = "10.0"; done = 1} {print}
  END {exit !done}' "$report" > "$report.part"
mv "$report.part" "$report"
echo "lower_loop_slack: $report now gives scan_accumulator 10.0 ps at slow"
