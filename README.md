# Vavau-DOA

Vavau-DOA is the two-target maximum-likelihood angle-of-arrival estimator of
an automotive long-range radar SoC. For each 16-channel detection it forms 64
beams against a calibrated manifold, scores every single angle and all 2,016
angle pairs, and returns the best single angle, the best pair and the number
of targets on a 128-bit AXI4-Stream port. Two targets are declared only when
the pair fit beats the single angle by the threshold T and, from release
1.2, the pair lies at least MIN_SEPARATION grid steps apart. Tables, T and
the separation are loaded over AHB-Lite. It is delivered as one flat ASAP7
hard macro with 18 SRAM macros, clocked at 1.475 GHz (678 ps) at the SS
corner.

![Routed layout of release 1.2, the 136 cells of ECO 1 marked, run R27](runs/layout_eco1.png)

## Status

Release 1.2 is ECO 1 on release 1.1's routed database: THRESHOLD gains
MIN_SEPARATION in bits [21:16] (plan, section ECO 1). Release 1.1's RTL,
testbench, cases, constraints and flow are unchanged and still rebuild its
database; the change is a set of patches and scripted stages in `eco/`
with its own sign-off configuration, `signoff/vavau_doa_eco1.toml`. One
`make signoff` signs off both. The release run R28, a clean build of the
release commit `21dbe84`, gave SIGNOFF PASS for both at the release bars,
with every own target check passing on both layouts and every hand-off
trial passing; nothing stands in `signoff/pending`. The figures below are the ECO's, from R27; the
run records are in `runs/` (Vavau-DOA runs), the sign-off's figures in
`runs/signoff.csv`.

| target | specification or plan | measured (ECO 1) | run or test |
|---|---|---|---|
| sign-off | SIGNOFF PASS, both corners, both modes, release 1.1 and the ECO | SIGNOFF PASS for both at the release bars | R28 |
| hand-off views | built from the ECO database and tried | every pin reached, every port's model slack within 12 ps of flat timing (worst 10.13 ps), abstract equal to release 1.1's | R28, `make eco-handoff` |
| change size (ECO goals) | at most 300 cells added, 50 removed, 0 moved, 1,500 nets rerouted | 136 added, 0 removed, 0 resized, 0 moved, 219 nets rerouted | R27, frozen |
| frozen layout | pins, pin order, outline, placement and clock tree of release 1.1 kept, new sinks listed | unchanged but the 24 listed clock sinks; abstract LEF equal to release 1.1's | R27, own check |
| clock | 678 ps at SS; ECO at least +25 ps | setup slack +30.5 ps at SS, +183.1 ps at FF (functional); +4.74 ns in shift mode; TNS 0 | R27 |
| hold | met at FF | +9.9 ps at FF, +30.0 ps at SS (functional), +22.2 ps at SS (shift) | R27 |
| loop groups | at release 1.0's +75.4 and +59.0 ps at SS or better, no hold buffer on their paths | setup +109.3 and +87.2 ps at SS, +344.9 and +331.1 ps at FF; hold +38.6 and +38.5 ps at SS; 0 of 648 endpoints behind a hold buffer | R27, own checks |
| hold buffers | at most 5,600 | 2,037 (release 1.1: 2,036) | R27, own check |
| cell area | at most 10,800 um2 | 10,538.5 um2 (release 1.1: 10,519.2) | R27, goal |
| power | at most 150.4 mW at TT on the workload | 149.46 mW (release 1.1: 149.42) | R27, goal |
| throughput | at most 544 cycles a detection, sustained | 523 cycles (saturated workload) | bench run workload |
| paced source | 544 cycles | 544 cycles (one beat every 136 cycles) | bench run paced |
| latency | at most 1,100 cycles | 1,078 cycles (longest in the workload) | bench run workload |
| minimum separation | S = 0, 1, middle, 63; pairs at S - 1, S, S + 1 with the test passing and failing; (T, S) written idle and in flight | every result equal to the model: 19 detections in two new cases under S = 1, 2, 32 and 63, S = 0 in every other case | bench run threshold |
| resets | each reset alone, in mid-traffic and with an access in the first cycle after it; the core copy of S follows T's | all pass, S set in mid-traffic for both resets | bench runs core_reset, ahb_reset, first_after_reset, status_poll |
| size | about 80,000 placed cells | 70,953 standard cells, 66,929 synthesized | R27 |
| outline aspect | 1.3 to 1.6 | 1.448 (die 203.31 x 140.40 um, the frozen outline) | R27 |
| starting utilisation | 66% | 65.8% at the floorplan, 67.9% at the end | R27, own check |
| SLVT share | at most 25% of cells | 16.3% | R27, own check |
| static IR drop | at most 3% per rail | 2.49% (17.4 mV) VDD | R27 |
| routing layers | signals on M1 to M7 | signals on M2 to M7, supply on M8 and M9 | R27 |
| scan | 8 chains balanced within one flop | six of 1,367 and two of 1,366 flops, 46 links rewired | R27, own check |
| clock skew | 30 ps over all sinks (plan) | clk_core 10.0 ps (late) and 16.0 ps (early) at SS, 15.5 and 16.6 ps at FF | R27, own check |
| insertion delay | at most 339 ps at SS (plan) | 247.7 ps clk_core, 241.8 ps hclk | R27, own check |
| router DRC, overflow | none | 0 and 0 | R27 |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 | R27 |

What changed in release 1.2 (`runs/r10_eco1.rst`; plan, section ECO 1):

* THRESHOLD.MIN_SEPARATION (S), bits [21:16], reset 0: TARGETS is 2 only
  when also J2 - I2 >= S. S = 0 and S = 1 give release 1.1's results. The
  interface specification gives the field, the rules for requests that
  meet, and the resets.
* The RTL, model, case generator and testbench changes are patches in
  `eco/`, applied by `make eco-source` to a copy in `build/eco/src`, whose
  synthesis is the reference netlist of the change.
* `make eco` edits release 1.1's routed database in five saved stages:
  24 flops on their registers' existing load enables and leaf clocks, the
  separation unit, one AND on the two-target signal and the read data
  terms, placed with every other cell locked; the scan order recut into
  eight balanced chains; hold of the changed endpoints; the changed nets
  routed again; the flow's final stage.
* The ECO's sign-off configuration holds a frozen table against release
  1.1's DEF and goals on the change's size, setup, area and power; release
  1.1's own checks run on the ECO layout too, and its abstract must equal
  release 1.1's.

What stays open, and what was not done:

* The testbench patch was written by the author of the RTL patch. No second
  engineer was available in this job, so the requirement that the bench be
  written from the interface text by someone else is not met; the bench was
  shown to fail on release 1.1's RTL (four runs) and on an RTL mutant that
  clears S with the AHB reset (ahb_reset).
* Two mutants survive the bench, as in release 1.1 (a bridge synchroniser's
  reset in the core half, and the test enable of a lane clock gate). No
  legal input shows either; the tests tried and the reasons are in
  `runs/r08_release.rst`.
* The ECO's placement estimate of hold was 32 ps above the extracted figure
  at a rewired scan head in R25; the final reports and the sign-off are the
  figures that count, and the repair stage now pads SI pins in the
  functional view as well.
* The 11 ps hold margin of release 1.1 was derived from release 1.0's
  layout (release 1.1, below); sign-off's least hold slack is +9.9 ps on
  the ECO layout and +9.4 ps on release 1.1's.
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
| `make signoff` | the flow and the ECO to GDS, the whole sign-off of release 1.1 and then of ECO 1, each with its own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars and builds both layouts' views first |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC into `build/handoff/`, each checked |
| `make handoff-trial` | the abstract in an empty top, and each model against flat timing port by port |
| `make handoff-trial-fails` | each trial failing on a spoiled view |
| `make eco-source` | the patched copy of ECO 1 with its new cases, in `build/eco/src/` |
| `make eco` | ECO 1 on release 1.1's routed database, its stages in `build/eco/stages/`, the layout in `build/eco/flow/` |
| `make eco-picture` | the ECO layout picture with the new cells marked, `build/eco/layout.png` |
| `make eco-checks eco-check-route eco-check-lef` | release 1.1's own checks and route gate on the ECO layout, and the abstract comparison |
| `make eco-equivalence` | the ECO's final netlist against the patched RTL |
| `make eco-handoff` | the hand-off views of the ECO layout in `build/eco/handoff/`, built, checked and tried |
| `make ci` | what CI runs |

The test command is:

    make ci

It runs the bench, coverage and mutants through the sign-off command, the
model's self-check, the ECO's patched copy and its bench, the flow at full
size to GDS, the floorplan check, the sign-off's early constraint check on
the placed DEF, the route gate (router DRC, unrouted nets, overflow, slack),
the equivalence of the final netlist with the RTL, and then the ECO stages
with their route gate and the equivalence of the ECO's netlist with the
patched RTL. Left out of CI, for its time: the ECO's whole sign-off (18
minutes) and its hand-off views, which `make signoff` runs. `build/` may be
a link to a scratch folder.

The implementation plan, the interface specification, the integration
notes and the design review are in `doc/`.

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
