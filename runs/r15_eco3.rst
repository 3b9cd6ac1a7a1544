R63 onwards: ECO 3, the stream ports in a core reset
=====================================================

The runs that lay out and judge ECO 3 on grade 1475, grade 1600 and the
two-lane derivative (Vavau-DOA implementation plan, section ECO 3). Layout
runs used four threads, checks four, equivalence four.

R63: the ports gated from the reset tree
----------------------------------------

The first RTL patch kept every register on the synchroniser's output and
gated both ports instead, s_axis_det_tready and m_axis_res_tvalid as the
AND of their registers and core_rst_n, so that they fall on the second
edge. The stage put the AND between each register's inverter and its
output buffer and took core_rst_n from the nearest net of the reset tree.
Every layout missed setup at SS on the two port paths:

.. list-table::
   :header-rows: 1

   * - layout
     - setup at SS, clk_core
     - failing endpoints
   * - grade 1475
     - -30.1 ps
     - 2
   * - grade 1600
     - -112.5 ps
     - 2
   * - derivative
     - -21.5 ps
     - 1

On grade 1600 the reset reached its nearest leaf through three buffers and
an inverter of the tree, 286 ps after the synchroniser's clock pin::

  u_config.u_core_reset.stage_2$_DFF_P_/QN  334.39
  rebuffer5671/Y (BUFx3)                    381.72
  rebuffer5085/Y (BUFx2)                    437.63
  rebuffer6133/Y (BUFx3)                    492.92
  rebuffer2237/Y (INVx8)                    534.73
  spare_36_ao22_0/Y (AO22x1)                604.73
  output700/Y (BUFx2)                       640.04
  s_axis_det_tready (out)                   641.48   required 528.99

R64: the ports gated from the synchroniser's flop
-------------------------------------------------

The tap moved to the synchroniser's QN, with a NOR of the register's QN
and the reset by the register and a BUFx4 repeater for each 60 um of the
way. m_axis_res_tvalid, 139 to 154 um from the flop on the east edge,
still missed at SS: -38.4 ps on grade 1475 and -28.7 ps on grade 1600.
Three more placements of the repeaters on grade 1600 (scratch databases,
extracted and timed alone) did no better: one every 45 um with the first
by the flop, -71.7 ps; one every 55 um, -34.8 ps; none, -29.1 ps, with the
flop's QN at 40.6 fF slowing the whole tree to a WNS of -31.7 ps. The
flop's clock arrives 36 ps after the mean of the port registers', which
the sign-off's clock check would also have held against it as a port
register. The gated ports were dropped for a third flop that delays the
core's reset behind the port registers' (plan, section ECO 3).

A first layout of that mend on grade 1600 added an AO22 to each port
register's D path. s_axis_det_tready's D path runs from s_axis_det_tlast,
with its 300 ps input budget, and missed by 18.4 ps::

  s_axis_det_tlast (in)              558.53
  _095219_/Y (AO331x1)               744.11
  remap6197/Y (NAND2x1)              765.69
  spare_45_ao22_0/Y (AO22x1)         808.56
  u_input.s_axis_det_tready/D        809.23   required 790.82

The clear therefore goes through each register's scan mux, which leaves
the D paths as they were.

R65: ECO 3 on the three layouts
-------------------------------

The final stage (eco/eco3/connect.tcl) on each routed database, then each
layout's final stage. Both stream port registers take their clear through
the scan mux. The changed nets routed with no router violation and no
overflow on each layout, and the flow's final report by layout:

.. list-table::
   :header-rows: 1

   * - layout
     - cells
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - shift setup SS
   * - grade 1475
     - 8 new, 1,236 fill cells replaced
     - +25.8
     - +33.3
     - +181.1
     - +11.0
     - +4,738.6
   * - grade 1600
     - 8 spares
     - +22.4
     - +30.0
     - +154.9
     - +8.2
     - +4,740.1
   * - derivative
     - 8 spares
     - +37.2
     - +26.3
     - +178.8
     - +12.3
     - +4,745.8

On grade 1600 the worst setup path is the same before and after the
change, g_lane[1]'s diff_im_3[15], at +22.44 ps in both databases
extracted and timed alone, and the paths of the change have at least
+258 ps of setup at SS and +38 ps of hold at FF. The derivative's figures
are within 0.1 ps of R59's report. A second build gave the same three
final DEFs.

What failed on the way, and its fix:

* The own chain trace stopped at the new AND before each port register's
  SI (chain_balance: chains of 218 and 1,180 flops on grade 1475), and the
  floorplan check found two scan enables not reached from scan_en. Both
  traces now pass a gate whose output follows the chain link, or scan_en,
  while scan_en is 1; scan_en's own nets are found through its buffers and
  pairs of inverters.
* The derivative's layout proved straight from its RTL with ECO 3 ended
  with exit 2, "no relation between the registers was found", since the
  new flop is a spare. The check is now two proofs through the reference,
  as ECO 2's; both end with exit 0. Grade 1475 (its new flop under the
  register's name) and grade 1600 (through its reference with both ECO 2's
  and ECO 3's spares renamed) end with exit 0.

Own checks (make eco-checks, eco2-checks and l2-checks, with the route and
floorplan checks) passed on all three layouts: chains of 1,366 and 1,367
flops on grade 1475, 1,379 and 1,380 on grade 1600, the scan shift
simulation through every chain, the four-state reset simulation, clock
skew, SLVT share and the loop groups.

R66: CI on the first commit of ECO 3
------------------------------------

``.ci/run`` on a clean clone of ``847c6d5`` with an empty HOME and an empty
build folder passed (exit 0) in 63 min 42 s, at nice 10 beside a sign-off
run and the start of a release run on the same machine. It rebuilt grade
1475, the spare base, grade 1600 and the derivative to the final DEFs of
R65, the derivative on six threads, and ``make eco3-bench-faults`` gave
the table below. The C++ compiles of the larger benches (the derivative's,
23 MB for the bench module) took about 25 minutes each there.

.. list-table::
   :header-rows: 1

   * - configuration
     - with ECO 3
     - without it
   * - grade 1475
     - passes, 0 of 16 phases failed
     - fails at the checker (24 handshakes with rst_n low), 0 port faults
   * - grade 1600
     - passes
     - fails at the checker, 0 port faults
   * - derivative
     - passes
     - fails at the checker, 0 port faults

R67: first release run, stopped at grade 1475's views
-----------------------------------------------------

``make signoff SIGNOFF_FLAGS="--release --record"`` on a fresh clone of
``a2fe3c9`` stopped before any sign-off: the check of grade 1475's SS
parasitics for its hand-off views failed::

  handoff: FAULT driver eco3_m_axis_res_tvalid_enable/Y has no parasitics
  handoff: FAULT driver u_decision.m_axis_res_tvalid$_DFFE_PP_/SE has no parasitics
  handoff: check of vavau_doa_ss failed with 10 faults

On grade 1475 the connect stage had named each new OR, AND and repeater
after its output net, and the netlist written for the views then held an
instance and a net of one name, on which the parasitics did not bind. The
new cells now end in _or, _and and _repeater_N (``7895692``). Grade
1475's layout rebuilt with the same timing (+25.8 ps at SS, +11.0 ps hold
at FF), and its views were built and tried (``make eco-handoff``). Grade
1600 and the derivative use spares under their own names and did not
change.

R68: release run of release 1.6
-------------------------------

``make signoff`` on a fresh clone of ``7895692`` beside the locked files,
with an empty build folder, eight threads. The first invocation, with
``SIGNOFF_FLAGS="--release --record"``, built all six layouts and every
layout's hand-off views and trials from the empty folder in 43 minutes,
and then each sign-off refused the flags::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The second invocation, ``SIGNOFF_FLAGS=--release`` in the same folder,
found every layout and view built and ran the sign-offs and own checks.
Release 1.1 and grade 1475 passed at the release bars, each with every own
check; each took about 25 and 47 minutes, grade 1475's gate-level
simulations alone 42 minutes. To finish within the session, the grade's
run was stopped and the runs of grade 1600 and of the derivative were
started beside each other on six threads each, with their own checks run
on the same build; the spare base and release 1.3's grade were left out.
The six final DEFs:

.. list-table::
   :header-rows: 1

   * - layout
     - final DEF (first 16 hex digits of its SHA-256)
     - against R61
   * - release 1.1
     - 621299168e164e21
     - the same
   * - grade 1475 (ECO 1 and ECO 3)
     - da1c4f38df557afc
     - ECO 3
   * - release 1.3's grade
     - 139502f08c2eea5c
     - the same
   * - spare base
     - 63717b507c2a1f31
     - the same
   * - grade 1600 (ECO 2 and ECO 3)
     - 679ac9a128a34c5c
     - ECO 3
   * - derivative
     - 3d61e22d87bac608
     - ECO 3

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - notes
   * - release 1.1
     - SIGNOFF PASS, 30 passed
     - goals 8 of 8, faults 13 of 13, record 21 of 21; own checks passed
   * - grade 1475
     - SIGNOFF PASS, 31 passed
     - frozen 7 of 7 (144 cells added, 0 moved, 237 nets rerouted), goals
       12 of 12, faults 3 of 3, record 21 of 21, mutants 28 of 30 and 20
       of 20; setup +30.5 ps at SS, hold +9.9 ps at FF, 149.46 mW; own
       checks passed
   * - grade 1600
     - stopped before it ended (signed off in R69): 24 checks passed, none failed (lock, placement, grid, size, structure, design, frozen, lvs, parasitics, electrical, slack, corners, crossings, equiv, exceptions, clocks, constrained, sdc, macros, power, coverage, routing, bench, ir)
     - own checks passed
   * - derivative
     - stopped before it ended (signed off in R69): 18 checks passed, none failed (lock, placement, grid, size, structure, design, parasitics, electrical, slack, corners, lvs, equiv, constrained, exceptions, clocks, sdc, routing, crossings)
     - own checks passed

R69: release sign-off of the remaining configurations
-----------------------------------------------------

The clone of R68 was moved on to ``1d7e26f``, whose code is
``7895692``'s (it adds only records, documents and pictures), and in the
same build folder ``signoff run --release`` ran on grade 1600 with ECO 2
and ECO 3, the derivative, release 1.3's grade and the spare base, one
at a time on twelve jobs, each followed by its own checks as ``make
signoff`` runs them (``make eco2-checks eco2-check-route eco2-check-lef
eco2-check-floorplan`` and the others' equivalents, planted floorplan
faults included). The final DEFs were R68's: R65's for the two with ECO
3 (``679ac9a128a34c5c`` and ``3d61e22d87bac608``) and R61's for the
bases (``139502f08c2eea5c`` and ``63717b507c2a1f31``); every hand-off
view was R68's. The record compared with was R60's. With R68, every
configuration of the tree is signed off at the release bars on the code
of ``7895692``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - notes
   * - grade 1600 (ECO 2 and ECO 3)
     - SIGNOFF PASS, 31 passed, in 1 h 5 min
     - frozen 9 of 9 (0 cells added, removed, moved or resized; 62 nets
       rerouted), goals 12 of 12, faults 3 of 3, record 21 of 21, mutants
       28 of 30 and 20 of 20; setup +25.2 ps at SS and +155.5 ps at FF,
       hold +4.9 ps at FF and +30.0 ps at SS (both on the input path
       s_axis_det_tuser[9] to u_input.boundary_tag[9]), shift setup
       +4.74 ns; 162.23 mW, 11,021.2 um2, IR drop 2.68%; own checks passed
   * - derivative
     - SIGNOFF PASS, 30 passed, in 1 h 42 min
     - goals 8 of 8, faults 4 of 4, record 21 of 21, mutants 27 of 30 and
       20 of 20; setup +43.9 ps at SS and +178.9 ps at FF (both ending at
       u_input.s_axis_det_tready), hold +9.2 ps at FF and +26.5 ps at SS,
       shift setup +4.75 ns; 110.86 mW, 6,988.2 um2, IR drop 1.93%; 1,034
       cycles a detection, 2,124 of latency; own checks passed, their two
       planted faults rejected
   * - release 1.3's grade
     - SIGNOFF PASS, 30 passed, in 20 min
     - goals 7 of 7, faults 3 of 3, record 21 of 21, mutants 28 of 30;
       setup +22.8 ps at SS, hold +5.6 ps at FF, 161.22 mW, 10,912.9 um2;
       own checks passed
   * - spare base
     - SIGNOFF PASS, 30 passed, in 21 min
     - goals 7 of 7, faults 4 of 4, record 21 of 21, mutants 28 of 30;
       setup +25.2 ps at SS, hold +4.8 ps at FF, 162.23 mW, 11,021.2 um2;
       own checks passed

Most of each run was the testbench's C++ compiles: in the derivative's
run, three compiles of the bench module ran side by side for more than
half an hour each, with the machine's load near 3. Excerpt: ``r69_release_signoff.txt``.

R70: the record of the three changed layouts
--------------------------------------------

``signoff run --record`` in the working build on grade 1475, grade 1600
and the derivative, limited with ``--only`` to the checks that give the
size, timing and wiring figures (placement, size, design, slack,
constrained, exceptions, routing), beside R69 on three jobs. It wrote 12
figures for each into ``runs/signoff.csv``; 16 of the 36 changed, all by
less than 1% of their R60 values:

.. list-table::
   :header-rows: 1

   * - figure
     - grade 1475
     - grade 1600
     - derivative
   * - synthesised cells
     - 66,929 to 66,627
     - 68,529 to 68,079
     - 42,871 to 42,569
   * - setup at SS (ns)
     - 0.030455, the same
     - 0.025191, the same
     - 0.044601 to 0.043878
   * - hold (ns)
     - 0.009892 to 0.009851
     - 0.00512 to 0.004859
     - 0.009226 to 0.009227
   * - timed endpoints
     - 57,097 to 57,102
     - 57,405 to 57,407
     - 38,948 to 38,950
   * - wire length (um)
     - 357,575 to 357,748
     - 373,311 to 373,661
     - 248,845 to 249,122
   * - cell area (um2)
     - 10,538.5 to 10,539.5
     - 11,021.2, the same
     - 6,988.24, the same

The power figures and the bench's figures were not renewed: the power
check needs the whole bench, and R68 and R69 measured 149.46, 162.23 and
110.86 mW, within 0.01 mW of R60's, with the bench's cycle counts equal.

R71: CI on the records of release 1.6
-------------------------------------

``.ci/run`` on a clean clone of ``a4280fa`` with an empty HOME and an
empty build folder passed (exit 0) in 68 min 29 s, with no other run on
the machine. It rebuilt release 1.1,
grade 1475, the spare base, grade 1600 with ECO 2 and ECO 3 and the
derivative to the final DEFs of R69 (``621299168e164e21``,
``da1c4f38df557afc``, ``63717b507c2a1f31``, ``679ac9a128a34c5c``,
``3d61e22d87bac608``).
