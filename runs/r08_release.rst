R16 and R17: the recorded sign-off and release 1.0
===================================================

R16 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` on a fresh clone
of commit ``54d3189`` with an empty build folder: synthesis, the flow to GDS
with the routed skew repair, the whole sign-off, which wrote
runs/signoff.csv, and the own target checks. It took 24 min 52 s on this
machine and ended with ``make`` exit code 0. The clone stood outside the
project's own folder, so the lock check had nothing to compare (N/A); the
lock check of the same configuration passes in the working copy.

R17 is release 1.0: ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8``,
then ``make handoff handoff-trial handoff-trial-fails``, on a fresh clone of
the release commit (tagged ``v1.0``) with an empty build folder. Its lines
are in the section Release run below.

The flow is deterministic: R16 rebuilt R15's layout exactly (79,938 cells,
the same 36 threshold swaps of the routed repair, the same slack in every
group of the final report).

Summary lines of R16
--------------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 329 s
   PASS  clocks       16 of 16 items passed, 809 s
   PASS  ir           2 of 2 items passed, 922 s
   PASS  gatesim      24 of 24 items passed, 1045 s
   PASS  drc          3 of 3 items passed, 1122 s
   PASS  mutants      2 of 2 items passed, 1166 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 77 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vavau_doa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

and of the own checks that follow it:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains shifted and checked
   RESET CHECK PASS: no unknown control output after reset, 1 result and one read checked
   PASS utilisation: 65.83%, target 66% within one point
   PASS clock_skew: clk_core at slow, late arrivals spread 9.6 ps, ... target at most 30.0 ps
   PASS clock_skew: clk_core at slow, early arrivals spread 15.1 ps, ...
   PASS clock_insertion: clk_core at slow, 246.5 ps to its latest sink, target at most 339.0 ps
   PASS clock_skew: clk_core at fast, late arrivals spread 15.8 ps, ...
   PASS clock_skew: clk_core at fast, early arrivals spread 16.1 ps, ...
   PASS slvt_share: 11290 of 79938 standard cells are SLVT, 14.12%, target at most 25%
   PASS chain_balance: 8 chains of 1364 1364 1364 1364 1364 1364 1363 1363 flops, longest minus shortest 1
   check_route: all checks passed

Slack by mode, corner and path group
------------------------------------

The sign-off's worst slack of each mode and corner (ps; TNS is 0 and no
endpoint fails in any of them):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +28.9
     - +123.1
     - +172.7
     - +40.0
     - +26.2
     - +16.1
   * - shift
     - +4,762
     - +4,838
     - +4,878
     - +40.0
     - +26.2
     - +16.1

By path group, from the flow's final report on its own extraction with the
constraints' derates (ps, WNS; TNS 0 in every row):

.. list-table::
   :header-rows: 1

   * - mode, group
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - func, clk_core
     - +25.8
     - +28.7
     - +173.1
     - +7.3
   * - func, scan_accumulator
     - +75.4
     - +47.1
     - +324.2
     - +19.8
   * - func, lane_running_best
     - +59.0
     - +49.2
     - +313.4
     - +20.0
   * - func, hclk
     - +868.0
     - +42.4
     - +1,055.5
     - +17.1
   * - func, path delay (bounded crossings)
     - +231.5
     - -
     - +427.4
     - -
   * - shift, clk_core
     - +4,762.3
     - +41.0
     - +4,877.8
     - +17.4
   * - shift, hclk
     - +4,806.6
     - +42.4
     - +4,879.5
     - +17.1

The flow's clk_core hold at FF (+7.3 ps) is below the sign-off's (+16.1
ps), whose extraction differs; the sign-off's is the signed-off figure.

Against R8
----------

.. list-table::
   :header-rows: 1

   * - figure
     - R8
     - R16, R17
   * - sign-off
     - SIGNOFF PASS, own clock skew check open
     - SIGNOFF PASS, every own check passing, nothing pending
   * - setup slack at SS / FF (sign-off)
     - +31.4 / +170.2 ps
     - +28.9 / +172.7 ps
   * - hold slack at SS / FF (sign-off)
     - +31.5 / +12.4 ps
     - +40.0 / +16.1 ps
   * - clk_core skew at SS, late / early (own check, routed)
     - 28.5 / 26.2 ps
     - 9.6 / 15.1 ps
   * - clk_core skew at FF, late / early
     - 19.9 / 18.1 ps
     - 15.8 / 16.1 ps
   * - clk_core insertion at SS / FF
     - 257.9 / 157.2 ps
     - 246.5 / 154.3 ps
   * - clock buffers, clock power at SS (own check)
     - 609, 7.62 mW
     - 614, 8.69 mW
   * - placed standard cells, hold buffers
     - 79,726, 11,167
     - 79,938, 11,287
   * - SLVT share
     - 12.2%
     - 14.1%
   * - utilisation, floorplan and final
     - 65.8%, 70.3%
     - 65.8%, 70.5%
   * - static drop VDD / VSS
     - 2.51% / -
     - 2.50% (17.5 mV) / 1.85% (12.9 mV)
   * - power at TT, workload
     - 149.5 mW
     - 150.9 mW
   * - wire length
     - 388,767 um
     - 387,722 um
   * - mutants caught
     - 28 of 30, 20 of 20 in control logic
     - 28 of 30, 20 of 20 in control logic
   * - faults of the own checks
     - none registered
     - 8 of 8 (10 of 10 at the release)

Mutants
-------

Two mutants of the draw survive, as in R8, and both stay listed.

* Survivor 16: the reset of stage_1 of u_config.u_core.u_table_request,
  the core half's synchroniser of the table request toggle, is lost. Tests
  tried (bench run core_reset): a core reset pulse of the minimum 10 ns
  placed at eight offsets from 0.15 to 1.55 ns ahead of the hclk edge at
  which a PAIR_HIGH write toggles the request, so that the toggle is in
  hclk or in either synchroniser stage when the core half enters reset,
  each followed by a table write in the first hclk cycle after
  CORE_IN_RESET falls (8 of 8 landed there), and detections on the tables
  afterwards; and (bench run ahb_reset) a lone AHB reset with RUN set and a
  pair write in its first cycle after. Why no port shows it: the hclk half
  resets the request toggle itself within three hclk edges of the reset
  pin falling, and both resets are held at least 10 ns (four hclk cycles),
  so stage_1 samples 0 for several cycles before the core half leaves
  reset, whether or not it is reset itself. Only a reset shorter than an
  hclk period, which the interface specification forbids, could show it.
* Survivor 19: the test enable of lane 2's clock gate is inverted, so that
  the gate is always open in functional mode and follows its enable while
  scan_en is high. Tests tried: the whole bench with scan_en at 0, and
  (bench run first_after_reset) 200 cycles of scan_en high with the lanes
  idle, followed by both resets and a full detection. Why no port shows
  it: every register behind a lane gate either holds its value while the
  lane is idle or takes data that is read only after a cycle in which the
  gate is open anyway, so an open gate changes power alone. The bench may
  not reach inside the design, so no assertion on the gated clock stands
  in for a port.

Faults
------

Each own check failed once on its bad input in the sign-off's faults check
of R16 (8 of 8): floorplan_turned_banks (FAIL orientation), chain_cut (FAIL
chain_balance), scan_netlist_cut (SCAN SHIFT FAIL), fill_entry_unreset
(RESET CHECK FAIL), floorplan_half_rows (FAIL utilisation), layout_all_slvt
(FAIL slvt_share), clock_leaf_slowed (FAIL clock_skew) and
route_net_unrouted (FAIL unrouted). The two hand-off faults,
abstract_pin_moved and model_arc_scaled, run only at a release.

Release run
-----------

R17 ran on a fresh clone of the release commit ``b2446c0`` (tagged
``v1.0``) with an empty build folder: ``make signoff
SIGNOFF_FLAGS=--release NUM_CORES=8`` (23 min 42 s, exit code 0), then
``make handoff handoff-trial handoff-trial-fails NUM_CORES=8`` (1 min 59 s
after the views that the sign-off had built, exit code 0). The layout is
R16's, bit for bit in the picture, and every figure of the sign-off equals
R16's record.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 153 s
   PASS  clocks       16 of 16 items passed, 729 s
   PASS  drc          3 of 3 items passed, 980 s
   PASS  ir           2 of 2 items passed, 1010 s
   PASS  mutants      2 of 2 items passed, 1046 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 93 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vavau_doa: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks after it passed as in R16 (scan shift, reset, utilisation
65.83%, clock skew and insertion at SS and FF, SLVT 14.12%, chain balance,
route gate).

Views built (build/handoff): vavau_doa.gds (91.4 MB), vavau_doa.lef (80
kB), vavau_doa.v (9.6 MB), vavau_doa_ss.lib and vavau_doa_ff.lib (1.1 MB
each, 436 of 436 ports, 874 timing groups), vavau_doa_ss.spef and
vavau_doa_ff.spef (73.1 MB each, 86,967 nets read back), vavau_doa.sdc and
vavau_doa_shift.sdc. The abstract: 203.31 x 140.40 um, 163 pins west, 162
east, 111 north, VDD and VSS on M9.

Views tried: the abstract in an empty top, 436 of 436 pins on their edges
and layers and 436 stubs routed with 0 violations; the models against flat
timing, every port within the 12 ps tolerance, worst differences (model
less flat) by interface:

.. code-block:: text

   interface ports  SS setup               SS hold                 FF setup                FF hold
   stream     163   -1.53 s_axis_det_tlast +1.13 s_axis_det_tuser  -1.02 s_axis_det_tuser  +1.20 s_axis_det_tuser
   result     162   +0.45 m_axis_res_tdata -8.31 m_axis_res_tready -0.45 m_axis_res_tdata  -0.29 m_axis_res_tuser
   ahb         90   -5.15 ahb_hwdata[6]    -5.21 ahb_hready        -4.57 ahb_hwdata[31]    +4.03 ahb_hwdata[23]
   scan        17   -1.44 scan_in[7]       +1.43 scan_in[7]        -2.28 scan_in[0]        +2.16 scan_in[7]
   resets       2   -0.14 rst_core_n       -9.51 ahb_hresetn       -0.09 rst_core_n        -3.56 ahb_hresetn

Two ports have no timed path in the functional mode, in the flat timing and
in the models alike: scan_en, which the mode holds at 0, and ahb_htrans[0],
which the slave does not read. Both trials failed on their spoiled inputs
(s_axis_det_tvalid 20 nm inside the edge; m_axis_res_tvalid's arcs 10%
slower, 44.8 ps of setup and 37.5 ps of hold off flat timing), in
``make handoff-trial-fails`` and as the release faults of the sign-off.

CI (.ci/run with an empty HOME and six threads) passed on a fresh clone of
the release commit in 9 min 39 s.

Reproduction
------------

R18 repeated R17 in a later session (15 cores, 47 GB, no other job beside
it) on a fresh clone of commit ``dd7fef6``, which changes only documents after the release commit:
``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` (42 min 49 s, exit
code 0), then ``make handoff handoff-trial handoff-trial-fails
NUM_CORES=8`` (3 min 38 s, exit code 0). The sign-off command was version
1.6d, as for R17.

.. code-block:: text

   PASS  faults       10 of 10 items passed, 144 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS vavau_doa: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every recorded figure matched R16's record (setup slack 0.028882 ns, hold
slack 0.016086 ns, 3.8772e5 um of wire, 150.87 mW), every own check passed
with R17's figures, and both trials gave R17's worst differences by
interface to the hundredth of a picosecond, and failed on their spoiled
views as in R17. Each check of the report took longer than in R17 (slack
309 s against 153 s, drc 1,842 s against 980 s) on the same inputs; the
cause of the slower wall time was not looked into.
