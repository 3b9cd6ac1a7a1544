R37 to R47: the spare base and ECO 2 (release 1.4)
==================================================

The spare base is speed grade 1600 laid out again with spare islands
(Vavau-DOA implementation plan, section ECO 2, Spare base), from the
grade's netlist and constraints, into build/spares. ECO 2 is the saturation
guard, made on the spare base's routed database by rewiring spares. The
layout runs use eight threads unless stated. The flow reproduced to the
last bit between two builds of the spare base (R41), and release 1.1's and
the grade's layouts rebuilt after the restitch change below to the same
final DEF as before (R37). A whole flow of the spare base takes
about eight minutes, ECO 2's stages about one and a half.

R37: first placement with islands
---------------------------------

flow/spares.tcl after global placement, seven threads: an 8 x 6 grid at
24.87 x 22.68 um, 41 grid islands after seven points on macros were
dropped, five more at the farthest cells (34.5, 29.7, 25.9, 25.4 and 25.0
um from an island), every cell then within 23.7 um; 47 islands, 94 spare
flops (10 on hclk), chains of 1,379 and 1,378. The clock tree stage then
stopped::

    Scan restitch: 11028 scan flops in 481 leaf groups
    [ERROR ODB-0362] Attempt to destroy dont_touch instance spare_00_buf_0

The restitch after the tree removes every buffer left driving nothing once
the links are taken apart, which takes the spares' BUFx4 too. Fix: the
restitch keeps buffers that are kept from the optimiser. Release 1.1 and
the grade have no such buffer; both rebuilt to the same final DEF as before
(sha256 6212991... and 139502f...).

R38: the spare base to GDS, seven threads
-----------------------------------------

47 islands. Flow's final report: setup +22.6 ps at SS, hold +10.2 ps at FF
(clk_core), against the grade's +18.5 and +10.8. A partial sign-off
(placement, structure, crossings, electrical, slack, routing) passed:
setup +25.8 ps at SS, hold +9.5 ps at FF. The spare gates' open outputs
and tied inputs raised nothing in structure.

The hclk region had 10 spare flops, fewer than the 12 hclk flops that a
change of ECO 1's size takes in the AHB half of the bridge, and the core
half and the decision had four each against six. The least counts became
hclk 12, bridge core 6 and decision 6 (flow/config_1600_spares.mk), with a
tenth of the reach kept for the legaliser.

R39: ECO 2 on R38's base
------------------------

The stages ran through: 19 spares, 46 changed nets, no router violation,
the held route and splice in 30 s. Setup +21.1 ps at SS against the base's
+22.6. The base was replaced by R41, so the figures serve only to show the
stages working.

R40: the spare base with 50 islands, a hold miss
------------------------------------------------

Eight threads, the new least counts: one island added in the hclk region,
two beside the bridge's core half and one beside the decision; 50 islands,
100 spare flops (12 on hclk), 800 spare cells; every cell within 23.6 um
(placed) and 24.4 um (final) of an island. The final report had one hold
miss at FF::

    scan_in[7] (in)                     139.87
    hold_si3254/Y (HB2xp67)             169.08
    g_lane[3]...weight_2[15]/SI         169.11   required 171.28   slack -2.17

The link's padding was sized at the tree stage on estimated wires, and
routing made its capture clock later. The grade's least hold was read 5.2
ps lower by sign-off than by the flow (R35: +10.8 against +5.6). Fix: a
hold repair on the routed layout (flow/hold_eco.tcl) for the spare base,
after the skew repair, with a floor of 8 ps at FF.

R41: the spare base
-------------------

The repair found four endpoints under 8 ps (the scan link above at -2.2
ps, and three input registers of the detection tag, u_input.boundary_tag
[8], [3] and [19], at +3.9, +4.3 and +7.1 ps) and put an HB3xp67 at each,
placed with every other cell locked; the router cleared its violations
and no endpoint was left under zero. Two builds gave the same final DEF
(sha256 8d1d4d7... before the repair).

.. list-table:: Flow's final report, ps (functional; shift alike)
   :header-rows: 1

   * - group
     - spare base setup SS
     - hold SS
     - setup FF
     - hold FF
     - grade (release 1.3) setup SS, hold FF
   * - clk_core
     - +22.4
     - +30.0
     - +154.9
     - +8.2
     - +18.5, +10.8
   * - hclk
     - +894.5
     - +37.0
     - +1,059.8
     - +11.6
     - +879.3, +8.6
   * - scan_accumulator
     - +55.8
     - +35.3
     - +291.9
     - +13.9
     - +36.5, +13.9
   * - lane_running_best
     - +88.3
     - +38.6
     - +310.6
     - +13.9
     - +87.2, +14.0

Cells 73,960 (73,182), SLVT 16,558 (22.39%; 22.2%), router DRC 0,
overflow 0. Own checks (``make spares-checks``): hold buffers 2,319
(2,363); chains six of 1,380 and two of 1,379; clk_core skew 10.9 ps late
and 15.5 ps early at SS, 15.7 and 16.1 ps at FF; insertion 247.0 ps
(clk_core) and 238.1 ps (hclk) at SS; final utilisation 69.23% against
69.9%; the loops +55.8 and +88.3 ps at SS, none of their 648 endpoints
behind a hold buffer. The floorplan check passed on the floorplan, placed
and final layouts, and its reach failed with 485 cells beyond 25 um
(farthest 43.4 um) once an island was removed. The equivalence with the
RTL passed in 50 s; the abstract equals release 1.2's line for line.

R42: ECO 2 with the guard on the separation term
------------------------------------------------

The guard's AO22 on the C input of the one-target AO331 (_111478_), where
the separation compare's last carry joins: clk_core setup fell from +22.4
to +11.1 ps at SS, on that very path::

    u_decision.node_j[6][0]/QN ... _110784_/Y (MAJx2)   656.3
    spare_39_ao22_0/Y (AO22x1)                           717.1
    _111478_/Y (AO331x2)                                 773.0
    u_decision.m_axis_res_tdata[114]/D                   813.7   slack 11.1

In this netlist the separation compare is a carry chain of full adders and
two MAJ cells, with +68.0 ps before the ECO, and the spare AO22x1, 10.5 um
away, added 57 ps. The A input of the same gate, on all three pins, is an
OA21 of registered signs of the threshold test with +158.7 ps. Fix: the
guard is ORed into the A term, so that neither carry chain gains a gate.

R43: ECO 2
----------

``make eco2``: 19 spares used, 48 nets changed (31 of them existing nets,
whose wires were removed and routed again), no router violation, every
other net as the spare base had it. One BUFx4 repeats the core copy of G
over the 88 um to the decision. The two ORs (read data and the guard's
term) took the island's tie-high on one input of each AND term; R46 made
them AO22s with both inputs of a term on one net, which left 46 changed
nets and the same slack (ahb_hrdata[22] +2,281.4 ps setup and +45.9 ps
hold).

.. list-table:: Spares used (spare, function, kind, clock, distance to its target)
   :header-rows: 1

   * - island
     - spares
   * - spare_16
     - inv_0 guard_ahb_data_n (18.6 um)
   * - spare_25
     - buf_0 guard_core_repeat_1 (17.1 um)
   * - spare_27
     - aoi22_0 guard_sample_next (14.5 um)
   * - spare_28
     - flop_1 guard_sample, clk_core (14.4 um)
   * - spare_31
     - ao22_0 guard_core_next (12.1 um)
   * - spare_32
     - flop_0 guard_core, clk_core (13.0 um); inv_1 guard_core_value (3.1 um)
   * - spare_34
     - inv_1 guard_take_n (6.2 um)
   * - spare_35
     - nor2_1 guard_active (13.6 um)
   * - spare_38
     - flop_1 guard_held, hclk (20.8 um); ao22_0 guard_ahb_next_n (15.2 um);
       aoi22_0 guard_held_next (12.4 um); nand2_1 guard_core_set (2.3 um)
   * - spare_39
     - ao22_0 guard_one_target (10.5 um)
   * - spare_45
     - nand2_1 guard_ahb_reset (2.3 um); nor2_1 guard_read_term (1.7 um)
   * - spare_49
     - flop_1 guard_ahb, hclk (9.4 um); ao22_0 guard_read_data (4.3 um);
       nand2_1 guard_read_select (7.1 um)

By kind: 4 flops (2 hclk, 2 clk_core), 4 ao22, 2 aoi22, 3 nand2, 2 nor2, 3
inv, 1 buf; no hold buffer and, from R46, no tie cell was needed.

.. list-table:: Flow's final report by path group, ps, before (spare base) and after ECO 2
   :header-rows: 1

   * - group
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - clk_core
     - +22.4 / +22.4
     - +30.0 / +30.0
     - +154.9 / +154.9
     - +8.2 / +8.2
   * - hclk
     - +894.5 / +885.6
     - +37.0 / +37.0
     - +1,059.8 / +1,059.8
     - +11.6 / +11.6
   * - scan_accumulator
     - +55.8 / +55.8
     - +35.3 / +35.3
     - +291.9 / +291.9
     - +13.9 / +13.9
   * - lane_running_best
     - +88.3 / +88.3
     - +38.6 / +38.6
     - +310.6 / +310.6
     - +13.9 / +13.9

In shift mode: clk_core +4,740.0 ps setup and +8.2 ps hold, hclk +4,917.2
and +11.6 after (+4,739.9 and +4,919.6 setup before). The change's own
endpoints (``make eco2-endpoints``), setup at SS and hold at FF: the four
spare flops +955.1/+20.9 (AHB copy), +2,015.6/+32.2 (held), +436.5/+64.2
(core copy), +130.2/+58.8 (sample); ahb_hrdata[22] +2,291.1/+53.7; TARGETS
[0] +38.0/+33.0 and [1] +38.2/+38.7. The route gate passed.

R44: the spare base's sign-off
------------------------------

``signoff run signoff/vavau_doa_1600_spares.toml -j 8 --record`` on R41's
layout, 35 min: 28 checks passed, goals 7 of 7; faults failed. The island
fault's command, ``make spares-check-floorplan``, names the layout
order-only, and in the sign-off's copy of the project, which lacks release
1.1's layout, make tried to build the flow and stopped. Fix: the fault runs
``make spares-check-final``, the floorplan check on the final DEF alone;
``--only faults`` then passed 2 of 2 (the island fault: FAIL spare_reach).
The sign-off's figures were recorded in runs/signoff.csv.

.. list-table:: Sign-off slack, ps (spare base; release 1.3's grade, R35)
   :header-rows: 1

   * - mode, check
     - SS
     - TT
     - FF
   * - functional setup
     - +25.2 (+22.8)
     - +115.8 (+105.3)
     - +155.3 (+149.8)
   * - functional hold
     - +29.3 (+14.4)
     - +14.8 (+10.8)
     - +4.8 (+5.6)
   * - shift setup
     - +4,741.9 (+4,721.1)
     - +4,825.9 (+4,815.4)
     - +4,870.8 (+4,866.5)
   * - shift hold
     - +29.3 (+14.4)
     - +14.8 (+10.8)
     - +4.8 (+5.6)

TNS 0 everywhere. Power 162.23 mW at TT on the workload run at 624 ps
(clock 11.73 mW, macros 105.00 mW, leakage 2.56 mW; release 1.3 161.22 mW);
cell area 11,021.2 um2 (10,912.9); static drop 2.68% (18.7 mV) on VDD;
clock skew over every sink as sign-off measures it 32.3 ps, port skew 8.6
ps; bench 523 cycles a detection, 1,078 of latency, 544 paced; gatesim,
mutants, coverage, drc and lvs passed. The least hold, +4.8 ps at FF, is
0.8 ps under the grade's; the routed hold repair's floor of 8 ps in the
flow ended 3.4 ps over it at sign-off.

R45: ECO 2's equivalence with the RTL
-------------------------------------

The layout check of release 1.1, the RTL's reference against ECO 2's final
netlist with the stages of ECO 2's synthesis as hints, ended with exit 2:

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the
    registers was found; name the reset, which may be ahb_hresetn=0

Three more jobs ended the same way: the grade's synthesis stages as hints,
the four spares renamed in a hint netlist, the reset named (modes replace,
reset and settled). Every bit 22 of the golden's word registers was left
without a partner. The sign-off's own checks passed on the same netlist
(equiv against ECO 2's synthesised netlist, rtl against the RTL by proof,
frozen and crossings), so the netlist was not in doubt. Fix: two proofs,
the synthesised reference against the RTL and the final netlist against
the reference with its four new registers under the spares' names
(tools/README.rst, section ECO 2): both EQUIVALENT. On a copy with one A
input of the one-target gate on the unguarded term, the second proof ends
with exit 2, not with a difference; the fault target counts that as the
check failing.

R46: ECO 2's sign-off
---------------------

``signoff run signoff/vavau_doa_1600_eco2.toml -j 8 --record`` on R43's
layout. The first run stopped at design: the doubly patched bench's twelve
runs and the six guard runs made 18, and a bench takes twelve at most; the
guard runs moved to a second set of runs of the same bench, which counts for
coverage and mutants. The second run failed one goal::

    fail cells_added: 2 (at most 0)

The two spare tie-high cells that the ORs took had no connection in the
spare base, whose netlist lists them without pins, and the frozen
comparison counts them as added once they are wired; their components and
places were unchanged (frozen base_layers and placement: 0 changes). Fix:
each OR is an AO22 with both inputs of a term on one net, and no tie cell
is wired; 46 changed nets, the same slack. The third run, on the layout so
made (commit ``3b12416``), 34 min beside CI: SIGNOFF PASS, 30 passed,
goals 12 of 12.

.. list-table:: Sign-off slack, ps (ECO 2; the spare base, R44)
   :header-rows: 1

   * - mode, check
     - SS
     - TT
     - FF
   * - functional setup
     - +25.2 (+25.2)
     - +115.5 (+115.8)
     - +155.6 (+155.3)
   * - functional hold
     - +29.9 (+29.3)
     - +14.6 (+14.8)
     - +5.1 (+4.8)
   * - shift setup
     - +4,742.1 (+4,741.9)
     - +4,826.0 (+4,825.9)
     - +4,870.9 (+4,870.8)
   * - shift hold
     - +29.9 (+29.3)
     - +14.6 (+14.8)
     - +5.1 (+4.8)

TNS 0 everywhere. Frozen: cells added, removed, moved and resized 0, nets
rerouted 46, base layers, placement, clock tree, pins, pin order, outline,
M8, V8 and M9 unchanged. Crossings 11 of 11, with the held G spare to the
core-copy spare as qualified; equiv against the doubly patched synthesis
and rtl against the RTL by proof; coverage 100% of lines (710) and
branches (246); mutants 28 of 30 and 20 of 20; gatesim 24 of 24; power
162.23 mW (clock 11.73 mW, leakage 2.56 mW); cell area 11,021.2 um2; static
drop 2.68% (18.7 mV); drc and lvs passed. The abstract equals release
1.2's (the fault-registered check passed). The figures were recorded in
runs/signoff.csv.

ECO 2's hand-off views (``make eco2-handoff``, four threads, 5 min 14 s,
beside CI): GDS, LEF, Liberty at SS and FF, netlist, SPEF and the SDC at 625
ps built and checked; the abstract trial passed; the model trials passed at
SS (worst setup -5.39 ps on ahb_haddr[4], worst hold -11.11 ps on
ahb_hwdata[26], model less flat) and at FF (worst -6.80 and -6.22 ps), every
port within 12 ps; the abstract trial failed on the moved pin and the SS
trial on the scaled arc (-43.03 ps on m_axis_res_tvalid). The spare base's
views were not built beyond its abstract.

R47: CI
-------

``.ci/run`` on a clean clone of commit ``3b12416`` with an empty build
folder and an empty HOME, eight threads, at a lower priority beside R46.
Every step passed up to ECO 2's equivalence, 41 min in: the function checks
of all four benches, both planted-fault targets (the guard faults as in the
plan's table), the flow, the floorplan, early and route checks, ECO 1, the
spare base (the same figures as R41: +22.4 ps setup, +8.2 ps hold in the
flow) with its island fault, and ECO 2's stages and route gate. There::

    cp: cannot stat 'build/eco2/synth/vavau_doa.v': No such file or directory

The equivalence target did not name the synthesised reference as a
prerequisite, and nothing earlier in CI builds it. Fix (commit
``6caeb4c``): both equivalence targets depend on it. In the same build,
``make eco2-equivalence eco2-equivalence-fails`` then synthesised it and
passed in 4 min 29 s: the reference against the RTL and the layout against
the reference EQUIVALENT, the spoiled copy no answer (exit 2). The whole of
``.ci/run`` was not run again on ``6caeb4c``; CI takes about 45 minutes,
over the half hour it aims at.
