Vavau-DOA integration notes
===========================

Vavau-DOA is delivered as one flat ASAP7 hard macro, vavau_doa, with its
engine on clk_core at 678 ps and its AHB-Lite configuration port on hclk at
2.5 ns. The SoC carries one instance, fed from bumps over the block and
clocked by two asynchronous clocks from the top. The ports and their
behaviour are given in the interface specification (Vavau-DOA interface
specification, section Ports), and the floorplan and clock tree in the plan
(Vavau-DOA implementation plan, sections Floorplan and Clock tree).

Release 1.2 is ECO 1 on release 1.1's routed database: THRESHOLD gains a
minimum pair separation, and the block's ports, outline, pins, supply grid
and constraints are those of release 1.1 (section Release 1.2). Release 1.3
adds speed grade 1600, the same block with clk_core at 625 ps in the same
footprint; what differs between the grades is in section Speed grade 1600,
and what release 1.4 changes for grade 1600 in section Grade 1600 from
release 1.4. Every figure
in these notes comes from the release run R23 (Vavau-DOA runs, R19 to R23:
hold-repair recovery and release 1.1), a clean build of release 1.1's
commit, unless it names another run. Release 1.1 has the RTL, outline,
pins, ports and constraints of release 1.0; its layout has 2,036 hold
buffers where release 1.0 had 11,287, and its delivered constraints stand
alone (section What the top must constrain).

Instantiation
-------------

.. code-block:: verilog

   vavau_doa u_doa (
     .clk_core (clk_core), .rst_core_n (rst_core_n),
     .hclk (hclk), .ahb_hresetn (ahb_hresetn),
     .s_axis_det_tvalid (...), .s_axis_det_tready (...), .s_axis_det_tdata (...),
     .s_axis_det_tuser (...), .s_axis_det_tlast (...),
     .m_axis_res_tvalid (...), .m_axis_res_tready (...), .m_axis_res_tdata (...),
     .m_axis_res_tuser (...),
     .ahb_hsel (...), .ahb_haddr (...), .ahb_htrans (...), .ahb_hwrite (...),
     .ahb_hsize (...), .ahb_hwdata (...), .ahb_hready (...),
     .ahb_hrdata (...), .ahb_hreadyout (...), .ahb_hresp (...),
     .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out)
   );

The block has no parameters. The netlist ``vavau_doa.v`` gives the exact
port list and widths; the RTL top (rtl/vavau_doa.sv) has the same ports,
scan ports included, so that RTL and netlist simulation of the top connect
alike.

Views
-----

``make handoff`` builds every view from the final layout database into
``build/handoff/``, from committed scripts only (flow/handoff.mk). It runs
the flow first if the layout is out of date. Each corner is extracted and
modelled in a session of its own, with only that corner's libraries loaded,
so that neither model takes the other corner's delays.

.. list-table::
   :header-rows: 1

   * - view
     - file in build/handoff
     - size
     - contents
   * - layout
     - vavau_doa.gds
     - 91.4 MB
     - the final GDS of the flow, unchanged. The SRAM cells are the kit's
       abstracts: the kit ships no layout for fakeram_256x64 and
       fakeram7_64x28, so their cells in the GDS are empty.
   * - abstract
     - vavau_doa.lef
     - 80 kB
     - outline, 436 signal pins, VDD and VSS on M9, obstructions on every
       layer from M1 to M9 over the whole outline, with openings two
       pitches round each pin on M4 and M5
   * - netlist
     - vavau_doa.v
     - 9.6 MB
     - the routed netlist, with the scan chains stitched and the clock tree
   * - timing model, SS
     - vavau_doa_ss.lib
     - 1.1 MB
     - SS, 0.63 V, 100 C, functional mode: every port with its capacitance,
       setup and hold arcs of each input against its clock, clock-to-output
       arcs, the clock tree paths of clk_core and hclk, max transition,
       area (28,544.72 um\ :sup:`2`) and leakage (3.555 mW)
   * - timing model, FF
     - vavau_doa_ff.lib
     - 1.1 MB
     - FF, 0.77 V, 0 C, as at SS, leakage 2.417 mW
   * - parasitics
     - vavau_doa_ss.spef, vavau_doa_ff.spef
     - 65.8 MB each
     - extracted from the routed layout, for flat timing of the top
   * - constraints
     - vavau_doa.sdc, vavau_doa_shift.sdc
     - 4 kB, 2 kB
     - the functional and scan shift constraints, as the block was closed
       against them, standing alone (section What the top must constrain)

The target checks the views as it builds them and stops on a fault. The
abstract must hold a pin for every port of the netlist on that port's edge,
and both supply pins. Each timing model must read in OpenSTA and have a pin
for every port. Each SPEF must read back onto the netlist with parasitics
on every driver that has a load: 77,848 nets read back at each corner, and
the 234 drivers without parasitics drive nothing (unread carry and sum
outputs of adders, and the unused read data bits 48 to 63 of the pair
banks).

The models are written from a copy of the functional constraints without
the set_driving_cell line. With the driver in place, the model writer counts
the clock port's driving cell into every arc, and the top would read hold
about 25 ps better than flat timing does. Inputs that the block bounds by a
set_max_delay with -ignore_clock_latency (the resets and the scan input of
the hclk chain head) keep setup arcs that count from the clock pin, with the
insertion delay to their registers added, because the model writer leaves
such bounds out.

ASAP7 has one set of extraction rules, so the two SPEF files hold the same
resistance and capacitance; the model of each corner uses them with that
corner's cells.

Trying the views
----------------

``make handoff-trial`` tries the views as the top will use them. It reads
nothing but the views and the kit.

* The abstract: read with the kit's technology LEF into OpenROAD, the block
  is placed in an empty top 200 pitches larger on each side. The trial
  checks that every layer from M1 to M9 is blocked over the outline but for
  the pin openings, that every signal pin lies on its edge and layer, one
  track wide, clear of the blockage by the layer's spacing and on the top's
  routing tracks, and that VDD and VSS are on M9 alone. It then routes a
  stub from a top pin to each block pin and counts open nets and routing
  violations. Release run: 436 of 436 pins on their edges and layers, 436
  stubs routed with 0 violations.
* The models: each corner's model is timed in OpenSTA in a scratch top
  that holds the block alone, under the block's functional constraints,
  with every port delay shifted by the model's insertion delay to the
  reference register (the budgets count from that register). Each port's
  worst setup and hold slack is compared with flat timing of the final
  netlist with the SPEF of the same corner, port by port. 432 of the 434
  ports other than the clocks have timed paths; scan_en, held at 0 in the
  functional mode, and ahb_htrans[0], which the slave does not read, have
  none in either.

.. list-table:: Worst difference of the model's slack less flat timing, by interface (release run)
   :header-rows: 1

   * - interface
     - ports
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - detection stream
     - 163
     - -5.55 ps (s_axis_det_tlast)
     - -2.74 ps (s_axis_det_tlast)
     - -2.77 ps (s_axis_det_tlast)
     - +1.35 ps (s_axis_det_tuser[10])
   * - results
     - 162
     - +0.62 ps (m_axis_res_tdata[38])
     - -8.59 ps (m_axis_res_tready)
     - -0.48 ps (m_axis_res_tdata[115])
     - -0.30 ps (m_axis_res_tuser[12])
   * - AHB-Lite
     - 90
     - -3.36 ps (ahb_hwdata[6])
     - +2.89 ps (ahb_hwdata[23])
     - -4.19 ps (ahb_hwdata[23])
     - +3.65 ps (ahb_hwdata[23])
   * - scan
     - 17
     - -3.60 ps (scan_in[3])
     - +4.62 ps (scan_in[3])
     - -5.08 ps (scan_in[3])
     - +4.84 ps (scan_in[3])
   * - resets
     - 2
     - -0.16 ps (ahb_hresetn)
     - -10.19 ps (ahb_hresetn)
     - -0.09 ps (ahb_hresetn)
     - -6.27 ps (ahb_hresetn)

Release 1.0's worst differences were within 9.51 ps (hold of ahb_hresetn at
SS); the trial then read the reference registers through the sign-off
helper, one corner at a time, where it now reads the registers that the
delivered constraints name, chosen with both corners loaded.

A negative difference means the model is the more pessimistic. The
tolerance of the comparison is 12 ps at both corners, derived from what the
trial must catch and what the Liberty format cannot hold:

* The smallest fault of the model scripts that matters to the top is the
  clock port's driving cell counted into every arc, about 25 ps on ASAP7;
  counting the slow corner's delays into the fast model, or losing the
  insertion-delay shift, each moves arcs by 100 ps or more. Half the
  smallest fault, 12 ps, still catches it with the model's own error
  against it.
* The model's own error: it holds one constraint or delay table per pin
  and edge, the worst over every register that the pin reaches, indexed
  by input slew and output load, where flat timing takes each path with
  its own slew and wire. The largest such difference in the release run is
  10.2 ps (hold of ahb_hresetn at SS, where the model takes the rising edge
  against the worst of 90 AHB registers), inside the tolerance.

``make handoff-trial-fails`` shows each trial failing once on a bad input:
the abstract with s_axis_det_tvalid pulled 20 nm inside the west edge
(scripts/faults/move_pin.sh), and the SS model with the arcs of
m_axis_res_tvalid made 10% slower (scripts/faults/scale_arc.sh), which the
comparison sees as 49.5 ps of setup and 41.3 ps of hold. Both are also
faults of the sign-off configuration, run by ``signoff run --release``.

Outline and pins
----------------

The outline is fixed. Pins are on M4 on the west and east edges and on M5 on
the north edge, each 0.084 um deep and one track (0.024 um) wide, at the die
boundary. The south edge has no pins.

.. list-table::
   :header-rows: 1

   * - item
     - size or place
   * - die
     - 203.31 x 140.40 um (28,545 um\ :sup:`2`)
   * - core
     - 198.99 x 136.08 um, 2.16 um inside the die
   * - detection stream, s_axis_det_*
     - 163 pins on the west edge, M4, y = 90.16 to 136.04 um
   * - results, m_axis_res_*
     - 162 pins on the east edge, M4, y = 64.43 to 96.20 um
   * - AHB-Lite port and ahb_hresetn
     - 91 pins on the north edge, M5, x = 3.18 to 63.95 um (ahb_hresetn at
       58.00 um)
   * - rst_core_n, hclk
     - north edge, M5, x = 57.04 and 64.04 um
   * - clk_core
     - north edge, M5, x = 104.36 um
   * - scan_en, scan_in, scan_out
     - 17 pins on the north edge, M5, x = 101.39 to 128.17 um

The block routes signals on M2 to M7 and its supply grid on M8 and M9. The
abstract blocks every layer from M1 to M9 over the whole die, so the top
routes no signal over the block and reaches the signal pins from outside
the outline. Keep a halo of at least 2 um of the top's cells round the
block on the pin edges, for the stubs, and place no bump pad over the
block that is not on the supply straps.

Supply
------

The block has one supply, VDD, and one ground, VSS. Each is a pin of 38 M9
straps, 1.6 um wide and 5.4 um apart, running north to south across the
core (y = 2.15 to 138.25 um); VSS straps start at x = 2.36 um and VDD straps
at x = 5.06 um, so the two nets alternate 2.7 um apart. The top joins them
on M9 from its bumps.

The drop was analysed with the block fed from 16 um bumps on M9, 50 um
apart on each rail (the feed pitch of the analysis). The bump columns are
25 um apart and alternate between the nets. Each bump feeds the straps of
its net that lie under it (signoff/vavau_doa.bumps.toml lists the points).

.. list-table:: Bump centres used for the analysis
   :header-rows: 1

   * - net
     - x (um)
     - y (um)
   * - VDD
     - 16.66, 65.26, 113.86, 162.46
     - 20.2, 70.2, 120.2
   * - VSS
     - 40.96, 89.56, 138.16, 186.76
     - 20.2, 70.2, 120.2

The sign-off's static drop and power of the release run are given in the
README's targets table. The drops of the levels add: if the SoC holds 3%
from its supply to the cells, the levels above the bumps take what the
block leaves. You must place bumps at least as dense as these over the
block; a sparser plan, or feeding the straps only at their ends, raises the
block's own share.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - insertion delay at SS, earliest early to latest late
     - insertion delay at FF
     - skew at SS, late / early arrivals
     - skew at FF
   * - clk_core
     - 678 ps
     - 10 ns
     - 222.1 to 247.7 ps
     - 131.7 to 154.4 ps
     - 10.0 / 16.1 ps
     - 15.5 / 16.6 ps
   * - hclk
     - 2.5 ns
     - 10 ns
     - 228.5 to 240.4 ps
     - 136.1 to 142.3 ps
     - 3.1 / 3.7 ps
     - 2.2 / 2.1 ps

These are the own clock tree check (``make check-clock-tree``) on the routed
layout with the flow's extracted parasitics and without derates, over every
register and SRAM clock pin. The top must budget the skew of each clock's
late and early arrivals as above; the latest late arrival less the earliest
early arrival (25.6 ps for clk_core at SS, 22.7 ps at FF) is what a single
path can see between two sinks across the two analyses. hclk is delayed at
its pin to match clk_core, because the two clocks are in phase in shift
mode.

The timing models carry the tree as clock tree path arcs. With the block's
derates, the insertion delay from the block's clock pin to the reference
register of the port budgets is:

.. list-table:: Insertion to the reference register in the models, early to late
   :header-rows: 1

   * - clock
     - SS
     - FF
   * - clk_core
     - 210.9 to 244.0 ps
     - 130.4 to 149.4 ps
   * - hclk
     - 216.3 to 247.3 ps
     - 129.1 to 146.6 ps

Balance the top's tree so that the registers that talk to the block see the
clock at the block's reference register, that is about 244 ps (clk_core) and
247 ps (hclk) after the block's clock pins at SS, late.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - timing
     - inside the block
   * - rst_core_n
     - asynchronous
     - two-flop reset synchronisers into clk_core and into hclk; from release
       1.6 a third clk_core flop delays the core's reset one edge behind the
       stream port registers'
   * - ahb_hresetn
     - released synchronously to hclk
     - resets the hclk domain directly, and a two-flop synchroniser carries
       it into clk_core

Each reset must be held low for at least 10 ns (four hclk cycles) with both
clocks running. They may come in any order and either alone. What each
reset does is given in the interface specification (Vavau-DOA interface
specification, section Resets). The bench applies each reset alone, in
mid-traffic, and with an access in the first cycle after it ends (runs
core_reset and ahb_reset of the bench, Vavau-DOA implementation plan,
section Verification).

Port budgets
------------

The block was closed against the budgets below. Each counts from the clock
arrival at the block's reference register, not from the clock pin, so the
top gets the whole budget once its clock is balanced to the block's
insertion delay. The inputs are taken as driven by a BUFx2_ASAP7_75t_R, and
every output as loaded with 5 fF. Hold is closed with a minimum delay of 0
at every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block, input and output
   * - s_axis_det_*
     - clk_core
     - 300 ps
   * - m_axis_res_*
     - clk_core
     - 270 ps
   * - ahb_*
     - hclk
     - 1.2 ns
   * - scan_en, scan_in, scan_out, functional mode
     - clk_core
     - 203.4 ps (30% of the period)
   * - every port, shift mode
     - clk_core or hclk
     - 3 ns

The block keeps the rest of each period, less the 20 ps of setup
uncertainty, so it has 358 ps behind a detection input and 388 ps ahead of
a result output. The results budget is the smaller because the tracker
buffer is taken to sit next to the east edge.

What the top must constrain
---------------------------

Every crossing between clk_core and hclk is inside the block, and it is
closed there with a bound of one destination period and hold cut
(Vavau-DOA implementation plan, section Clocks, resets and modes). The top
adds no exception for them. It must constrain the following.

.. list-table::
   :header-rows: 1

   * - item
     - what the top does
   * - clk_core and hclk
     - asynchronous clock groups in the functional mode, one synchronous
       10 ns pair, driven in phase, in shift mode
   * - rst_core_n
     - an asynchronous input. The models keep setup arcs from it against
       both clocks, counted from the clock pin; you may cut them, since
       the block bounds the reset inside by one period in each domain.
   * - ahb_hresetn
     - an input synchronous to hclk, timed with the AHB port
   * - scan_en
     - held at 0 in the functional mode, timed in shift mode
   * - scan_in
     - hold into the first flop of a chain is among the tightest at any
       port. Time scan_in with the models' hold arcs, and drive it from no
       register that is clocked ahead of the block's registers.
   * - the stream and AHB ports
     - the budgets above, with drivers and loads no weaker than those of
       the block's constraints

The delivered constraints stand alone: flow/handoff_sdc.tcl writes them from
the project's constraints, with the sign-off helper's reference lookup
replaced by the register that it chose on the final layout with both SS and
FF loaded: u_decision.u_fifo.entry_p1[0][0] for clk_core (217.8 to 254.0
ps at SS in flat timing) and u_config.u_ahb.low_half[29] for hclk (218.9 to
250.7 ps). The project's own constraints keep the helper, which picks the
register afresh for each corner that sign-off times alone. In OpenSTA 3.1.0,
time the design (report_checks, for example) after read_sdc and before you
read an arrival with get_property, which otherwise crashes.

Modes and scan
--------------

The functional mode (vavau_doa.sdc) times both clocks at their periods with
scan_en at 0. The shift mode (vavau_doa_shift.sdc) times both clocks as one
synchronous 10 ns pair and times scan_en as a clk_core input with a 3 ns
budget, not held at 1. The same view therefore also times the capture paths,
the paths between the two halves of the bridge included, as synchronous
10 ns paths with hold. The block has full scan in eight chains of 1,363 or
1,364 flops each, stitched by placement. Shift at 100 MHz with both clocks
driven in phase. While scan_en is high every clock
gate is open.

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - scan_en
     - shift enable, 0 in functional mode
   * - scan_in[7:0]
     - chain inputs, one a chain
   * - scan_out[7:0]
     - chain outputs, one a chain

One chain passes from hclk flops to clk_core flops, once, through a lock-up
latch (scan_lockup_0). The scan flops of the kit have only an inverting
output, so the shifted data inverts at every flop, and your patterns must
allow for the parity of each chain's length. No chain ends on the first
stage of a synchroniser.

What the models cover
---------------------

* Covered: the functional mode at SS and at FF, every port, setup and hold
  of inputs, clock-to-output of outputs, both clock pins with their tree
  paths, pin capacitance, max transition, area and leakage.
* Left out: the TT corner (the sign-off's power and drop corner) and the
  shift mode have no model; time shift mode flat with the netlist, the
  SPEF and vavau_doa_shift.sdc. The model writer leaves out the block's
  internal exceptions, which stay inside.
* Estimates: the SRAM macros have typical-only Liberty views, closed with
  10% derates, so every slack on a path that starts or ends at an SRAM is an
  estimate. No arc of the models passes through an SRAM, since every port
  meets a register inside the block. The drop figure was taken at TT with
  the SRAMs at their analysis power (2.0 mW for each 256x64 and 0.6 mW for
  each 64x28).

Release 1.2
-----------

Release 1.2 adds THRESHOLD.MIN_SEPARATION (S) in bits [21:16]: two targets
are declared only for a best pair at least S grid steps apart. S resets to
0, and S = 0 or 1 gives release 1.1's results, so software that never
writes bits [21:16] sees no change. Write T and S in one write of
THRESHOLD; they reach the engine together. The field and its rules are in
the interface specification (sections Registers, Where requests meet and
Resets).

``make eco-handoff`` builds the views of the ECO layout into
``build/eco/handoff/`` by the same rules as release 1.1's, and tries them as
above.

.. list-table::
   :header-rows: 1

   * - view
     - against release 1.1
   * - abstract (vavau_doa.lef)
     - equal line for line (``make eco-check-lef``): the same outline,
       pins, supply pins and obstructions
   * - GDS, netlist, parasitics
     - 136 more cells, the new flops on existing leaf clock nets, the scan
       chains recut (see the plan, section ECO 1)
   * - timing models
     - same ports and arcs; the values follow the ECO layout. The setup of
       ahb_hwdata[21:16] now also reaches the new THRESHOLD bits, whose
       paths have over 900 ps to spare at SS, and the read data bits
       [21:16] keep their registers
   * - constraints
     - unchanged: the crossing bounds and the port budgets cover the new
       registers by their release 1.1 names

The figures of the ECO's trials are in the run records (R28).

Speed grade 1600 (release 1.3)
------------------------------

Release 1.3 adds speed grade 1600: the same block with clk_core at 625 ps
(1.6 GHz) at SS, and release 1.2's function. It drops into the same hole
as release 1.2. ``make grade-handoff`` builds its views into
``build/g1600/handoff/`` by the same rules, from the grade's constraints,
and tries them as above.

What stays the same between the grades:

.. list-table::
   :header-rows: 1

   * - item
     - both grades
   * - abstract (vavau_doa.lef)
     - equal line for line (``make grade-check-lef`` against release 1.2's;
       a fault-registered check of the grade's sign-off): outline 203.31 x
       140.40 um, every pin on the same edge, layer and position, the same
       supply pins and obstructions
   * - pins and pin order
     - the grade's floorplan copies every signal pin, fixed, from release
       1.2's layout
   * - supply grid
     - the same M1, M2, M5, M8 and M9 straps and offsets, the same bump
       plan (section Supply)
   * - ports, register map, behaviour
     - release 1.2's (the interface specification); the netlists differ
   * - shift mode
     - the same constraints, 10 ns on both clocks

What differs:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - speed grade 1600
   * - clk_core period (SDC)
     - 678 ps
     - 625 ps
   * - test ports, functional mode
     - 203.4 ps outside (30%)
     - 187.5 ps outside (30%)
   * - one-period crossing bounds into clk_core, rst_core_n
     - 678 ps
     - 625 ps; ahb_hresetn into clk_core 1,825 ps
   * - inside the block behind a detection input, ahead of a result output
     - 358 ps, 388 ps
     - 305 ps, 335 ps
   * - Liberty models
     - vavau_doa_ss.lib, vavau_doa_ff.lib of release 1.2's layout
     - the grade's own, with the grade's arcs; pick the pair that matches
       the grade placed
   * - GDS, netlist, SPEF
     - release 1.2's layout
     - the grade's own layout, netlist and parasitics
   * - power at TT on the workload
     - 149.46 mW
     - 161.22 mW
   * - supply current at TT (0.7 V), from that power
     - 213.5 mA
     - 230.3 mA

The grade's supply current is 1.079 times release 1.2's through the
same pins and straps. Its own static drop, with the bumps of section
Supply, is 2.67% (18.7 mV) on VDD and 1.98% on VSS (run R35), under the 3%
limit; the SoC's own drop analysis must take the grade's current where
the grade is placed. The hand-off trials' figures of the grade are in the
run records (R35, R36).

Grade 1600 from release 1.4
---------------------------

Release 1.4 is grade 1600 with ECO 2, the saturation guard, made in metal
on new base layers that carry spare cells (the spare base). It drops into
the same hole as release 1.2 and release 1.3's grade. ``make eco2-handoff``
builds its views into ``build/eco2/handoff/`` by the same rules, from the
grade's constraints, and tries them as above.

For software, THRESHOLD bit 22 becomes SAT_GUARD (G), read-write and set by
ahb_hresetn (interface specification, sections Registers and Resets). With
G set, a detection whose METRIC_SAT is set reports one target. Everything
else at the ports and registers is release 1.3's. Note that:

* software written for release 1.2 or 1.3 writes THRESHOLD with bit 22 at
  0, which clears G and gives release 1.3's results; to keep the guard,
  write bit 22 as 1 with T and S;
* THRESHOLD reads 0x0040_0000 after ahb_hresetn on grade 1600 from release
  1.4 and 0 on the others, so a driver can tell the grades apart before its
  first write of THRESHOLD;
* G changes with T and S in one update, so a result uses the old (T, S, G)
  or the new one, never a mix.

What stays from release 1.3's grade: the abstract (equal line for line to
release 1.2's, ``make eco2-check-lef``, a fault-registered check of ECO 2's
sign-off), pins and pin order, the supply grid on M8 and M9 (held by ECO
2's frozen table), the ports, the constraints (the same
flow/vavau_doa_1600.sdc: the new crossing of G into clk_core is covered by
the clock-to-clock bounds that cover T and S), and the shift mode. What
differs: the GDS, netlist, SPEF and Liberty models, which are the ECO
layout's, and the power and supply current below.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3's grade (R35)
     - grade 1600 from release 1.4 (R46)
   * - power at TT on the workload
     - 161.22 mW
     - 162.23 mW
   * - supply current at TT (0.7 V), from that power
     - 230.3 mA
     - 231.8 mA
   * - static drop with the bumps of section Supply
     - 2.67% (18.7 mV) on VDD
     - 2.68% (18.7 mV) on VDD
   * - least setup and hold slack at sign-off
     - +22.8 ps at SS, +5.6 ps at FF
     - +25.2 ps at SS, +5.1 ps at FF

The spare base's 50 islands add 100 spare flops, which are clocked and sit
on the chains (six of 1,380 and two of 1,379 flops, from 1,367 and 1,366),
so a tester's shift patterns for release 1.3's grade do not fit release
1.4; patterns must come from release 1.4's netlist.

Two-lane derivative (release 1.5)
---------------------------------

The two-lane derivative is the block with two pair lanes instead of four,
for SoCs whose radar frame holds at most 60,000 cells. It has release
1.4's function (T, MIN_SEPARATION and SAT_GUARD), clk_core at 678 ps and
the block's constraints (flow/vavau_doa.sdc and flow/vavau_doa_shift.sdc),
in a smaller outline of its own. ``make l2-handoff`` builds its views into
``build/l2/handoff/`` by the rules above and tries them; the model trials
found every port within 12 ps of flat timing, the worst 10.63 ps (hold of
ahb_haddr[11] at SS) and 5.94 ps at FF (run R58).

It does not drop into the block's hole: its outline, pin positions and
supply straps are its own. The pins stay on the block's edges in the
block's order along each edge, so the SoC's routing to it keeps its
topology.

.. list-table::
   :header-rows: 1

   * - item
     - size or place
   * - die
     - 180.36 x 125.28 um (22,596 um\ :sup:`2`), aspect 1.440
   * - core
     - 176.04 x 120.96 um, 2.16 um inside the die
   * - detection stream, s_axis_det_*
     - 163 pins on the west edge, M4, y = 46.14 to 121.12 um
   * - results, m_axis_res_*
     - 162 pins on the east edge, M4, y = 45.18 to 80.12 um
   * - AHB-Lite port and ahb_hresetn
     - 91 pins on the north edge, M5, x = 3.18 to 50.89 um
   * - rst_core_n, hclk
     - north edge, M5, x = 16.28 and 51.42 um
   * - clk_core
     - north edge, M5, x = 83.15 um
   * - scan_en, scan_in, scan_out
     - 17 pins on the north edge, M5, x = 70.14 to 86.17 um

The supply grid follows the block's rules: M9 straps 1.6 um wide and 5.4
um apart across the core, joined from the top's bumps. The drop analysis
fed it from 16 um bumps 50 um apart on each rail, VDD at x = 16.66, 65.26,
113.86 and 162.46 um and VSS at x = 40.96, 89.56 and 138.16 um, both at y
= 12.64, 62.64 and 112.64 um (signoff/vavau_doa_l2.bumps.toml).

.. list-table::
   :header-rows: 1

   * - item
     - grade 1600 from release 1.4
     - two-lane derivative
   * - lanes, macros
     - 4 lanes; 10 fakeram_256x64, 8 fakeram7_64x28
     - 2 lanes; 10 fakeram_256x64, 4 fakeram7_64x28
   * - clk_core
     - 625 ps
     - 678 ps
   * - detection interval, bound and bench workload
     - at most 544 cycles (340 ns); 523 cycles (327 ns)
     - at most 1,088 cycles (738 ns); 1,034 cycles (701 ns)
   * - latency, bound and bench workload
     - at most 1,100 cycles; 1,078 cycles
     - at most 2,200 cycles; 2,124 cycles (1.44 us)
   * - detections a second at the bound
     - 2.94 million
     - 1.36 million
   * - detections in a 50 ms frame at the bound
     - 147,000
     - 67,780, so a frame of 60,000 cells fits
   * - power at TT on the workload
     - 162.23 mW
     - 110.86 mW (run R59)
   * - supply current at TT (0.7 V), from that power
     - 231.8 mA
     - 158.4 mA
   * - static drop with the bumps above
     - 2.68% (18.7 mV)
     - 1.93% (13.5 mV) on the worse rail
   * - THRESHOLD after ahb_hresetn
     - 0x0040_0000
     - 0x0040_0000
   * - CORE_RESET, core running
     - 0x0000_0000
     - 0x0000_0020

Software tells the derivative from the grades by CORE_RESET[7:4],
LANE_COUNT, which reads 2 on the derivative and 0 on every other build
(interface specification, section Registers). THRESHOLD reads the same on
the derivative and on grade 1600 from release 1.4, so a driver that tells
the parts apart by THRESHOLD[22] alone takes the derivative for grade 1600.
Decode the field before THRESHOLD:

.. list-table::
   :header-rows: 1

   * - CORE_RESET[7:4]
     - THRESHOLD[22] after ahb_hresetn
     - part
   * - 2
     - 1
     - two-lane derivative, release 1.5
   * - 0
     - 1
     - grade 1600 from release 1.4
   * - 0
     - 0
     - grade 1475 (release 1.2) or grade 1600 of release 1.3

CORE_RESET reads without the core, so the field can be read at any time,
also with the core in reset. A driver must pace its detections for the
derivative's interval; back-pressure on s_axis_det_tready covers a faster
source, but the frame then takes twice as long.

The derivative's spare islands (42, with 84 flops on the chains) stand
ready for a later metal-only change. Its chains are eight of 925 and 924
flops, so its shift patterns are its own.

Not tried
---------

* The GDS holds no layout for the SRAMs; the chip's stream-out must merge
  them from wherever their layout comes from.
* The views were tried in a scratch top only: no top-level floorplan, no
  flat timing of a real top with the block's netlist and SPEF, and no
  top-level LVS or DRC with the block's GDS.
* No TT model and no shift-mode model were written or tried.
* Hold at the top against the model was compared at the block's own port
  budgets only; a top with other drivers or loads was not timed.
