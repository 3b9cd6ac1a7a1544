Vavau-DOA implementation plan
=============================

Vavau-DOA estimates one or two angles of arrival for each radar detection.
A detection is a 16-channel complex snapshot of one range-Doppler-elevation
cell. The block forms 64 beams against a calibrated, unit-norm manifold,
scores every single angle and all 2,016 angle pairs of the 64-point azimuth
grid by maximum likelihood, and reports the best single angle together with
the best pair and the number of targets that the threshold test declares.

The block is one flat hard macro, vavau_doa, in ASAP7. The engine runs on
clk_core at 1.475 GHz (678 ps) and the configuration port on hclk at 400 MHz.
The interfaces, the result beat and the register map are given in the
interface specification (Vavau-DOA interface specification). This document
gives the function bit for bit, the schedule, the floorplan, the clocking and
the main sizes.

Function
--------

You load two tables through the AHB-Lite port, set the threshold T and the
run bit, and then stream detections into the block. Each detection produces
exactly one result beat.

For a detection with samples x\ :sub:`n` (n = 0 to 15) the block computes

* the energy E of the snapshot,
* the beams y\ :sub:`k` = a\ :sub:`k`\ :sup:`H` x for the 64 grid angles k,
  their powers P\ :sub:`k` and the best single angle k1 with power P1,
* the metric M of every pair (i, j) with i < j, and the best pair (i2, j2)
  with metric P2,
* the target count, which is two when P2 - P1 >= T (E - P2) and one otherwise.

The block reports all of these. The target count tells which estimate the
tracker should use.

Numeric formats
---------------

Every intermediate below is an integer, and the reference model computes
exactly the same integers. ``>>`` is an arithmetic right shift (a floor
division by a power of two), so "rounded half-up" means adding half of the
divisor before the shift.

.. list-table:: Stored formats
   :header-rows: 1

   * - quantity
     - format
   * - sample x\ :sub:`n` (I and Q)
     - 16-bit two's complement integer
   * - manifold coefficient a\ :sub:`k,n` (I and Q)
     - Q1.15 two's complement
   * - pair term rho (I and Q)
     - Q1.15 two's complement, rho = a\ :sub:`i`\ :sup:`H` a\ :sub:`j`
   * - pair term c
     - unsigned Q8.8, c = 1 / (1 - \|rho\|\ :sup:`2`), clipped to 0xFFFF by
       the table generator
   * - beam y\ :sub:`k` (I and Q)
     - 14-bit two's complement, range -8,192 to 8,191
   * - powers E, P\ :sub:`k`, P1, metrics M, P2
     - unsigned, 32-bit fields
   * - threshold T
     - unsigned Q8.8

Energy
~~~~~~

The sum of squares is exact, at most 2\ :sup:`35`::

    sum_sq = sum over n of (xI[n]^2 + xQ[n]^2)
    E      = (sum_sq + 32) >> 6

E is in the units of the beam powers (see below) and never exceeds
2\ :sup:`29`, so its 32-bit field needs no saturation.

Beams
~~~~~

Each beam is accumulated exactly in 37 bits, since 32 products of
16 x 16 bits can reach 2\ :sup:`35` in magnitude::

    accI[k] = sum over n of ( aI[k,n] * xI[n] + aQ[k,n] * xQ[n] )
    accQ[k] = sum over n of ( aI[k,n] * xQ[n] - aQ[k,n] * xI[n] )
    yI[k]   = sat14( (accI[k] + 2^17) >> 18 )
    yQ[k]   = sat14( (accQ[k] + 2^17) >> 18 )
    P[k]    = yI[k]^2 + yQ[k]^2

sat14 clips to the range -8,192 to 8,191. The shift of 18 keeps a beam of a
unit-norm manifold unclipped up to half of the coherent full-scale input,
because a\ :sub:`k`\ :sup:`H` x scaled by 2\ :sup:`15` / 2\ :sup:`18` is one
eighth of the beam in sample units. P\ :sub:`k` is therefore one
sixty-fourth of the beam power in sample units, which is why E is shifted by
6. A detection is flagged beam-saturated when any I or Q value of any of its
64 beams was clipped.

The best single angle k1 is the k with the largest P\ :sub:`k`, the lowest k
on a tie, and P1 = P\ :sub:`k1` (at most 2\ :sup:`27`).

Pair metric
~~~~~~~~~~~

For the pair (i, j) with its table word (rho, c)::

    tI = rhoI * yI[i] + rhoQ * yQ[i]          # conj(rho) * y_i
    tQ = rhoI * yQ[i] - rhoQ * yI[i]
    dI = (yI[j] * 2^15 - tI + 2^14) >> 15      # 16-bit, |dI| <= 24,576
    dQ = (yQ[j] * 2^15 - tQ + 2^14) >> 15
    D  = dI^2 + dQ^2                           # 31-bit unsigned
    Q  = (c * D + 2^7) >> 8                    # at most 39 bits
    S  = P[i] + Q
    M  = min(S, 2^32 - 1)

The detection is flagged metric-saturated when S >= 2\ :sup:`32` for any of
its 2,016 pairs. P2 is the largest M, and (i2, j2) its pair, with the lowest
pair index p on a tie.

Pair index
~~~~~~~~~~

Pair index p runs over (i, j) with i < j, in order of i and then j, so
p = 0 is (0, 1), p = 62 is (0, 63), p = 63 is (1, 2) and p = 2,015 is
(62, 63).

Threshold test
~~~~~~~~~~~~~~

The test is computed exactly, in signed arithmetic of 51 bits::

    two = 256 * (P2 - P1) >= T * (E - P2)

Either difference can be negative. E - P2 < 0 happens when metrics saturate
or round above the energy, and P2 < P1 when rounding puts the best pair
below the best beam. The target count is 2 when ``two`` holds and 1
otherwise. From release 1.2 it is 2 only when also J2 - I2 >= S, the
minimum separation of THRESHOLD bits [21:16] (section ECO 1).

Size and schedule
-----------------

The lane count L sets the size. The design is built with L = 4 (parameter
``LANES``), and the two-lane derivative of release 1.5 with L = 2 (section
Two-lane derivative).

.. list-table::
   :header-rows: 1

   * - quantity
     - L = 4
     - L = 2
     - derivation
   * - multiply-accumulate units
     - 2
     - 1
     - L / 2
   * - beam-scan issue cycles
     - 512
     - 1,024
     - 64 beams x 16 channels / (L / 2)
   * - pairs per lane
     - 504
     - 1,008
     - 2,016 / L
   * - sweep issue cycles
     - 506
     - 1,010
     - pairs plus two start-up reads
   * - pair banks per lane
     - 2
     - 4
     - 8 / L
   * - required interval
     - 544
     - 1,088
     - 2,176 / L
   * - latency bound
     - 1,100
     - 2,200
     - 4,400 / L

The scan and the sweep of one detection run one after the other. The scan of
detection n+1 overlaps the sweep of detection n, because each lane holds two
beam buffers. Units hand a detection over only at its boundaries, and a unit
starts a detection only when the next one can take it, so back-pressure
never stalls a unit in the middle of a detection.

The interval is the longer of the scan and the sweep, each with its pipeline,
plus the hand-over. With a scan pipeline of about 10 cycles and a lane
pipeline of about 14, that is about 525 cycles at L = 4, 19 under the
requirement.

The latency is the sum of the input stage, the wait for the scan, the scan,
the sweep and the decision. With the input stage and the decision at about 6
cycles each, a detection that finds the scan free waits about 1,055 cycles.

A detection whose fourth beat arrives while the scan is busy could wait a
whole scan. The input stage therefore accepts the fourth beat of a detection
only when the scan will start it within 128 / L cycles (32 at L = 4). The
first three beats are accepted whenever a staging entry is free, so a source
that paces its beats evenly still delivers a detection every 544 cycles.
The worst latency without back-pressure is then about 1,055 + 32 = 1,087
cycles at L = 4.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - clock
     - contents
   * - input stage
     - u_input
     - clk_core
     - AXI4-Stream slave, two-entry staging buffer, snapshot energy E,
       framing check
   * - beam scan
     - u_scan
     - clk_core, gated
     - two manifold macros, L / 2 MACs with 37-bit accumulators, rounding to
       14-bit beams, beam power, best single angle, beam broadcast
   * - pair lane
     - u_lane_0 to u_lane_3
     - clk_core, gated
     - pair-index sequencer, 8 / L pair banks, two beam buffers, metric
       pipeline, running best
   * - decision
     - u_decision
     - clk_core
     - descriptor FIFO, best pair across lanes, threshold test, result
       register and AXI4-Stream master
   * - configuration
     - u_config
     - hclk and clk_core
     - AHB-Lite slave, registers, table-write, update and status bridge,
       reset synchronisers

Input stage
~~~~~~~~~~~

Beats enter a boundary register and are written into one of two staging
entries. An entry holds the 16 samples, the tag of the first beat and E,
which is accumulated as the beats arrive. An entry is complete once its
fourth beat carried tlast and E has left its pipeline. The scan reads the
oldest complete entry one sample a cycle and frees it when its last read is
issued.

Framing is checked on every beat. A tlast on beats one to three, or no tlast
on the fourth, drops the detection, sets the sticky framing flag and
increments the framing counter (saturating at 65,535). After a tlast on an
early beat the next beat starts a new detection. After a missing tlast every
beat is dropped up to and including the next one with tlast.

s_axis_det_tready is low while the core is in reset, while run is clear at a
detection boundary, while both entries are in use, and for the fourth beat
of a detection until the scan's start is at most 128 / L cycles away.

Beam scan
~~~~~~~~~

Manifold word w = 16 b + n holds the coefficients of beams 2b and 2b+1 for
channel n, with beam 2b in the low half (words 0 to 255 in u_manifold_0,
256 to 511 in u_manifold_1). At L = 4 the scan reads word t in issue cycle
t, and both MACs multiply the same sample x\ :sub:`n` (n = t mod 16), MAC 0
by the even coefficient and MAC 1 by the odd one. At L = 2 the single MAC
takes the two halves of each word in two consecutive cycles. Products are
formed in two pipelined halves, and each accumulator adds one term a cycle,
loading instead of adding on the first channel of a beam.

Completed beams are rounded, saturated and written to the write-side buffer
of every lane at address k, the even beam one cycle before the odd one. The
beam power then feeds the best-single tracker, which replaces its best only
on a strictly larger power, so the lower k wins a tie.

When the last beam of a detection has been written and the lanes are free,
the scan starts the sweep of that buffer in every lane and completes the
detection's descriptor with P1, k1 and the beam-saturation flag. It then
starts the next detection in the other buffer.

Pair lane
~~~~~~~~~

Lane l sweeps pairs p = 2016 l / L to 2016 (l + 1) / L - 1. Bank q holds
pairs 252 q to 252 q + 251 at addresses 0 to 251 and belongs to lane
floor(q L / 8), so the lane reads its banks in order, one word a cycle.

The lane generates (i, j) itself. It first reads y\ :sub:`i` and
y\ :sub:`i+1` of its first row, then one y\ :sub:`j` a cycle, with the pair
word of the same p. The y\ :sub:`j` read of the first pair of each row
(j = i + 1) is kept as the next row's y\ :sub:`i`, so a row change costs no
read. The metric pipeline computes M in the order of the formulas above,
with every multiplication split into two halves over two stages. The running
best compares each M with the best so far, and replaces it only on a
strictly larger value, selecting metric and pair in one cycle.

Decision
~~~~~~~~

The descriptor FIFO has three entries. An entry is pushed with the tag and E
when the scan takes a detection, completed with P1, k1 and the
beam-saturation flag when the scan ends, and popped when the result enters
the result register. With the result port stalled, the entries hold
detections n+1 to n+3 while result n waits.

When every lane holds a result, the decision takes them, picks the best with
ties to the lower lane, samples T, evaluates the threshold test over a few
registered steps and loads the result register. The result register drives
m_axis_res_tvalid, tdata and tuser. The decision takes the lanes' next
results only after this load. With the result port stalled, one decided
result therefore waits behind result n, and it keeps the threshold values
that it sampled.

Configuration
~~~~~~~~~~~~~

The AHB-Lite slave, its registers and the hclk half of the bridge run on
hclk. The core half of the bridge runs on clk_core and holds the core copies
of run and T. Three toggle handshakes cross between the halves, each with
its data held stable by the sender until the acknowledge returns:

* the table write, carrying a 64-bit word and its address, acknowledged with
  a flag that says whether the core accepted it,
* the update of run and T,
* the status snapshot, returned as held data with the acknowledge.

A table write is accepted only while the core copy of run is clear and the
engine is idle.

A STATUS read or a HIGH half holds the bus in wait states until its
acknowledge returns. A STATUS request toggles at the hclk edge that ends
the address phase. The core's two-flop synchroniser passes the toggle within
two clk_core cycles and the core answers in the next, so the acknowledge
toggles at most three clk_core cycles after the request (2,034 ps at 678 ps,
1,875 ps at 625 ps). That is less than one hclk period. The first stage of
the hclk synchroniser therefore takes the acknowledge at the first hclk edge
after the request and its second stage at the next. The slave enters its
response phase at the third edge and raises ahb_hreadyout at the fourth,
and a STATUS read has four wait states. A HIGH half registers its data
first and toggles its request one edge later. It has five wait states, and
a refused HIGH half has the same five before its ERROR. These counts hold
at any phase between the clocks as long as three clk_core periods and the
two toggle paths fit within the 2.5 ns hclk period. The paths are the
request into the first stage of the core's synchroniser and the
acknowledge into the first stage of the hclk one, each with its setup
time, and they have 466 ps together at 678 ps and 625 ps at 625 ps.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - count
     - written by
     - read by
   * - u_scan.u_manifold_0, _1
     - fakeram_256x64
     - 2
     - configuration, while stopped
     - beam scan, one word a cycle
   * - u_lane_l.u_pair_bank_0, _1
     - fakeram_256x64
     - 8
     - configuration, while stopped
     - own lane, one word a cycle
   * - u_lane_l.u_beam_buffer_0, _1
     - fakeram7_64x28
     - 8
     - beam broadcast
     - own lane, one word a cycle

Every macro is single-port, with read data one cycle after the address.
Each sits behind a wrapper (vavau_sram_256x64, vavau_sram_64x28), and the
project has its own behavioural model of each, because the kit's model of
the 64x28 is empty and that of the 256x64 ORs a write into the old word.
Read data is registered before any logic. A cycle without chip enable, or a
write cycle, leaves no valid read data, and the design never uses it. The
clock pins of the macros are on the ungated clock.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in func
     - period in shift
     - domain
   * - clk_core
     - 678 ps
     - 10 ns
     - every unit but the AHB side of u_config
   * - hclk
     - 2.5 ns
     - 10 ns
     - AHB side of u_config

The clocks are asynchronous in the functional mode and are driven in phase
by the tester in shift mode. Every register is reset synchronously, so every
register can become a scan flop. Datapath registers without a control role
are not reset.

.. list-table::
   :header-rows: 1

   * - reset
     - use
   * - rst_core_n
     - asynchronous pin, sampled by a two-flop synchroniser into clk_core,
       and by another into hclk, where it is seen as core-in-reset. From
       release 1.6 the clk_core synchroniser's output clears the two stream
       port registers, and a third flop passes it on to the rest of the core
       one edge later (section ECO 3)
   * - ahb_hresetn
     - released synchronously to hclk by the SoC, so it resets the hclk
       domain directly, and a two-flop synchroniser carries it into clk_core
       for the core half of the bridge

Each reset must be held low for at least 10 ns (four hclk cycles) with both
clocks running. Each half of the bridge is held in reset by its own domain's
reset or by the synchronised copy of the other's, so both halves are in
reset together before either leaves it, and every toggle pair is equal and
idle afterwards.

A core reset empties the staging buffer and the descriptor FIFO, abandons
every detection in flight and clears the status. The tables keep their
contents. When the hclk half of the bridge leaves a core reset, it sends an
update, which reloads the core copies of run and T from the AHB registers.

An hclk reset clears the AHB registers. In the core it clears only run, so
the input stops at the next detection boundary and the detections in flight
finish with the T that they had. The core copy of T changes again only with
the next update, which a write of CTRL or THRESHOLD sends, so the engine
never starts again with a T other than the register's.

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - table-write, update and status requests and their acknowledges
     - toggles through bit synchronisers
   * - table word and address, run and T, status snapshot, acceptance flag
     - held data qualified by its toggle
   * - rst_core_n into clk_core and hclk, ahb_hresetn into clk_core
     - reset synchronisers

Crossing paths are bounded by set_max_delay of one destination period
(678 ps into clk_core, 2.5 ns into hclk) with hold cut.

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - clocks
     - case analysis
   * - func
     - functional
     - 678 ps and 2.5 ns, asynchronous
     - scan_en = 0
   * - shift
     - scan shift
     - both 10 ns, synchronous
     - none, scan_en is timed

Clock gating
~~~~~~~~~~~~

u_scan and each lane have one ICG cell behind the clock-gate wrapper
(vavau_clock_gate), with the test enable on scan_en. Every gate is open
while the core reset is asserted, so synchronous resets reach gated
registers. A lane's gate is also open while it sweeps or holds a result,
in the cycle before each broadcast write reaches its input register and in
the cycle after, and likewise around a table write to its banks. The scan's
gate is open while it holds or scans a detection and around a manifold
write. The input stage, the decision, the bridge and the clock pins of the
macros are never gated.

Scan
~~~~

The design has full scan in eight chains balanced to within one flop. A
chain that passes from one clock domain to the other does so once, through
a lock-up latch. No chain ends on the first stage of a synchroniser. The
scan ports stand in the RTL, with scan_out tied low until the chains are
stitched.

The chains are stitched twice. After global placement a serpentine through
bands of the core links the flops, so that placement and its repair see
scan wires. Once the clock tree stands and its regions are matched, every
link is taken apart and the chains are stitched again for hold in shift
mode:

- the flops of one leaf clock net (a leaf group, 24 flops or fewer) follow
  each other, nearest first, so that a link inside a group sees almost no
  skew;
- from a group's last flop the walk goes on to the group with the least
  distance plus 4 um for each ps by which that group's latest flop would be
  clocked later than the launching flop, so that links across groups run
  from the later-clocked flop to the earlier one where the layout allows;
- the hclk flops come first, so that one lock-up latch serves at the one
  change of domain;
- the eight chains are cut from the one order, and a chain that would end
  on a synchroniser's first stage swaps its last two flops.

In run R19 the walk crossed 459 times between clk_core groups; 207 of these
hops went into a later-clocked flop, by 5.8 ps at most. Before any repair,
the SI pins under the hold margin of 11 ps fell from 1,339 with the first
stitching to 93 (R17's and R19's layouts after the tree, the repair's view
at FF).

Floorplan
---------

The data flow runs west to east, and the macros are placed by script from
instance queries. The outline was sized from the synthesized netlist for
66% starting utilisation (standard cells after scan insertion plus macros,
over the core) at an aspect of about 1.45, and is frozen at the figures
below.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 203.31 x 140.40 um (28,545 um\ :sup:`2`), aspect 1.448
   * - core
     - 198.99 x 136.08 um (27,079 um\ :sup:`2`), 2.16 um inside the die
   * - macros
     - 10 x fakeram_256x64 (16.72 x 42.0 um) and 8 x fakeram7_64x28
       (14.63 x 6.0 um), 7,724 um\ :sup:`2`
   * - standard cells at the start
     - about 10,150 um\ :sup:`2`, so that cells and macros fill 66% of the
       core

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - south-west corner
     - u_manifold_0 (MY) and u_manifold_1 (R0), pins facing each other across
       a 16.76 um channel that carries no standard cells
   * - west column, above the manifold
     - input stage at the west edge, beam scan beside it, configuration in
       the north-west
   * - four lane columns
     - each lane's two pair banks flush with the south and north core edges
       (lower-left x of 66.85, 83.65, 129.22 and 146.02 um for lanes 0 to
       3), lanes 0 and 2 in R0 and lanes 1 and 3 in MY, so that the banks
       of lanes 0 and 1, and of lanes 2 and 3, stand back to back with their
       pins facing their own lane's logic
   * - middle band
     - each lane's two beam buffers stacked under its banks at y = 66.96 and
       73.44 um, on the broadcast spine
   * - east strip
     - decision and descriptor FIFO, about 33 um wide, next to the result
       pins

The lane columns share the width between the west column and the east
strip, 31.2 um each. The strips beside the 16.72 um banks, and the 14.5 um
strip between the manifold couple and lane 0's south bank, hold tapped rows,
because the shortest row that the tapping step keeps is 12 um. Up to run R8
it was 14 um: the rows of the strip west of lane 0's south bank, less the
macro halos, fell under it and were dropped, which left that strip empty
(the dark strip of R8's picture). From run R10 the strip holds cells. Back-to-back macros stand at most three
placement sites apart, with the gap blocked. Soft keep-outs of 4 um at each
bank's pin corner thin the placement where the pin escapes meet.

Pins are placed by edge: the detection stream on the west edge, the results
on the east edge, and the AHB port, the clocks, the resets and the scan
ports on the north edge. clk_core stands at x = 104.36 um, 1.3% of the width
from the middle, in the gap between the north banks of lanes 1 and 2.

Clock tree
~~~~~~~~~~

clk_core runs from its pin through a root buffer to a trunk buffer at the
die centre (101.66, 70.20 um). Below the trunk, every region of the die has
a clock input of its own:

.. list-table::
   :header-rows: 1

   * - region
     - input
     - place
   * - each lane, the beam scan
     - the unit's clock gate
     - moved to the centre of the registers behind it
   * - each lane's south bank, beam buffers and north bank, the manifold couple
     - a BUFx16f tap
     - the centre of the SRAM clock pins of the group
   * - free registers of each zone: the west column, each lane column and the
       east strip, each split into the south bank row, the middle and the
       north bank row
     - a BUFx16f tap
     - the centre of the zone's free registers

The zones are found from the placed macros: the west column ends at the
manifold couple, the lane columns share the width to the east edge of the
last bank, and the bank rows end at the banks' inner edges. The tree builder
builds a tree from the trunk to the region inputs and one below each input.
The SRAM clock pins are sinks of the tree like the registers: with a tap of
their own, their early arrival is taken out by the matching below.

After the tree, the flow matches the regions. For each region it takes the
middle of its sinks' span of late arrivals at SS, on wires estimated on M5,
and delays the region's input until that middle meets the latest region's,
within 2 ps. One LVT delay buffer adds 17 to 26 ps, so each delay buffer and
the region's input are then sized from BUFx2 to BUFx16f, LVT or SLVT, for the
smallest remaining difference, and a delay buffer stays only where it brings
the middle nearer. Threshold swaps of clock cells then narrow the spread
inside the regions: on the branch of the latest sink, an LVT cell that the
earliest sink's branch does not share goes to SLVT, or on the earliest
sink's branch an SLVT cell goes back to LVT, whichever narrows the spread
most. The trunk and the branches down to the region inputs and clock gates
have double width and spacing. hclk has its own tree in the north-west and
is delayed at its pin to match the insertion delay of clk_core, because the
two clocks are in phase in shift mode.

Once the layout is routed, a scripted repair stage repeats the threshold
swaps on the extracted parasitics. An SLVT cell has the footprint and pins
of its LVT twin, so every wire stays as routed and the parasitics stay
valid. A swap is taken only where setup at SS stays above 10 ps and hold at
FF above 8 ps, or where they already were: 8 ps is the most by which the
flow's extracted hold slack lay above sign-off's at any endpoint of release
1.0's layout (hold repair, below).

The tree is budgeted at 30 ps of skew over every sink of a clock, the SRAM
clock pins included, and at most half a clk_core period (339 ps) of
insertion delay at SS. Skew is the spread of the sinks' arrivals in one
analysis at one corner: the late arrivals and the early arrivals are each
held to 30 ps, at SS and at FF, on the routed layout with its extracted
parasitics and without derates. The latest late arrival less the earliest
early arrival is also reported, but it is not the tree's skew: the Liberty
pins' capacitance ranges (1.64 to 2.26 fF at a BUFx16f input) make every
early arrival faster than the late one at the same pin, by 13.7 ps on the
branch of one configuration register in run R8.

After the tree the constraints are read again, so that the port budgets
count from the propagated clock, the chains are stitched again (Scan), and
setup and hold are repaired at both corners as the next section gives.

Hold repair
~~~~~~~~~~~

Release 1.0 repaired hold at FF with a margin of 20 ps that was never
derived, and ended with 11,287 hold buffers, 14% of its cells, nine in ten of
them on scan links. Release 1.1 keeps the RTL, the outline and every target
and derives the margin from the flow's correlation with sign-off.

The endpoints (scripts/hold_endpoints.tcl, with the flow's repair view:
scan_en free, the hold checks between the domains restored) of release 1.0's
layout after the tree and before any repair, at FF, by class:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - under 0 ps
     - under 20 ps
     - median of those under 20 ps: data path, skew, hold time, uncertainty
   * - scan SI
     - 10,910
     - 167
     - 7,659
     - 32.4, +3.8, 6.1, 8.0 ps
   * - SRAM inputs
     - 1,028
     - 747
     - 1,020
     - 66.2, +15.0, 50.0, 8.0 ps
   * - functional D
     - 10,883
     - 175
     - 355
     - 42.3, +16.1, 5.5, 8.0 ps (mostly the detection inputs, whose
       launch is the port)
   * - scan enable, ports, clock gates, lock-up latch
     - 11,125
     - 1
     - 1
     -

A scan link without skew has a median of 18.4 ps of hold slack, under the
old margin of 20 ps: the margin, not the skew, put a buffer on nearly every
link. 7,181 of the 7,655 links under it had their capture clocked later
than their launch, since the first stitching knew no tree.

Correlation on release 1.0's layout (run R18, a clean rebuild of R17), per
endpoint, sign-off's slack at FF less the flow's
(scripts/hold_correlation.py against the sign-off run's per-endpoint
slack, functional mode):

.. list-table::
   :header-rows: 1

   * - flow's figure
     - endpoints
     - mean
     - 1st permille
     - least
   * - final stage, the flow's own extraction
     - 23,026
     - +0.1 ps
     - -7.0 ps
     - -7.6 ps
   * - global route, the last repair's estimate, endpoints under 30 ps
     - 10,644
     - -0.3 ps
     - -6.2 ps
     - -10.5 ps
   * - after the tree, placement estimate, endpoints under 30 ps
     - 11,405
     - +0.4 ps
     - -7.2 ps
     - -13.7 ps

The flow is thus no pessimistic side: it matches sign-off on average
(correlation 0.997 at the final stage) and lies up to 7.6 ps above it at
single endpoints. The worst slacks of 7.3 ps (flow) and 16.1 ps (sign-off)
that release 1.0 reported belong to different endpoints. The margins follow:

- the repair after the tree and the repair on global-route parasitics aim
  at 11 ps (HOLD_SLACK_MARGIN): where global route gave 11 ps, sign-off was
  at least 0.5 ps;
- the routed skew repair keeps hold at FF at 8 ps or above on the flow's
  extraction, the most by which that extraction lay above sign-off;
- the scan links are padded to 14 ps, 3 ps above the margin, since from the
  tree to global route a link's slack fell by up to 3.4 ps in the first
  percentile (8,362 links under 30 ps), so that the global-route repair
  finds them met and puts no delay at a flop's output.

The 8 ps hold uncertainty of the specification stays in the constraints on
top of these margins.

The repair works at the cause:

- the chains are stitched again by leaf group once the tree stands (Scan);
- each SI pin under 14 ps at FF gets a hold buffer in front of it alone,
  round by round (flow/scan_hold.tcl), so that no hold delay sits at a
  flop's QN, which also drives logic; the stock repair then sees only
  functional endpoints;
- for that repair after the tree the kit's hold buffers (HB1xp67 to
  HB4xp67) are freed. The platform bars them with every other fractional
  drive cell to ease congestion; at FF they give 1.3 to 1.7 times the delay
  of a BUFx2 or BUFx4 for the same area. In run R21 the router placed and
  routed 1,479 of them with no violation and no overflow; the global-route
  repair bars them again;
- the repair after the tree runs once more with scan_en held at 0, as the
  functional mode has it: with the enable constant, the sum arcs of some
  full adders time up to 16 ps faster (run R19), which the view with the
  enable free does not see;
- the beam-scan accumulators get 65 ps more setup uncertainty in the flow's
  repairs only, so that their loop keeps release 1.0's slack of 75.4 ps at
  SS or more; sign-off reads the constraints as written.

Own checks hold the result: the hold buffers of the final layout are
counted by the endpoints that they serve (at most 5,600,
scripts/count_hold_buffers.py), no functional setup path of the
scan_accumulator or lane_running_best group passes a hold buffer
(scripts/check_loop_hold_buffers.tcl), and the two groups' setup at SS in
the flow's final report stays at release 1.0's 75.4 and 59.0 ps or above
(scripts/check_loop_slack.py).

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails under every row, M5 straps every 2.7 um for
each net that also take the macros' M4 pins, M8 straps 0.5 um wide every
2.16 um and M9 straps 1.6 um wide every 5.4 um, all across the core. Both
nets therefore cross every macro, the 6 um beam buffers included, with at
least two M5, M8 and M9 straps each. The block is fed from 16 um bumps on M9,
50 um apart on each rail.

Vt
~~

Flops, clock buffers and logic are LVT. The timing repair may use SLVT, and
the share of SLVT cells is measured at the end of the flow against the
specification's 25%.

Main figures and margins
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - margin
   * - interval (bench workload)
     - 523 cycles
     - 21 cycles under 544
   * - longest latency (bench workload)
     - 1,078 cycles
     - 22 cycles under 1,100
   * - paced source, one beat every 136 cycles
     - 544 cycles
     - none, the source's own pace

Synthesis gives 66,721 cells at L = 4, 10,910 of them registers, and the
flow ended with 79,945 standard cells after scan, the clock tree and timing
repair in the first pass, so L = 4 comes nearest the planned 80,000. With
the hold repair of release 1.1 the flow ends with 70,817 (run R21). Two
lanes gave 42,885 cells at synthesis and 46,892 placed (runs R52 and R54).

RTL freeze
----------

The RTL is frozen with the outline above (die 203.31 x 140.40 um, core
198.99 x 136.08 um). The first pass to GDS met setup and hold at both
corners in both modes and called for no RTL change. A later change of the
RTL needs a reason from a report, a review or a failing test.

ECO 1: minimum pair separation (release 1.2)
--------------------------------------------

Two targets declared on neighbouring grid angles are mostly one target that
the pair fit split, since a beam of the 16-channel array is several grid
steps wide. Release 1.2 therefore gives THRESHOLD a second field,
MIN_SEPARATION (S) in bits [21:16], and the decision declares two targets
only when the threshold test passes and J2 - I2 >= S. S is unsigned and
resets to 0. Since J2 > I2 for every pair, S = 0 and S = 1 give release
1.1's results. The fields and the rules where requests meet are in the
interface specification (Vavau-DOA interface specification, sections
Registers and Where requests meet).

The change was made as an ECO on release 1.1's routed database. Release
1.1's RTL, testbench, test cases, constraints and flow scripts are not
edited, and ``make`` still rebuilds its signed-off database.

Design
~~~~~~

S travels with T. The AHB register, the held update bus, the core copy and
the decision's sample widen from 16 to 22 bits under their release 1.1
names (ctrl_threshold, update_threshold_held, threshold and
threshold_sample), so S is written by the same AHB write, crosses in the
same held update and is sampled in the same cycle as T. The crossing scheme
and its constraints cover the new bits as they cover T. The core copy of S
follows T through the resets: the core reset clears it and the update that
follows reloads it, and an AHB reset alone leaves it.

The decision adds the separation test, a module of its own
(vavau_decision_separation) on the best pair (I2, J2) and the sampled S,
and qualifies its two-target signal with it ahead of the TARGETS register.
The read data of THRESHOLD bits [21:16] gains S. These bits of ahb_hrdata
already had registers, for the status snapshot.

Patches and reference
~~~~~~~~~~~~~~~~~~~~~

eco/ holds the patches to the RTL, the model with its case generator and
checks, and the testbench. ``make eco-source`` applies them to a copy in
build/eco/src, generates the two new cases there (separation and
separation_low) and runs the model's check on every case. The copy is
synthesised by the project's synthesis script into the reference netlist of
the change, which the ECO's sign-off compares with the ECO's final netlist.

The separation unit is also synthesised alone, for the ECO to insert. It
sits between the best-pair registers and TARGETS, which leaves it about
250 ps of the cycle at SS once the registers' clock-to-output, an inverter,
the AND gate and TARGETS' load cell are taken off, and it is synthesised to
that budget (eco/separation_unit.sdc).

ECO stages
~~~~~~~~~~

``make eco`` runs five stages from release 1.1's 6_final.odb, each saving
its database, so that a stage is rerun from the one that changed.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - insert
     - eco/insert.tcl
     - adds the 24 flops beside bit 15 of their registers; copies bit 15's
       load cells for each new bit, on the same enable nets; inserts the
       separation unit at the mean of its registers, one AND between the
       existing two-target signal and its loads, and an AND-OR term ahead
       of each of ahb_hrdata[21:16]; places the new cells with every other
       cell locked
   * - scan
     - eco/scan.tcl
     - recuts the chain order and rewires the links that differ, and pads
       new and rewired SI pins in shift mode
   * - repair
     - eco/repair.tcl
     - pads the changed endpoints for hold in the functional view at FF,
       checks their setup at SS, and places the new buffers
   * - route
     - eco/route.tcl
     - removes the wires of every net with a pin on a new cell or a
       rewired link, routes those nets globally and in detail, and fills
   * - final
     - eco/eco.mk
     - the flow's final report, drop analysis and GDS merge, and the
       timing report by path group

Release 1.1 has no spare cells, so every layer can change. Nothing of the
threshold test is rebuilt and no cell is removed for the function. The
objects are found by query: the registers by their RTL names, the load
enables as the inputs of bit 15's load cells that do not depend on the
bit, the two-target signal as the input of TARGETS[1]'s load cell whose
inverter feeds TARGETS[0]'s, and the THRESHOLD read select as the other
inputs of the AND term that carries THRESHOLD[15] into ahb_hrdata[15].

Clock and scan of the new flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new flop joins the leaf clock net nearest to it among the leaves
whose source, the clock port or a clock gate, is that of bit 15 of its
register: ungated hclk for the AHB register and the held bus, ungated
clk_core for the core copy and the decision's sample. No flop lands behind
another unit's clock gate, and no tree level is added. The clock tree
gains the 24 sinks and nothing else.

The new flops join the one scan order behind bit 15 of their registers, so
the 12 hclk flops stay ahead of the lock-up latch in chain 0. The order of
10,934 flops is cut again into six chains of 1,367 and two of 1,366, and
only the links that differ are rewired: the 24 links of the new flops, the
four links behind them, and three at each of the six cut points that
moved, 46 in all (run R26). The hold padding of a link belongs to its SI pin and moves with
it. No chain ends on a synchroniser's first stage.

Tests of the change
~~~~~~~~~~~~~~~~~~~

The patched bench (eco/tb.patch) checks every result against the model
under S = 0 (every run that leaves bits [21:16] at zero), 1, 2, 32 and 63,
with pairs at S - 1, S and S + 1 where they exist, the test passing and
failing, in the cases separation and separation_low; writes T and S in one
write with the engine idle and with detections in flight (threshold run);
and sets S before each reset alone in mid-traffic (core_reset, ahb_reset).

From release 1.3 the threshold run also writes THRESHOLD across a decision:
on the last detection of separation_low, whose result under T of one write
and S of the other differs from both pairs, the write lands at 24 points
one hclk period apart over the last 80 cycles before its result is handed
over. Every result must equal the model under one of the two pairs, never
a mix (interface specification, section Where requests meet). ``make
eco-bench-faults`` runs that test alone (``+test=separation_window``) and the
whole threshold run on the patched RTL, where both pass, and on planted
faults, each in a copy:

.. list-table::
   :header-rows: 1

   * - fault
     - window test
     - threshold run
   * - S taken from the live core copy, not the sample (live)
     - fails
     - fails
   * - distance taken as i - j (swapped)
     - fails
     - fails
   * - > in place of >= (strict)
     - passes: its detection lies one beam apart under S of 1 and 2, where
       > and >= give the same result
     - fails (the settled cases at distance S)
   * - release 1.1's RTL
     - fails
     - fails

Before the window test, the live fault passed every run of the bench:
results handed over near a write may use either pair, and no run wrote S
between a detection's sample and its compare.

The bench patch and the window test were written by the author of the RTL
patch; no second engineer was available, so the specification's
independent bench for the change is not met (README, open items).

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

signoff/vavau_doa_eco1.toml includes the same locked limits and release
1.1's supply bumps, names the patched RTL and testbench and the ECO's
netlists and layout, and holds a frozen table against release 1.1's final
DEF: ports, pins, pin order, outline, placement and the clock tree, with
the 24 new flops listed as new sinks. Its goals bound the change and keep
release 1.1's bars:

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - reason
   * - cells added
     - at most 300
     - 24 flops and 40 to 80 gates planned, with room for hold buffers
   * - cells removed, cells moved
     - at most 50, 0
     - an insertion only
   * - nets rerouted
     - at most 1,500
     - 2% of release 1.1's 77,848 nets
   * - setup at SS, functional
     - at least +25 ps
     - release 1.1's +30.5 ps less 5 ps for the incremental route
   * - cell area, power
     - at most 10,800 um2, 150.4 mW
     - release 1.1's bars

Release 1.1's own target checks run on the ECO layout too (``make
eco-checks eco-check-route``), and the ECO's abstract must equal release
1.1's line for line (``make eco-check-lef``). ``make signoff`` signs off
release 1.1 and then the ECO.

Speed grade 1600 (release 1.3)
------------------------------

Release 1.3 adds a second speed grade of the same block: clk_core at 625 ps
(1.6 GHz) at SS, 0.63 V, 100 C, with release 1.2's function, outline,
pins, supply grid and abstract, so that an SoC can place either grade in
the same hole. At 544 cycles a detection it gives 2.94 million detections
a second. The function is release 1.2's: the grade is built from ECO 1's
patched copy of the RTL (build/eco/src), and no RTL or model change is
part of it. Release 1.1 and ECO 1 stay buildable and signed off from the
same tree. The runs are R29 to R36 (Vavau-DOA runs, R29 to R36).

Constraints
~~~~~~~~~~~

flow/vavau_doa_1600.sdc keeps the structure of release 1.1's constraints
by clock and interface, and changes only what follows the clk_core
period: the period (625 ps), the test ports' budget at 30% of it
(187.5 ps), and the one-period bounds of the crossings into clk_core and of
rst_core_n (625 ps; ahb_hresetn keeps the AHB budget plus one period,
1,825 ps). The uncertainty (20 ps setup, 8 ps hold), the 5% derates, the
SRAM derates, hclk at 2.5 ns, the shift constraints at 10 ns and the port
budgets in ps stay: 300 ps on the detection stream, 270 ps on the results
and 1.2 ns on AHB, so the block keeps 305 ps behind a detection input and
335 ps ahead of a result output once the 20 ps of uncertainty is taken
off. The delivered constraints (``make grade-handoff``) are written from
this file at 625 ps.

Synthesis
~~~~~~~~~

The patched copy is synthesised by the project's script against the
grade's constraints, at a higher effort than release 1.1's (tools/README.rst,
section Speed grade 1600). At the default effort the flow ended the clock
tree stage 27.4 ps short on 438 endpoints (lane metric squares 273,
beam-scan MACs 98, energy squares 39, decision products 23), and the
global-route repair closed them only with 14,837 threshold swaps, 29.3%
SLVT against the cap of 25% (run R29). The failing classes were logic
depth, not wire: the higher effort's netlist met timing after the tree at
19.8% SLVT (run R30).

Flow settings
~~~~~~~~~~~~~

flow/config_1600.mk includes release 1.1's settings and holds only what
the grade changes, by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - setting
     - release 1.1
     - grade
     - reason
   * - floorplan
     - FOOTPRINT_TCL
     - flow/pins.tcl, placed by edge constraints
     - flow/pins_copy.tcl
     - every signal pin copied, fixed, from release 1.2's final DEF, so
       that the pins and the abstract equal release 1.2's
   * - clock tree
     - LOOP_SETUP_EXTRA
     - 65 ps
     - 0
     - sign-off reads the loops 5 to 6 ps better than the flow (R30), and
       the grade sets no loop floor beyond its clock
   * - clock tree
     - PORT_REPEATER_LENGTH, PORT_REPEATER_CELL
     - none
     - 50 um, BUFx4
     - a repeater halfway along each input net whose loads lie over 50 um
       from the port buffer, so that the SS timing model follows flat
       timing within the trial's 12 ps (R32: 13.7 ps on ahb_hwdata[26];
       R34: 11.2 ps)
   * - clock tree, global route
     - HOLD_SLACK_MARGIN
     - 11 ps
     - 11 ps, derived again
     - see Hold margin below
   * - global route
     - ROUTE_ADJUST_M2
     - 0.30
     - 0.25
     - one track of overflow on one M2 gcell edge with 30% (R29, R30)

Everything else is release 1.1's: the outline, the macro columns and
their halos, the supply grid and its pitches and offsets, the clock
regions and trunk, the scan chains, the placement density, the layer
adjustments above M2 and the repair margins.

Floorplan
~~~~~~~~~

The floorplan is release 1.2's. No macro moved: the failing paths of
release 1.2's layout timed at 625 ps (732 endpoints, worst -27.2 ps) were
the datapath's squares and products and the beam-scan MACs, none of them
set by a long wire, so no path called for a macro move. The supply grid
is unchanged, and the floorplan check counts at least two straps of each
net over every macro on M8 and M5 on the grade's floorplan, placed and
final layouts (DR-21). With the M8 pitch of 2.16 um and 0.5 um straps, two
or three straps of each net lie wholly over a 6 um beam buffer at any
offset inside the core, so a macro move inside the core keeps the count;
the check is shown failing on a beam buffer shifted out from under the
grid's east end (``make grade-check-floorplan-straps-fail``).

Closure
~~~~~~~

Release 1.2's layout timed at 625 ps failed 732 endpoints by up to
27.2 ps at SS: the lane metric pipelines (466), the beam-scan MACs (168,
behind a select of fanout 19 and a rebuffered one of 23), the energy
squares (64) and the decision's products (20); the loops kept +56.3 ps
(accumulator) and +34.2 ps (running best). Each idea was judged at
placement or global route, and detailed routing started only with no
overflow and timing met:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - judged at
     - outcome
   * - R29
     - the grade's flow, default-effort netlist
     - clock tree, global route
     - -27.4 ps after the tree; +22.5 ps at global route only with 29.3%
       SLVT, over the cap: stopped
   * - R30
     - synthesis at high effort
     - clock tree, global route, sign-off
     - +19.5 ps after the tree at 19.8% SLVT; sign-off +23.8 ps setup,
       +5.0 ps hold; one track of M2 overflow
   * - R31
     - hold margin 15 ps
     - final
     - 7,667 hold buffers, over the target: not taken
   * - R32
     - 25% of M2 in reserve
     - global route
     - no overflow; sign-off +26.4 ps setup, +6.1 ps hold; the SS model
       trial 13.7 ps off on ahb_hwdata[26]
   * - R33
     - every wire over 60 um buffered
     - global route
     - 24.7% SLVT and overflow again: not taken
   * - R34
     - repeaters on 15 long input nets
     - global route, hand-off trials
     - no overflow, both model trials within 12 ps: the release's layout

The flow's final report of the release's layout (R34, rebuilt bit for bit
by R35), ps:

.. list-table::
   :header-rows: 1

   * - group
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - clk_core
     - +18.5
     - +17.2
     - +141.7
     - +10.8
   * - hclk
     - +879.3
     - +27.5
     - +1,062.2
     - +8.6
   * - scan_accumulator
     - +36.5
     - +35.0
     - +287.2
     - +13.9
   * - lane_running_best
     - +87.2
     - +38.8
     - +304.4
     - +14.0

TNS is 0 in every group; in shift mode clk_core has +4,716.1 ps of setup
at SS. Sign-off's figures of the same layout are in the README's targets
table (R35). No violation was left for an ECO on the routed database: the
routed skew repair is the flow's last timing step, as for release 1.1.

Hold margin
~~~~~~~~~~~

The repairs' hold margin was derived again from the grade's own
correlation (R30, ``make grade-hold-correlation``: per endpoint at FF,
sign-off's slack less the flow's). The global-route estimate that the last
hold repair reads was within -14.8 ps of sign-off on the 12,877 endpoints
under 30 ps (one in a thousand -8.7 ps), and the final stage's extraction
within -7.9 ps. Every endpoint that the estimate put under 15 ps ended at
+11.0 ps or more at sign-off. The least sign-off slack, +5.0 ps, was a scan
link that the estimate put at 19.8 ps and the routing took down. A margin
of 15 ps (R31) would not have reached that link, and put 7,667 hold
buffers on the layout, over the target of 5,600, mostly on scan links,
whose median slack lies near the raised padding target. The margin stays
at 11 ps.

Clock tree
~~~~~~~~~~

The tree is release 1.1's: the same trunk, regions, region matching,
threshold swaps and routed skew repair, on the grade's placement. The
loops keep the tree's balance, since their paths start and end in the
same registers and useful skew cannot help them. The grade's own checks
hold clk_core skew to 30 ps and insertion to half the period, 312 ps, at
SS (``make grade-checks``; run R35): late arrivals spread 15.8 ps and
early 19.3 ps at SS, 17.1 and 17.2 ps at FF, and the latest sink is
reached at 249.0 ps at SS (hclk: 240.5 ps, spread under 3.3 ps).

Power and IR
~~~~~~~~~~~~

Power scales with the clock: release 1.2's 149.46 mW at 678 ps is about
162 mW at 625 ps for the same energy per cycle, and the sizing that the
faster clock needs adds to it. Sign-off measured 161.22 mW at TT on the
workload run at 624 ps (goal at most 170 mW, DR-20), 1.079 times
release 1.2's. The static drop with the same grid and bumps was 2.67% (18.7 mV) on
VDD and 1.98% on VSS, under the 3% limit (run R35). The supply current
that the SoC must plan for is in the integration notes (Vavau-DOA
integration notes, section Speed grade 1600).

Bench clock
~~~~~~~~~~~

With clk_core at exactly 625 ps, hclk's 2.5 ns is four cycles, so every
crossing, reset release and first access after a reset would meet
clk_core at one phase only. The grade's bench therefore clocks clk_core at
624 ps (grade/design.json names 0.624 ns as the period that the bench
applies, and 0.625 ns as the target), whose phase against hclk walks in
4 ps steps: every run of the bench, and the netlist simulations of the
synthesised and final netlists, ran at 624 ps (DR-22). It is 0.16% faster
than the grade, so the cycle figures are unchanged and the power is taken
slightly high.

Sign-off of the grade
~~~~~~~~~~~~~~~~~~~~~

signoff/vavau_doa_1600.toml, named vavau_doa_1600, includes the grade's
locked limits (the block's limits with clk_core at 0.625 ns) and release
1.1's supply bumps, and names the patched RTL and testbench (through
grade/design.json), the grade's netlists and layout. It has ECO 1's modes,
crossings, macros, inserted scan ports, coverage exclusion, allowed latch
and unread input, each with the same reason, and no frozen table: the
grade is a new layout in the same footprint. Its goals and faults:

.. list-table::
   :header-rows: 1

   * - goal or fault
     - bound or check
     - reason
   * - power
     - at most 170 mW
     - DR-20: consistent with the area goal
   * - cell area
     - at most 11,200 um2
     - about 6% more cells than release 1.2, final utilisation near 70%
   * - grade_abstract_pin_moved
     - ``make grade-check-lef`` fails on a moved pin
     - the abstract must equal release 1.2's
   * - grade_abstract_trial_pin_moved, grade_model_arc_scaled
     - the abstract and SS model trials fail on spoiled views (release only)
     - the views are tried as release 1.2's

Release 1.1's own target checks run on the grade's layout with the grade's
constraints (``make grade-checks grade-check-route grade-check-floorplan``):
hold buffers at most 5,600, the loop groups reported at SS and FF with no
hold buffer on their paths (their floor is the grade's clock), SLVT at most
25% of cells, 8 chains balanced within one flop, clock skew and insertion,
and the final utilisation against the share that the area goal leaves
(69.9% of the core). ``make signoff`` signs off release 1.1, ECO 1 and the
grade, each followed by its own checks.

ECO 2: saturation guard, metal-only on speed grade 1600 (release 1.4)
---------------------------------------------------------------------

A pair metric saturates at 2^32 - 1 only for an ill-conditioned pair (c
large, the two beams nearly collinear) or an overdriven snapshot. P2 is then
clipped, E - P2 is zero or negative, and the threshold test passes for any
T, so two targets would be declared on a meaningless fit. Release 1.4 gives
grade 1600 the field SAT_GUARD (G) in THRESHOLD bit 22, reset 1: with G set,
a detection whose METRIC_SAT is set reports one target. The field, its
resets and the rules where requests meet are in the interface specification
(Vavau-DOA interface specification, sections Result output, Registers,
Where requests meet and Resets). Grade 1475 (release 1.2) keeps its
function, and release 1.3's grade stays buildable and signed off as it is.

The change is made in metal only. Release 1.3's grade holds no spare cells,
so the grade first gets new base layers that carry spares (the spare base,
with release 1.3's function), which are signed off on their own. ECO 2 is
then made on the spare base by rewiring spares, and its masks differ from
the spare base's only in metal. Later changes can follow the same way. The
runs are R37 to R47 (Vavau-DOA runs, R37 to R47).

Spare base
~~~~~~~~~~

The spare base is a configuration of the grade's flow
(flow/config_1600_spares.mk, build/spares, spares/spares.mk). It includes the
grade's settings and runs every one of its scripts, with two additions:

* flow/spares.tcl, after global placement and ahead of the scan stitch,
  places the spare islands;
* flow/hold_eco.tcl, after the routed skew repair, pads the last hold misses
  under 8 ps at FF with a hold buffer each, places them with every other
  cell locked, and routes the split nets again (R40, R41).

The grade's netlist, constraints and footprint are used as they are. The
scan restitch after the tree keeps buffers that are kept from the optimiser,
so the spares' buffers survive it (R37); the grade and release 1.1 have no
such buffer, and both rebuild to the same DEF as before (R41).

The spare plan follows from the reach, the size of the changes that the
spares must carry, and the goals:

* Reach. Every standard cell must lie within 25 um (Manhattan) of an
  island. A square grid of pitch p puts every point of a grid cell within
  p of its centre, so the pitch is at most 25 um. The core of 198.99 x
  136.08 um takes 8 x 6 points at 24.87 x 22.68 um, whose farthest point
  lies 23.8 um from its island. Seven points fall on macros and are
  dropped. Cells beside macro edges then lie up to 34.5 um from an island,
  so islands are added at the farthest cell until every cell is in reach:
  five more (R40).
* Change size. ECO 2 takes four flops (two on hclk, two on clk_core) and
  15 gates. A change of ECO 1's size takes 24 flops (12 hclk flops in the
  AHB half of the bridge, six clk_core flops beside its core half and six
  beside the decision) and 40 to 80 gates. The script adds islands until
  the hclk region (the box of the bridge's hclk registers) holds 12 hclk
  flops and the islands within reach of the bridge's core half and of the
  decision hold six clk_core flops each: one island in the hclk region, two
  beside the core half and one beside the decision. There are 50 islands.
* Mix. Two flops an island, so that a register and its held or sampled
  copy can share one, and a gate mix that builds muxes on existing enables
  (AO22, AOI22), set and clear terms (NAND2, NOR2), inversions (INV),
  compares (XOR2), OR terms into read data (OAI22, AO22), a BUFx4 for a net
  that crosses the die and a hold buffer for a new short path. Each island
  has its own tie cells.
* Area and power. An island is 16 cells and 2.01 um2; 50 islands are 800
  cells and 100.6 um2, 0.9% of the grade's cell area. The spare flops are
  clocked; the gates have tied inputs and no output load.

.. list-table:: Spare island
   :header-rows: 1

   * - kind
     - cell
     - count
     - connections in the spare base
   * - flop
     - SDFHx1_ASAP7_75t_L
     - 2
     - ungated clock of the island's region (hclk in the hclk region,
       clk_core elsewhere), D on the island's tie-low, SE on scan_en, SI
       and QN on the chains
   * - nand2, nor2, inv
     - NAND2x1, NOR2x1, INVx1 (LVT)
     - 2 each
     - inputs on the island's tie-low, output open, kept from the optimiser
   * - ao22, aoi22, oai22, xor2
     - AO22x1, AOI22x1, OAI22x1, XOR2x1 (LVT)
     - 1 each
     - as above
   * - buf, hold
     - BUFx4, HB1xp67 (LVT)
     - 1 each
     - as above
   * - tiehi, tielo
     - TIEHIx1, TIELOx1
     - 1 each
     - tie-low drives the island's inputs; tie-high's output is open

The spare flops are not kept from the optimiser, since the tree builder
must take them as sinks. They join the chains like every other flop, so the
chains are six of 1,380 and two of 1,379 flops (R41). The islands
therefore change placement, the tree, the chains and the routing, and the
spare base's figures are its own (DR-23): ECO 2's goals are taken from
them.

The floorplan check (scripts/check_floorplan.tcl) counts the spares of the
placed and final layouts by island and kind, the spare flops by clock and
region, and the reach from every standard cell to the nearest island's
centre. ``make spares-check-floorplan-island-fail`` shows the reach failing
on a final layout with the island removed whose loss leaves the farthest
cell. The layout picture (``make spares-picture``) marks the islands.

The change on spares
~~~~~~~~~~~~~~~~~~~~

ECO 2's RTL patch (eco/eco2/rtl.patch) widens THRESHOLD's AHB register, held
update bus, core copy and decision sample from 22 to 23 bits under their
release 1.2 names, and qualifies the decision's separation term with the
guard. Its four registers and their gates map onto spares as below; the
names are the functions in eco/eco2/connect.tcl. A mux on an existing enable
takes the flop's QN and the other input's inverse, so that an AOI22 or an
AO22 gives the new value without an extra inverter. An OR is an AO22 with
both inputs of each term on one net: no tie cell is wired, since the
frozen comparison counted the spare base's open tie-high cells, which its
netlist lists without pins, as cells added once they were connected (R46).

.. list-table::
   :header-rows: 1

   * - RTL
     - function
     - spare kind
   * - ctrl_threshold[22] (hclk)
     - guard_ahb
     - flop on hclk
   * - threshold_now[22], written or held, inverted
     - guard_ahb_data_n, guard_ahb_next_n
     - inv, ao22
   * - set by ahb_hresetn
     - guard_ahb_reset
     - nand2
   * - update_threshold_held[22] (hclk)
     - guard_held, guard_held_next
     - flop on hclk, aoi22
   * - ahb_hrdata[22] from THRESHOLD reads
     - guard_read_select, guard_read_term, guard_read_data
     - nand2, nor2, ao22
   * - threshold[22] (clk_core), set by the core reset
     - guard_core, guard_core_set, guard_core_value, guard_core_next
     - flop on clk_core, nand2, inv, ao22
   * - threshold[22] to the decision, 88 um
     - guard_core_repeat_1
     - buf
   * - threshold_sample[22] (clk_core)
     - guard_sample, guard_take_n, guard_sample_next
     - flop on clk_core, inv, aoi22
   * - threshold_sample[22] and metric_sat
     - guard_active
     - nor2
   * - one target if guarded
     - guard_one_target
     - ao22, both inputs of each term on one net

Synthesis merged the decision's one-target signal into a single AO331
(_111478_): its A term, on all three inputs, is an OA21 of registered signs
of the threshold test; its B term ends the test's carry chain, and its C term
is the separation compare's last carry. The guard is ORed into the A term.
On the C term, where the separation test joins, it took that path's slack
from +68.0 to +11.1 ps at SS, 11 ps under the spare base's WNS (R42); on the
A term, whose path had +158.7 ps, no path of the change is under +38.0 ps
and WNS is unchanged (R43). The carry chains of the test and of the compare
gain no gate. The existing nets are read off registers and gates of the
spare base's database by name; the script stops if one is missing.

ECO stages
~~~~~~~~~~

``make eco2`` runs three stages from the spare base's 6_final.odb
(eco/eco2/stages.mk):

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - connect
     - eco/eco2/connect.tcl
     - chooses for each function the nearest free spare of its kind (flops
       on the clock of their register), first those placed beside named
       registers, then the others beside the cells they connect; adds a
       BUFx4 repeater for each 60 um of the core copy's way to the
       decision; takes the chosen spares off their ties and D, wires them,
       and removes the wires of every changed net
   * - route
     - eco/eco2/route.tcl, eco/eco2/splice.py
     - in a scratch session from the connected DEF, makes every other
       routed net special wiring shape for shape, clock nets included,
       routes the changed nets alone on the flow's layers and adjustments,
       and splices their wiring into the connected DEF, whose other text
       stays byte for byte
   * - final
     - eco/eco2/stages.mk
     - the flow's final report, drop analysis and GDS merge, and the timing
       report by path group

No instance is added, removed, moved, resized or renamed, and the fill and
the supply layers stay. Timing is met by the choice of spares and the
point of the change, with no sizing; no path of the change needed a hold
buffer (``make eco2-endpoints``: least hold +20.9 ps at FF).

Tests of the change
~~~~~~~~~~~~~~~~~~~

The guard's tests (eco/eco2/tb.patch) were written from the interface
specification and the model by an author who had read neither RTL patch.
Six runs, each started by +test=NAME:

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - sat_guard_reset
     - G after both resets, after each reset alone in mid-traffic, and in
       the first cycle after each reset ends (read and write-back)
   * - sat_guard_results
     - G = 0 and G = 1 on saturated and unsaturated detections of the
       saturation and saturation_mixed cases, every result against the
       model
   * - sat_guard_window
     - (T, S, G) written in one write while idle, in flight and across a
       decision, each result one of the two words' results
   * - sat_guard_mix
     - the same across a decision at every clk_core phase, on the
       detection of saturation_mixed whose result under a mix of the two
       words differs from both
   * - sat_guard_core_reset
     - the core copy of G set by a lone core reset and reloaded by the
       update after it
   * - sat_guard_ahb_reset
     - detections in flight through a lone AHB reset keep their G, and the
       update after it carries G = 1

The bench takes twelve runs at most, and the doubly patched bench keeps
release 1.3's twelve, so the six stand in ECO 2's sign-off as a second set
of runs of the same bench, which counts for coverage and mutants. ``make
eco2-bench-faults`` runs them with the threshold run on the doubly patched
RTL (all pass), on release 1.3's RTL (all fail) and on four planted faults,
each a patch of the doubly patched RTL (eco/eco2/faults):

.. list-table::
   :header-rows: 1

   * - fault
     - reset
     - results
     - window
     - mix
     - core reset
     - AHB reset
     - threshold
   * - release 1.3's RTL
     - caught
     - caught
     - caught
     - caught
     - caught
     - caught
     - caught
   * - G ignored
     - caught
     - caught
     - caught
     - caught
     - caught
     - caught
     - passes
   * - guard from BEAM_SAT
     - caught
     - caught
     - caught
     - caught
     - caught
     - caught
     - passes
   * - G reset to 0
     - caught
     - caught
     - caught
     - caught
     - caught
     - caught
     - caught
   * - G from the live core copy
     - passes
     - passes
     - passes
     - caught
     - passes
     - passes
     - passes

The live-copy fault is seen only by a write across a decision that lands
between the sample and the decision, at the phase that sat_guard_mix
walks. The threshold run is ECO 1's and knows no G. The same author read
ECO 1's separation tests against the specification and added three runs on
request (eco/tb.patch, eco/eco.mk): separation_window_reverse,
separation_resets and separation_sweep.

The equivalence of ECO 2's final netlist with the doubly patched RTL is two
proofs (``make eco2-equivalence``): the synthesised reference against the
RTL, and the layout's netlist against the reference with its four new
registers under the names of the spares that carry them. A proof straight
from the RTL found no relation between the registers, since the spares'
names share nothing with the RTL's (R45). The sign-off's own rtl check
proves the final netlist against the RTL directly.

Sign-off of the spare base and ECO 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

signoff/vavau_doa_1600_spares.toml (vavau_doa_1600-spares) includes the
grade's limits under the spare base's name and has the grade's modes,
crossings, goals and faults, with the spare base's layout and views and the
removed-island fault. signoff/vavau_doa_1600_eco2.toml (vavau_doa_1600-eco2)
includes the same limits under ECO 2's name, names the doubly patched RTL
and testbench (eco/eco2/design.json, clk_core at 624 ps in the bench), and
holds a frozen table against the spare base's final DEF: base layers,
placement, clock tree, pins, pin order, outline, and the supply layers M8,
V8 and M9. Its crossings list the held G spare and the core-copy spare as a
qualified crossing with T's reason (DR-24). Its goals are the grade's
(power, cell area, the abstract's equality with release 1.2's), no cell
added, removed, moved or resized, and setup at SS within 5 ps of the spare
base's sign-off WNS. Release 1.1's own checks, route gate and floorplan
check run on both layouts, and the equivalence of each final netlist with
its RTL. One ``make signoff`` signs off release 1.1, ECO 1, the grade, the
spare base and ECO 2; at the release bars it gave SIGNOFF PASS for all five
on a clean build (Vavau-DOA runs, R49).

Two-lane derivative (release 1.5)
---------------------------------

The two-lane derivative is a second product of the block for SoCs whose
radar frame holds at most 60,000 cells. It is the block with L = 2, the
other lane count that the specification accepts, laid out by the full flow
in its own smaller outline, with its own macro set of 14 SRAMs. Its function
is release 1.4's (T, MIN_SEPARATION and SAT_GUARD) with one read-only field
added, and clk_core is the specification's 678 ps at SS. Every target of
the specification holds as it stands. Release 1.1, ECO 1, grade 1600, the
spare base and ECO 2 stay buildable and signed off as they are. The runs
are R52 onwards (Vavau-DOA runs).

Source
~~~~~~

The derivative's RTL is ECO 2's doubly patched copy (ECO 1, then ECO 2)
with the derivative's own patch, l2/rtl.patch, applied by ``make
l2-source`` into build/l2/src. The patch sets the top's ``LANES`` to 2 and
adds the read-only field LANE_COUNT in CORE_RESET[7:4], which reads the lane
count, 2 (DR-28). CORE_RESET is read in hclk without the core, so the field
reads 2 in every state of the block. Every earlier build reads these bits
as 0, as unused bits, and software takes 0 as four lanes (Vavau-DOA
interface specification, section Registers). rtl/, the ECO patches and tb/
are not changed.

For a detection that is taken and completed, the results at L = 2 are those
of L = 4: every lane keeps the lower pair index on a tie, and the lanes are
compared lower lane first, so the model and the static cases serve
unchanged. At L = 2 the scan's single MAC alternates between two
accumulators, each lane owns four pair banks (lane l owns banks 4l to 4l+3)
and reads them one at a time as its 1,008 pairs pass, and the decision
compares two lanes in one level.

Schedule at L = 2
~~~~~~~~~~~~~~~~~

The schedule follows from section Size and schedule with L = 2.

.. list-table::
   :header-rows: 1

   * - quantity
     - L = 2
     - derivation
   * - scan issue cycles
     - 1,024
     - 64 beams x 16 channels on one MAC
   * - sweep issue cycles
     - 1,010
     - 1,008 pairs and two start-up reads
   * - interval, planned
     - about 1,040
     - the scan with its pipeline, plus the hand-over
   * - interval, required
     - at most 1,088
     - 2,176 / L
   * - fourth-beat window
     - 64 cycles
     - 128 / L
   * - paced source
     - one beat every 272 cycles
     - 1,088 / 4
   * - latency, planned
     - about 2,070, at most about 2,134
     - input, scan, sweep, their pipelines and the decision, plus the
       window
   * - latency bound
     - 2,200
     - 4,400 / L
   * - detection time at the bound
     - 738 ns
     - 1,088 x 678 ps
   * - detections in a 50 ms frame at the bound
     - 67,780
     - the specification's frame of at most 60,000 cells fits

Synthesis and outline
~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the derivative's copy by the block's script at 678
ps (run R52) gave 42,885 cells, 7,309 of them registers, and 6,057 um2 of
standard cells, against the plan's estimate of about 41,000 cells (62% of
release 1.0's 66,721). The scan swap adds 0.073 um2 to each register, so the
standard cells after scan insertion are 6,590 um2, against the plan's
estimate of 6,300 um2. Release 1.0's shares (lanes 60%, scan 16.7%) put too
little in the units that L = 2 keeps whole: the input stage, the decision
and the configuration are the same size at either lane count, and the
scan's tracker and broadcast stay when one MAC goes.

The outline is sized by the block's rule: cells after scan insertion,
spares included, plus macros, at 66% of the core.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - standard cells after scan insertion
     - 6,590 um2
   * - spares, estimate
     - 80 um2 (about 40 islands of 16 cells, 2.0 um2 each, as in the spare
       base)
   * - macros
     - 10 x fakeram_256x64 (16.72 x 42.0 um) and 4 x fakeram7_64x28 (14.63
       x 6.0 um), 7,374 um2
   * - core at 66%
     - (6,590 + 80 + 7,374) / 0.66 = 21,280 um2
   * - core
     - 176.04 x 120.96 um (3,260 sites by 448 rows), 21,294 um2, 65.95%
       at the start
   * - die
     - 180.36 x 125.28 um (22,595 um2), 2.16 um outside the core, aspect
       1.440

The width comes from what the regions hold (DR-26). The manifold couple and
its channel take 50.18 um (two 16.72 um macros and the block's 16.74 um
channel). Each lane column holds two facing banks and a channel of 18 um
between them, 51.44 um, so that the pins of two facing banks get the
manifold couple's escape. The east strip takes the rest, 23.0 um, for the
decision and its FIFO (about 840 um2 of cells). That is 176.04 um, and the
height follows from the area. A lane column then holds four banks, two beam
buffers and a whole lane (about 1,650 um2 of cells after scan) in 6,222
um2, 74% filled, against 71% for a lane column of release 1.2, and the east
strip is about 30% filled. The outline is frozen at these figures, is held
as a goal on die_area_um2 in the derivative's sign-off configuration, and is
never enlarged to buy timing or routing.

Power and cell-area goals
~~~~~~~~~~~~~~~~~~~~~~~~~

The goals are derived from release 1.2's figures before the first routed
layout (run R53, release 1.2's sign-off power report by instance).
Its sign-off power on the workload at 678 ps was 149.46 mW, of which
98.80 mW in the macros. A macro's figure is the clock pin's internal power
of its Liberty view, paid every cycle whatever the accesses (4.12 mW for a
fakeram_256x64 and 4.10 mW for a fakeram7_64x28), plus the specification's
analysis power (2.0 and 0.6 mW). The macros therefore scale with their
count, not with their accesses. The standard cells' 50.67 mW is split by
unit below. A cell takes the unit of its instance name, and an unnamed
cell the unit of the loads that its output drives.

.. list-table::
   :header-rows: 1

   * - part
     - release 1.2 (R53)
     - L = 2
     - rule
   * - fakeram_256x64
     - 10 x 6.12 = 61.18 mW
     - 61.18 mW
     - same count
   * - fakeram7_64x28
     - 8 x 4.70 = 37.62 mW
     - 18.81 mW
     - 4 of 8
   * - lanes
     - 25.34 mW (6.13 to 6.58 each)
     - 12.67 mW
     - 2 of 4, each busy the same share of its cycles
   * - scan MACs and accumulators
     - 7.82 mW
     - 3.91 mW
     - 1 of 2
   * - rest of the scan
     - 1.53 mW
     - 1.53 mW
     - same
   * - input stage, decision, configuration, other
     - 5.59 mW
     - 5.59 mW
     - same, though the input stage and the decision see half the rate
   * - clock tree
     - 10.39 mW
     - 7.02 mW
     - by sinks, 7,390 flops (spares included) against 10,934
   * - spares
     -
     - 0.8 mW
     - the spare base's increase at 678 ps, for about 80 flops
   * - total
     - 149.46 mW
     - 111.5 mW
     -

Cell area follows the same way from release 1.2's 10,538.5 um2: the lanes
3,044 of 6,089 um2, the scan's MACs 663 of 1,327 um2, the rest of the scan,
the input stage, the decision, the configuration and other cells as they
are (2,995 um2), the clock tree 86 of 128 um2, and 80 um2 of spares, 6,870
um2 in all. The goals allow 3% over these estimates: power at most 115 mW
and cell area at most 7,080 um2. They come from release 1.2's figures
alone and were committed within a minute after the derivative's first
detailed route had ended, before any of its routed figures were read; its
global-route cell area (6,988 um2, run R54) had been read by then. They are
not loosened afterwards.

Bench at L = 2
~~~~~~~~~~~~~~

The derivative's bench is ECO 2's doubly patched bench with the
derivative's bench patch, l2/tb.patch, applied by ``make l2-bench`` into
build/l2/bench. Every run of ECO 2's bench is kept: the twelve of the
design file, the four separation runs and the six guard runs. The model and
the cases are ECO 2's, unchanged. The patch changes only what L sets:

.. list-table::
   :header-rows: 1

   * - item
     - L = 4
     - L = 2
     - reason
   * - REQUIRED_INTERVAL
     - 544
     - 1,088
     - interval bound, 2,176 / L
   * - LATENCY_BOUND
     - 1,100
     - 2,200
     - latency bound, 4,400 / L
   * - PACE_CYCLES (paced run)
     - 136
     - 272
     - a beat every quarter of the bound
   * - full-word reads of CORE_RESET in reset (runs core_reset and
       status_poll)
     - 0x0000_0001
     - 0x0000_0021
     - LANE_COUNT reads 2
   * - the run's watchdog
     - 400 us
     - 800 us
     - separation_sweep takes 500 us at L = 2
   * - drain limits, per detection
     - 800, 1,200 and 700 cycles, and 4,000 more
     - doubled
     - each detection takes twice the cycles
   * - other cycle limits of the waits for drain, results and beats
     - as written
     - doubled, but for the 200,000-cycle limit of the one-beat
       detections
     - the same
   * - backpressure run: result stall, random stalls, cycle cap
     - 6,000; 700 + 800 and 200 + 600; 400,000
     - 12,000; 1,400 + 1,600 and 400 + 1,200; 800,000
     - the block fills its buffers at half the rate
   * - run_toggle: wait for the detection in progress
     - 1,500 cycles
     - 3,000 cycles
     - a detection takes twice as long
   * - drains after an AHB reset (six places)
     - 3,000 and 6,000 cycles
     - 6,000 and 12,000 cycles
     - the same
   * - four-state reset check: tables cleared by hierarchy
     - four lanes of two banks
     - two lanes of four banks
     - the derivative's banks
   * - lane-count runs
     -
     - lane_count_reset, lane_count_core_reset, lane_count_ahb_reset,
       lane_count_in_reset
     - DR-28

The 64-cycle crossing of an update, the 120-cycle restart, the windows of
the THRESHOLD runs (placed from the measured latency) and the STATUS poll
limits do not depend on L and stay. The bench has no constant for the
fourth-beat window at either lane count: the window is covered only
through the latency bound and the paced interval.

The timed cases were already judged by the bench's own rule from the
cycles that it observes (DR-27): a detection whose last beat was taken
before a core reset may go without a result, a result may use the old or
new THRESHOLD only inside 64 cycles of the write's end, and no detection
may start more than 64 cycles after RUN is cleared. The cases hold only the
model's results, which do not depend on timing, so no result recorded at
L = 4 enters. The counts differ and the rule holds at both:

.. list-table::
   :header-rows: 1

   * - run
     - detections abandoned at L = 4
     - at L = 2
   * - core_reset
     - 7
     - 5
   * - separation_resets
     - 3
     - 2
   * - sat_guard_reset
     - 6
     - 4
   * - sat_guard_core_reset
     - 7
     - 6

Every run was simulated at L = 2 (run R57), side by side with the first
layout rather than before it. With ECO 2's bench unchanged, 10 of the 12 runs failed, all on the bench's L = 4
numbers: the latency bound (results came 2,124 cycles after the last
beat), the interval bound, the two full-word reads of CORE_RESET, and,
once those were changed, the drain limits (workload, limits, paced), the
stall of the backpressure run and the watchdog of separation_sweep. No run
showed a fault of the RTL at L = 2, so the derivative's RTL patch holds
only the lane count and the field. With the patch every run passes: the
workload gives 1,034 cycles a detection and a longest latency of 2,124
cycles, the paced source 1,088 cycles.

The lane-count runs were written from the interface specification by an
author who had not read the RTL patch. They read the field after start-up
and after each reset, in every hclk cycle around a core reset alone in
mid-traffic and across a minimum-length pulse, in the first access after an
AHB reset alone (in mid-traffic, in a read burst, and idle), and through a
3 us core reset with an AHB reset inside it. ``make l2-bench-faults`` runs
them on the derivative's RTL, where all pass, on ECO 2's RTL, where the
field reads 0 and all fail, and on three planted faults:

.. list-table::
   :header-rows: 1

   * - fault
     - lane_count_reset
     - lane_count_core_reset
     - lane_count_ahb_reset
     - lane_count_in_reset
   * - none
     - pass
     - pass
     - pass
     - pass
   * - ECO 2's RTL
     - caught
     - caught
     - caught
     - caught
   * - field reads 0
     - caught
     - caught
     - caught
     - caught
   * - field reads 4
     - caught
     - caught
     - caught
     - caught
   * - field lost in a core reset
     - caught
     - caught
     - passes, the run never resets the core
     - caught

On the released builds two runs read CORE_RESET bits [7:4] and expect 0:
core_reset ("CORE_RESET in reset") and status_poll ("CORE_RESET during a
long reset"), both with the core in reset, in release 1.1's bench and in
the ECO copies. Every other read of CORE_RESET checks bit 0 alone.

Mutants
~~~~~~~

The derivative's sign-off draws its own mutants. Three of 30 survive the
bench, and none can be shown at the ports within the interface
specification:

* u_decision.step[2] stuck at 1 is equivalent at L = 2. STEPS is 4, and
  with bit 2 forced the count reads 5, 6, 7, 4 where it reads 1, 2, 3, 4,
  so the load and the hold fall in the same cycles. step is read only by
  the load, the hold test and the increment, all gated by busy, and its
  reset value (read as 4) is never read before the next take. At L = 4
  (STEPS = 5) the mutant would load early.
* Bit 2 of weight[7:0] x D stuck at 0 in lane 0's metric is equivalent.
  Only the sum's bits above 8 are kept, and the other two terms of the sum
  have 0x80 and 0x00 in their low byte, so the carry into bit 8 is bit 7 of
  the product's low byte alone. Bits 0 to 6 never reach the metric. A
  proof of the sum with and without the mutant passes for each of bits 0
  to 6 and fails for bits 7 and 8.
* The lost reset of the core half's table-request synchroniser is release
  1.1's survivor of the same name (Vavau-DOA runs, R8, section Mutants),
  unobservable while both resets are held for at least four hclk cycles.

Floorplan
~~~~~~~~~

The derivative's settings are flow/config_l2.mk, which includes release
1.1's, and its flow runs into build/l2/flow (``make l2``). The block's
scripts serve it, changed only where the new geometry calls for it, and
release 1.1, the grade and the spare base rebuild to the same final DEFs
(run R55).

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - south-west corner
     - the manifold couple, u_manifold_0 (MY) and u_manifold_1 (R0), pins
       facing across a 16.76 um channel, as in the block
   * - west column, above the manifold
     - input stage at the west edge, beam scan beside it, configuration
       in the north-west
   * - two lane columns, lane 0 west
     - each lane's four banks as facing pairs flush with the south and
       north core edges: banks 2 and 3 on the west side in MY, banks 0 and
       1 on the east side in R0, the even banks south and the odd ones
       north, all four with their pins on the lane's own 18 um channel;
       lane 0's east banks and lane 1's west banks stand back to back
   * - middle band, 35 um between the bank rows
     - each lane's two beam buffers stacked on the spine under its west
       bank (y = 59.38 and 65.86 um), pins in line with the bank pins, and
       the lane's datapath
   * - east strip, 22.8 um
     - decision and descriptor FIFO, next to the result pins

flow/plan.tcl lays a lane out as facing pairs whenever its bank query finds
four banks, and as the block's single column of two banks otherwise. The
lane columns are 51.55 and 51.48 um wide and the manifold couple 50.20 um.

Pins stay on the specification's edges in the block's order along each
edge: flow/pins_order.tcl takes each edge's order, layers and shapes from
release 1.1's final layout and spreads each group evenly over its stretch
of the new edge, so that the SoC's routing to the derivative keeps its
topology (west 163, east 162 and north 111 pins). clk_core stands at x =
83.15 um, in lane 0's north channel, 4% of the width from the middle.

The supply grid keeps the block's M8 pitch of 2.16 um, chosen again for
this core: a 0.5 um strap lies wholly over a 6 um beam buffer at least
floor(5.5 / 2.16) = 2 times at any offset, so two straps of each net cross
every macro wherever it stands, and the core, 56 pitches tall, meets the
south and north bank rows alike. Each beam buffer has three VDD and two VSS
straps over it. The floorplan check counts them, and fails on a beam buffer
shifted out from under the grid.

Clock tree
~~~~~~~~~~

The regions are found by the block's queries from the placed macros, for
two lane columns: each lane's south banks (0 and 2), beam buffers and
north banks (1 and 3) get a tap, the manifold couple one, and each lane and
the scan enter at their clock gate. At SS the clk_core sinks arrive from
220.9 to 229.0 ps (late) and from 205.3 to 219.2 ps (early) on the routed
layout, a skew of 8.1 and 13.9 ps, and hclk's within 3.6 ps; insertion is
229.0 ps, against 339 ps (half the period). At FF the spreads are 12.0 and
14.1 ps.

Scan
~~~~

Eight chains of 925 and 924 flops (7,393 scan flops with the spares' 84,
and the one lock-up latch), balanced within one flop and stitched again
by leaf clock group once the tree stands.

Spares
~~~~~~

The derivative carries spares from its first layout by the spare base's
rule. flow/spares.tcl places islands on a 25 um grid over the standard-cell
area and adds islands beyond the grid where a region lacks flops (DR-29).
The hclk registers of the derivative stand in a strip 23.6 um wide and 70
um tall, and the search for extra islands, which went east only, found no
place for them in the first placement. The search now tries points north
and south of the region's centre after the eastward ones, whose order is
unchanged, so the spare base keeps its islands.

.. list-table::
   :header-rows: 1

   * - item
     - derivative
   * - islands
     - 42: 33 on the grid, 3 for reach, 3 for hclk flops, 2 by the
       bridge's core half, 1 by the decision
   * - spare flops
     - 84: 12 hclk in the AHB half of the bridge, 8 clk_core by its core
       half, 7 by the decision (least 12, 6 and 6)
   * - reach
     - every standard cell within 23.45 um of an island (at most 25 um)

The floorplan check counts the spares by kind and region, compares each
island's mix, measures the reach, and fails with an island removed (50.33
um).

Hold margin
~~~~~~~~~~~

The repair's hold margin is derived again from the derivative's own
correlation (run R55): per endpoint at FF, sign-off's slack less the
global-route estimate that the last hold repair reads. Every endpoint that
the estimate put under 15 ps (584 of them) ended at +11.1 ps or more at
sign-off. The least sign-off slack, +9.2 ps, is on
u_config.u_ahb.low_half[19], which the estimate put at 16.5 ps and the
final extraction at 10.75 ps. The final stage's extraction lies at most 6.5
ps above sign-off's. The margin therefore stays at the block's 11 ps, and
the routed hold repair's floor at 8 ps, above the largest difference.

Closure
~~~~~~~

The first full pass met every target (run R54), so the derivative needed
no closing pass. Its worst setup paths at placement (-44.6 ps at SS with
ideal clocks) lay in lane 0's metric pipeline, which the placer spread
across both lane channels, and in the decision's products; the repair
after the tree cleared them, as it does on the block, whose lanes drift
east in the same way. The paths that L = 2 makes new end with room to
spare on the routed layout: the lanes' four-bank read select at +219.1 ps
setup and +24.2 ps hold, the bank read at +347.5 ps, the accumulators at
+80.4 ps and the single MAC's accumulator select at +48.2 ps. The routed
stage swapped 64 clock cells and put 3 hold buffers on the last endpoints
under 8 ps. The whole flow takes 3 min 13 s on eight threads and gives the
same final DEF at any thread count.

.. list-table:: Flow's final report, ps, worst slack (TNS 0 in every group)
   :header-rows: 1

   * - mode, group
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - func, clk_core
     - +37.1
     - +26.3
     - +178.9
     - +12.3
   * - func, hclk
     - +895.0
     - +26.5
     - +1,066.9
     - +10.7
   * - func, scan_accumulator
     - +80.4
     - +40.1
     - +332.7
     - +14.6
   * - func, lane_running_best
     - +108.5
     - +38.2
     - +349.3
     - +13.6
   * - shift, clk_core
     - +4,745.8
     - +26.3
     - +4,870.2
     - +12.4
   * - shift, hclk
     - +4,926.7
     - +26.5
     - +4,942.4
     - +10.7

Sign-off of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

signoff/vavau_doa_l2.toml (vavau_doa_l2) includes the derivative's locked
limits and its own bumps (signoff/vavau_doa_l2.bumps.toml, written by ``make
l2-bumps``), names the derivative's RTL and bench (l2/design.json), and
holds the outline, power and cell-area goals. Its modes, crossings,
exceptions and allowances are release 1.1's, since the derivative's
configuration unit and bridge are the block's. Its extra runs are ECO 2's
six guard runs and the four lane-count runs. Its own faults spoil the
abstract (one site wider than the die), remove a spare island, and, at a
release, spoil the views that the trials read. Release 1.1's own checks,
the route gate and the floorplan check with its three faults run on the
derivative's layout (``make l2-checks l2-check-route l2-check-floorplan``),
with the hold-buffer count held to 7% of the placed cells (DR-30) and the
utilisation to the area goal, (7,080 + 7,374) / 21,294 = 67.9%. One ``make
signoff`` signs off release 1.1, ECO 1, the grade, the spare base, ECO 2 and
the derivative.

ECO 3: stream ports in a core reset (release 1.6)
--------------------------------------------------

The core reset synchroniser asserts the reset of the core after the second
clk_core edge that follows the fall of rst_core_n, and every core register
is cleared on the third edge. The two stream port registers,
s_axis_det_tready in the input stage and m_axis_res_tvalid in the
decision, were cleared on that edge too, so they were still high in the
cycle before it. A beat or a result offered in that cycle completed its
handshake on the third edge, the edge on which the logic behind the port
was reset, and the input stage dropped a beat that the source counted as
delivered. Release 1.6 mends this on every delivered layout: grade 1475
(ECO 1 on release 1.1), grade 1600 (ECO 2 on the spare base) and the
two-lane derivative. Release 1.1, release 1.3's grade and the spare base
serve only as bases and keep the fault. The runs are R63 to R65
(Vavau-DOA runs, R63 onwards).

Design
~~~~~~

The synchroniser's output now clears only the two port registers, and a
third flop passes it to the rest of the core one edge later. The ports
still fall on the second edge after the first one that samples the pin
low, two to three clk_core cycles after the fall, and the logic behind
them enters reset one edge later. A beat transferred on the edge on which
the ports fall is therefore taken by an input stage that is still
running and then abandoned with the other detections in flight, and a
result transferred on it is delivered. On release, the port registers leave reset with the logic,
since their reset is the OR of both. The interface specification gives
the bound and the rule (section Resets).

Two other mends were tried and dropped:

* Gating both ports with the synchroniser's output makes them fall on the
  second edge, but the path from that flop in the configuration unit to
  m_axis_res_tvalid on the east edge must fit the 270 ps output budget.
  On grade 1600 it missed by 112 ps from the leaves of the reset tree
  (R63) and by 29 to 35 ps from the flop itself with spare repeaters
  (R64). It would also have made the synchroniser's flop, 36 ps later than
  the mean clock arrival, a register on a port path.
* Clearing the port registers from the synchroniser's first flop would
  feed logic from a flop that resolves the pin.

Patches and stages
~~~~~~~~~~~~~~~~~~

The RTL change is one patch for each configuration (eco/eco3/rtl_1475.patch,
rtl_1600.patch and rtl_l2.patch), since the three copies differ around its
lines. It adds the flop core_rst_n in vavau_config, the output port_rst_n
to the input stage and the decision, and the second reset of the two
port registers. ``make eco3-source`` applies it and the test patch to a
copy of each configuration in build/eco3, and ``make eco3-synth``
synthesises the copies as the references of the change.

The stage eco/eco3/connect.tcl runs on each routed database before its
final stage: after ECO 1's route stage on grade 1475, after ECO 2's on
grade 1600, and after the hold repair of the derivative's flow. It takes
an inverter and a flop by the synchroniser's last flop, moves the reset
tree onto the new flop, and leaves the tree's one scan link behind the
synchroniser. Each port register is then cleared through its scan mux: its
scan enable becomes scan_en OR the reset, and its scan input the chain
link AND scan_en, which is 0 outside shift. A gate on their D paths would
have cost about 40 ps where grade 1600's tready path from
s_axis_det_tlast has +22 ps (R64). The reset reaches the far register
through BUFx4 repeaters, one for each 60 um.

.. list-table::
   :header-rows: 1

   * - layout
     - cells
     - route
   * - grade 1475
     - eight new cells (INVx1, SDFHx1, two OR2x2, two AND2x2, two BUFx4)
       on freed fill sites; the flop joins the synchroniser's clock leaf
       and scan enable and the link of a shortest chain
     - ECO 1's route stage, since a new cell may stand under wires that
       must make way
   * - grade 1600
     - eight spares (inv, flop, four ao22, two buf); no instance added
     - the changed nets alone with every other net held, as for ECO 2
   * - derivative
     - eight spares, as for grade 1600
     - as for grade 1600

The own checks trace the chains through a gate whose output follows the
chain link, or scan_en, while scan_en is 1, so the port registers stay on
their chains and reached from scan_en. The derivative's equivalence is two
proofs through its reference, as ECO 2's, since its new flop is a spare.

Tests of the change
~~~~~~~~~~~~~~~~~~~

The run reset_handshake (eco/eco3/tb.patch) was written from the interface
specification by an author who had not read the RTL patches. It drops
rst_core_n at 16 phases of a clk_core period with a beat offered and a
result held at the port, raises m_axis_res_tready during the reset in half
of them, and checks that both ports are low from the third edge until the
core has left reset and that the block works afterwards. A checker bound
to the input stage and the decision (tb/vavau_doa_reset_checker.sv, in the
run's file list only) fails on any handshake while their reset is low.
Seen at the ports alone, the old and the new designs behave alike, so only
the checker tells them apart. ``make eco3-bench-faults`` runs the test on
each configuration with and without the change: it passes with it and
fails through the checker without it.
