Vavau-DOA runs
==============

Each run that decided something has a record in this folder. Slack is in
ps at the SS corner (setup) and the FF corner (hold), worst over every path
group in the functional mode unless the record says otherwise. The runs are
on this machine with eight threads for the layout and four for synthesis.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - router DRC
     - area
     - record
   * - R1
     - synthesis, first full-size RTL
     - -69 (estimate)
     -
     -
     -
     -
     - 61,291 cells, 15,986 um2
     - r01_first_synthesis.rst
   * - R2
     - synthesis, complete RTL
     - -26 (estimate)
     -
     -
     -
     -
     - 66,721 cells, 16,832 um2
     - r01_first_synthesis.rst
   * - R3
     - detailed placement
     - -20.7
     - -20.7
     - -9.0 (before the tree)
     - 0.0995 (placement)
     -
     - 66.4% utilisation
     - r02_trial_placement.rst
   * - R4
     - GDS, first pass
     - 19.4
     - 0
     - 7.6
     - 0
     - 0
     - 79,945 cells, 70.4%
     - r03_first_pass.rst
   * - R5
     - whole sign-off of R4's layout
     - 24.5 (extracted)
     - 0
     - 9.9
     - 0
     - 0
     - 28,545 um2 die, 11,230 um2 cells
     - r04_signoff.rst
   * - R6
     - whole sign-off with the figures recorded, after a clean rebuild of
       the flow with the frozen outline: SIGNOFF PASS
     - 24.5 (extracted)
     - 0
     - 9.9
     - 0
     - 0
     - 28,545 um2 die, 11,230 um2 cells
     - r04_signoff.rst
   * - R7
     - GDS, SRAM clock buffers fed one level higher (not taken)
     - -3.2
     - -3.2
     - 7.8
     - 0
     - 0
     - no change
     - r05_macro_clock_feed.rst
   * - R8
     - GDS and whole sign-off, BUFx16f at each SRAM clock pin: SIGNOFF PASS
     - 31.4 (extracted)
     - 0
     - 12.4
     - 0
     - 0
     - 79,726 cells, 70.3%
     - r06_macro_clock_buffer.rst
   * - R9
     - GDS, tree builder's skew bound of 20 ps (not taken)
     - 24.3
     - 0
     - 9.5
     - 0
     - 0
     - no change
     - r06_macro_clock_buffer.rst
   * - R10
     - GDS, clock regions by module, coarse matching, strip west of lane 0
       reclaimed (not taken)
     - 14.1 (flow)
     - 0
     - 6.9
     - 0
     - 0
     - 572 clock buffers
     - r07_clock_regions.rst
   * - R11
     - GDS, SRAM clock groups per bank (not taken)
     - 18.1 (flow)
     - 0
     - 8.3
     - 0
     - 0
     - 623 clock buffers
     - r07_clock_regions.rst
   * - R12, R13
     - GDS, zones of free registers, fine matching, routed threshold swaps
       (not taken)
     - 11.6 (flow)
     - 0
     - 8.2
     - 0
     - 0
     - 616 clock buffers
     - r07_clock_regions.rst
   * - R14
     - GDS, the scripts of R15 with a 5 ps setup margin (not taken)
     - 22.1 (flow)
     - 0
     - 6.5
     - 0
     - 0
     - 79,901 cells, 70.5%
     - r07_clock_regions.rst
   * - R15
     - GDS and whole sign-off, clock regions with a 15 ps setup margin:
       SIGNOFF PASS, clock skew check passed
     - 28.9 (extracted)
     - 0
     - 16.1
     - 0
     - 0
     - 79,938 cells, 70.5%
     - r07_clock_regions.rst
   * - R16
     - clean ``make signoff`` with the figures recorded (``--record``):
       SIGNOFF PASS, every own check passing
     - 28.9 (extracted)
     - 0
     - 16.1
     - 0
     - 0
     - 79,938 cells, 70.5%
     - r08_release.rst
   * - R17
     - release 1.0: clean ``make signoff`` at the release bars and
       ``make handoff`` with its trials
     - 28.9 (extracted)
     - 0
     - 16.1
     - 0
     - 0
     - 79,938 cells, 70.5%
     - r08_release.rst
   * - R18
     - reproduction in a later session: clean ``make signoff`` at the
       release bars and ``make handoff`` with its trials, commit ``dd7fef6``
     - 28.9 (extracted)
     - 0
     - 16.1
     - 0
     - 0
     - 79,938 cells, 70.5%
     - r08_release.rst
   * - R19
     - GDS, chains stitched again by leaf group after the tree, scan links padded on their branch, hold margin 11 ps (not taken: 21 functional endpoints at 4.4 ps in the functional view)
     - 26.4 (flow)
     - 0
     - 4.4 (flow)
     - 0
     - 0
     - 71,670 cells, 68.2%, 2,928 hold buffers
     - r09_hold_recovery.rst
   * - R20
     - GDS, hold repaired again with scan_en at 0, accumulators aimed higher in the repairs (not taken)
     - 29.4 (extracted)
     - 0
     - 9.9 (extracted)
     - 0
     - 0
     - 71,662 cells, 68.2%, 2,949 hold buffers
     - r09_hold_recovery.rst
   * - R21
     - GDS, the kit's hold buffers for the repair after the tree (taken)
     - 25.8 (flow)
     - 0
     - 11.0 (flow)
     - 0
     - 0
     - 70,817 cells, 67.8%, 2,036 hold buffers
     - r09_hold_recovery.rst
   * - R22
     - whole sign-off of R21's layout with the figures recorded (``--record``): SIGNOFF PASS, every own check passing
     - 30.5 (extracted)
     - 0
     - 9.4
     - 0
     - 0
     - 70,817 cells, 10,519 um2 cells
     - r09_hold_recovery.rst
   * - R23
     - release 1.1: clean ``make signoff`` at the release bars and
       ``make handoff`` with its trials, commit ``95d7187``
     - 30.5 (extracted)
     - 0
     - 9.4
     - 0
     - 0
     - 70,817 cells, 10,519 um2 cells
     - r09_hold_recovery.rst
   * - R24
     - ECO 1, first pass to the repair stage: the separation unit built for area and fed by existing weak inverters (not taken)
     - -422.1 at TARGETS (placement estimate)
     -
     -
     -
     -
     - 135 cells added
     - r10_eco1.rst
   * - R25
     - ECO 1 to GDS: a moved chain head left behind its port's inverters (not taken)
     - 25.8 (flow)
     - 0
     - 3.2 (flow)
     - 0
     - 0
     - 136 cells added
     - r10_eco1.rst
   * - R26
     - ECO 1 to GDS and its whole sign-off: every check passing but record
     - 30.5 (extracted)
     - 0
     - 9.9
     - 0
     - 0
     - 70,953 cells, 10,539 um2 cells
     - r10_eco1.rst
   * - R27
     - both sign-offs with the figures recorded (``--record``), commit ``c9e2bd1``: SIGNOFF PASS for release 1.1 and for ECO 1, every own check passing
     - 30.5 (extracted)
     - 0
     - 9.9 (ECO), 9.4 (release 1.1)
     - 0
     - 0
     - 70,953 cells, 10,539 um2 cells
     - r10_eco1.rst
   * - R28
     - release 1.2: clean ``make signoff`` at the release bars for both configurations, the ECO's views built and tried, commit ``21dbe84``
     - 30.5 (extracted)
     - 0
     - 9.9 (ECO), 9.4 (release 1.1)
     - 0
     - 0
     - 70,953 cells, 10,539 um2 cells
     - r10_eco1.rst
   * - R29
     - speed grade 1600, default-effort netlist, to global route: 29.3% SLVT over the cap, one track of overflow (stopped, not routed)
     - 22.5 (global route; -27.4 after the tree)
     - 0 (-3,783 after the tree)
     - 11.8 (flow)
     - 1
     -
     - 72,997 cells, 29.3% SLVT
     - r11_grade1600.rst
   * - R30
     - grade, high-effort netlist, to GDS and a whole sign-off (not recorded): every check passing but the abstract fault and the record; one track of overflow (not taken)
     - 23.8 (extracted)
     - 0
     - 5.0
     - 1
     - 0
     - 72,965 cells, 10,901 um2 cells, 21.4% SLVT
     - r11_grade1600.rst
   * - R31
     - grade, hold margin 15 ps (not taken)
     - 27.4 (flow)
     - 0
     - 9.5 (flow)
     - 1
     - 0
     - 78,391 cells, 7,667 hold buffers
     - r11_grade1600.rst
   * - R32
     - grade, 25% of M2 in reserve: no overflow; the SS model trial 13.7 ps off on one port (not taken)
     - 26.4 (extracted)
     - 0
     - 6.1
     - 0
     - 0
     - 72,980 cells, 21.5% SLVT
     - r11_grade1600.rst
   * - R33
     - grade, every wire over 60 um buffered (not taken)
     - 22.4 (flow)
     - 0
     - 11.9 (flow)
     - 1
     - 0
     - 73,441 cells, 24.7% SLVT
     - r11_grade1600.rst
   * - R34
     - grade, repeaters on 15 long input nets: both model trials within 12 ps (taken)
     - 18.5 (flow)
     - 0
     - 10.8 (flow)
     - 0
     - 0
     - 73,182 cells, 22.2% SLVT, 2,363 hold buffers
     - r11_grade1600.rst
   * - R35
     - release 1.1, ECO 1 and the grade signed off with the figures recorded (``--record``), commit ``031eeda``: SIGNOFF PASS for all three, every own check passing
     - 22.8 (grade, extracted)
     - 0
     - 5.6 (grade)
     - 0
     - 0
     - 73,182 cells, 10,913 um2 cells, 161.22 mW
     - r11_grade1600.rst
   * - R36
     - release 1.3: clean ``make signoff`` at the release bars for all three configurations beside the locked files, every layout's views built and tried, commit ``b790fe1``
     - 22.8 (grade, extracted)
     - 0
     - 5.6 (grade)
     - 0
     - 0
     - 73,182 cells, 10,913 um2 cells, 161.22 mW
     - r11_grade1600.rst
   * - R37
     - spare base, global placement with 47 islands, seven threads; clock tree stage stopped (restitch removed spare buffers)
     -
     -
     -
     -
     -
     - 47 islands, 752 spare cells
     - r12_spares_eco2.rst
   * - R38
     - spare base to GDS, seven threads, partial sign-off
     - +25.8 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 0
     - 0
     - 47 islands
     - r12_spares_eco2.rst
   * - R39
     - ECO 2 on R38's base, stages working
     - +21.1
     - 0
     - +10.2
     - 0
     - 0
     - 19 spares, 46 nets
     - r12_spares_eco2.rst
   * - R40
     - spare base, 50 islands, eight threads; one hold miss at FF
     - +22.4
     - 0
     - -2.2 (flow)
     - 0
     - 0
     - 73,956 cells, 22.4% SLVT
     - r12_spares_eco2.rst
   * - R41
     - spare base with the routed hold repair (four HB3 cells)
     - +22.4
     - 0
     - +8.2 (flow)
     - 0
     - 0
     - 73,960 cells, 22.39% SLVT, 2,319 hold buffers
     - r12_spares_eco2.rst
   * - R42
     - ECO 2, guard on the separation term
     - +11.1
     - 0
     - +8.2
     - 0
     - 0
     - 19 spares, 48 nets
     - r12_spares_eco2.rst
   * - R43
     - ECO 2, guard on the sign term
     - +22.4
     - 0
     - +8.2
     - 0
     - 0
     - 19 spares, 48 nets
     - r12_spares_eco2.rst
   * - R44
     - spare base sign-off with ``--record``: all checks but the island fault, which passed after its fix
     - +25.2 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 11,021.2 um2 cells, 162.23 mW
     - r12_spares_eco2.rst
   * - R45
     - ECO 2 equivalence: four jobs from the RTL undecided, two proofs equivalent
     -
     -
     -
     -
     -
     -
     - r12_spares_eco2.rst
   * - R46
     - ECO 2 sign-off with ``--record``
     - +25.2 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 11,021.2 um2 cells, 162.23 mW, 0 cells added
     - r12_spares_eco2.rst
   * - R47
     - CI on commit ``3b12416`` (clean clone, empty HOME, eight threads): every step to ECO 2's equivalence in 41 min, which stopped on a missing prerequisite; after the fix (``6caeb4c``) the last two targets passed in 4 min 29 s
     -
     -
     -
     -
     -
     - spare base and ECO 2 as in R41 and R46
     - r12_spares_eco2.rst
   * - R48
     - ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder: release 1.1, ECO 1, the grade and the spare base SIGNOFF PASS with their own checks; ECO 2 stopped on its missing doubly patched copy
     - as recorded
     - 0
     - as recorded
     - 0
     - 0
     - runs/signoff.csv unchanged
     - r13_release14.rst
   * - R49
     - release 1.4: ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of ``61ab483`` with an empty build folder, SIGNOFF PASS for all five configurations, record 21 of 21 each, in 2 h 39 min
     - as recorded
     - 0
     - as recorded
     - 0
     - 0
     - five final DEFs as in R48
     - r13_release14.rst
   * - R50
     - CI on commit ``f429753`` (clean clone, empty HOME, eight threads, beside R48): passed in 29 min 31 s
     - +22.4 (ECO 2's flow)
     - 0
     - +8.2 (ECO 2's flow)
     - 0
     - 0
     - spare base and ECO 2 as in R41 and R46
     - r13_release14.rst
   * - R51
     - the spare base's hand-off views built, checked and tried
     -
     -
     -
     -
     -
     - every port's model within 12 ps, worst 11.12 ps
     - r13_release14.rst
   * - R52
     - synthesis of the two-lane derivative at 678 ps
     - -12 (estimate)
     -
     -
     -
     -
     - 42,885 cells, 6,057 um2 of standard cells (6,590 after scan)
     - r14_derivative.rst
   * - R53
     - release 1.2's sign-off power rebuilt in a clean clone, by unit and by macro, for the derivative's goals
     -
     -
     -
     -
     -
     - 149.46 mW, 98.80 in the macros
     - r14_derivative.rst
   * - R54
     - the derivative's first pass to GDS in its frozen outline
     - +37.1
     - 0
     - +10.7
     - 0
     - 0
     - 46,892 cells, 6,988.2 um2, 67.45%
     - r14_derivative.rst
   * - R55
     - release 1.1, the grade and the spare base rebuilt after the shared scripts changed; the derivative's correlation with sign-off
     - +44.6 (derivative, sign-off)
     - 0
     - +9.2 (derivative, sign-off)
     - 0
     - 0
     - three final DEFs as recorded
     - r14_derivative.rst
   * - R56
     - CI with the derivative on a clean clone of ``e4894fa``: passed in 24 min 49 s (the attempt on ``04dd426`` stopped in the derivative's floorplan)
     - +37.1 (derivative's flow)
     - 0
     - +10.7 (derivative's flow)
     - 0
     - 0
     - derivative's final DEF as in R54 on six threads
     - r14_derivative.rst
   * - R57
     - the derivative's bench at L = 2, coverage and mutants
     -
     -
     -
     -
     -
     - 1,034 cycles a detection, latency 2,124; mutants 27 of 30
     - r14_derivative.rst
   * - R58
     - the derivative's hand-off views built, checked and tried
     -
     -
     -
     -
     -
     - every port's model within 12 ps, worst 10.63 ps
     - r14_derivative.rst
   * - R59
     - whole sign-off of the derivative's layout: 28 passed, its abstract fault and the record failed
     - +44.6
     - 0
     - +9.2
     - 0
     - 0
     - 6,988.2 um2, 110.86 mW
     - r14_derivative.rst
   * - R60
     - ``make signoff SIGNOFF_FLAGS=--record`` on ``a10f9fc``: SIGNOFF PASS for all six configurations with every own check, in 2 h 37 min
     - as recorded
     - 0
     - as recorded
     - 0
     - 0
     - five earlier rows unchanged, the derivative's 19 added
     - r14_derivative.rst
   * - R61
     - release 1.5: ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of ``d29afbf`` with an empty build folder, SIGNOFF PASS for all six configurations with every own check, record 21 of 21 each, in 3 h 2 min
     - as recorded
     - 0
     - as recorded
     - 0
     - 0
     - six final DEFs as in R60
     - r14_derivative.rst
   * - R62
     - CI on commit ``7745f3a`` (clean clone, empty HOME): passed in 27 min 39 s
     - as recorded
     - 0
     - as recorded
     - 0
     - 0
     - unchanged
     - r14_derivative.rst
   * - R63
     - ECO 3 with both ports gated from the reset tree's nearest leaf, to the final stage on all three delivered layouts
     - -30.1 (grade 1475), -112.5 (grade 1600), -21.5 (derivative) at SS
     - -39.3, -210.8, -21.5
     - +8.2 at FF
     - 0
     - 0
     - unchanged
     - r15_eco3.rst
   * - R64
     - ECO 3 with both ports gated from the synchroniser's flop and repeaters, to the final stage; then the third flop with a gate on the port registers' D paths (grade 1600, scratch)
     - -38.4 (grade 1475), -28.7 (grade 1600) at SS; -18.4 on the D path
     - -38.4, -28.7
     - +8.2 at FF
     - 0
     - 0
     - unchanged
     - r15_eco3.rst
   * - R65
     - ECO 3 with the third flop and the clear through the scan mux, to the final stage on all three layouts, own checks and equivalence
     - +25.8, +22.4, +37.2 at SS
     - 0
     - +11.0, +8.2, +12.3 at FF
     - 0
     - 0
     - grade 1475 eight new cells, the others spares only
     - r15_eco3.rst
   * - R66
     - CI on commit ``847c6d5`` (clean clone, empty HOME): passed in 63 min 42 s beside other runs
     - as in R65
     - 0
     - as in R65
     - 0
     - 0
     - grade 1475, grade 1600 and the derivative as in R65
     - r15_eco3.rst
   * - R67
     - release run on a fresh clone of ``a2fe3c9``: stopped at grade 1475's hand-off views (an instance and a net of one name)
     - not reached
     - 
     - 
     - 0
     - 0
     - 
     - r15_eco3.rst
   * - R68
     - release 1.6: ``make signoff`` on a fresh clone of ``7895692`` from an empty build folder; SIGNOFF PASS at the release bars for release 1.1 and grade 1475 with every own check; the runs of grade 1600 and the derivative stopped before they ended, with every ended check passed, and the spare base and release 1.3's grade not run (all four signed off in R69)
     - +30.5 (grade 1475) at SS
     - 0
     - +9.9 at FF (grade 1475)
     - 0
     - 0
     - 10,539.5 um2, 149.46 mW (grade 1475)
     - r15_eco3.rst
   * - R69
     - release 1.6, the remaining configurations: ``signoff run --release`` in R68's clone and build, moved on to ``1d7e26f``; SIGNOFF PASS for grade 1600 (ECO 2 and ECO 3), the derivative, release 1.3's grade and the spare base, each with every own check
     - +25.2 (grade 1600), +43.9 (derivative) at SS
     - 0
     - +4.9 (grade 1600), +9.2 (derivative) at FF
     - 0
     - 0
     - 11,021.2 um2, 162.23 mW (grade 1600); 6,988.2 um2, 110.86 mW (derivative)
     - r15_eco3.rst
   * - R70
     - ``--record`` on the size, timing and wiring checks of grade 1475, grade 1600 and the derivative: 36 figures written, 16 changed, each by less than 1%
     - +30.5, +25.2, +43.9 at SS
     - 0
     - +9.9, +4.9, +9.2 at FF
     - 0
     - 0
     - 10,539.5, 11,021.2 and 6,988.2 um2
     - r15_eco3.rst
   * - R71
     - CI on commit ``a4280fa`` (clean clone, empty HOME), alone on the machine: passed in 68 min 29 s
     - as in R69
     - 0
     - as in R69
     - 0
     - 0
     - five final DEFs as in R69
     - r15_eco3.rst
