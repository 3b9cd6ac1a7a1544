R48 to R51: release 1.4
=======================

The runs that sign off release 1.4 as one ``make signoff`` of all five
configurations: release 1.1, ECO 1, speed grade 1600, the spare base and
ECO 2 (Vavau-DOA implementation plan, section ECO 2). Every layout run
used eight threads, the hand-off views four.

R48: make signoff with --record
-------------------------------

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` on commit ``f429753``
in a checkout whose build folder was empty. The flows of all five
configurations rebuilt from the netlist. The grade's, the spare base's and
ECO 2's final DEFs came out byte for byte as in the builds that R35, R44
and R46 signed off (SHA-256 ``139502f08c2eea5c…``, ``63717b507c2a1f31…``
and ``1c6edef82f735fb2…``).

.. list-table:: R48 by configuration
   :header-rows: 1

   * - configuration
     - result
     - own checks after it
   * - release 1.1
     - SIGNOFF PASS, 29 passed, goals 8 of 8, faults 11 of 11, lock 3 of 3
     - checks, route gate and floorplan check passed
   * - ECO 1
     - SIGNOFF PASS, 30 passed, goals 12 of 12, frozen 7 of 7, faults 1 of 1
     - checks, route gate, abstract comparison and floorplan check passed
   * - speed grade 1600
     - SIGNOFF PASS, 29 passed, goals 7 of 7, faults 1 of 1
     - passed; the strap count rejected the shifted macro
   * - spare base
     - SIGNOFF PASS, 29 passed, goals 7 of 7, faults 2 of 2
     - passed; the reach check rejected the layout with an island removed
       (farthest cell 43.36 um, 485 beyond 25.0 um), and the strap count
       the shifted macro
   * - ECO 2
     - FAIL: design 2 of 4, and bench, coverage, mutants, gatesim, size,
       rtl and two macro models could not run; the run was stopped
     - not run

ECO 2's run stopped on files that did not exist::

    fail files: 24 named files do not exist: build/eco2/src/rtl/vavau_pkg.sv, ...
    error run: files.synth: there is no file build/eco2/synth/vavau_doa.v

ECO 2's stages take the change from their own script and need neither the
doubly patched copy nor its synthesis, so with an empty build folder
nothing before ECO 2's sign-off built them; every earlier ECO 2 sign-off
(R46) ran in a build where CI's targets had made them. Fix (commit
``61ab483``): the sign-off's prerequisites name the doubly patched copy and
its synthesised reference. The run was stopped there, since the release
run below rebuilds everything.

runs/signoff.csv was not changed by R48: the four configurations that ran
wrote their figures byte for byte as committed. ECO 2 was not recorded
again on this commit; its rows are R46's, on the same final DEF, and the
release run below compares them.

R50: CI
-------

``.ci/run`` on a fresh clone of commit ``f429753`` with an empty build
folder and ``HOME`` set to an empty folder, eight threads, at the lowest
priority beside R48's sign-off of release 1.1: rc 0 in 1,771 s (29 min 31
s). It ran the function checks of all four benches, both planted-fault
targets, the flow to GDS, release 1.1's six layout gates two at a time, ECO
1's stages and gates, the spare base's flow with its four gates two at a
time, and ECO 2's stages, route gate and the two equivalence proofs with
their spoiled copy. ECO 2's route gate: worst setup +22.4 ps and hold +8.2
ps over 16 corner and group rows, 0 router violations, 0 overflow, 0
unrouted nets of 78,640.

R51: the spare base's hand-off views
------------------------------------

``make spares-handoff NUM_CORES=4`` in R48's build, beside R49, rc 0 in 228
s; these views had never been built before. GDS, LEF, Liberty at SS and
FF, netlist, SPEF and SDC at 625 ps were built and checked: the abstract
check passed (203.31 x 140.40 um; pins west 163, east 162, north 111); both
libraries have 436 of 436 ports and 874 timing groups; 78,837 nets with
parasitics on every driver with a load. The abstract trial routed 436 of
436 stubs with 0 violations. The model trials, model less flat timing:

.. list-table:: Spare base, model trials, ps (worst per group)
   :header-rows: 1

   * - group, ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - stream, 163
     - -5.32
     - +7.12
     - -6.78
     - +6.05
   * - result, 162
     - +0.48
     - -0.82
     - -1.57
     - -0.33
   * - AHB, 90
     - -5.10
     - -11.12 (ahb_hwdata[26])
     - -5.29
     - -6.22
   * - scan, 17
     - -2.52
     - +2.24
     - -2.70
     - +2.27
   * - resets, 2
     - -0.11
     - -0.05
     - -0.10
     - +0.02

Every port is within 12 ps at both corners; the worst, hold of
ahb_hwdata[26] at SS, leaves 0.88 ps, as on the grade (11.18 ps) and ECO 2
(11.11 ps). The abstract trial failed on the moved pin (s_axis_det_tvalid
0.02 um inside the west edge) and the SS trial on the scaled arc (-43.03 ps
on m_axis_res_tvalid), as they must. The model's hclk reference register
is an unused spare flop, spare_45_flop_0, which the tree reaches as any
other hclk sink.

R49: release 1.4
----------------

A fresh clone of commit ``61ab483`` beside the locked files, with an empty
build folder: ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8``, rc 0 in
9,565 s (2 h 39 min 25 s). It rebuilt all five layouts from their inputs,
built the hand-off views of release 1.1, ECO 1, the grade, the spare base
and ECO 2 with their trials, and signed off each at the release bars:

.. list-table:: R49 by configuration
   :header-rows: 1

   * - configuration
     - sign-off
     - lock, goals, faults, record
   * - release 1.1
     - SIGNOFF PASS, 30 passed
     - lock 3 of 3, goals 8 of 8, faults 13 of 13, record 21 of 21
   * - ECO 1
     - SIGNOFF PASS, 31 passed
     - lock 2 of 2, frozen 7 of 7, goals 12 of 12, faults 3 of 3, record 21
       of 21
   * - speed grade 1600
     - SIGNOFF PASS, 30 passed
     - lock 3 of 3, goals 7 of 7, faults 3 of 3, record 21 of 21
   * - spare base
     - SIGNOFF PASS, 30 passed
     - lock 3 of 3, goals 7 of 7, faults 4 of 4, record 21 of 21
   * - ECO 2
     - SIGNOFF PASS, 31 passed
     - lock 3 of 3, frozen 9 of 9, goals 12 of 12, faults 3 of 3, record 21
       of 21

Every own check after each sign-off passed: release 1.1's checks, route
gate and floorplan check on every layout, the abstract comparisons, and
the spare count and reach (50 islands, farthest cell 24.36 um). The fault
targets failed as they must: the strap count on the shifted macro (grade
and spare base) and the reach with an island removed (43.36 um, 485 cells
beyond 25.0 um). Every hand-off trial passed, and each failed on its
spoiled view. The worst model-less-flat difference, hold of
ahb_hwdata[26] at SS: grade 11.18 ps, spare base 11.12 ps, ECO 2 11.11 ps;
ECO 1 2.96 ps on ahb_hwdata[23] at SS.

The five final DEFs came out byte for byte as in R48 (SHA-256 prefixes:
release 1.1 ``621299168e164e21``, ECO 1 ``3deccbbed05c2fd1``, grade
``139502f08c2eea5c``, spare base ``63717b507c2a1f31``, ECO 2
``1c6edef82f735fb2``), and runs/signoff.csv came out of the clone as
committed. ECO 2's record, compared here, is R46's.
