R29 to R36: speed grade 1600 and release 1.3
============================================

Speed grade 1600 clocks clk_core at 625 ps at SS in release 1.2's footprint
(Vavau-DOA implementation plan, section Speed grade 1600). Every run starts
from the ECO's patched copy of the RTL, synthesised against the grade's
constraints (flow/vavau_doa_1600.sdc), and runs the whole flow into
build/g1600 with the grade's settings (flow/config_1600.mk), on this
machine with six to eight threads for the layout; the flow reproduces to
the last bit at either count. A whole flow takes about four minutes and a
whole sign-off of the grade about 22.

Release 1.2's layout at 625 ps
------------------------------

Read: release 1.2's routed database (the ECO's 6_final.odb) timed with the
grade's constraints and the flow's own extraction (flow/report_timing.tcl,
and flow/report_classes.tcl for the endpoints by unit). Setup at SS, ps:

.. list-table::
   :header-rows: 1

   * - group
     - setup SS
     - failing
     - hold SS
     - setup FF
     - hold FF
   * - clk_core
     - -27.2 (TNS -5,697.6)
     - 732
     - +33.3
     - +128.1
     - +11.0
   * - hclk
     - +919.4
     - 0
     - +30.4
     - +1,076.9
     - +10.7
   * - scan_accumulator
     - +56.3
     - 0
     - +38.6
     - +291.9
     - +14.1
   * - lane_running_best
     - +34.2
     - 0
     - +38.5
     - +278.1
     - +13.8

The failing endpoints by unit: lane metric pipelines 466 (worst -22.5),
beam-scan MACs 168 (-27.2), energy squares in u_input 64 (-14.5), the
decision's products 20 (-11.7), other u_input 5 (-21.5), other u_scan 9
(-7.7). The loops keep their slack, as the plan foresaw.

R29: the grade's first flow, SLVT over the cap at global route
-------------------------------------------------------------

The patched copy synthesised at the default effort against 625 ps: 68,114
cells, the clock missed by 52 ps in synthesis's own estimate. Pins copied
fixed from release 1.2's final DEF, every other setting release 1.1's but
the loop over-constraint (LOOP_SETUP_EXTRA 0, below). By stage, clk_core at
SS (ideal clocks at placement):

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - failing
     - hold FF
     - SLVT
   * - placement
     - -9.9
     - 6
     - (before the tree)
     - 18.3%
   * - clock tree, after repair
     - -27.4 (TNS -3,783.3)
     - 438
     - +11.3
     - 13.4%
   * - global route, after repair
     - +22.5
     - 0
     - +11.8
     - 29.3%

After the tree the loop groups had +13.3 (accumulator) and +67.5 ps
(running best) at SS. The tree stage's failing endpoints by unit: lane
metric 273 (worst -27.4), beam-scan MACs 98 (-22.8), energy squares 39
(-21.0), decision 23 (-15.5), others 5. The worst path, beam_i_0[24] to
square_im_low_1[19] in lane 0's metric, is a square of eight full-adder
levels: 309.5 ps of clock and clock-to-output, then 540 ps of data
through an inverter and buffer tree of fanout 6, two OR2 and an FA chain,
half of it LVT.

The global-route repair reached +22.5 ps only by repairing 987 endpoints
with 20,038 resizes, 14,837 of them threshold swaps: 21,408 of 72,997
cells SLVT, 29.3%, over the 25% cap. The route also had one track of
overflow on M2. The run was stopped there, not routed.

Diagnosis: the netlist, not the wire. The failing classes are the
datapath's multipliers and squares, whose depth the repair can only buy
with threshold swaps; no failing path had a long net (the worst net on the
worst path drives 6 pins beside its driver). Synthesis's own warning
named a higher effort for a miss of this size (tools/README.rst, section
Speed grade 1600).

R30: synthesis at high effort, timing met at sign-off
----------------------------------------------------

Fix: the grade's synthesis at its high effort (tools/README.rst, section
Speed grade 1600): 68,141 cells, the estimate's miss 30 ps, the build rated
6.1% better than the default effort's. Nothing else changed.

.. list-table::
   :header-rows: 1

   * - stage
     - clk_core setup SS
     - hold FF
     - SLVT
     - accumulator / running best SS
   * - placement
     - -36.8 (20 failing)
     - (before the tree)
     - 12.9%
     - +25.0 / +93.9
   * - clock tree
     - +19.5
     - +9.0
     - 19.8%
     - +47.3 / +94.1
   * - global route
     - +21.7
     - +12.2
     - 21.4%
     - +35.2 / +95.1
   * - routed
     - +26.7
     - +2.1
     - 21.4%
     - +38.5 / +94.4
   * - final (after the skew repair)
     - +21.3
     - +2.4
     - 21.4%
     - +38.5 / +94.4

Whole sign-off of this layout (not recorded): 28 checks passed; the two
that failed were the abstract fault, whose views that run had not built,
and the record, which had no row for the grade yet. Setup +23.8 ps at SS,
hold +5.0 ps at FF and +11.2 ps at SS (functional), shift setup +4.72 ns;
power 161.2 mW, cell area 10,901 um2, static drop 2.67% on VDD and 1.98%
on VSS; bench, gatesim, coverage, mutants, DRC and LVS passed. The route
gate refused the layout for the one track of global-route overflow on M2
that R29 had too.

Correlations read on this run:

- Loop groups, with no extra setup uncertainty at the accumulators: flow
  +38.5 and +94.4 ps, sign-off +43.2 (accumulator) and +100.2 ps (running
  best) at SS. Sign-off reads the loops 5 to 6 ps better than the flow, so
  release 1.1's 65 ps over-constraint, which cost it 2.2 points of SLVT to
  hold release 1.0's loop slack, is not needed for the correlation, and
  the grade's plan sets no loop floor beyond its clock. It stays removed.
- Hold, per endpoint at FF (``make grade-hold-correlation``, sign-off's
  slack less the flow's): the global-route estimate that the last hold
  repair reads was within -14.8 ps on the 12,877 endpoints under 30 ps
  (one in a thousand -8.7 ps, mean -0.3 ps); the final stage's extraction
  within -7.9 ps. The endpoints that the estimate put under 15 ps ended at
  +11.0 ps or more at sign-off. The least sign-off slack, +5.0 ps, is the
  scan link g_lane[3].u_lane.u_metric.pair_word_0[2]/SI, which the
  estimate put at 19.8 ps and the routing took to 9.8 ps.

R31: hold margin 15 ps, rejected
--------------------------------

Tried to make the repair's margin cover the worst drop of R30's
correlation: HOLD_SLACK_MARGIN 15 in place of 11, everything else as R30.
Final: setup +27.4 ps at SS, hold +9.5 ps at FF in the flow, but 7,667
hold buffers (5,339 of them first on a scan link; R30: 2,388) against the
target of 5,600, and 11,435 um2 of cells and taps in the flow's count, over
the area goal. The scan links' median hold slack lies near the raised
padding target (margin plus 3 ps), so the margin puts a buffer on most of
them; and the link that set R30's worst figure lost its slack in the
routing, after every repair. The margin stays at 11 ps, which R30's
correlation supports for every endpoint that the repair handles.

R32: 25% of M2 in reserve, no overflow
--------------------------------------

Fix: ROUTE_ADJUST_M2 0.25 in place of 0.30 for the grade. The overflow of
R29 and R30 was one track on one M2 gcell edge at (128.8, 95.2) um,
capacity 17 against a demand of 18, with M2 17% used over the die.
Judged at global route: no overflow, setup +21.7 ps at SS, hold +12.0 ps
at FF, 21.5% SLVT; then routed with 0 router DRC. The route gate passes.

Flow's final report by path group (ps):

.. list-table::
   :header-rows: 1

   * - group
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - clk_core
     - +25.0
     - +12.5
     - +151.4
     - +2.0
   * - hclk
     - +878.6
     - +28.5
     - +1,061.8
     - +8.7
   * - scan_accumulator
     - +35.8
     - +34.6
     - +282.7
     - +13.8
   * - lane_running_best
     - +93.5
     - +38.8
     - +312.4
     - +14.0

TNS is 0 in every group at both corners. 72,980 standard cells, 15,693
SLVT (21.5%), utilisation 69.2% in the flow's count.

The classes of release 1.2's failing endpoints on the final layout, at
SS with the flow's extraction (endpoints under +40 ps, worst): lane metric
159 (+27.0), beam-scan MACs 65 (+29.0), energy squares 52 (+25.4), other
u_input 8 (+25.0), decision 9 (+33.5), other u_scan 7 (+35.8). The
high-fanout selects were not cloned: the worst beam-scan path still runs
from operand_bank through a rebuffered select of fanout 20 (BUFx3, 40.8
ps), but the shallower logic behind it leaves +29.0 ps. Cloning stays as
the next step for that path if a later change needs the slack.

The floorplan is release 1.2's: no macro moved, and no path called for a
move, since the failing classes were logic depth and not wire. The grid
is unchanged, and the floorplan check counts at least two straps of each
net over every macro on M8 and M5 on the grade's floorplan, placed and
final layouts.

The hand-off views of R32's layout (``make grade-handoff``): the abstract
equalled release 1.2's and its trial routed 436 of 436 pin stubs with no
violation, and the FF model trial passed, but the SS model trial failed
on one port: hold of ahb_hwdata[26], 34.15 ps in the model against 47.84
ps in flat timing, 13.69 ps apart against the trial's 12 ps (its setup
10.19 ps apart). Every other AHB bit was within 2 ps. The port's buffer
input326 (BUFx2) stands at the pin on the north edge and drives the two
AO32 cells in front of the table-word registers high_half[26] and
low_half[26] at y = 52 um, 86 um of wire on one small buffer; the model
takes that wire's delay differently from flat timing. The model is the
pessimistic side in both checks.

R33: buffering every long wire, rejected
----------------------------------------

Tried, in a scratch build: repair_design with a longest unbuffered wire of
60 um after the tree, for every net. It put 708 buffers on 665 nets, and
the flow ended at +22.4 ps setup and +11.9 ps hold, but with 24.7% SLVT,
next to the cap, and one track of global-route overflow again. Not taken.

R34: repeaters on the long input nets
-------------------------------------

Fix: after the slew and load repair that follows the tree, each input
net whose loads lie, by their middle, more than 50 um from the port's
buffer gets a BUFx4 halfway (flow/port_repeaters.tcl, PORT_REPEATER_LENGTH
50 in flow/config_1600.mk). 15 nets got one: ahb_hwdata[26] and [27] at
86 um, 12 other AHB inputs and s_axis_det_tlast at 50 to 60 um.

Global route: no overflow, setup +22.0 ps at SS, hold +12.3 ps at FF,
22.2% SLVT. Final: setup +18.5 ps at SS, hold +10.8 ps at FF in the flow's
report. Hand-off views (``make grade-handoff``): the abstract trial passed,
both model trials passed with every port within 12 ps of flat timing
(model less flat, worst of setup and hold: at SS the AHB inputs -11.18 ps
on the hold of ahb_hwdata[26], the stream +6.79 ps, the results -7.82 ps,
scan +2.14 ps; at FF -6.26, +6.08, -1.81 and +2.37 ps), and each trial
failed on its spoiled view. The AHB margin to the trial's bound is thin:
1.2 ps. This layout is the release's:
the committed flow rebuilds it bit for bit (its DEF's checksum equals the
scratch build's).

R35: the record run
-------------------

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` on commit ``031eeda``
in the working checkout, 79 min 59 s: the flow, the ECO and the grade
rebuilt from their inputs (the grade's layout equal to R34's bit for bit),
then the three sign-offs, each followed by its own checks.

- Release 1.1: SIGNOFF PASS, 29 passed, goals 8 of 8; every own check, the
  route gate and the floorplan check on its floorplan, placed and final
  layouts passed. Its rows of runs/signoff.csv came out unchanged.
- ECO 1: SIGNOFF PASS, 30 passed, goals 12 of 12, fault 1 of 1; its own
  checks, route gate, abstract comparison and the floorplan check on its
  final layout passed. Its rows came out unchanged.
- Speed grade 1600: SIGNOFF PASS, 29 passed, goals 7 of 7, fault 1 of 1
  (the two release-only faults not planted); its 19 figures were written to
  runs/signoff.csv. Its own checks, route gate, abstract comparison and
  floorplan check passed, and the strap count failed on the shifted beam
  buffer, as it must.

The grade's sign-off figures (ps unless stated):

.. list-table::
   :header-rows: 1

   * - mode, check
     - SS
     - TT
     - FF
   * - functional setup
     - +22.8
     - +105.3
     - +149.8
   * - functional hold
     - +14.4
     - +10.8
     - +5.6
   * - shift setup
     - +4,721.1
     - +4,815.4
     - +4,866.5
   * - shift hold
     - +14.4
     - +10.8
     - +5.6

TNS 0 everywhere. The loop groups at sign-off, at SS: accumulator +40.1
ps, running best +92.2 ps. Power 161.22 mW at TT on the workload run at
624 ps (clock 10.96 mW, macros 105.00 mW, leakage 2.55 mW); cell area
10,912.9 um2; static drop 2.67% (18.7 mV) on VDD and 1.98% on VSS; clock
skew 28.6 ps as sign-off measures it over every sink, port skew 9.5 ps;
bench 523 cycles a detection, 1,078 cycles of latency, 544 cycles paced;
mutants 28 of 30 and 20 of 20 (the same two survivors as release 1.1);
gatesim 24 of 24 at 624 ps.

The grade's own checks on the same layout (``make grade-checks``): hold
buffers 2,363; SLVT 16,221 of 73,182 cells, 22.17%; chains 6 x 1,367 and
2 x 1,366; clk_core skew 15.8 ps late and 19.3 ps early at SS, 17.1 and
17.2 ps at FF; insertion 249.0 ps (clk_core) and 240.5 ps (hclk) at SS,
against 312 ps; final utilisation 68.83% against 69.9%; the loop groups
+36.5 and +87.2 ps at SS in the flow's report (+287.2 and +304.4 ps at
FF, hold +13.9 and +14.0 ps), with 0 of their 648 endpoints behind a hold
buffer.

R36: release 1.3
----------------

A fresh clone of the release commit ``b790fe1`` beside the locked files,
with an empty build folder: ``make signoff SIGNOFF_FLAGS=--release
NUM_CORES=8``, rc 0 in 96 min 11 s. It rebuilt release 1.1, the ECO and the
grade from their inputs, built and tried the hand-off views of the three
layouts, and signed off each at the release bars:

- Release 1.1: SIGNOFF PASS, 30 passed, lock 3 of 3, faults 13 of 13,
  record 21 of 21.
- ECO 1: SIGNOFF PASS, 31 passed, lock 2 of 2, faults 3 of 3, record 21 of
  21.
- Speed grade 1600: SIGNOFF PASS, 30 passed, faults 3 of 3 (the abstract's
  equality with release 1.2's, and the abstract and SS model trials on
  spoiled views), record 21 of 21.

Every own check, route gate, abstract comparison and floorplan check
passed on every layout, and the strap count failed on the shifted beam
buffer as it must. The grade's views: 436 of 436 pins checked and 436 stubs
routed with 0 violations in the abstract trial; both model trials within
12 ps of flat timing, with the same figures as R34 (SS: AHB -11.18 ps on
the hold of ahb_hwdata[26]; FF: -6.26 ps); each trial failed on its spoiled
view. runs/signoff.csv came out of the clone byte for byte as committed.
