R24 to R28: ECO 1, minimum pair separation, and release 1.2
============================================================

ECO 1 adds THRESHOLD.MIN_SEPARATION to release 1.1 as insertions into its
routed database (Vavau-DOA implementation plan, section ECO 1). Every run
starts from release 1.1's 6_final.odb as ``make`` rebuilds it (commit
``0200694`` and later, whose release 1.1 flow gives the figures of R21 to
the last digit), on this machine with eight threads for the layout. The ECO
stages take under a minute together; the whole ECO sign-off takes about
18 minutes.

R24: first pass, TARGETS 422 ps late
------------------------------------

The first pass synthesised the separation unit for area, with no clock, and
fed its pair inputs from the inverters that already hung on the best-pair
registers' QN. The repair stage's placement estimate then gave TARGETS
-422 ps of setup at SS::

    u_decision.node_i[6][1]$_DFF_P_/QN (SDFHx1)       65.25  318.15
    _074778_/Y (INVxp33_ASAP7_75t_L)  21.90 fF  806.38  350.87  669.02
    eco1_separation_cell28/Y (INVx1)                   99.57  768.59
    ... four FAx1 carries, two MAJx2 ...
    eco1_separation_cell46/Y (INVx1)  10.52 fF         60.04 1202.18
    eco1_two_separated/Y (AND2x2)                      51.92 1254.10
    u_decision.m_axis_res_tdata[115]$_DFFE_PP_/D               1285.19
    slack (VIOLATED)                                           -422.06

Diagnosis: the existing INVxp33 drove a 22 fF wire to the unit, which had
been put beside threshold_sample[15] at (102, 108) um, 60 um from the
best-pair registers at (166, 63) um, and the area-built unit is a ripple of
full adders and majority gates, ten levels deep.

Fix, in one run: every unit input gets an INVx1 of the ECO's own beside its
register; the unit is synthesised alone under a 250 ps budget
(eco/separation_unit.sdc: 32 cells, met by 2 ps in synthesis's estimate);
its cells are placed at the mean of the registers that feed it and of
TARGETS[1]'s load cell. After: TARGETS[114] +40.6 ps and TARGETS[115]
+49.2 ps at SS in the same estimate.

R25: a scan head left behind its port's inverters
-------------------------------------------------

The pass to GDS gave the flow's final report 2.7 ps of hold at SS and
3.2 ps at FF on clk_core, where release 1.1 had 33.3 and 11.0 ps::

    scan_in[1] (in)                     20.46 fF  124.71   40.38  254.35
    g_lane[0].u_lane.u_metric.ri_high_1[12]$_DFF_P_/SI            275.40
    library hold time                                      6.29  272.67
    slack (MET)                                                      2.73

Diagnosis: chain 1's cut point moved, and ri_high_1[12] became its first
flop. The scan stage took the head of the chain at the port's own net,
before the inverter pair that the flow had put on scan_in[1] near the north
edge, so the new head flop hung on 60 um of port wire and the old head
left that pair driving nothing. The repair stage's estimate had 34.6 ps at
SS and 33.5 ps at FF at that pin, since it priced neither the wire nor the
clock as extracted.

Fix: the head net is taken after the repeaters that the flow put on the
port and that drive nothing else; a link's own branch is followed up to,
never above, its source net; the stage stops if any repeater is left
driving nothing; and the repair stage pads the SI pins of new and rewired
links in the functional view at 14 ps, as the flow's scan padding does,
besides the scan stage's padding in shift mode. After: the final report's
hold equals release 1.1's (33.3 ps at SS, 11.0 ps at FF on clk_core).

R26: the ECO to GDS and its whole sign-off
------------------------------------------

``make eco`` and ``signoff run signoff/vavau_doa_eco1.toml`` (17 min
45 s). Every check passed but record, which had no row for the ECO yet; 29
passed, 4 not applicable (antenna, rebuilt, levels, and faults, none listed
then). The layout is R27's but for the names of the one hold buffer that
the scan stage added, which were renamed so that the hold-buffer count
finds the ECO's buffers.

- Insertion: 24 flops, 54 copied load cells, 32 cells of the separation
  unit, 18 inverters on the unit's inputs, 6 AND-OR read data terms and one
  AND: 135 cells. The scan stage rewired 46 links and padded one SI pin in
  shift mode; the repair stage added no hold buffer. 136 cells in all.
- Sign-off's frozen figures: cells added 136, removed 0, resized 0, moved
  0, nets rerouted 219; placement, pins, pin order, outline and ports
  unchanged; the clock tree changed only by the 24 listed sinks.
- Equivalence with the patched copy's netlist and with the patched RTL
  passed (rtl: 2,040 of 34,044 points on random runs, as in release 1.1);
  every bench run passed on the RTL, on the synthesised netlist and on the
  ECO netlist; mutants 28 of 30 and 20 of 20.

R27: both sign-offs with the figures recorded
---------------------------------------------

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` on commit ``c9e2bd1``
with every stage up to date, 43 min 17 s. It wrote the ECO's rows of
runs/signoff.csv beside release 1.1's, which it left as they were.

- Release 1.1: SIGNOFF PASS, 29 passed (frozen, antenna, rebuilt, levels
  and record not applicable), faults 11 of 11, goals 8 of 8, every own check
  passing, every figure equal to R22's.
- ECO 1: SIGNOFF PASS, 30 passed (antenna, rebuilt, levels and record not
  applicable), faults 1 of 1 (the abstract comparison; the two hand-off
  faults are planted only at a release), goals 12 of 12. Then every own
  check of release 1.1 on the ECO layout, the route gate and the abstract
  comparison passed.

.. list-table:: Sign-off figures, release 1.1 (R27, equal to R22) and ECO 1 (R27)
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO 1
   * - setup WNS func SS / TT / FF, ps
     - +30.5 / +132.3 / +182.9
     - +30.5 / +131.4 / +183.1
   * - hold WNS func SS / TT / FF, ps
     - +28.2 / +17.9 / +9.4
     - +30.0 / +17.3 / +9.9
   * - setup WNS shift SS / FF, ps
     - +4,739.7 / +4,871.5
     - +4,739.7 / +4,871.4
   * - hold WNS shift SS / FF, ps
     - +22.1 / +9.4
     - +22.2 / +9.9
   * - TNS, every mode and corner
     - 0
     - 0
   * - placed standard cells
     - 70,817
     - 70,953
   * - cell area, um2
     - 10,519.2
     - 10,538.5 (goal 10,800)
   * - utilisation at the end
     - 67.79%
     - 67.86%
   * - power at TT on the workload, mW
     - 149.42
     - 149.46 (goal 150.4)
   * - static drop VDD
     - 2.49% (17.44 mV)
     - 2.49% (17.45 mV)
   * - wire length, um
     - 355,130
     - 357,575
   * - cells added / removed / resized / moved
     -
     - 136 / 0 / 0 / 0 (goals 300, 50, -, 0)
   * - nets rerouted
     -
     - 219 (goal 1,500)
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - router DRC, overflow, deck DRC
     - 0, 0, 0
     - 0, 0, 0

The setup WNS at SS is the same path in both, away from the change. The
change's own worst endpoint is TARGETS[0], +40.6 ps at SS in the repair
stage's placement estimate.

.. list-table:: Flow's final report by path group, ps (release 1.1 / ECO 1)
   :header-rows: 1

   * - corner, group
     - setup WNS
     - hold WNS
   * - SS clk_core
     - 25.8 / 25.8
     - 33.3 / 33.3
   * - SS hclk
     - 921.1 / 919.4
     - 28.6 / 30.4
   * - SS scan_accumulator (floor 75.4)
     - 109.3 / 109.3
     - 38.6 / 38.6
   * - SS lane_running_best (floor 59.0)
     - 87.2 / 87.2
     - 38.5 / 38.5
   * - FF clk_core
     - 181.0 / 181.1
     - 11.0 / 11.0
   * - FF hclk
     - 1,082.3 / 1,076.9
     - 11.0 / 10.7
   * - FF scan_accumulator
     - 345.2 / 344.9
     - 14.1 / 14.1
   * - FF lane_running_best
     - 331.1 / 331.1
     - 13.8 / 13.8
   * - shift, SS and FF
     - 4,738.6 / 4,738.6
     - 20.6 and 11.0 / 20.6 and 10.7

Own checks on the ECO layout (``make eco-checks eco-check-route
eco-check-lef``): chains 1,367 (six) and 1,366 (two), the scan shift
simulation through all eight, the four-state reset simulation on the
patched RTL, utilisation 65.83% at the floorplan, clk_core skew 10.0 ps
late and 16.0 ps early at SS, 15.5 and 16.6 ps at FF, insertion 247.7 ps
at SS, hclk skew 4.3 and 4.4 ps at SS, SLVT 16.33% (11,584 of 70,953),
2,037 hold buffers, the loop groups at +109.3 and +87.2 ps with no hold
buffer on their 648 functional endpoints, router DRC 0, overflow 0, and the
abstract equal to release 1.1's line for line.

Not done here: the ECO's hand-off views other than the abstract, which R28
builds and tries.

R28: release 1.2 from a clean checkout
--------------------------------------

A fresh clone of commit ``21dbe84`` with an empty build folder: ``make
signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` rebuilt release 1.1's flow,
the ECO and both layouts' hand-off views with their trials, and signed off
both, rc 0 in 52 min 28 s. Then ``make handoff handoff-trial
handoff-trial-fails`` on release 1.1's views, rc 0 in 1 min 47 s.

- Release 1.1: SIGNOFF PASS at the release bars, 29 passed, faults 13 of
  13, goals 8 of 8, record 21 of 21 (every figure within 2% of
  runs/signoff.csv); every own check passing.
- ECO 1: SIGNOFF PASS at the release bars, 30 passed, faults 3 of 3 (the
  abstract comparison and both hand-off trials on spoiled ECO views), goals
  12 of 12, record 21 of 21; every own check of release 1.1 passing on the
  ECO layout, the route gate passing and the abstract equal to release
  1.1's. runs/signoff.csv came out byte for byte as committed.
- The ECO's views (``make eco-handoff``): 77,985 nets read back from each
  SPEF, 436 of 436 ports in each model, 436 of 436 pins on their edges and
  436 stubs routed with 0 violations in the empty top, and every port's
  model slack within 12 ps of flat timing at SS and FF (worst 10.13 ps, the
  hold of ahb_hresetn at SS; release 1.1 had 10.19 ps there). Both trials
  failed on their spoiled copies, as they must.
- Not checked in this run: lock, shown as not applicable because the clone
  lies outside the folder that holds the locked files. The lock check
  passed in the working checkout before R27 and in R27 (lock 2 of 2 for the
  ECO, 3 of 3 for release 1.1).
