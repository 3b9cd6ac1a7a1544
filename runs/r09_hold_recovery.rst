R19 to R23: hold-repair recovery and release 1.1
================================================

Release 1.1 recovers the area and power that release 1.0's hold repair
spent, on the frozen RTL and outline, with every target of the
specification and the plan held. The plan gives the method (Vavau-DOA
implementation plan, sections Scan and Hold repair); this record gives the
runs. Every run is on this machine with eight threads for the layout.

Diagnosis on release 1.0's layout
---------------------------------

Read: the flow's logs, stage reports and databases of R18 (a clean rebuild
of release 1.0, identical to R17), its sign-off run's per-endpoint slack
(func and shift at FF), and the database after the tree and before any
repair, which a rerun of release 1.0's flow to the tree stage wrote (its
stage report equals R18's). Tools: scripts/hold_endpoints.tcl and
scripts/hold_correlation.py; hold buffers by scripts/count_hold_buffers.py.

- 11,287 hold buffers (8,951 BUFx2, 2,336 BUFx4, about 891 um2 by their
  Liberty areas). By first load: 7,482 an SI pin alone, 2,552 another hold
  buffer, 397 SRAM pins, 328 a D pin, 314 other logic, 214 several kinds. By
  the endpoints finally reached: scan SI 8,127, SRAM 933, D 910, inside
  logic 865, several 452.
- Before repair, at FF in the repair view: 7,659 of 10,910 scan links were
  under the 20 ps margin, but only 167 under 0. A link without skew had a
  median slack of 18.4 ps (data path 32.4 ps, SI hold time 6.1 ps,
  uncertainty 8.0 ps); 7,181 of 7,655 had the capture clocked later than the
  launch (median +3.8 ps). The margin, not the skew, put a buffer on almost
  every link.
- SRAM inputs: 1,020 of 1,028 under the margin, 747 under 0, with the
  macros' 50 ps hold time. Functional D: 355 under the margin, 175 under 0,
  mostly the detection inputs from their ports.
- Per endpoint, sign-off less flow at FF (functional mode): final stage on
  the flow's extraction mean +0.1 ps, least -7.6 ps, correlation 0.997;
  global-route estimate, endpoints under 30 ps, least -10.5 ps; placement
  estimate after the tree, least -13.7 ps. The flow is not the pessimistic
  side: release 1.0's worst slacks (flow 7.3 ps, sign-off 16.1 ps) lie on
  different endpoints.
- lane_running_best's worst path at SS carried two hold buffers between
  best_metric[2]'s QN and the compare logic: that QN also drives the next
  flop's SI. On R18's layout 90 functional endpoints of the two loop groups
  are reached through hold buffers (scripts/check_loop_hold_buffers.tcl
  fails on it).

R19: chains stitched again after the tree, scan links padded, 11 ps margin
--------------------------------------------------------------------------

Change: flow/scan_restitch.tcl after the region matching, flow/scan_hold.tcl
(SI pins under 14 ps padded on their own branch), HOLD_SLACK_MARGIN 20 to
11 ps, the routed skew repair's hold floor 5 to 8 ps.

- Restitching: 467 leaf groups; 459 hops between clk_core groups, 207 into a
  later-clocked flop, by 5.8 ps at most. SI pins under 11 ps before any
  repair fell from 1,339 to 93.
- Padding: 281 SI pins under 14 ps, 296 buffers in three rounds.
- Stock repair after the tree 2,102 hold buffers, at global route 530;
  2,928 in all. 71,670 cells, 10,747 um2 of cells and taps (flow).
- Miss found: the flow's final report gave 4.4 ps of hold at FF at
  lane 3's distance_low_5[1], where the repair's view had 19.8 ps. The path
  runs through a full adder's CI to SN arc, which times -6.4 ps with scan_en
  held at 0 and +8.8 ps with it free: 21 D endpoints are up to 16 ps worse
  in the functional view. scan_accumulator's setup at SS fell to 67.7 ps,
  under release 1.0's 75.4 ps.

R20: hold once more in the functional view, accumulators aimed higher
---------------------------------------------------------------------

Change: after the repair, scan_en is set to 0 and hold repaired again at
11 ps, and the global-route repair keeps that view; the accumulators' clock
pins get 65 ps more setup uncertainty in the flow's repairs only.

- Hold buffers 2,949. Flow's final report: hold at FF 11.6 ps (func),
  9.6 ps (shift); scan_accumulator 118.0 ps and lane_running_best 91.2 ps at
  SS; clk_core 25.6 ps.
- Sign-off of slack, placement and power only (not a whole run): setup at
  SS +29.4 ps, hold at FF +9.9 ps, cell area 10,635 um2, power 149.63 mW.

R21: the kit's hold buffers for the repair after the tree
---------------------------------------------------------

The platform bars HB1xp67 to HB4xp67 with every fractional-drive cell, to
ease congestion. At FF they give 1.3 to 1.7 times the delay of a BUFx2 or
BUFx4 for the same area (Liberty tables at the smallest loads). Change: they
are freed for the padding and the repair after the tree only (the
global-route repair bars them again), and the padding uses HB2xp67.

- Hold buffers 2,036: 1,479 HB cells (410, 498, 355, 216 of HB1 to HB4),
  390 BUFx2 and 167 BUFx4, about 159 um2. The router left 0 violations and
  0 overflow, and the sign-off's routing, DRC and LVS checks pass (R22).
- The global-route repair found 104 endpoints and put in 557 buffers
  (R20: 194 and 493).
- 70,817 cells, 10,631.9 um2 of cells and taps, 67.8% (flow).

R22: whole sign-off of R21's layout, figures recorded
-----------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` in the working copy on
commit ``ed06e45`` (the layout of R21, rebuilt by make from the same
inputs), 41 min 28 s, exit code 0. It wrote runs/signoff.csv.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 359 s
   PASS  clocks       16 of 16 items passed, 1528 s
   PASS  routing      6 of 6 items passed, 1856 s
   PASS  ir           2 of 2 items passed, 1953 s
   PASS  gatesim      24 of 24 items passed, 2119 s
   PASS  drc          3 of 3 items passed, 2205 s
   PASS  mutants      2 of 2 items passed, 2269 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       11 of 11 items passed, 165 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vavau_doa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   SCAN SHIFT PASS: 8 chains shifted and checked
   PASS chain_balance: 8 chains of 1364 1364 1364 1364 1364 1364 1363 1363 flops, longest minus shortest 1
   PASS hold_buffers: 2036, target at most 5600
   PASS loop_slack: scan_accumulator setup WNS at slow 109.3 ps, floor 75.4 ps
   PASS loop_slack: lane_running_best setup WNS at slow 87.2 ps, floor 59.0 ps
   PASS loop_hold_buffers: 0 functional endpoints of 648 of scan_accumulator lane_running_best reached through any of 2036 hold buffers, target 0
   PASS slvt_share: 11572 of 70817 standard cells are SLVT, 16.34%, target at most 25%
   check_route: all checks passed

The mutant check's two survivors are release 1.0's (16 and 19); the faults
are the eight of release 1.0 and the three new ones of the own checks.

Correlation on the new layout (per endpoint, sign-off less flow, functional
mode at FF): final stage least -7.5 ps (mean +0.1, correlation 0.997), under
the routed repair's floor of 8 ps; global-route estimate, endpoints under
30 ps, least -13.2 ps. That is beyond the -10.5 ps from which the 11 ps
margin was derived, on an endpoint that global route put above the margin;
sign-off's least hold slack is +9.4 ps. The margin's bound rests on one
layout's figures and is listed as open.

R23: release 1.1
----------------

``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` on a fresh clone of
the release commit ``95d7187`` (tagged ``v1.1``) with an empty build folder,
47 min 43 s, exit code 0, then ``make handoff handoff-trial
handoff-trial-fails NUM_CORES=8``, 3 min 15 s, exit code 0. CI ran beside it
on four threads. Sign-off command version 1.6d.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 322 s
   PASS  clocks       16 of 16 items passed, 1377 s
   PASS  ir           2 of 2 items passed, 1828 s
   PASS  gatesim      24 of 24 items passed, 1842 s
   PASS  drc          3 of 3 items passed, 1943 s
   PASS  mutants      2 of 2 items passed, 2059 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       13 of 13 items passed, 217 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vavau_doa: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure of its report equals R22's (104 of 104), and every own check
gives R22's lines. The hand-off: 436 of 436 pins on their edges and 436
stubs routed with 0 violations; 77,848 nets read back from each SPEF; the
delivered SDC sources no file; the model against flat timing within
10.19 ps at every port (hold of ahb_hresetn at SS), both trials failing on
their spoiled views (the moved pin; m_axis_res_tvalid's arcs 10% slower,
seen as -49.50 ps of setup and +41.25 ps of hold). The figures by interface
are in the integration notes (section Trying the views).

Before and after
----------------

R17 (release 1.0) against R21 with its sign-off R22. Sign-off figures are
the sign-off's; the rest are the flow's final report and the own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - R17
     - R21 / R22
   * - hold buffers
     - 11,287
     - 2,036
   * - by endpoint reached: scan SI, SRAM, D, inside logic, several
     - 8,127, 933, 910, 865, 452
     - 305, 873, 689, 166, 3
   * - by first load: SI, another hold buffer, SRAM, D, logic, several
     - 7,482, 2,552, 397, 328, 314, 214
     - 293, 558, 698, 325, 160, 2
   * - hold buffer area (Liberty)
     - about 891 um2
     - about 159 um2
   * - placed standard cells
     - 79,938
     - 70,817
   * - cell area (sign-off)
     - 11,261.8 um2
     - 10,519.2 um2
   * - utilisation at the end (flow)
     - 70.5%
     - 67.8%
   * - SLVT share
     - 14.12%
     - 16.34%
   * - power at TT (sign-off): total, clock, registers, combinational, macros, leakage
     - 150.87, 10.45, 24.39, 17.20, 98.82, 2.50 mW
     - 149.42, 10.40, 24.30, 15.93, 98.80, 2.49 mW
   * - setup WNS func SS / TT / FF (sign-off)
     - +28.9 / +123.1 / +172.7 ps
     - +30.5 / +132.3 / +182.9 ps
   * - hold WNS func SS / TT / FF (sign-off)
     - +40.0 / +26.2 / +16.1 ps
     - +28.2 / +17.9 / +9.4 ps
   * - setup WNS shift SS (sign-off)
     - +4,762 ps
     - +4,740 ps
   * - hold WNS shift SS / TT / FF (sign-off)
     - +40.0 / +26.2 / +16.1 ps
     - +22.1 / +17.7 / +9.4 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - clk_core setup / hold, SS (flow)
     - +25.8 / +28.7 ps
     - +25.8 / +33.3 ps
   * - clk_core setup / hold, FF (flow)
     - +173.1 / +7.3 ps
     - +181.0 / +11.0 ps
   * - scan_accumulator setup / hold, SS (flow)
     - +75.4 / +47.1 ps
     - +109.3 / +38.6 ps
   * - scan_accumulator setup / hold, FF (flow)
     - +324.2 / +19.8 ps
     - +345.2 / +14.1 ps
   * - lane_running_best setup / hold, SS (flow)
     - +59.0 / +49.2 ps
     - +87.2 / +38.5 ps
   * - lane_running_best setup / hold, FF (flow)
     - +313.4 / +20.0 ps
     - +331.1 / +13.8 ps
   * - hclk setup / hold, SS and FF (flow)
     - +868.0 / +42.4, +1,055.5 / +17.1 ps
     - +921.1 / +28.6, +1,082.3 / +11.0 ps
   * - shift clk_core setup / hold, SS and FF (flow)
     - +4,762.3 / +41.0, +4,877.8 / +17.4 ps
     - +4,738.6 / +20.6, +4,870.4 / +11.0 ps
   * - clk_core skew late / early, SS (own check)
     - 9.6 / 15.1 ps
     - 10.0 / 16.1 ps
   * - clk_core skew late / early, FF (own check)
     - 15.8 / 16.1 ps
     - 15.5 / 16.6 ps
   * - clk_core insertion, SS
     - 246.5 ps
     - 247.7 ps
   * - hclk skew late / early at SS, at FF; insertion at SS
     - 6.9 / 5.9, 2.9 / 2.3; 240.7 ps
     - 3.1 / 3.7, 2.2 / 2.1; 240.4 ps
   * - static drop VDD (sign-off)
     - 2.50% (17.5 mV)
     - 2.49% (17.4 mV)
   * - router DRC, overflow
     - 0, 0
     - 0, 0
   * - wire length (sign-off)
     - 387,722 um
     - 355,130 um

Hold at FF fell from +16.1 to +9.4 ps, as the smaller margin means, and
stays met in both modes at every corner. The SLVT share rose by 2.2 points,
from the accumulators' extra setup aim and the repair's sizing; it stays
under the 25% limit.
