Vavau-DOA design review
=======================

The plan was reviewed against the block implementation specification before
design work started, and again later by reading the plan alone. Each
finding below was shown by a concrete failing case. The table gives the
fix that the plan and the specification took, and the bench run or layout
run that covers it. Bench runs are named by their plusargs
(``+test=NAME``) in the testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - The result beat did not fit. The tag, P1, P2, E, three angles, the
       count and the flags need more than 145 bits against 128.
     - high
     - The tag leaves on m_axis_res_tuser. The data beat holds the other
       fields in 118 bits.
     - every run compares every field of every result with the model
   * - DR-02
     - At L = 2 each lane had only two pair banks, so 1,024 words had to
       hold 2,016 pairs, and lane 0's later pairs aliased its earlier ones.
     - high
     - Each lane has 8 / L banks, and bank q belongs to lane
       floor(q L / 8).
     - the lane RTL elaborates four banks a lane at L = 2 and passed a unit
       test there; the whole design was not synthesized at L = 2 (Vavau-DOA
       runs, R1 and R2)
   * - DR-03
     - Clock gates enabled only while a unit works lost beams 62 and 63
       written into an idle lane, every beam of the first detection,
       every table write and input beats.
     - high
     - Explicit gate enables. A lane is open while it sweeps or holds a
       result and around every broadcast and table write to it. The scan
       is open while it holds a detection and around manifold writes. The
       input stage, the decision, the bridge and the macro clock pins are
       never gated.
     - first_after_reset, table_load, workload
   * - DR-04
     - The tag, E and P1 of a detection were overwritten before its
       decision, because staging entry A is freed at the end of its scan
       and refilled by detection n+2 before result n forms.
     - high
     - A three-entry descriptor FIFO in the decision, pushed when the scan
       takes a detection, completed at the end of the scan and popped at
       the result register.
     - backpressure (long result stalls, tags and E checked)
   * - DR-05
     - A core reset during a table-write handshake lost the word while
       the AHB side saw the toggles equal and answered OKAY. A short pulse
       let one half leave reset with its toggles unequal and replay the
       request.
     - high
     - The AHB bus logic is reset only by ahb_hresetn. A transfer waiting
       on the bridge when the core reset arrives ends with ERROR. Each
       half of the bridge is reset by either domain's reset, and each
       reset is held at least 10 ns.
     - core_reset (in a table write and in a status read, at the minimum
       pulse)
   * - DR-06
     - A status read while clk_core was held in reset hung the bus, or
       returned the snapshot from before the reset with OKAY.
     - high
     - While the core is in reset as seen in hclk, accesses that need the
       core end at once with ERROR, and CORE_RESET reads normally.
     - status_poll
   * - DR-07
     - The first AHB access after ahb_hresetn rose was dropped, because a
       two-flop synchroniser held the slave in reset for two more cycles
       while hreadyout read 1.
     - high
     - ahb_hresetn resets the hclk domain directly. Only its copy into
       clk_core is synchronised.
     - ahb_reset (write in the first cycle after release, read back)
   * - DR-08
     - A synchronous reset did not reach registers behind a closed clock
       gate. An idle lane kept its buffer select through a core reset, and
       later results used stale beams.
     - high
     - Every gate is open while the core reset is asserted. The lanes take
       the buffer select from the scan with each sweep and keep none of
       their own.
     - first_after_reset (core reset with idle lanes, then a detection)
   * - DR-09
     - A detection accepted into the free staging entry while the scan was
       busy waited about 520 cycles, so its latency was about 1,560
       against 1,100.
     - high
     - The fourth beat of a detection is accepted only when the scan will
       start it within 128 / L cycles. Latency is measured over every
       detection.
     - workload (FIGURE latency_cycles)
   * - DR-10
     - Registering every input at the boundary lost or repeated results
       when m_axis_res_tready was registered, and kept a table write while
       running from getting its ERROR.
     - high
     - Outputs come from registers and data inputs go into registers.
       Handshake inputs may drive their boundary registers' enables
       directly.
     - backpressure (random tready every cycle), table_load (write while
       running gets ERROR)
   * - DR-11
     - The floorplan did not close at 80,000 cells. A south row of four
       lane couples after a 45 um west strip needs 199 to 211 um against a
       core 191 to 200 um wide.
     - medium
     - Lane columns with each lane's banks flush with the south and north
       core edges, beam buffers in the middle band, the manifold couple in
       the south-west corner, and the outline sized from the first
       synthesis.
     - the placed floorplan, its target check and the layout picture
   * - DR-12
     - The 6 um beam buffers could miss the supply grid, because only M8
       and M9 straps reach down, and a coarse M8 pitch may cross neither
       net over a 6 um macro.
     - medium
     - The M8 pitch and offset are chosen so that both nets cross every
       macro at least twice.
     - the grid and macros checks of the sign-off, and the power-grid
       check of the flow

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-13
     - A source without a FIFO that offers one beat every 136 cycles had
       its first beat held until the last 32 cycles of the scan, so it
       delivered a detection only every 888 cycles against 544.
     - high
     - Only the fourth beat of a detection waits for the window. The first
       three are accepted whenever a staging entry is free.
     - paced
   * - DR-14
     - An hclk reset in mid-traffic cleared T, and the draining detections
       crossed with T = 0. A detection with P1 = 1000, P2 = 1010 and
       E = 1100 then reported two targets instead of one.
     - high
     - An hclk reset clears only run in the core. The core copy of T
       changes only with the next update, which a write of CTRL or
       THRESHOLD sends.
     - ahb_reset (draining detections keep their T)

ECO 1: minimum pair separation
------------------------------

The plan's section on ECO 1 was reviewed against the specification and the
released design, looking for faults between its parts in ordinary
operation, at limits and mode changes, and against the budgets. Runs R24 to
R27 are in the run records (Vavau-DOA runs, section Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-15
     - The 12 new hclk flops can only join chain 0 ahead of the lock-up
       latch, which makes chain 0 at least 1,376 flops against 1,365
       elsewhere. Stitching all chains again instead takes every link apart
       and deletes its hold padding, so the placement would not stay
       frozen.
     - high
     - The new flops join the one order behind bit 15 of their registers,
       the order is cut again into eight chains within one flop, and only
       the links that differ are rewired. A link's padding moves with its
       SI pin. New and rewired SI pins are padded in shift mode and in the
       functional view.
     - the chain balance check and the scan shift simulation on the ECO
       layout (R26, 1,367 or 1,366 flops a chain, 46 links rewired); the
       sign-off's frozen placement with no exception
   * - DR-16
     - Hanging the core copy of S on the nearest leaf clock net could put
       it behind u_scan's clock gate. With the engine idle, THRESHOLD
       (T = 0x0100, S = 8) is written, T loads and S does not, and later
       detections use the new T with S = 0.
     - high
     - Each new flop takes the leaf nearest to it among those whose clock
       source (port or clock gate) is the same as that of bit 15 of its
       register, so the core copy and the decision's sample stay on
       ungated clk_core and the AHB side on hclk.
     - equivalence of the ECO netlist with the resynthesised RTL (sign-off
       equiv and rtl, own equivalence check); threshold run, which writes
       (T, S) with the engine idle and checks every result against the
       model, and changes it in flight
   * - DR-17
     - Release 1.1's setup goal (+28.88 ps at SS) leaves the ECO 1.6 ps,
       while an incremental route moves neighbouring wires by enough to
       shift slack by up to 7 ps.
     - medium
     - The ECO's own goal is setup at SS of at least +25 ps, with the loop
       groups held to release 1.0's floors.
     - the ECO sign-off's goals and slack; the loop-group check on the ECO
       layout
   * - DR-18
     - Copying the changed registers' logic cones from a new netlist
       replaces the whole threshold test behind TARGETS, well over 100
       cells, each removal failing the frozen placement and the size goals.
     - medium
     - The change is written as insertions: the compare, one AND on the
       existing two-target signal, AND-OR terms into the read data of bits
       [21:16] and new flops on the existing load enables. No cell is
       removed.
     - the sign-off's frozen figures: cells added, removed and moved
   * - DR-19
     - Clearing S with each reset is wrong for a lone AHB reset, which
       leaves the core copy of T. The draining detections would finish with
       the old T and S = 0.
     - medium
     - The core copy of S follows T: the core reset clears it and the next
       update reloads it, and an AHB reset alone leaves it.
     - core_reset and ahb_reset runs, each with S set and detections in
       flight, every result checked against the model; a mutant that clears
       S on the AHB reset fails ahb_reset

Speed grade 1600
----------------

Findings on the plan's section Speed grade 1600, each with the case that
shows it, the fix that the plan took, and the run or test that covers it.
Runs R29 to R36 are in the run records (Vavau-DOA runs, R29 to R36).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-20
     - A power goal of 166 mW leaves 3.9 mW over 162.1 mW (release 1.2
       scaled by 678/625), while the cell-area goal allows 6.3% more cells,
       about 8.5 mW at the mean power per area. Past about 10,840 um2 of
       cells the power goal fails with the area goal still met.
     - medium
     - The grade's power goal is at most 170 mW, consistent with the
       11,200 um2 area goal; the static drop at 170 mW is about 2.83%,
       under the 3% limit.
     - the grade's sign-off goals on power and cell area and its ir check
       (R35, R36)
   * - DR-21
     - Macros may move inside the outline under the unchanged M8 grid,
       whose pitch and offset were fitted so that straps of both nets cross
       every macro twice; a beam buffer moved by part of a pitch could sit
       under fewer straps. The identical abstract also hides a higher
       supply current.
     - medium
     - Macros move across the M8 straps by whole pitches, or the offset is
       chosen again; the integration notes give the grade's supply
       current. The grade moved no macro. With the 2.16 um pitch, two or
       three 0.5 um straps of each net lie wholly over a 6 um beam buffer at
       any offset inside the core.
     - the floorplan check (macro_straps) on the floorplan, placed and
       final layouts of release 1.1 and of the grade and on the ECO's final
       layout; ``make grade-check-floorplan-straps-fail``, which fails the
       strap count on a beam buffer shifted out from under the grid's east
       end; integration notes, section Speed grade 1600
   * - DR-22
     - At 625 ps, hclk's 2.5 ns is exactly four clk_core cycles, so the
       grade's bench would see every crossing, reset release and first
       access after a reset at one phase only, and the netlist simulation
       of the new layout would lose that coverage.
     - medium
     - The grade's bench clocks clk_core at 624 ps (grade/design.json),
       whose phase against hclk walks in 4 ps steps, with power taken
       0.16% high.
     - the grade's bench and gatesim checks at 624 ps, every run among
       them, the reset and threshold runs too (R35, R36); CI runs the
       grade's bench

ECO 2: saturation guard, metal-only on speed grade 1600
--------------------------------------------------------

Findings on the plan's section ECO 2, each with the case that shows it,
the fix that the plan took, and the run or test that covers it. The runs
are in the run records (Vavau-DOA runs, R37 onwards).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-23
     - Release 1.3's grade holds no spares. Placing them in the grade's own
       flow changes its placement, tree, chains and routing, so release
       1.3's database could no longer be rebuilt, and ECO 2's goals, taken
       from release 1.3's thin margins (+22.8 ps setup, +5.6 ps hold, SLVT
       22.2%), could be missed by the new base before any change.
     - high
     - The spare base is a configuration of its own
       (flow/config_1600_spares.mk, build/spares, vavau_doa_1600-spares)
       with release 1.3's function. The grade's scripts and figures stay.
       The spare base is closed with every limit, goal and own target of
       the grade, and ECO 2's goals are taken from its figures.
     - the grade rebuilt beside the spare base with its runs/signoff.csv
       rows unchanged; the spare base's sign-off and own checks; ECO 2's
       setup goal stated against the spare base's record
   * - DR-24
     - The grade's crossing entries name the held and core registers of T
       and S. In a metal-only ECO the new G bits are spare flops under the
       spares' names, so the hclk-to-clk_core path from the held G spare to
       the core-copy spare matches no entry and the crossings check fails.
       A rename would count as a cell removed and added.
     - medium
     - ECO 2's configuration lists that crossing by the chosen spare
       instances, as qualified with T's reason. No instance is renamed,
       and equivalence matches the spares by function.
     - ECO 2's crossings and equivalence checks
   * - DR-25
     - An incremental route also moves neighbouring wires and clock
       trunks. The grade's least hold is +5.6 ps at FF, and a metal-only
       ECO can pad hold only on new paths with spare hold buffers, so a
       moved neighbour could leave a negative hold slack with no repair.
     - medium
     - ECO 2 routes only its changed nets, with every other net, clock
       nets included, held as special wiring in a scratch session and the
       new wiring spliced back. The setup allowance for moved neighbours is
       dropped (goal: within 5 ps of the spare base's WNS), and hold is
       held to the limit in both modes at SS and FF.
     - ECO 2's frozen check (base layers, placement, clock tree, pins,
       outline, M8 and M9) and its nets_rerouted figure against the changed
       nets; its hold slack at SS and FF in both modes

Two-lane derivative
-------------------

Findings on the plan's section Two-lane derivative, each with the case
that shows it, the fix that the plan took, and the run or test that covers
it. The schedule, the bank ownership, the macro area and the core area
were found sound. The runs are in the run records (Vavau-DOA runs, R52
onwards).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-26
     - With lane columns of two banks and a 10 um channel (43.4 um) in a
       172 x 121 um core, each column holds four banks, two beam buffers
       and a whole lane (about 1,520 um2 of cells), 86% filled against 71%
       for a lane column of release 1.2, while the east strip with only the
       decision is about 20% filled. The metric pipelines and the running
       best would sit in the densest region, and the channel is narrower
       than the 16.76 um that two facing banks' pins get in the manifold
       couple.
     - medium
     - Regions sized from what they hold: a lane channel of about 18 um
       (columns about 52 um), an east strip of about 20 um, about 175 um of
       core width.
     - the outline's derivation (implementation plan, section Two-lane
       derivative); placement density and global-route congestion by
       region at the first placement; the floorplan check on the
       derivative's geometry
   * - DR-27
     - Timed cases do not keep their L = 4 results. A core reset 5,000
       cycles after the first beat of a saturated stream finds about 8
       results delivered at L = 4 and about 3 at L = 2, and RUN cleared or
       T, S or G written in flight change in the same way.
     - medium
     - Cases whose outcome depends on when an event meets the traffic are
       judged at L = 2 by the bench's own rule from the cycles that it
       observes, never by results recorded at L = 4. The bench's changes
       are listed in the plan.
     - the derivative's bench at L = 2: each reset alone in mid-traffic,
       RUN cleared in flight, (T, S, G) written in flight
   * - DR-28
     - The derivative reads THRESHOLD[22] as 1 after reset, exactly as
       grade 1600 from release 1.4, so software that tells the parts apart
       by that bit takes it for grade 1600 and expects 340 ns a detection,
       where the derivative takes up to 738 ns.
     - medium
     - The derivative's RTL patch adds the read-only field
       CORE_RESET[7:4] = 2 (LANE_COUNT), which reads without the core.
       Every earlier build reads 0 there, taken as four lanes, and the
       integration notes give the decode.
     - the derivative's lane-count runs (after reset, after each reset
       alone, with the core in reset, and in the first access after each
       reset ends), seen to fail on ECO 2's RTL and on three planted
       faults; the released benches' full-word reads of CORE_RESET
   * - DR-29
     - The configuration's cells fill about 15 x 15 um, where a 25 um grid
       has one point, so the grid alone gives one island and two hclk spare
       flops against the 12 needed in the AHB half of the bridge.
     - low
     - Islands are added beyond the grid to meet the least flop counts by
       region, as in the spare base, and counted in the cell area.
     - the floorplan check's spare count by kind and region on the
       derivative, with its removed-island fault
   * - DR-30
     - "8% of the placed cells" misstates release 1.1's hold-buffer cap:
       5,600 is 7.0% of release 1.0's 79,945 placed cells, and 8% would
       allow about 450 more buffers at 45,000 cells.
     - low
     - At most 7% of the derivative's placed cells, about 3,150 at 45,000.
     - the hold-buffer count on the derivative's layout against 7% of its
       placed cells

Review of ECO 3
---------------

ECO 3 (release 1.6) delays the core's reset one edge behind the stream
port registers'. A reviewer who had no part in it read the specification,
the plan's sections on resets and ECO 3, the interface's sections on the
streams and resets, and the RTL patches, and worked the resets through
cycle by cycle: every phase of the fall, pulses seen for one edge or
missed, resets back to back, each reset alone and both together, the
first access after each, handshakes on the edge between the two clears,
STATUS and CORE_IN_RESET in the extra cycle, and scan. No case broke the
rule that no handshake completes on an edge that resets the logic behind
its port. Three statements of the documents failed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-31
     - The ports were said to fall "within three clk_core cycles, on the
       third edge after the fall". A fall 10 ps before a clk_core edge,
       inside the first flop's setup window, may be sampled one edge later,
       and the ports then fall 3T + 10 ps after it.
     - low
     - The interface counts from the first edge that samples the pin low:
       two to three cycles after the fall, within four where the fall
       meets the sampling edge.
     - reset_handshake at 16 phases of the fall, none on an edge
   * - DR-32
     - "A beat or result transferred on that third edge is taken by the
       core and then abandoned": a result transferred on that edge is
       delivered to the sink, and nothing abandons it.
     - low
     - The interface says a beat is taken and abandoned and a result is
       delivered.
     - reset_handshake, which counts the results taken on that edge
   * - DR-33
     - No outcome was given for a table write in the core when rst_core_n
       falls: the core can write the word on the edge on which the bridge
       reset clears the acknowledge, and the bus then ends with ERROR
       (release 1.1 alike, one edge earlier).
     - low
     - A Resets row: the transfer ends with ERROR, and the word may or may
       not be written.
     - not covered by a run; the bench's core_reset run does not write a
       table as the reset falls
