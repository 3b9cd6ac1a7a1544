# Vavau-DOA

Vavau-DOA is the two-target maximum-likelihood angle-of-arrival estimator of
an automotive long-range radar SoC. For each 16-channel detection it forms 64
beams against a calibrated manifold, scores every single angle and all 2,016
angle pairs, and returns the best single angle, the best pair and the number
of targets on a 128-bit AXI4-Stream port. Two targets are declared only when
the pair fit beats the single angle by the threshold T and, from release
1.2, the pair lies at least MIN_SEPARATION grid steps apart. Tables, T and
the separation are loaded over AHB-Lite. It is delivered as one flat ASAP7
hard macro with 18 SRAM macros, in two speed grades: clk_core at 1.475 GHz
(678 ps) at the SS corner, and from release 1.3 at 1.6 GHz (625 ps).

![Routed layout of speed grade 1600, run R35](runs/layout_1600.png)

## Grades

Two speed grades of the same block stand in this tree, with one function,
one outline, one pin plan, one supply grid and one abstract, so that an
SoC can place either in the same hole:

| grade | clk_core at SS | sign-off configuration | layout | release |
|---|---|---|---|---|
| 1475 (release 1.2) | 678 ps, 1.475 GHz | `signoff/vavau_doa_eco1.toml` | ECO 1 on release 1.1's routed database, `build/eco/` | 1.2 |
| 1600 | 625 ps, 1.6 GHz | `signoff/vavau_doa_1600.toml` | its own full flow from the patched RTL, `build/g1600/` | 1.3 |

Release 1.1 (`signoff/vavau_doa.toml`, `build/flow/`) stays buildable and
signed off beside them, and its routed database is where ECO 1 starts.

## Status

Release 1.3 adds speed grade 1600 (plan, section Speed grade 1600). The
grade is built from ECO 1's patched RTL, synthesised against its own
constraints at 625 ps, and laid out by the full flow with only the
settings that differ from release 1.1's (`flow/config_1600.mk`): pins
copied from release 1.2's layout, no loop over-constraint, 25% of M2 in
reserve, and repeaters on 15 long input nets. No RTL or model change, no
macro move. One `make signoff` signs off release 1.1, ECO 1 and the grade.
The record run R35, `make signoff SIGNOFF_FLAGS=--record` on commit `031eeda`,
gave SIGNOFF PASS for all three configurations with every own check
passing on every layout, and the release run R36, a clean build of the
release commit `b790fe1` beside the locked files, gave SIGNOFF PASS for all
three at the release bars with every hand-off trial passing; nothing stands
in `signoff/pending`.

The figures of the grade are R35's, on commit `031eeda`; release 1.2's are
R27's, on commit `c9e2bd1`. The run records are in `runs/` (Vavau-DOA runs),
the sign-off's figures in `runs/signoff.csv`.

| target | specification or plan (grade 1600) | speed grade 1600 (R35) | release 1.2 (R27) | run or test |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at the release bars | SIGNOFF PASS, 29 passed, goals 7 of 7 (R35); at the release bars 30 passed, faults 3 of 3, record 21 of 21 (R36) | SIGNOFF PASS (R28) | R35, R36 |
| clock | 625 ps at SS (678 ps for release 1.2) | setup +22.8 ps at SS, +149.8 ps at FF (functional); +4.72 ns in shift mode; TNS 0 | +30.5 ps at SS, +183.1 ps at FF; +4.74 ns shift | R35 |
| hold | met at SS and FF in both modes | +5.6 ps at FF, +14.4 ps at SS (functional); +5.6 at FF ps (shift) | +9.9 ps at FF, +30.0 ps at SS | R35 |
| port budgets | 300, 270 and 1,200 ps outside the block | met in the grade's constraints (sdc and slack checks) | met | R35 |
| loop groups | reported at SS and FF, no hold buffer on their paths | setup +36.5 (accumulator) and +87.2 ps (running best) at SS in the flow, +40.1 and +92.2 ps at sign-off; +287.2 and +304.4 ps at FF; 0 of 648 endpoints behind a hold buffer | +109.3 and +87.2 ps at SS | R35, own checks |
| power | at most 170 mW at TT on the workload (goal) | 161.22 mW at 624 ps | 149.46 mW at 678 ps | R35, goal |
| cell area | at most 11,200 um2 (goal) | 10,912.9 um2 | 10,538.5 um2 | R35, goal |
| SLVT share | at most 25% of cells | 22.2% (16,221 of 73,182) | 16.3% | R35, own check |
| hold buffers | at most 5,600 | 2,363 | 2,037 | R35, own check |
| clock skew | at most 30 ps (clk_core) | 15.8 ps late and 19.3 ps early at SS, 17.1 and 17.2 ps at FF | 10.0 and 16.0 ps at SS | R35, own check |
| insertion delay | at most half the period at SS: 312 ps (339 ps) | 249.0 ps clk_core, 240.5 ps hclk | 247.7 ps | R35, own check |
| static IR drop | at most 3% per rail | 2.67% (18.7 mV) VDD, 1.98% VSS | 2.49% VDD | R35 |
| utilisation | measured; the area goal leaves 69.9% | 68.8% at the end (66.9% at the floorplan) | 67.9% at the end | R35, own check |
| routing layers | signals on M1 to M7 | signals on M2 to M7, supply on M8 and M9 | the same | R35 |
| router DRC, overflow | none | 0 and 0 | 0 and 0 | R35, route gate |
| footprint | outline, pins, supply grid and abstract of release 1.2 | abstract equal to release 1.2's line for line; pins copied fixed; grid unchanged, at least two straps of each net over every macro | (the reference) | R35, own checks |
| scan | 8 chains balanced within one flop | six of 1,367 and two of 1,366 | the same | R35, own check |
| throughput | at most 544 cycles a detection | 523 cycles (workload at 624 ps) | 523 cycles | bench run workload |
| latency | at most 1,100 cycles | 1,078 cycles | 1,078 cycles | bench run workload |
| die area, aspect | frozen outline, 1.3 to 1.6 | 203.31 x 140.40 um, 1.448 | the same | R35 |
| hand-off views | built, checked and tried as for release 1.2 | 436 of 436 pins reached; every port's model within 12 ps of flat timing, worst 11.18 ps (hold of ahb_hwdata[26] at SS); abstract equal to release 1.2's | within 12 ps (worst 10.13 ps) | R34, R36 (the same layout and figures), `make grade-handoff` |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | R35 |

What changed in release 1.3 (`runs/r11_grade1600.rst`; plan, section Speed
grade 1600):

* `flow/vavau_doa_1600.sdc`: release 1.1's constraints with the period,
  the test ports' 30% and the one-period crossing bounds at 625 ps.
* The grade's synthesis of the patched copy at a higher effort
  (`tools/README.rst`): at the default effort the clock tree stage missed
  by 27.4 ps on 438 endpoints and the repair needed 29.3% SLVT (R29).
* `flow/config_1600.mk` and `grade/grade.mk`: the full flow into
  `build/g1600/`, with the settings above, each with its run and reason.
  The repair's hold margin was derived again from the grade's correlation
  and stays at 11 ps (R30, R31).
* `signoff/vavau_doa_1600.toml` with the locked grade limits, ECO 1's
  modes, crossings, macros and exceptions, the power and area goals, and
  the abstract's equality with release 1.2's as a fault-registered check.
* The grade's bench clocks clk_core at 624 ps (DR-22).
* ECO 1's bench gains a test that writes THRESHOLD across a decision,
  and `make eco-bench-faults` shows the separation tests failing on
  planted faults; the live-copy fault had passed every earlier run.
* Release 1.1's own checks take the layout's constraints and period, the
  floorplan check counts the straps over every macro on the final layouts
  of all three, and a shifted-macro fault shows that count failing.

What stays open, and what was not done:

* The bench for ECO 1 is still not from a second author. No second
  engineer was available in this job; the new window test and the
  planted faults were written by the author of the RTL patch. The bench
  covers S = 0, 1, 2, 32 and 63, pairs at S - 1, S and S + 1, (T, S) written
  idle, in flight and across a decision, and each reset alone with S set;
  the > for >= fault is caught by the threshold run's settled cases but not
  by the window test on its own.
* The grade's SS model trial passes with 1.2 ps to spare: hold of
  ahb_hwdata[26] is 11.18 ps more pessimistic in the model than in flat
  timing, against the trial's 12 ps (R34).
* The high-fanout selects of the beam-scan MACs were not cloned: the
  higher-effort netlist left their paths at +29 ps in the flow (R32), and
  the select of fanout 20 still stands on the worst one.
* Two mutants survive the bench, as in release 1.1 (`runs/r08_release.rst`).
* The 11 ps hold margin's least sign-off figure lies on a scan link that
  the routing took down after every repair (R30); the grade's least hold
  slack at sign-off is +5.6 ps.
* The SRAM macros have typical-only timing views, closed with 10% derates,
  so paths through them are estimates; the GDS holds no SRAM layout.
* The views were tried in a scratch top only (doc/integration.rst, section
  Not tried).

## Building

You need the sign-off command `signoff` (version 1.6d was used), the four
team tools that `tools/README.rst` names (synthesis, the router, the
simulator and the equivalence checker, with their versions and the steps
each runs), OpenROAD, OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with
its asap7 platform, Yosys, Verilator, KLayout and Python 3.

| command | what it gives |
|---|---|
| `make synth` | synthesis into `build/synth/` |
| `make flow` | floorplan, placement, clock tree, routing, the routed skew repair and GDS into `build/flow/` |
| `make picture` | layout picture `build/flow/layout.png` |
| `make check-floorplan` | holds the layout to the floorplan and scan targets |
| `make checks` | scan shift simulation, four-state reset simulation, utilisation, clock tree, SLVT share, chain balance, hold-buffer count and the loop groups' setup and hold buffers |
| `make check-route` | the route gate: router DRC, unrouted nets, overflow, slack |
| `make signoff` | the flow, the ECO and the grade to GDS, the whole sign-off of release 1.1, of ECO 1 and of the grade, each with its own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars and builds every layout's views first |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC into `build/handoff/`, each checked |
| `make handoff-trial` | the abstract in an empty top, and each model against flat timing port by port |
| `make handoff-trial-fails` | each trial failing on a spoiled view |
| `make eco-source` | the patched copy of ECO 1 with its new cases, in `build/eco/src/` |
| `make eco` | ECO 1 on release 1.1's routed database, its stages in `build/eco/stages/`, the layout in `build/eco/flow/` |
| `make eco-picture` | the ECO layout picture with the new cells marked, `build/eco/layout.png` |
| `make eco-checks eco-check-route eco-check-lef` | release 1.1's own checks and route gate on the ECO layout, and the abstract comparison |
| `make eco-equivalence` | the ECO's final netlist against the patched RTL |
| `make eco-handoff` | the hand-off views of the ECO layout in `build/eco/handoff/`, built, checked and tried |
| `make eco-bench-faults` | the separation tests on the patched RTL and on planted faults of the compare |
| `make grade` | speed grade 1600: the patched copy synthesised at 625 ps and the full flow into `build/g1600/` |
| `make grade-paths STAGE=4_cts` | the grade's setup endpoints of a stage by unit, with the worst paths of each |
| `make grade-checks grade-check-route grade-check-floorplan grade-check-lef` | release 1.1's own checks, route gate, floorplan check and the abstract comparison on the grade |
| `make grade-equivalence` | the grade's final netlist against the patched RTL |
| `make grade-hold-correlation` | the grade's hold correlation, flow against a sign-off run, per endpoint |
| `make grade-handoff` | the grade's hand-off views in `build/g1600/handoff/`, built, checked and tried |
| `make grade-picture` | the grade's layout picture, `build/g1600/layout.png` |
| `make ci` | what CI runs |

The test command is:

    make ci

It runs the bench, coverage and mutants through the sign-off command, the
model's self-check, the ECO's patched copy and its bench, the separation
tests on planted faults, the grade's bench at 624 ps, the flow at full size
to GDS, the floorplan check, the sign-off's early constraint check on the
placed DEF, the route gate (router DRC, unrouted nets, overflow, slack), the
equivalence of the final netlist with the RTL, the ECO stages with their
route gate and the equivalence of the ECO's netlist with the patched RTL,
and the grade's synthesis and full flow to GDS with its route gate and the
equivalence of its netlist with the patched RTL. Left out of CI, for their
time: the whole sign-offs (about 25, 18 and 22 minutes) and the hand-off
views, which `make signoff` runs. CI took 20 min 13 s on eight threads (commit `031eeda`, beside the record run, at a lower priority).
`build/` may be a link to a scratch folder.

The implementation plan, the interface specification, the integration
notes and the design review are in `doc/`.

## Release 1.3

Release 1.3 is commit `b790fe1`, tagged `v1.3`, signed off by run R36:
`make signoff SIGNOFF_FLAGS=--release` on a fresh clone of that commit
beside the locked files, with an empty build folder, which rebuilt release
1.1, the ECO and the grade, built and tried every layout's hand-off views,
and gave SIGNOFF PASS for all three configurations (release 1.1: 30
passed, 13 of 13 faults; ECO 1: 31 passed, 3 of 3 faults; speed grade
1600: 30 passed, 3 of 3 faults; the record matched for each, and the lock
passed) in 96 min 11 s (`runs/r11_grade1600.rst`). Its code is that of
`031eeda`, which R35 recorded and CI passed on.

## Release 1.2

Release 1.2 is commit `21dbe84`, tagged `v1.2`, signed off by run R28:
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit
with an empty build folder, which rebuilt release 1.1 and the ECO, built
and tried both layouts' hand-off views, and gave SIGNOFF PASS for both
configurations (release 1.1: 29 passed, 13 of 13 faults, 8 of 8 goals;
ECO 1: 30 passed, 3 of 3 faults, 12 of 12 goals; the record matched for
both) in 52 min 28 s (`runs/r10_eco1.rst`). Its figures equal R27's, which
recorded them on commit `c9e2bd1` (the same code). CI passed on commit
`c9e2bd1` in 15 min 27 s on four threads, beside the record run.

## Release 1.1

Release 1.1 stays buildable from this tree: `make flow` and `make signoff`
rebuild and sign off its database unchanged, and R27 matched R22's figures.

Release 1.1 is commit `95d7187`, tagged `v1.1`, signed off by run R23: `make
signoff SIGNOFF_FLAGS=--release` and `make handoff handoff-trial
handoff-trial-fails` on a clean checkout of that commit with an empty build
folder (`runs/r09_hold_recovery.rst`). It gave SIGNOFF PASS with 30 checks
passed, 13 of 13 faults caught, 8 of 8 goals met and the record matched, and
built and tried every view. CI passed on commit `b1d565f` (the release and
the tools' notes) in 24 min 45 s on four threads, beside the release run.

## Release 1.0

Release 1.0 is commit `b2446c0`, tagged `v1.0` and still buildable from it, signed off by run R17: `make
signoff SIGNOFF_FLAGS=--release` and `make handoff handoff-trial
handoff-trial-fails` on a clean checkout of that commit with an empty build
folder (`runs/r08_release.rst`). It gave SIGNOFF PASS with 30 checks
passed, 10 of 10 faults caught and the record matched, and built and tried
every view. CI passed on the same commit in 9 min 39 s. Run R18 repeated
both on commit `dd7fef6` (documents only after the release) in a later
session, with SIGNOFF PASS, the record matched and the same trial figures.
