# Vavau-DOA

Vavau-DOA is the two-target maximum-likelihood angle-of-arrival estimator of
an automotive long-range radar SoC. For each 16-channel detection it forms 64
beams against a calibrated manifold, scores every single angle and all 2,016
angle pairs, and returns the best single angle, the best pair and the number
of targets on a 128-bit AXI4-Stream port. Two targets are declared only when
the pair fit beats the single angle by the threshold T and, from release
1.2, the pair lies at least MIN_SEPARATION grid steps apart; from release
1.4, grade 1600 reports one target for a detection whose pair metric
saturated, unless THRESHOLD.SAT_GUARD is cleared. Tables, T, the separation
and the guard are loaded over AHB-Lite. It is delivered as one flat ASAP7
hard macro with 18 SRAM macros, in two speed grades: clk_core at 1.475 GHz
(678 ps) at the SS corner, and at 1.6 GHz (625 ps). From release 1.5 a
two-lane derivative with 14 SRAM macros, in its own smaller outline, serves
SoCs whose radar frame holds at most 60,000 cells.

![Routed layout of the two-lane derivative with ECO 3, run R65 (make eco3-pictures): the manifold couple in the south-west, each lane's four banks as facing pairs in its column, the decision in the east strip, the 42 spare islands in blue and ECO 3's eight spares in red](runs/layout_l2_eco3.png)

## Products

Two speed grades of the same block stand in this tree, with one outline,
one pin plan, one supply grid and one abstract, so that an SoC can place
either in the same hole, and a two-lane derivative in an outline of its own:

| grade | clk_core at SS | function | sign-off configuration | layout | release |
|---|---|---|---|---|---|
| 1475 | 678 ps, 1.475 GHz | T and MIN_SEPARATION | `signoff/vavau_doa_eco1.toml` | ECO 1 and ECO 3 on release 1.1's routed database, `build/eco/` | 1.6 (1.2 without ECO 3) |
| 1600 | 625 ps, 1.6 GHz | T and MIN_SEPARATION | `signoff/vavau_doa_1600.toml` | its own full flow from ECO 1's RTL, `build/g1600/` | 1.3 |
| 1600, spare base | 625 ps, 1.6 GHz | release 1.3's | `signoff/vavau_doa_1600_spares.toml` | the grade's flow with 50 spare islands, `build/spares/` | base layers of 1.4 |
| 1600 with ECO 2 | 625 ps, 1.6 GHz | T, MIN_SEPARATION and SAT_GUARD | `signoff/vavau_doa_1600_eco2.toml` | ECO 2 and ECO 3 in metal on the spare base, `build/eco2/` | 1.6 (1.4 without ECO 3) |
| two-lane derivative | 678 ps, 1.475 GHz | release 1.4's, and the read-only CORE_RESET[7:4] LANE_COUNT = 2; at most 1,088 cycles a detection | `signoff/vavau_doa_l2.toml` | its own full flow in a 180.36 x 125.28 um die, with spares, and ECO 3 on spares, `build/l2/` | 1.6 (1.5 without ECO 3) |

Software tells the parts apart by reading CORE_RESET[7:4], which reads 2 on
the two-lane derivative and 0 on every other build, and then THRESHOLD
after ahb_hresetn: bit 22 reads 1 on grade 1600 from release 1.4 and on the
derivative, and 0 on the others (interface specification, section
Registers; integration notes, section Two-lane derivative). Release 1.1 (`signoff/vavau_doa.toml`,
`build/flow/`) stays buildable and signed off beside them, and its routed
database is where ECO 1 starts.

## Status

Release 1.6 is ECO 3 (plan, section ECO 3) on the three delivered
layouts: grade 1475, grade 1600 and the two-lane derivative. A core reset
cleared the stream port registers s_axis_det_tready and m_axis_res_tvalid
on the same clk_core edge as the logic behind them, so a beat or result
could be transferred on the edge that reset its stage. The synchroniser's
output now clears only the two port registers, and a third flop delays
the rest of the core's reset by one edge. The ports still fall on the
same edge as before, two to three clk_core cycles after rst_core_n falls,
which the interface specification now states with the rule (section
Resets). Release 1.1, release
1.3's grade and the spare base only serve as bases: they keep their RTL,
layouts and figures, and the fault.

Release 1.6 is the code of commit `7895692`, signed off at the release
bars on all three delivered layouts:

* R68, `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of
  `7895692` beside the locked files, built all six layouts from an empty
  build folder and every layout's hand-off views with their trials, and
  gave SIGNOFF PASS for release 1.1 and grade 1475, each with every own
  check. Its runs of grade 1600 and of the derivative were stopped before
  they ended.
* R69 ran `signoff run --release` on the other four configurations, one
  at a time, in the same clone and build folder, moved on to `1d7e26f`
  (records and documents only beside `7895692`): SIGNOFF PASS for grade
  1600 with ECO 2 and ECO 3, the derivative, release 1.3's grade and the
  spare base, each with every own check after it. The six final DEFs were
  those of R68; the three bases' are byte for byte R61's.
* R70 renewed `runs/signoff.csv` for the three layouts with `--record`
  on the checks that give their size, timing and wiring figures (commit
  `5421037`); the figures moved less than 1%. Power and the bench's
  figures keep R60's, which R68 and R69 held within 2%.

All six configurations of the tree thus stand signed off at the release
bars on the code of `7895692` (`runs/r68_release_signoff.txt`,
`runs/r69_release_signoff.txt`).

| target | specification, limit or goal | grade 1475 (ECO 1 and ECO 3) | grade 1600 (ECO 2 and ECO 3) | derivative with ECO 3 | run or test |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS at the release bars | PASS: 31 passed, goals 12 of 12, frozen 7 of 7, faults 3 of 3, record 21 of 21 | PASS: 31 passed, goals 12 of 12, frozen 9 of 9, faults 3 of 3, record 21 of 21 | PASS: 30 passed, goals 8 of 8, faults 4 of 4, record 21 of 21 | R68 (grade 1475), R69 |
| reset rule | no handshake completes while the logic behind its port is in reset; both ports low two to three clk_core cycles after the fall, until the core has left reset (interface specification, section Resets) | reset_handshake passes at 16 phases; fails through the checker without ECO 3 | the same | the same | `make eco3-bench-faults`, R66; the sign-off's bench runs it |
| clock | 678 ps (grade 1600: 625 ps) at SS | setup +30.5 ps at SS, +183.1 ps at FF; +4.74 ns shift; TNS 0 | +25.2 ps at SS, +155.5 ps at FF; +4.74 ns shift; TNS 0 | +43.9 ps at SS, +178.9 ps at FF; +4.75 ns shift; TNS 0 | R68, R69 |
| hold | met at SS and FF in both modes | +9.9 ps at FF, +29.4 ps at SS | +4.9 ps at FF, +30.0 ps at SS | +9.2 ps at FF, +26.5 ps at SS | R68, R69 |
| size of the change | ECO 1: at most 300 cells added, none moved; ECO 2: none added, removed, moved or resized | 144 cells added (ECO 1's 136 and ECO 3's 8), 0 removed, 0 moved, 237 nets rerouted | 0 added, removed, moved or resized; 62 nets rerouted (ECO 2's and ECO 3's, 8 of ECO 3's spares) | 8 spares, no instance added (no frozen table) | R68, R69 |
| power | goals 150.4, 170 and 115 mW at TT on the workload | 149.46 mW | 162.23 mW | 110.86 mW | R68, R69 |
| cell area | goals 10,800, 11,200 and 7,080 um2 | 10,539.5 um2 | 11,021.2 um2 | 6,988.2 um2 | R68, R69 |
| static IR drop | at most 3% per rail | 2.49% | 2.68% | 1.93% | R68, R69 |
| scan | 8 chains balanced within one flop | 1,366 and 1,367 flops | 1,379 and 1,380 | 924 and 925 | own check, R68, R69 |
| equivalence | final netlist equal to the RTL with ECO 3 | passed | passed, two proofs through the reference | passed, two proofs through the reference | R65, R66; the sign-off's equiv in R68, R69 |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 27 of 30, 20 of 20 | R68, R69 |
| router DRC, overflow | none | 0 and 0 (ECO 1's and ECO 3's route stages) | 0 and 0 | 0 and 0 (the flow's and ECO 3's) | route gates |

What changed in release 1.6 (`runs/r15_eco3.rst`):

* `eco/eco3/`: the RTL patch of each configuration, the test patch with
  the run reset_handshake and a checker bound to the input stage and the
  decision, the connect stage `connect.tcl`, the rules of the copies,
  the references, the stages and `make eco3-bench-faults`.
* ECO 1's and ECO 2's final stages, and the derivative's flow after its
  hold repair, take ECO 3's database; the sign-off configurations of the
  three name the RTL and bench with ECO 3 and the reset test. Grade 1475's
  frozen table lists the new flop as a new sink of an existing leaf.
* The own checks' chain traces pass a gate whose output follows the chain
  link, or scan_en, while scan_en is 1. The derivative's equivalence is
  two proofs through its reference.
* Documents: the interface's reset rule and bound, and the corrections
  and additions of the interface specification and integration notes
  (`ef8e80b`).

What stays open, and what was not done:

* The sign-off of release 1.6 is in two runs, R68 and R69, not one `make
  signoff`: R68's invocation was stopped after grade 1475, and R69 ran the
  other four configurations in the same clone and build folder, whose
  layouts and views R68 had built.
* No run writes a table word as rst_core_n falls (DR-33).
* Seen at the ports alone, the designs before and after ECO 3 behave the
  same: the ports fall on the third edge in both, and only the checker
  bound to the input stage and the decision tells them apart. The
  sign-off's mutant runs merge the design into one module, where the
  checker cannot bind, so they check reset_handshake at the ports only.
* The ports could not be made to fall on the second edge: gating them with
  the synchroniser's output missed m_axis_res_tvalid's 270 ps budget on
  grade 1600 (R63, R64).
* The port registers take their clear through their scan mux, an unusual
  use: in capture, with the synchroniser's flop loaded 1, they capture 0
  from the scan input rather than their D.
* The bound of four and five wait states for STATUS and HIGH halves
  rests on the two bridge toggle paths taking less than 466 ps together,
  which the constraints do not bound; no layout was measured for it.
* Grade 1600's hold margin stays +4.9 ps at FF, on an input path of the
  detection port that ECO 3 does not touch (the spare base's +4.8 ps, open
  since release 1.4).
* CI took 63 min 42 s on `847c6d5` (R66), beside other runs, and 68 min
  29 s on `a4280fa` (R71), against the half-hour aim; the testbench's C++
  compiles of the larger benches take most of it. A sign-off run took 20 minutes on each base, and 65 and 102 minutes on
  grade 1600 and the derivative (R69): grade 1600's equivalence check
  took 54 minutes, and the derivative's bench compiles most of its run.
* Open from release 1.5 and earlier: see Release 1.5 below.

## Release 1.5 figures

These are the two-lane derivative's figures as released in 1.5, before
ECO 3. Release 1.5 adds the two-lane derivative (plan, section Two-lane
derivative): the block with L = 2, release 1.4's function and a read-only
lane-count field, laid out by the full flow in its own outline, frozen from
its first synthesis. The first pass met every target. `make signoff
SIGNOFF_FLAGS=--record` on commit `a10f9fc` gave SIGNOFF PASS for all six
configurations with every own check (R60), and the release run R61,
`make signoff SIGNOFF_FLAGS=--release` on a fresh clone of commit `d29afbf`
with an empty build folder, gave SIGNOFF PASS for all six at the release
bars, with every own check, in 3 h 2 min. Release 1.1, ECO 1, the grade,
the spare base and ECO 2 are unchanged: release 1.1's, the grade's and the
spare base's layouts rebuilt to the same final DEFs (R55, and again in
R61), and their rows in `runs/signoff.csv` came out unchanged (R60). The
run records are in `runs/` (Vavau-DOA runs, R52 onwards), the sign-off's figures in
`runs/signoff.csv`.

| target | specification, limit or goal | two-lane derivative (R54 layout, R59 sign-off) | run or test |
|---|---|---|---|
| sign-off | SIGNOFF PASS at the release bars | SIGNOFF PASS at the release bars, 30 passed, goals 8 of 8, faults 4 of 4, record 21 of 21 (R61, commit `d29afbf`) | R60, R61 |
| clock | 678 ps at SS | setup +44.6 ps at SS, +179.7 ps at FF (functional); +4.74 ns shift; TNS 0 | R59 |
| hold | met at SS and FF in both modes | +9.2 ps at FF, +26.5 ps at SS (both modes) | R59 |
| throughput | at most 1,088 cycles a detection (2,176 / L) | 1,034 cycles on the workload; 1,088 with the paced source | bench workload, paced |
| latency | at most 2,200 cycles (4,400 / L) | 2,124 cycles | bench workload |
| outline | 66% starting utilisation, aspect 1.3 to 1.6, frozen at the first synthesis (goal on die_area_um2) | die 180.36 x 125.28 um, 22,596 um2, aspect 1.440; core 176.04 x 120.96 um, 65.95% at the start | R52, goal |
| power | at most 115 mW at TT on the workload (goal) | 110.86 mW (estimate 111.5) | R53, R59 |
| cell area | at most 7,080 um2 (goal) | 6,988.2 um2 | R59 |
| cells | at most 90,000 (limit) | 42,871 synthesised (plan 41,000), 46,892 placed (plan 45,000) | R52, R54 |
| SLVT share | at most 25% of cells | 14.70% (6,893 of 46,892) | own check |
| hold buffers | at most 7% of the placed cells (3,282) | 1,511 | own check |
| clock skew | at most 30 ps | 8.1 ps late and 13.9 ps early at SS, 12.0 and 14.1 ps at FF | own check |
| insertion delay | at most 339 ps at SS | 229.0 ps clk_core, 225.0 ps hclk | own check |
| static IR drop | at most 3% per rail | 1.93% (13.5 mV) on the worse rail | R59 |
| utilisation | the area goal leaves 67.9% | 67.45% final | own check |
| router DRC, overflow | none | 0 and 0 | route gate |
| loop groups | reported at SS and FF, no hold buffer on their paths | accumulator +80.4 ps setup SS, +14.6 ps hold FF; running best +108.5 and +13.6 ps; none | own checks |
| scan | 8 chains balanced within one flop | 925 and 924 flops, one lock-up latch | own check |
| spares | every cell within 25 um of an island; 12 hclk flops, 6 by the bridge's core half, 6 by the decision | 42 islands, 84 flops (12, 8, 7); farthest cell 23.45 um | floorplan check |
| floorplan | macros from queries, pins on their edges in the block's order, two straps of each net over every macro | passed, with its turned-bank, shifted-macro and removed-island faults | floorplan check |
| equivalence | final netlist equal to the RTL | passed | CI, R59 |
| lane-count field | reads 2 after and during every reset; tests from a second author failing on planted faults | four runs pass; ECO 2's RTL and three planted faults caught | `make l2-bench-faults` |
| bench at L = 2 | every run of ECO 2's bench | 22 runs pass; mutants 27 of 30, the three survivors shown equivalent or unobservable | R57 |
| hand-off views | built, checked and tried | abstract trial passed; every port's model within 12 ps of flat timing, worst 10.63 ps (hold of ahb_haddr[11] at SS); both trials fail on spoiled views | R58 |

## Release 1.4 figures

Release 1.4 gives grade 1600 the saturation guard as a metal-only change
(plan, section ECO 2). The grade first got new base layers with 50 spare
islands (the spare base, release 1.3's function), and ECO 2 rewires 19 of
their spares. Release 1.3's grade, release 1.1 and ECO 1 are unchanged;
release 1.1's and the grade's layouts rebuilt to the same final DEF. One
`make signoff` at the release bars, on a clean build of commit `61ab483`,
gave SIGNOFF PASS for all five configurations (R49, section Release 1.4).

The figures of the spare base are R44's, `signoff run --record` on the
layout that commit `580d6d3`'s scripts build (R41); ECO 2's are R46's, on
the layout that commit `3b12416` builds; release 1.3's are R35's. The run
records are in `runs/` (Vavau-DOA runs, R37 to R51), the sign-off's figures
in `runs/signoff.csv`.

| target | specification or plan (grade 1600) | spare base (R41, R44) | ECO 2 (R46) | release 1.3 (R35) | run or test |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS at the release bars | SIGNOFF PASS, 29 passed, goals 7 of 7 (R48); at the release bars 30 passed, faults 4 of 4, record 21 of 21 (R49) | SIGNOFF PASS, 30 passed, goals 12 of 12, frozen 9 of 9 (R46); at the release bars 31 passed, faults 3 of 3, record 21 of 21 (R49) | SIGNOFF PASS (R35, R36) | R48, R49 |
| clock | 625 ps at SS | setup +25.2 ps at SS, +155.3 ps at FF (functional); +4.74 ns shift; TNS 0 | +25.2 ps at SS, +155.6 ps at FF; +4.74 ns shift; TNS 0 | +22.8 ps at SS, +149.8 ps at FF | R44, R46 |
| ECO 2's setup goal | within 5 ps of the spare base's WNS at SS: at least +20.2 ps | (the reference) | +25.2 ps, met (the spare base's +25.2 ps) | | R46, goal |
| hold | met at SS and FF in both modes | +4.8 ps at FF, +29.3 ps at SS (both modes) | +5.1 ps at FF, +29.9 ps at SS (both modes) | +5.6 ps at FF, +14.4 ps at SS | R44, R46 |
| spares | every cell within 25 um of an island; 12 hclk flops in the hclk region, 6 clk_core flops by the bridge's core half and by the decision | 50 islands, 800 cells, 100.6 um2; 100 flops (12 hclk); farthest cell 24.4 um | 19 used: 4 flops, 4 AO22, 2 AOI22, 3 NAND2, 2 NOR2, 3 INV, 1 BUFx4 | none | floorplan check, R41, R43 |
| frozen | no cell added, removed, moved or resized; base layers, placement, tree, pins, outline, M8 and M9 kept | | cells added, removed, moved, resized: 0, 0, 0, 0; 46 nets rerouted, the changed nets; base layers, placement, tree, pins, pin order, outline, M8, V8 and M9 unchanged | | R46 |
| power | at most 170 mW at TT on the workload (goal) | 162.23 mW | 162.23 mW | 161.22 mW | R44, R46 |
| cell area | at most 11,200 um2 (goal) | 11,021.2 um2 | 11,021.2 um2 | 10,912.9 um2 | R44, R46 |
| SLVT share | at most 25% of cells | 22.39% (16,558 of 73,960) | the same | 22.2% | own check |
| hold buffers | at most 5,600 | 2,319 | the same | 2,363 | own check |
| clock skew | at most 30 ps (clk_core) | 10.9 ps late and 15.5 ps early at SS, 15.7 and 16.1 ps at FF (sign-off's own figure over every sink 32.3 ps) | the same tree (sign-off's own figure 32.3 ps) | 15.8 and 19.3 ps at SS | own check |
| insertion delay | at most 312 ps at SS | 247.0 ps clk_core, 238.1 ps hclk | the same | 249.0 ps | own check |
| static IR drop | at most 3% per rail | 2.68% (18.7 mV) VDD | 2.68% (18.7 mV) VDD | 2.67% | R44, R46 |
| utilisation | the area goal leaves 69.9% | 69.23% final | the same | 68.83% | own check |
| router DRC, overflow | none | 0 and 0 | 0 and 0 (the changed nets) | 0 and 0 | route gate |
| footprint | outline, pins, supply grid and abstract of release 1.2 | abstract equal to release 1.2's | abstract equal to release 1.2's | equal | abstract check |
| hand-off views | built, checked and tried as for release 1.3 | built and checked; abstract trial passed; every port's model within 12 ps of flat timing, worst 11.12 ps (hold of ahb_hwdata[26] at SS); both trials fail on spoiled views (R51) | built and checked; abstract trial passed; every port's model within 12 ps of flat timing, worst 11.11 ps (hold of ahb_hwdata[26] at SS); both trials fail on spoiled views | within 12 ps, worst 11.18 ps | `make eco2-handoff` |
| scan | 8 chains balanced within one flop | six of 1,380 and two of 1,379 | the same links | 1,367 and 1,366 | own check |
| throughput, latency | at most 544 and 1,100 cycles | 523 and 1,078 | 523 and 1,078 | 523 and 1,078 | bench workload |
| equivalence | final netlist equal to the RTL | passed (R41) | reference against the RTL and the layout against the reference passed; the sign-off's rtl check passed | passed | CI, R45, R46 |
| guard tests | from a second author, failing on release 1.3 and on planted faults | | six runs, all failing on release 1.3's RTL; the four planted faults caught (G from the live copy by one run only) | | `make eco2-bench-faults` |


What changed in release 1.4 (plan, section ECO 2; `runs/r12_spares_eco2.rst`):

* The spare base: `flow/config_1600_spares.mk`, `spares/spares.mk` and
  `flow/spares.tcl` place 50 islands of 16 cells on a 25 um grid after
  global placement; `flow/hold_eco.tcl` pads the last four hold misses on
  the routed layout. The restitch after the tree keeps buffers kept from
  the optimiser; release 1.1 and the grade rebuild to the same DEF.
* ECO 2: the RTL, model, case and bench patches in `eco/eco2/`, the cases
  `tests/cases/saturation` and `tests/cases/saturation_mixed`, and three
  stages on the spare base's routed database (`eco/eco2/stages.mk`):
  connect 19 spares, route the 46 changed nets with every other net held
  as special wiring and splice them back, and the flow's final stage.
* The guard's tests come from an author who had read neither RTL patch;
  they fail on release 1.3's RTL and on four planted faults (`make
  eco2-bench-faults`). The same author added three separation runs to ECO
  1's bench.
* The floorplan check counts the spares and measures the reach, and fails
  with an island removed; the layout pictures mark the islands and the
  used spares.

What stays open, and what was not done:

* `make signoff SIGNOFF_FLAGS=--record` (R48) passed release 1.1, ECO 1,
  the grade and the spare base with every own check, and wrote their
  figures byte for byte as committed; ECO 2's run in it stopped on its
  doubly patched copy and reference, which an empty build folder lacked.
  After the fix ECO 2 was not recorded again on this commit: its figures
  are R46's, on the same final DEF, and the release run compared them.
* The spare base's whole run R44 failed its island fault, whose command
  started the flow in the sign-off's copy; after the fix the fault passed
  in whole runs R48 and R49.
* The model trials of the grade's layouts pass with little to spare: hold
  of ahb_hwdata[26] at SS is 11.12 ps (spare base, R51) and 11.11 ps (ECO
  2) more pessimistic in the model than in flat timing, against the
  trial's 12 ps.
* The equivalence checker found no relation between the registers when
  proving ECO 2's netlist straight from the RTL; the check is two proofs
  through the synthesised reference (tools/README.rst, section ECO 2), and
  on the spoiled copy it ends with no answer, not with a difference.
* The guard joins the one-target gate's sign term, not the separation
  term that the plan named: in this netlist the separation compare is a
  carry chain that the guard took to +11.1 ps (R42).
* The live-core-copy fault of the guard is caught by one test only
  (sat_guard_mix); a mix of T with G cannot show at the ports. ECO 1's
  bench still does not cover S at distances 4 to 30 and 34 to 61, a
  THRESHOLD write meeting a CTRL update in flight, or the core copies'
  value during a core reset, which the ports cannot show.
* The spare base's least hold at sign-off is +4.8 ps at FF, 0.8 ps under
  release 1.3's grade.
* As in release 1.3: two mutants survive, the SRAM macros have typical-only
  views and no layout in the GDS, and the views were tried in a scratch top
  only.

## Release 1.3 figures


Release 1.3 adds speed grade 1600 (plan, section Speed grade 1600). The
grade is built from ECO 1's patched RTL, synthesised against its own
constraints at 625 ps, and laid out by the full flow with only the
settings that differ from release 1.1's (`flow/config_1600.mk`): pins
copied from release 1.2's layout, no loop over-constraint, 25% of M2 in
reserve, and repeaters on 15 long input nets. No RTL or model change, no
macro move. One `make signoff` signs off release 1.1, ECO 1 and the grade.
The record run R35, `make signoff SIGNOFF_FLAGS=--record` on commit `031eeda`,
gave SIGNOFF PASS for all three configurations with every own check
passing on every layout, and the release run R36, a clean build of the
release commit `b790fe1` beside the locked files, gave SIGNOFF PASS for all
three at the release bars with every hand-off trial passing; nothing stands
in `signoff/pending`.

The figures of the grade are R35's, on commit `031eeda`; release 1.2's are
R27's, on commit `c9e2bd1`. The run records are in `runs/` (Vavau-DOA runs),
the sign-off's figures in `runs/signoff.csv`.

| target | specification or plan (grade 1600) | speed grade 1600 (R35) | release 1.2 (R27) | run or test |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at the release bars | SIGNOFF PASS, 29 passed, goals 7 of 7 (R35); at the release bars 30 passed, faults 3 of 3, record 21 of 21 (R36) | SIGNOFF PASS (R28) | R35, R36 |
| clock | 625 ps at SS (678 ps for release 1.2) | setup +22.8 ps at SS, +149.8 ps at FF (functional); +4.72 ns in shift mode; TNS 0 | +30.5 ps at SS, +183.1 ps at FF; +4.74 ns shift | R35 |
| hold | met at SS and FF in both modes | +5.6 ps at FF, +14.4 ps at SS (functional); +5.6 at FF ps (shift) | +9.9 ps at FF, +30.0 ps at SS | R35 |
| port budgets | 300, 270 and 1,200 ps outside the block | met in the grade's constraints (sdc and slack checks) | met | R35 |
| loop groups | reported at SS and FF, no hold buffer on their paths | setup +36.5 (accumulator) and +87.2 ps (running best) at SS in the flow, +40.1 and +92.2 ps at sign-off; +287.2 and +304.4 ps at FF; 0 of 648 endpoints behind a hold buffer | +109.3 and +87.2 ps at SS | R35, own checks |
| power | at most 170 mW at TT on the workload (goal) | 161.22 mW at 624 ps | 149.46 mW at 678 ps | R35, goal |
| cell area | at most 11,200 um2 (goal) | 10,912.9 um2 | 10,538.5 um2 | R35, goal |
| SLVT share | at most 25% of cells | 22.2% (16,221 of 73,182) | 16.3% | R35, own check |
| hold buffers | at most 5,600 | 2,363 | 2,037 | R35, own check |
| clock skew | at most 30 ps (clk_core) | 15.8 ps late and 19.3 ps early at SS, 17.1 and 17.2 ps at FF | 10.0 and 16.0 ps at SS | R35, own check |
| insertion delay | at most half the period at SS: 312 ps (339 ps) | 249.0 ps clk_core, 240.5 ps hclk | 247.7 ps | R35, own check |
| static IR drop | at most 3% per rail | 2.67% (18.7 mV) VDD, 1.98% VSS | 2.49% VDD | R35 |
| utilisation | measured; the area goal leaves 69.9% | 68.8% at the end (66.9% at the floorplan) | 67.9% at the end | R35, own check |
| routing layers | signals on M1 to M7 | signals on M2 to M7, supply on M8 and M9 | the same | R35 |
| router DRC, overflow | none | 0 and 0 | 0 and 0 | R35, route gate |
| footprint | outline, pins, supply grid and abstract of release 1.2 | abstract equal to release 1.2's line for line; pins copied fixed; grid unchanged, at least two straps of each net over every macro | (the reference) | R35, own checks |
| scan | 8 chains balanced within one flop | six of 1,367 and two of 1,366 | the same | R35, own check |
| throughput | at most 544 cycles a detection | 523 cycles (workload at 624 ps) | 523 cycles | bench run workload |
| latency | at most 1,100 cycles | 1,078 cycles | 1,078 cycles | bench run workload |
| die area, aspect | frozen outline, 1.3 to 1.6 | 203.31 x 140.40 um, 1.448 | the same | R35 |
| hand-off views | built, checked and tried as for release 1.2 | 436 of 436 pins reached; every port's model within 12 ps of flat timing, worst 11.18 ps (hold of ahb_hwdata[26] at SS); abstract equal to release 1.2's | within 12 ps (worst 10.13 ps) | R34, R36 (the same layout and figures), `make grade-handoff` |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | R35 |

What changed in release 1.3 (`runs/r11_grade1600.rst`; plan, section Speed
grade 1600):

* `flow/vavau_doa_1600.sdc`: release 1.1's constraints with the period,
  the test ports' 30% and the one-period crossing bounds at 625 ps.
* The grade's synthesis of the patched copy at a higher effort
  (`tools/README.rst`): at the default effort the clock tree stage missed
  by 27.4 ps on 438 endpoints and the repair needed 29.3% SLVT (R29).
* `flow/config_1600.mk` and `grade/grade.mk`: the full flow into
  `build/g1600/`, with the settings above, each with its run and reason.
  The repair's hold margin was derived again from the grade's correlation
  and stays at 11 ps (R30, R31).
* `signoff/vavau_doa_1600.toml` with the locked grade limits, ECO 1's
  modes, crossings, macros and exceptions, the power and area goals, and
  the abstract's equality with release 1.2's as a fault-registered check.
* The grade's bench clocks clk_core at 624 ps (DR-22).
* ECO 1's bench gains a test that writes THRESHOLD across a decision,
  and `make eco-bench-faults` shows the separation tests failing on
  planted faults; the live-copy fault had passed every earlier run.
* Release 1.1's own checks take the layout's constraints and period, the
  floorplan check counts the straps over every macro on the final layouts
  of all three, and a shifted-macro fault shows that count failing.

What stays open, and what was not done:

* ECO 1's bench was written by the author of its RTL patch. In release
  1.4 an author who had read neither RTL patch read its separation tests
  against the interface specification and added three runs on request
  (separation_window_reverse, separation_resets, separation_sweep), which
  catch the strict and swapped faults and pass on ECO 1's RTL. Still not
  covered: S at distances 4 to 30 and 34 to 61, a THRESHOLD write meeting
  a CTRL update in flight, and the core copies' value during a core reset,
  which the ports cannot show.
* The grade's SS model trial passes with 1.2 ps to spare: hold of
  ahb_hwdata[26] is 11.18 ps more pessimistic in the model than in flat
  timing, against the trial's 12 ps (R34).
* The high-fanout selects of the beam-scan MACs were not cloned: the
  higher-effort netlist left their paths at +29 ps in the flow (R32), and
  the select of fanout 20 still stands on the worst one.
* Two mutants survive the bench, as in release 1.1 (`runs/r08_release.rst`).
* The 11 ps hold margin's least sign-off figure lies on a scan link that
  the routing took down after every repair (R30); the grade's least hold
  slack at sign-off is +5.6 ps.
* The SRAM macros have typical-only timing views, closed with 10% derates,
  so paths through them are estimates; the GDS holds no SRAM layout.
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
| `make signoff` | every layout to GDS (release 1.1 first, then ECO 1, the grade, the spare base and the derivative two at a time on seven threads each, then ECO 2), the whole sign-off of release 1.1, ECO 1, the grade, the spare base, ECO 2 and the derivative, each with its own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars and builds every layout's views first; on eight threads 2 h 37 min with `--record` where four layouts stood built (R60), 3 h 2 min with `--release` from an empty build folder (R61) |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC into `build/handoff/`, each checked |
| `make handoff-trial` | the abstract in an empty top, and each model against flat timing port by port |
| `make handoff-trial-fails` | each trial failing on a spoiled view |
| `make eco-source` | the patched copy of ECO 1 with its new cases, in `build/eco/src/` |
| `make eco` | ECO 1 on release 1.1's routed database, its stages in `build/eco/stages/`, the layout in `build/eco/flow/` |
| `make eco-picture` | the ECO layout picture with the new cells marked, `build/eco/layout.png` |
| `make eco-checks eco-check-route eco-check-lef` | release 1.1's own checks and route gate on the ECO layout, and the abstract comparison |
| `make eco-equivalence` | the ECO's final netlist against the patched RTL |
| `make eco-handoff` | the hand-off views of the ECO layout in `build/eco/handoff/`, built, checked and tried |
| `make eco-bench-faults` | the separation tests on the patched RTL and on planted faults of the compare |
| `make grade` | speed grade 1600: the patched copy synthesised at 625 ps and the full flow into `build/g1600/` |
| `make grade-paths STAGE=4_cts` | the grade's setup endpoints of a stage by unit, with the worst paths of each |
| `make grade-checks grade-check-route grade-check-floorplan grade-check-lef` | release 1.1's own checks, route gate, floorplan check and the abstract comparison on the grade |
| `make grade-equivalence` | the grade's final netlist against the patched RTL |
| `make grade-hold-correlation` | the grade's hold correlation, flow against a sign-off run, per endpoint |
| `make grade-handoff` | the grade's hand-off views in `build/g1600/handoff/`, built, checked and tried |
| `make grade-picture` | the grade's layout picture, `build/g1600/layout.png` |
| `make spares` | the spare base: the grade's flow with the spare islands and the routed hold repair, into `build/spares/` |
| `make spares-checks spares-check-route spares-check-floorplan spares-check-lef` | release 1.1's own checks, route gate, floorplan check with the spare count and reach, and the abstract comparison on the spare base |
| `make spares-check-floorplan-island-fail` | the reach failing on the spare base's final layout with an island removed |
| `make spares-equivalence` | the spare base's final netlist against ECO 1's RTL |
| `make spares-handoff` | the spare base's hand-off views in `build/spares/handoff/`, built, checked and tried |
| `make spares-picture` | the spare base's picture with the islands marked, `build/spares/layout.png` |
| `make eco2-source` | the doubly patched copy (ECO 1, then ECO 2) with the saturation cases, in `build/eco2/src/` |
| `make eco2` | ECO 2 on the spare base's routed database, its stages in `build/eco2/stages/`, the layout in `build/eco2/flow/` |
| `make eco2-endpoints` | setup at SS and hold at FF of the change's own endpoints |
| `make eco2-checks eco2-check-route eco2-check-floorplan eco2-check-lef` | release 1.1's own checks, route gate, floorplan check and the abstract comparison on ECO 2's layout |
| `make eco2-equivalence eco2-equivalence-fails` | the synthesised reference against the doubly patched RTL, ECO 2's final netlist against the reference, and the second proof not passing on a spoiled copy |
| `make eco2-bench-faults` | the guard tests on the doubly patched RTL, on release 1.3's RTL and on four planted faults of the guard |
| `make eco2-handoff` | ECO 2's hand-off views in `build/eco2/handoff/`, built, checked and tried |
| `make eco2-picture` | ECO 2's picture with the islands and the used spares marked, `build/eco2/layout.png` |
| `make l2-source l2-bench` | the two-lane derivative's RTL copy (ECO 2's with `l2/rtl.patch`) in `build/l2/src/` and its bench (ECO 2's with `l2/tb.patch`) in `build/l2/bench/` |
| `make l2` | the derivative: its copy synthesised at 678 ps and the full flow into `build/l2/` |
| `make l2-regions STAGE=3_place` | placement density and global-route use by region (`STAGE=5_1_grt`) |
| `make l2-checks l2-check-route l2-check-floorplan l2-check-lef` | release 1.1's own checks with the hold buffers held to 7% of the placed cells, route gate, floorplan check with the spare count and reach, and the abstract against the derivative's die |
| `make l2-check-floorplan-fails l2-check-floorplan-straps-fail l2-check-floorplan-island-fail l2-check-lef-fails` | each of those checks failing on a spoiled layout or abstract |
| `make l2-equivalence` | the derivative's final netlist against its RTL |
| `make l2-bench-faults` | the lane-count tests on the derivative's RTL, on ECO 2's RTL and on three planted faults of the field |
| `make l2-hold-correlation` | the derivative's hold correlation, flow against a sign-off run, per endpoint |
| `make l2-handoff` | the derivative's hand-off views in `build/l2/handoff/`, built, checked and tried |
| `make l2-picture` | the derivative's layout picture, `build/l2/layout.png` |
| `make eco3-source eco3-synth` | each delivered configuration's copy with ECO 3 (`build/eco3/g1475/src/`, `g1600/src/`, `l2/src/`) and its synthesised reference |
| `make eco3-bench-faults` | the reset test on each delivered configuration with ECO 3, where it must pass, and without it, where it must fail |
| `make eco3-pictures` | grade 1600 and the derivative with the islands and the used spares marked, `build/eco3/layout_*.png` |
| `make ci` | what CI runs |

The test command is:

    make ci

It runs the bench, coverage and mutants through the sign-off command, the
model's self-check, ECO 1's patched copy and its bench, the separation
tests on planted faults, the grade's bench at 624 ps, ECO 2's doubly
patched copy and its bench, the guard tests on planted faults, the flow at
full size to GDS, the floorplan check, the sign-off's early constraint
check on the placed DEF, the route gate (router DRC, unrouted nets,
overflow, slack), the equivalence of the final netlist with the RTL, ECO
1's stages with their route gate and equivalence, the spare base's
synthesis and full flow to GDS with its floorplan check, island fault,
route gate and equivalence, and ECO 2's stages with their route gate and
the two equivalence proofs and their spoiled copy; and the two-lane
derivative's bench at L = 2, its lane-count tests on planted faults, its
flow at full size to GDS, the early check on its placed DEF, its floorplan
check with its three faults, its route gate and its equivalence. ECO 3
runs in all three delivered chains: its copies and the reset test with
and without the change come first, and its stages run inside ECO 1's,
ECO 2's and the derivative's layouts, whose route gates and equivalence
cover them. The
derivative takes its pin order from release 1.1's layout, so its chain
starts once release 1.1's flow has ended and then runs beside the block's
chain on six threads of its own. The spare base's flow stands in CI for
the grade's, whose scripts it runs too, so that CI stays near half an hour
(.ci/run); `make signoff` rebuilds the grade. Left out of CI, for their
time: the whole sign-offs and the hand-off views, which `make signoff`
runs. The layout gates of release 1.1 and of the spare base run two at a
time, each within four threads. On a clean clone of commit `e4894fa` with
an empty build folder and an empty HOME, eight threads for the block and
six for the derivative, at the lowest priority, `.ci/run` passed in 24 min
49 s (R56).
`build/` may be a link to a scratch folder.

The implementation plan, the interface specification, the integration
notes and the design review are in `doc/`.

## Release 1.5

Release 1.5 adds the two-lane derivative. It is the code of commit
`bdbf7b4`, signed off by run R61: `make signoff SIGNOFF_FLAGS=--release
NUM_CORES=8` on a fresh clone of commit `d29afbf` (that code and R60's
records) beside the locked files, with an empty build folder. It rebuilt
all six layouts to the final DEFs that R60 signed off, built and tried
every layout's hand-off views, and gave SIGNOFF PASS for all six at the
release bars (release 1.1: 30 passed, 13 of 13 faults; ECO 1: 31 passed,
3 of 3; grade 1600: 30 passed, 3 of 3; spare base: 30 passed, 4 of 4; ECO
2: 31 passed, 3 of 3; derivative: 30 passed, 4 of 4; record 21 of 21
each), every own check passing after each, in 3 h 2 min
(`runs/r61_release_signoff.txt`). The record run R60 on `a10f9fc` had
passed all six before; `bdbf7b4` only makes `make signoff` copy the
derivative's hand-off netlist with its abstract. CI passed on `e4894fa` in
24 min 49 s (R56), whose code equals `a10f9fc`'s, and on `7745f3a`, R61's
records on the released code, in 27 min 39 s (R62).

What changed (plan, section Two-lane derivative; `runs/r14_derivative.rst`):

* `l2/`: the derivative's RTL patch (LANES = 2 and CORE_RESET[7:4]
  LANE_COUNT), its bench patch (only what L sets, each change listed in
  the plan, and four lane-count runs), three planted field faults, its
  make rules, hand-off rules and region report.
* `flow/config_l2.mk` and `flow/pins_order.tcl`; `flow/plan.tcl` lays a
  lane of four banks out as facing pairs, `flow/spares.tcl` searches north
  and south for extra islands, and the floorplan check counts the
  derivative's macros and now compares each island's mix.
* `signoff/vavau_doa_l2.toml` with its outline, power and cell-area goals
  and its own bumps; CI runs the derivative beside the block once release
  1.1's flow has ended; `make signoff` builds the independent layouts two
  at a time and signs off six configurations.

What stays open, and what was not done:

* The bench's runs at L = 2 went side by side with the first layout, not
  before it: the whole bench first passed three minutes after the first
  layout was routed. No run found a fault of the RTL at L = 2.
* The bench has no check of its own on the fourth-beat window (32 cycles
  at L = 4, 64 at L = 2); the window is covered only through the latency
  bound and the paced interval.
* Three mutants of the derivative survive: two equivalent at L = 2 (the
  decision's step bit and a product bit that rounding drops) and release
  1.1's unobservable synchroniser reset; the block's two survivors stay.
* The lane-count run for an AHB reset does not catch the fault that loses
  the field in a core reset, which the other three runs catch.
* The derivative's views were tried in a scratch top only, like the
  block's; its SRAMs have typical-only views and no layout in the GDS.
* Open from release 1.4: the guard on the sign term, the spare base's
  hold margin (+4.8 ps at FF), the SS model trials of the grade's layouts
  within 1 ps of their 12 ps, ECO 1's bench gaps, and ECO 2's equivalence
  through the synthesised reference.

## Release 1.4

Release 1.4 is the code of commit `61ab483`, signed off by run R49: `make
signoff SIGNOFF_FLAGS=--release` on a fresh clone of that commit beside the
locked files, with an empty build folder. It rebuilt release 1.1, ECO 1,
the grade, the spare base and ECO 2, built and tried every layout's
hand-off views, and gave SIGNOFF PASS for all five at the release bars
(release 1.1: 30 passed, 13 of 13 faults; ECO 1: 31 passed, 3 of 3;
grade 1600: 30 passed, 3 of 3; spare base: 30 passed, 4 of 4; ECO 2: 31
passed, 3 of 3, frozen 9 of 9; record 21 of 21 and the lock passing for
each) in 2 h 39 min, with every own check passing (`runs/r13_release14.rst`).
The record run R48 on commit `f429753` passed the first four and left
`runs/signoff.csv` unchanged; ECO 2's run in it stopped on a missing
prerequisite, fixed in `61ab483`, so ECO 2's recorded figures are R46's, on
the same final DEF, which R49 compared. CI passed on `f429753` in 29 min
31 s (R50).

## Release 1.3

Release 1.3 is commit `b790fe1`, tagged `v1.3`, signed off by run R36:
`make signoff SIGNOFF_FLAGS=--release` on a fresh clone of that commit
beside the locked files, with an empty build folder, which rebuilt release
1.1, the ECO and the grade, built and tried every layout's hand-off views,
and gave SIGNOFF PASS for all three configurations (release 1.1: 30
passed, 13 of 13 faults; ECO 1: 31 passed, 3 of 3 faults; speed grade
1600: 30 passed, 3 of 3 faults; the record matched for each, and the lock
passed) in 96 min 11 s (`runs/r11_grade1600.rst`). Its code is that of
`031eeda`, which R35 recorded and CI passed on.

## Release 1.2

Release 1.2 is commit `21dbe84`, tagged `v1.2`, signed off by run R28:
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit
with an empty build folder, which rebuilt release 1.1 and the ECO, built
and tried both layouts' hand-off views, and gave SIGNOFF PASS for both
configurations (release 1.1: 29 passed, 13 of 13 faults, 8 of 8 goals;
ECO 1: 30 passed, 3 of 3 faults, 12 of 12 goals; the record matched for
both) in 52 min 28 s (`runs/r10_eco1.rst`). Its figures equal R27's, which
recorded them on commit `c9e2bd1` (the same code). CI passed on commit
`c9e2bd1` in 15 min 27 s on four threads, beside the record run.

## Release 1.1

Release 1.1 stays buildable from this tree: `make flow` and `make signoff`
rebuild and sign off its database unchanged, and R27 matched R22's figures.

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
