# Vavau-DOA

Vavau-DOA is the two-target maximum-likelihood angle-of-arrival estimator of
an automotive long-range radar SoC. For each 16-channel detection it forms 64
beams against a calibrated manifold, scores every single angle and all 2,016
angle pairs, and returns the best single angle, the best pair and the number
of targets on a 128-bit AXI4-Stream port. Tables and the threshold are loaded
over AHB-Lite. It is delivered as one flat ASAP7 hard macro with 18 SRAM
macros, clocked at 1.475 GHz (678 ps) at the SS corner.

![Routed layout, run R21 (release 1.1)](runs/layout.png)

## Status

Release 1.1 is signed off. It keeps release 1.0's RTL, outline, limits and
targets and recovers the area and power that release 1.0's hold repair
spent. The whole sign-off of the release run R23, a clean build of the
release commit `95d7187`, gives SIGNOFF PASS with the release bars
(`signoff run --release`), and every own target check passes. Nothing stands in
`signoff/pending`. The figures below come from R22 (`--record`, commit
`ed06e45`, the layout of run R21), which R23 rebuilt and matched; the run
records are in `runs/` (Vavau-DOA runs), the sign-off's figures in
`runs/signoff.csv`.

| target | specification or plan | measured | run or test |
|---|---|---|---|
| sign-off | SIGNOFF PASS, both corners, both modes | SIGNOFF PASS at the release bars | R23 |
| clock | 678 ps at SS | setup slack +30.5 ps at SS, +182.9 ps at FF (functional); +4.74 ns in shift mode | R22 |
| hold | met at FF | +9.4 ps at FF, +28.2 ps at SS (functional), +22.1 ps at SS (shift) | R22 |
| loop groups | scan_accumulator and lane_running_best closed, and at release 1.0's +75.4 and +59.0 ps at SS or better | setup +109.3 and +87.2 ps at SS, +345.2 and +331.1 ps at FF; hold +38.6 and +38.5 ps at SS, +14.1 and +13.8 ps at FF; no hold buffer on their functional paths | R21, own checks |
| hold buffers (release 1.1) | at most 5,600 | 2,036 (release 1.0: 11,287) | R21, own check |
| cell area (release 1.1) | at most 10,800 um2 | 10,519.2 um2 (release 1.0: 11,261.8) | R22, goal |
| power (release 1.1) | at most 150.4 mW at TT on the workload | 149.42 mW (release 1.0: 150.87) | R22, goal |
| throughput | at most 544 cycles a detection, sustained | 523 cycles (saturated workload) | bench run workload |
| paced source | 544 cycles | 544 cycles (one beat every 136 cycles) | bench run paced |
| latency | at most 1,100 cycles | 1,078 cycles (longest in the workload) | bench run workload |
| resets | each reset alone, in mid-traffic, and with an access in the first cycle after it ends | all pass | bench runs core_reset, ahb_reset, first_after_reset, status_poll |
| size | about 80,000 placed cells | 70,817 standard cells, 66,703 synthesized | R22 |
| outline aspect | 1.3 to 1.6 | 1.448 (die 203.31 x 140.40 um, the frozen outline) | R22 |
| starting utilisation | 66% | 65.8% at the floorplan, 67.8% at the end | R21, own check |
| SLVT share | at most 25% of cells | 16.3% | R21, own check |
| static IR drop | at most 3% per rail | 2.49% (17.4 mV) VDD | R22 |
| routing layers | signals on M1 to M7 | signals on M2 to M7, supply on M8 and M9 | R22 |
| scan | 8 chains balanced within one flop | 1,364 or 1,363 flops each, stitched by leaf clock group | R21, own check |
| clock skew | 30 ps over all sinks (plan) | clk_core 10.0 ps (late) and 16.1 ps (early) at SS, 15.5 and 16.6 ps at FF | R21, own check |
| insertion delay | at most 339 ps at SS (plan) | 247.7 ps clk_core, 240.4 ps hclk | R21, own check |
| router DRC, overflow | none | 0 and 0 | R21 |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 | R22 |
| hand-off views | built and tried | LEF, GDS, Liberty SS and FF, netlist, SPEF, SDC that stands alone; every pin reached, every port's model slack within 12 ps of flat timing | R23, `make handoff-trial` |

What changed since release 1.0 (`runs/r09_hold_recovery.rst`; plan,
sections Scan and Hold repair):

* The chains are stitched again by leaf clock group once the clock tree
  stands, scan links that miss hold are padded on their own branch, and the
  hold margin is 11 ps instead of 20, derived from the flow's per-endpoint
  correlation with sign-off on release 1.0's layout. The kit's hold buffers
  serve the repair after the tree.
* New own checks hold the hold-buffer count, the loop groups' setup and the
  absence of hold buffers on their paths; the sign-off configuration has
  goals for cell area, power and setup at SS. The chain and scan shift
  checks read the routed database.
* The delivered SDC needs no file outside the views.

What stays open, and what was not done:

* The 11 ps margin was derived from release 1.0's layout, where the flow's
  global-route estimate lay at most 10.5 ps above sign-off near the margin;
  on release 1.1's layout one such endpoint lay 13.2 ps above, on an
  endpoint with slack to spare. Sign-off's least hold slack is +9.4 ps.
* Two mutants survive the bench (a bridge synchroniser's reset in the core
  half, and the test enable of a lane clock gate). No legal input shows
  either; the tests tried and the reasons are in `runs/r08_release.rst`.
* The SRAM macros have typical-only timing views, closed with 10% derates,
  so paths through them are estimates; the GDS holds no SRAM layout. The
  SRAM inputs now hold most hold buffers (873 of 2,036), for their 50 ps
  hold time.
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
| `make signoff` | the flow to GDS, the whole sign-off and the own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars and builds the views first |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC into `build/handoff/`, each checked |
| `make handoff-trial` | the abstract in an empty top, and each model against flat timing port by port |
| `make handoff-trial-fails` | each trial failing on a spoiled view |
| `make ci` | what CI runs |

The test command is:

    make ci

It runs the bench, coverage and mutants through the sign-off command, the
model's self-check, the flow at full size to GDS, the floorplan check, the
sign-off's early constraint check on the placed DEF, the route gate (router
DRC, unrouted nets, overflow, slack) and the equivalence of the final
netlist with the RTL. `build/` may be a link to a scratch folder.

The implementation plan, the interface specification, the integration
notes and the design review are in `doc/`.

## Release 1.1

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
