R52 to R60: the two-lane derivative
===================================

The runs that build and judge the two-lane derivative, L = 2 in its own
outline with release 1.4's function (Vavau-DOA implementation plan, section
Two-lane derivative). Layout runs used eight threads unless a run says
otherwise, synthesis four.

R52: first synthesis at L = 2
-----------------------------

The derivative's copy (ECO 2's RTL with LANES = 2 and the lane-count
field) synthesised by the block's script at 678 ps. A scratch copy without
the field had given 42,961 cells a few minutes before; the figures below
are the derivative's.

.. list-table::
   :header-rows: 1

   * - figure
     - plan's estimate
     - R52
   * - cells
     - about 41,000
     - 42,885 (42,871 standard cells and 14 macros)
   * - registers
     -
     - 7,309
   * - standard-cell area
     -
     - 6,057 um2
   * - after the scan swap
     - about 6,300 um2
     - 6,590 um2
   * - estimate at 678 ps
     -
     - missed by 12 ps (the s_axis_det_tready output behind an estimated
       tree, as in R2)

The estimate scaled release 1.0's shares, which put too little in the
units that stay whole at L = 2 (input stage, decision, configuration, and
the scan's tracker and broadcast). The plan's figures were corrected to
R52's, and the outline was sized from them.

R53: release 1.2's power by unit and by macro
---------------------------------------------

Release 1.1's flow and ECO 1's stages rebuilt in a clean clone of
``a292e31`` on three threads (release 1.1's final DEF again ``621299168e164e21…``),
then ``signoff run signoff/vavau_doa_eco1.toml --only power``: 149.46 mW,
as R27 recorded, of which 98.80 mW in the macros. power/instances.tsv gave
every instance. Each macro draws its Liberty clock pin's internal power
every cycle (4.12 mW for a 256x64, 4.10 mW for a 64x28) plus the analysis
power of the specification (2.0 and 0.6 mW), so the macros follow their
count. The standard cells' 50.67 mW split by unit, an unnamed cell taking
the unit of the loads that it drives: clock tree 10.39, scan MACs 7.82,
rest of the scan 1.53, lanes 6.13 to 6.58 each, input stage 3.33, decision
1.69, configuration 0.34, other 0.23 mW. Cell area split the same way. The
derivative's goals were derived from these figures (plan, section Power
and cell-area goals): an estimate of 111.5 mW and 6,870 um2, goals of 115
mW and 7,080 um2.

R54: first pass of the derivative
---------------------------------

``make l2`` from the netlist in the frozen outline. The first placement
stopped: the spare step found no place for the islands of the hclk
region, whose registers stand in a strip 23.6 um wide and 70 um tall, since
its search for extra islands went east only. flow/spares.tcl then tried
points north and south of the region's centre after the eastward ones,
whose order stays, and the flow ran through.

.. list-table:: R54 by stage (setup at SS, hold at FF, ps)
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - cells
     - other
   * - placement, ideal clocks
     - -44.6
     - -302.6
     - -10.4
     - 44,781
     - 42 islands, SLVT 10.4%
   * - clock tree
     - +31.7
     - 0
     - +9.8
     - 46,317
     - SLVT 14.8%
   * - global route
     - +31.0
     - 0
     - +10.6
     - 46,889
     - no overflow
   * - final
     - +37.1
     - 0
     - +10.7
     - 46,892
     - 0 router violations

At placement the 20 failing endpoints lay in lane 0's metric pipeline (7)
and the decision's products (13). Lane 0's metric straddled both lane
channels: a full adder in lane 0's channel at x = 85 um drove three loads at
x = 122 um, 220 ps. The repair after the tree cleared them; the block's
lanes drift east the same way.

Density and global-route use by region (``make l2-regions``, regions found
from the placed macros; cell area without taps, fill and decap):

.. list-table::
   :header-rows: 1

   * - region
     - width
     - cells / free area at placement
     - cells and macros / region at placement
     - at global route
     - routing use M2 / M3 / M4 / M5 / M6 / M7 (%)
   * - west column
     - 50.20 um
     - 53.6%
     - 64.3%
     - 65.7%
     - 10.2 / 21.2 / 21.6 / 8.7 / 10.5 / 10.3
   * - lane 0
     - 51.52 um
     - 43.2%
     - 70.4%
     - 71.3%
     - 9.9 / 20.6 / 25.4 / 8.2 / 11.7 / 9.7
   * - lane 1
     - 51.52 um
     - 47.7%
     - 72.8%
     - 73.4%
     - 10.9 / 22.7 / 25.3 / 8.4 / 11.1 / 9.6
   * - east strip
     - 22.81 um
     - 48.6%
     - 48.6%
     - 49.1%
     - 8.4 / 19.1 / 16.5 / 8.0 / 8.2 / 8.3

Routing use is a share of each layer's tracks after the flow's
adjustments, from the global route's guides; the router's own figures,
which also take out the supply grid, are 13.7 / 22.2 / 23.5 / 10.3 / 12.4 /
10.0% over the core. The lane columns are the densest regions, as DR-26
foresaw, at 70 to 73% of cells and macros; the same report on release
1.1's placement gives 68 to 70% for its four lane columns. The east strip
is the sparsest, and no region is near overflow.

The paths that L = 2 makes new, on the routed layout (setup at SS / hold
at FF): four-bank read select +219.1 / +24.2 ps, bank read +347.5 / +171.3
ps, accumulators +80.4 / +25.6 ps, the single MAC's accumulator select
+48.2 / +80.5 ps. None needed a fix.

The routed stage swapped 64 clock cells and padded 3 endpoints under its
8 ps floor (a scan link of lane 0's metric at 5.4 ps and two AHB table
halves at 6.2 and 7.0 ps). Final: 46,892 cells, 6,988.2 um2, utilisation
67.45% without taps, SLVT 14.70%, 1,511 hold buffers (7% allows 3,282),
skew 8.1 / 13.9 ps at SS, insertion 229.0 ps, chains of 925 and 924 flops,
42 islands with 84 flops (12 hclk, 8 by the bridge's core half, 7 by the
decision), farthest cell 23.45 um. The flow takes 3 min 13 s.

R55: the block's layouts rebuilt, correlation
---------------------------------------------

The shared scripts changed for the derivative's geometry (flow/plan.tcl,
flow/spares.tcl, scripts/check_floorplan.tcl, scripts/checks.mk). Release
1.1, the grade and the spare base were built before the change and again
after it:

.. list-table::
   :header-rows: 1

   * - layout
     - recorded final DEF (SHA-256)
     - before
     - after
   * - release 1.1
     - 621299168e164e21…
     - equal
     - equal
   * - grade 1600
     - 139502f08c2eea5c…
     - equal
     - equal
   * - spare base
     - 63717b507c2a1f31…
     - equal
     - equal

The floorplan check read SPARE_CELLS as a lone backslash, since it did not
join continued lines of the settings, so it had never compared the island
mix, on the spare base either. It now joins them, both layouts pass, and a
DEF with one spare NAND2 removed fails ("island 05 lacks nand2").

The derivative's flow, run twice more, gave the same final DEF
(``dc1550faa6f24308…``). ``signoff run --only slack,clocks,electrical`` on it
read setup +44.6 ps at SS and hold +9.2 ps at FF, against the flow's +37.1
and +10.7. Per endpoint at FF (``make l2-hold-correlation``), sign-off less
the global-route estimate: mean -0.4 ps, 0.1% quantile -9.5 ps, least
-15.8 ps over the 8,544 endpoints under 30 ps; sign-off less the final
extraction: least -6.5 ps. Every endpoint that the estimate put under 15
ps ended at +11.1 ps or more, so the repair's 11 ps margin stands, and the
routed floor of 8 ps lies above the final stage's largest difference.

R56: CI with the derivative
---------------------------

``.ci/run`` on a clean clone beside the locked files, with an empty HOME
and an empty build folder, at the lowest priority. The derivative's chain
(its bench and lane-count tests, its flow to GDS on six threads, the early
check on its placed DEF, its floorplan check with three faults, route gate
and equivalence) starts once release 1.1's flow has ended and runs beside
the block's chain.

The first attempt, on ``04dd426``, stopped in the derivative's floorplan:
the flow's own make inherited the parallel make of the two chains and ran
its stage rules side by side ("No rule to make target ...
2_1_floorplan.sdc"). The flow's make now runs with one job (``e4894fa``).

The second attempt, on ``e4894fa``, passed in 1,489 s (24 min 49 s). The
derivative's final DEF on six threads is byte for byte the one of eight
threads (``dc1550faa6f24308…``), so its flow does not depend on the thread
count. The previous CI, without the derivative, took 29 min 31 s beside a
sign-off run (R50).

R57: the bench at L = 2
-----------------------

Every run of ECO 2's bench simulated on the derivative's RTL, first with
ECO 2's bench unchanged and then with the derivative's bench patch
(plan, section Bench at L = 2). Unchanged, 10 of the 12 runs of the design
file failed, all on the bench's L = 4 numbers: the latency bound of 1,100
(results came 2,124 cycles after the last beat), the interval bound of 544,
and the full-word reads of CORE_RESET, which returned 0x21. With only those
constants changed, workload, limits and paced ran out of their drain
limits, backpressure took 4 beats in the second half of its 6,000-cycle
stall, since the block fills more slowly, and separation_sweep hit its 400
us watchdog (it takes 500 us at L = 2, 278 us at L = 4). No run showed a
fault of the RTL at L = 2.

The bench did not come before the layout, as the plan asked: the bench's
work and the first layout (R54) ran side by side, and the whole bench
first passed at L = 2 (the sign-off's bench at 05:58) three minutes after
the first layout had been routed (05:55). Since no run found a fault of the
RTL, the layout's netlist needed no change.

With the patch all 22 runs pass in the simulator and in the sign-off's
bench; backpressure, run_toggle and limits also with seeds 2 to 5.
``signoff run signoff/vavau_doa_l2.toml --only
lock,design,bench,coverage,mutants`` (4 threads, 14 min 52 s): lock,
design, bench (16 of 16), coverage (100% of lines and branches by the
design's own bench) and mutants (27 of 30 caught, 90%) passed. The
figures: 1,034 cycles a detection, a longest latency of 2,124 cycles, and
1,088 cycles with the paced source.

The three survivors, each analysed (plan, section Mutants):

* survivor 11, u_decision.step[2] stuck at 1, is equivalent at L = 2; an
  induction proof on a copy of the decision's control (load, busy, the
  result's valid and lane_release equal at every cycle) closed at depth 7;
* survivor 30, bit 2 of weight[7:0] x D stuck at 0 in lane 0's metric, is
  equivalent: only bit 7 of the product's low byte reaches the metric. A
  proof of the sum passes for bits 0 to 6 and fails for bits 7 and 8, and
  the mutant applied to all 310,464 pair metrics of the nine cases changed
  none. The sign-off's own proof of it reached only 8 time frames;
* survivor 17, the lost reset of the core half's table-request
  synchroniser (the sign-off names the shared reset net after the status
  request), is release 1.1's survivor 16, unobservable while both resets
  are held at least four hclk cycles. It passed all 22 runs.

The lane-count runs (``make l2-bench-faults``, 9.6 s) pass on the
derivative's RTL and fail on ECO 2's RTL and on the three planted faults,
but for lane_count_ahb_reset on the fault that loses the field in a core
reset, since that run never resets the core.

R58: hand-off views
-------------------

``make l2-handoff`` (four threads, 3 min 2 s) built the GDS, the abstract,
the netlist, the SDC of both modes and, one corner a session, the SPEF and
Liberty at SS and FF; checked each; and tried them. The abstract is 180.36
x 125.28 um with west 163, east 162 and north 111 pins and VDD and VSS on
M9; ``make l2-check-lef`` holds it to the die and fails one site wider
(``make l2-check-lef-fails``). The abstract trial routed 436 of 436 stubs
with no violation. Model against flat timing, port by port: at SS the worst
difference is 10.63 ps (hold of ahb_haddr[11]), at FF 5.94 ps (hold of
ahb_haddr[11]), within the trial's 12 ps. Both trials fail on their spoiled
views (a pin moved 20 nm inside the west edge; m_axis_res_tvalid's arcs
10% slower at SS).

R59: sign-off of the derivative's layout
----------------------------------------

``signoff run signoff/vavau_doa_l2.toml -j 8`` on the R54 layout, 20 min
34 s. 28 checks passed, 4 were not applicable (frozen, antenna, rebuilt,
levels), and two failed:

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   FAIL  faults       1 of 2 items passed, 56 s
           fail l2_abstract_widened: the command exited with 2 and did not print 'FAULT outline'
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for vavau_doa_l2: run once with --record, and commit it

The abstract check wrote its findings to a log and printed them only when
it passed; ``make l2-check-lef`` now prints them either way. The record
needs the derivative's first ``--record`` run (R60).

.. list-table:: R59 figures
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, func SS / TT / FF
     - +44.6 / +133.0 / +179.7 ps
   * - hold WNS, func and shift, SS / TT / FF
     - +26.5 / +15.5 / +9.2 ps
   * - setup WNS, shift SS
     - +4,745.0 ps
   * - power at TT on the workload
     - 110.86 mW: macros 79.85, sequential 15.40, combinational 8.52, clock
       7.09, leakage 1.92 mW
   * - static drop
     - 1.93% (13.5 mV)
   * - cell area, placed cells
     - 6,988.2 um2, 46,892
   * - die, aspect
     - 22,595.5 um2, 1.440
   * - router violations, DRC
     - 0, 0
   * - clock skew, latency (sign-off's own figures)
     - 27.7 ps over every sink, 219.9 ps

The power estimate of R53 (111.5 mW: macros 80.0, clock 7.0) lay 0.6%
above the measured figure.

R60: make signoff with --record, six configurations
---------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` on commit ``a10f9fc``
in the working checkout, whose build folder held release 1.1's, the
grade's, the spare base's and the derivative's layouts; ECO 1's and ECO
2's stages were built by the run (ECO 1, the grade, the spare base and the
derivative two at a time on seven threads each). rc 0 in 9,394 s (2 h 36
min 34 s).

.. list-table:: R60 by configuration
   :header-rows: 1

   * - configuration
     - result
     - own checks after it
   * - release 1.1
     - SIGNOFF PASS, 29 passed, goals 8 of 8, faults 11 of 11, lock 3 of 3
     - passed
   * - ECO 1
     - SIGNOFF PASS, 30 passed, goals 12 of 12, faults 1 of 1
     - passed
   * - speed grade 1600
     - SIGNOFF PASS, 29 passed, goals 7 of 7, faults 1 of 1
     - passed; the strap count rejected the shifted macro
   * - spare base
     - SIGNOFF PASS, 29 passed, goals 7 of 7, faults 2 of 2
     - passed; the reach check rejected the layout with an island removed
       (43.36 um), the strap count the shifted macro
   * - ECO 2
     - SIGNOFF PASS, 30 passed, goals 12 of 12, faults 1 of 1
     - passed
   * - two-lane derivative
     - SIGNOFF PASS, 29 passed, goals 8 of 8, faults 2 of 2, lock 3 of 3
     - passed; the reach check rejected the layout with an island removed
       (50.33 um), the strap count the shifted macro

runs/signoff.csv kept the five earlier configurations' rows byte for byte
and gained the derivative's 19 figures, which equal R59's. ECO 2 was
recorded on the release commit this time, which release 1.4's record run
had left open. The derivative's abstract fault read the hand-off netlist,
which this build folder held from R58; ``make signoff`` now copies it with
the abstract (``bdbf7b4``), since a clean build without the views lacked
it.

Not run in this record: the release run at the release bars on a fresh
clone (``make signoff SIGNOFF_FLAGS=--release``), which rebuilds every
layout from an empty build folder and builds and tries every layout's
views. At about 2 h 40 min it is left for a session of its own.

R61: release 1.5
----------------

A fresh clone of commit ``d29afbf`` beside the locked files, with an empty
build folder: ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8``, rc 0 in
3 h 1 min 41 s (10,901 s, the wall time that ``/usr/bin/time`` wrote around
the run). ``d29afbf`` holds the code of ``bdbf7b4`` and R60's records. The
run rebuilt all six layouts from their inputs (release 1.1 alone, then ECO
1, the grade, the spare base and the derivative two at a time on seven
threads each, then ECO 2), built and tried every layout's hand-off views,
and signed off each configuration at the release bars, followed by its own
checks. The excerpt is ``runs/r61_release_signoff.txt``.

.. list-table:: R61 by configuration
   :header-rows: 1

   * - configuration
     - sign-off
     - lock, goals, faults, record
     - own checks after it
   * - release 1.1
     - SIGNOFF PASS, 30 passed
     - lock 3 of 3, goals 8 of 8, faults 13 of 13, record 21 of 21
     - passed
   * - ECO 1
     - SIGNOFF PASS, 31 passed
     - lock 2 of 2, frozen 7 of 7, goals 12 of 12, faults 3 of 3, record 21
       of 21
     - passed
   * - speed grade 1600
     - SIGNOFF PASS, 30 passed
     - lock 3 of 3, goals 7 of 7, faults 3 of 3, record 21 of 21
     - passed; the strap count rejected the shifted macro
   * - spare base
     - SIGNOFF PASS, 30 passed
     - lock 3 of 3, goals 7 of 7, faults 4 of 4, record 21 of 21
     - passed; the reach check rejected the layout with an island removed
       (43.36 um), the strap count the shifted macro
   * - ECO 2
     - SIGNOFF PASS, 31 passed
     - lock 3 of 3, frozen 9 of 9, goals 12 of 12, faults 3 of 3, record 21
       of 21
     - passed
   * - two-lane derivative
     - SIGNOFF PASS, 30 passed
     - lock 3 of 3, goals 8 of 8, faults 4 of 4, record 21 of 21
     - passed; the reach check rejected the layout with an island removed
       (50.33 um), the strap count the shifted macro

At the release bars each configuration passed one check more than in R60,
and its faults add the trials of the hand-off views: for the derivative, a
scaled arc in the SS model and a moved pin in the abstract trial, beside
R60's widened abstract and removed island. Every record check found each
figure equal to its row in runs/signoff.csv, which the run does not write.

The six final DEFs are byte for byte those of the working build folder
that R60 signed off (SHA-256, first 16 digits): release 1.1
``621299168e164e21``, ECO 1 ``3deccbbed05c2fd1``, grade ``139502f08c2eea5c``,
spare base ``63717b507c2a1f31``, ECO 2 ``1c6edef82f735fb2``, derivative
``dc1550faa6f24308``.

The derivative's views, rebuilt and tried in this run: the abstract trial
routed 436 of 436 stubs with 0 violations on its 180.360 x 125.280 um
outline; the model trials passed at SS and FF, every port within 12 ps of
flat timing, the worst again ahb_haddr[11] hold at SS, model less flat
-10.63 ps, as in R58. Both spoiled views failed their trials.

The run took 25 min longer than R60, which found four layouts built and
built no views; it fits a session with room for CI and the records.

R62: CI on the release's records
---------------------------------

``.ci/run`` on a clean clone of commit ``7745f3a`` (R61's records on the
released code), with an empty HOME, at the lowest priority, eight threads
for the block and six for the derivative: rc 0 in 1,659 s (27 min 39 s).
The route gates read, from the flow's final report, worst setup and hold:
release 1.1 +25.8 and +11.0 ps, the derivative +37.1 and +10.7 ps, the
spare base +22.4 and +8.2 ps, the same as in R61's build.
