Vavau-DOA interface specification
=================================

Vavau-DOA takes detections on an AXI4-Stream slave port, returns one result
beat for each on an AXI4-Stream master port, and is configured over a 32-bit
AHB-Lite slave port. This document gives everything that can be seen at the
ports and registers. The arithmetic behind the result fields is given in the
implementation plan (Vavau-DOA implementation plan, section Numeric formats).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - function
   * - clk_core
     - in
     - 1
     -
     - north
     - engine clock, 678 ps (grade 1475 and the two-lane derivative) or 625
       ps (grade 1600)
   * - hclk
     - in
     - 1
     -
     - north
     - AHB clock, 2.5 ns
   * - rst_core_n
     - in
     - 1
     - asynchronous
     - north
     - engine reset, active low
   * - ahb_hresetn
     - in
     - 1
     - hclk
     - north
     - AHB reset, active low, released synchronously to hclk
   * - s_axis_det_tvalid
     - in
     - 1
     - clk_core
     - west
     - detection beat valid
   * - s_axis_det_tready
     - out
     - 1
     - clk_core
     - west
     - detection beat accepted
   * - s_axis_det_tdata
     - in
     - 128
     - clk_core
     - west
     - four complex samples
   * - s_axis_det_tuser
     - in
     - 32
     - clk_core
     - west
     - cell tag, read on the first beat
   * - s_axis_det_tlast
     - in
     - 1
     - clk_core
     - west
     - last beat of a detection
   * - m_axis_res_tvalid
     - out
     - 1
     - clk_core
     - east
     - result valid
   * - m_axis_res_tready
     - in
     - 1
     - clk_core
     - east
     - result accepted
   * - m_axis_res_tdata
     - out
     - 128
     - clk_core
     - east
     - result fields
   * - m_axis_res_tuser
     - out
     - 32
     - clk_core
     - east
     - cell tag of the detection
   * - ahb_hsel, ahb_haddr[15:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0],
       ahb_hwdata[31:0], ahb_hready
     - in
     -
     - hclk
     - north
     - AHB-Lite slave inputs
   * - ahb_hrdata[31:0], ahb_hreadyout, ahb_hresp
     - out
     -
     - hclk
     - north
     - AHB-Lite slave outputs
   * - scan_en
     - in
     - 1
     -
     - north
     - scan shift enable, 0 in functional mode
   * - scan_in[7:0], scan_out[7:0]
     - in, out
     - 8
     -
     - north
     - scan chain ends

Every output is driven from a register. Data inputs go straight into
registers. m_axis_res_tready and the AHB address-phase inputs also drive the
enables of their boundary registers.

Detection input
---------------

A detection is four beats, the last with s_axis_det_tlast. A beat is
transferred in a cycle in which s_axis_det_tvalid and s_axis_det_tready are
both high. s_axis_det_tready does not depend on s_axis_det_tvalid.

.. list-table:: Detection beat b (b = 0 to 3)
   :header-rows: 1

   * - bits
     - field
   * - [32 m + 15 : 32 m]
     - I of channel 4 b + m (m = 0 to 3)
   * - [32 m + 31 : 32 m + 16]
     - Q of channel 4 b + m

s_axis_det_tuser is taken from the first beat and ignored on the others.

A tlast on one of the first three beats, or a fourth beat without tlast, is
a framing error. The detection is dropped, STATUS.FRAMING_ERROR is set and
STATUS.FRAMING_COUNT is incremented, saturating at 65,535. After an early
tlast the next beat is the first of a new detection. After a missing tlast
the block drops every beat up to and including the next beat with tlast.
While it drops them, it takes every beat up to the tlast whatever RUN is
and whatever the staging entries hold, and STATUS.IDLE reads 0 until then.

s_axis_det_tready is low

* while the core is in reset, as seen through its synchroniser,
* at a detection boundary while the core copy of CTRL.RUN is clear,
* while both staging entries hold detections,
* for the fourth beat of a detection, until the engine will start that
  detection within 32 cycles (64 on the two-lane derivative).

The first three beats of a detection are accepted whenever a staging entry
is free. A source that offers one beat every 136 cycles is therefore served
at one detection every 544 cycles. On the two-lane derivative a source that
offers one beat every 272 cycles is served at one detection every 1,088
cycles.

Result output
-------------

Each detection that was not dropped yields one beat, in the order of the
detections. m_axis_res_tvalid stays high and the beat stays unchanged until
m_axis_res_tready is high. The result port may be stalled for any time, and
the block then stops taking detections once its internal buffers are full.
No result is lost or repeated.

.. list-table:: Result beat, m_axis_res_tdata
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [31:0]
     - P1
     - power of the best single beam
   * - [63:32]
     - P2
     - metric of the best pair
   * - [95:64]
     - E
     - snapshot energy
   * - [101:96]
     - K1
     - best single angle index k1
   * - [107:102]
     - I2
     - first angle index of the best pair
   * - [113:108]
     - J2
     - second angle index of the best pair, J2 > I2
   * - [115:114]
     - TARGETS
     - 1 or 2, see below
   * - [116]
     - BEAM_SAT
     - a beam of this detection was clipped
   * - [117]
     - METRIC_SAT
     - a pair metric of this detection was clipped
   * - [127:118]
     - zero
     -

m_axis_res_tuser carries the tag of the detection. Angle index k stands for
the azimuth -16 + 0.5 k degrees in the grid that the manifold was computed
for.

TARGETS is 2 when the threshold test with THRESHOLD.T passes (implementation
plan, section Threshold test) and the best pair is at least
THRESHOLD.MIN_SEPARATION grid steps apart (J2 - I2 >= S), and 1 otherwise.
Since J2 > I2 for every pair, S = 0 and S = 1 give the results of release
1.1. P2, I2 and J2 are reported whatever TARGETS says. MIN_SEPARATION is
from release 1.2.

On grade 1600 from release 1.4, THRESHOLD.SAT_GUARD (G) overrides both
tests. With G set, a detection whose METRIC_SAT is set reports TARGETS = 1,
whatever the threshold test and MIN_SEPARATION give. A saturated pair
metric clips P2, so that E - P2 can be zero or negative and the threshold
test passes for any T. With G clear, or with METRIC_SAT clear, TARGETS
follows the two tests above, as in release 1.3. P2, I2, J2, BEAM_SAT and
METRIC_SAT are reported as before, whatever G is. BEAM_SAT plays no part
in the guard.

.. list-table:: TARGETS
   :header-rows: 1

   * - G
     - METRIC_SAT
     - threshold test and J2 - I2 >= S
     - TARGETS
   * - any
     - any
     - either fails
     - 1
   * - 0
     - any
     - both pass
     - 2
   * - 1
     - 0
     - both pass
     - 2
   * - 1
     - 1
     - both pass
     - 1

The latency of a detection is counted in clk_core cycles from the cycle in
which its last beat is transferred to the cycle in which its result beat is
transferred. With m_axis_res_tready high it is at most 1,100 cycles. A
saturated input stream gives one result every 544 cycles or fewer. On the
two-lane derivative the bounds are 2,200 and 1,088 cycles. Its results are
those of the other builds for every detection that is taken and completed,
since each lane keeps the lower pair index on a tie and the lanes are
compared lower lane first. Only the timing differs: which detections a
reset, a cleared RUN or a THRESHOLD write in flight meets depends on the
schedule.

Registers
---------

The AHB-Lite slave takes 32-bit accesses (ahb_hsize = 2, ahb_haddr[1:0] = 0)
of type NONSEQ or SEQ. Any other size or alignment ends with ERROR. IDLE and
BUSY transfers get a zero-wait OKAY. Unused bits read 0, and writes to them
are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - CTRL
     - read-write
     - [0] RUN, reset 0
   * - 0x0004
     - THRESHOLD
     - read-write
     - [15:0] T, unsigned Q8.8, reset 0; [21:16] MIN_SEPARATION (S),
       unsigned, reset 0 (from release 1.2); [22] SAT_GUARD (G), reset 1
       (grade 1600 from release 1.4, see below); [31:23] unused
   * - 0x0008
     - STATUS
     - read, needs the core
     - [0] IDLE, [1] FRAMING_ERROR, [31:16] FRAMING_COUNT
   * - 0x000C
     - CORE_RESET
     - read
     - [0] CORE_IN_RESET; [7:4] LANE_COUNT (two-lane derivative, see below);
       [31:8] and [3:1] unused
   * - 0x1000 + 8 w
     - MANIFOLD_LOW
     - write, needs the core
     - even-beam coefficient of word w (0 to 511): [15:0] I, [31:16] Q
   * - 0x1004 + 8 w
     - MANIFOLD_HIGH
     - write, needs the core
     - odd-beam coefficient of word w, and the write of the word
   * - 0x4000 + 0x800 q + 8 a
     - PAIR_LOW
     - write, needs the core
     - rho of pair 252 q + a (bank q = 0 to 7, a = 0 to 251): [15:0] I,
       [31:16] Q
   * - 0x4004 + 0x800 q + 8 a
     - PAIR_HIGH
     - write, needs the core
     - [15:0] c of that pair, and the write of the word

Manifold word w = 16 b + n holds the coefficients of beams 2 b and 2 b + 1
for channel n. The high half of a pair word bits [31:16] should be written
as zero.

An access to any other address, a read of a write-only register and a write
of a read-only one end with ERROR.

The grades differ only in THRESHOLD[22]. On grade 1600 from release 1.4 it
is SAT_GUARD, read-write and set by ahb_hresetn. On grade 1475 (release
1.2) and on grade 1600 of release 1.3 it is unused, reads 0 and ignores
writes. Software tells them apart by reading THRESHOLD after ahb_hresetn
and before its first write of THRESHOLD: bit 22 reads 1 on grade 1600 from
release 1.4 and 0 on the others. A write of THRESHOLD that leaves bit 22 at
0 gives every grade the same results.

The two-lane derivative (release 1.5) differs from the other builds in
CORE_RESET[7:4], LANE_COUNT, which is read-only and reads 2, the number of
pair lanes. Every other build reads these bits as 0, as unused bits. Read
the field as the lane count L, with 0 standing for L = 4:

.. list-table:: LANE_COUNT
   :header-rows: 1

   * - CORE_RESET[7:4]
     - build
     - detection interval, at most
     - latency, at most
   * - 0
     - grade 1475 and grade 1600, every release
     - 544 cycles
     - 1,100 cycles
   * - 2
     - two-lane derivative, from release 1.5
     - 1,088 cycles
     - 2,200 cycles

CORE_RESET needs no help from the core, so LANE_COUNT reads 2 in every
state of the block: after either reset, while the core is in reset, and in
the first access after either reset ends. A read of CORE_RESET on the
derivative therefore returns 0x0000_0021 while the core is in reset and
0x0000_0020 otherwise. Its THRESHOLD is that of grade 1600 from release 1.4
(bit 22 is SAT_GUARD and reads 1 after ahb_hresetn), so THRESHOLD alone
does not tell the derivative from grade 1600.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - access
     - response
   * - read or write of CTRL, THRESHOLD, CORE_RESET
     - zero-wait OKAY
   * - read of STATUS
     - OKAY after at most four wait states, while the snapshot crosses
   * - write of a LOW half
     - zero-wait OKAY, the half is held in hclk
   * - write of a HIGH half
     - OKAY after at most five wait states, once the core has written the
       word
   * - any access that needs the core, with CORE_RESET.CORE_IN_RESET set
     - ERROR at once
   * - table write (either half) with CTRL.RUN set
     - ERROR at once
   * - HIGH half while STATUS.IDLE would read 0 (a result waiting at the
       port included)
     - ERROR after the wait states
   * - a transfer still waiting for the core's answer when
       CORE_RESET.CORE_IN_RESET rises
     - ERROR, never OKAY (a HIGH half's word may or may not be written)
   * - another size or alignment, an unused address, a read of a write-only
       register or a write of a read-only one
     - ERROR at once

ERROR takes two cycles, as AHB-Lite requires: ahb_hreadyout low with
ahb_hresp high, then both high. ERROR at once is this response in the first
two cycles of the data phase, with no wait state before it. A read of a
register right after a write of it returns the written value.

A HIGH-half write commits the word made of the last LOW half written with
OKAY (to any address), which neither reset clears, and its own half to the
address of the HIGH half. You must therefore write the LOW half of a word
before its HIGH half. The tables can only be written. A word written is
read by every detection that the engine starts afterwards.

STATUS.IDLE is set when the core copy of run is clear and no detection is
anywhere in the block, the result register included. FRAMING_ERROR and
FRAMING_COUNT are cleared only by a core reset.

Start-up
~~~~~~~~

1. Release both resets with the clocks running, and wait until
   CORE_RESET.CORE_IN_RESET reads 0.
2. Write every manifold word (1,024 writes) and every pair word (4,032
   writes), each LOW half before its HIGH half.
3. Write THRESHOLD (T, S and, on grade 1600 from release 1.4, G in one
   write), then CTRL.RUN = 1, and start the detection stream.

To reload a table, clear CTRL.RUN, poll STATUS until IDLE is set, and write
the table.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - table write while running
     - ERROR at once when CTRL.RUN is set. After RUN is cleared, HIGH halves
       end with ERROR while STATUS.IDLE would read 0. The tables are
       unchanged.
   * - THRESHOLD written with detections in flight
     - every result handed to the port more than 64 clk_core cycles after
       the data phase of the write uses the new T and S, and on grade 1600
       from release 1.4 the new G, except the one result right behind a
       result that the port still held 64 cycles after the write, which may
       use either. A detection whose last beat is transferred after the
       data phase uses the new values. Every result handed over before the
       write uses the old ones. A result in between may use either pair,
       but never T of one write with S of another, since both cross to the
       core in the same update (from release 1.2). G travels with them in
       the same update and is sampled in the same cycle, so a result uses
       the old (T, S, G) or the new one, never a mix (grade 1600 from
       release 1.4).
   * - THRESHOLD written while the engine is idle
     - the next detection uses the new T, S and G. They reach the core copy
       through the same update, whatever clock gates are closed.
   * - CTRL.RUN cleared in the middle of a detection
     - the core copy of run follows the write within 64 clk_core cycles of
       its data phase. The detection being received is completed and
       processed. The input stops at its boundary, every detection in flight
       produces its result, and STATUS.IDLE is then set.
   * - CTRL.RUN set again
     - the input accepts the next detection, within 64 clk_core cycles after
       the write.
   * - CTRL or THRESHOLD written while an earlier update is still
       crossing, the reload after a core reset included
     - the write completes at once. The last values written reach the core
       with the next update.
   * - AHB access during a core reset
     - CTRL, THRESHOLD and CORE_RESET read and write normally. STATUS and the
       tables end with ERROR.
   * - framing error
     - the detection is dropped and counted, the detections before and
       after it are processed normally.
   * - result port stalled
     - the result is held, later detections wait inside the block, and the
       input is stalled once the block is full.
   * - detection input and result output in the same cycle
     - independent.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - rst_core_n low
     - s_axis_det_tready and m_axis_res_tvalid fall on the second clk_core
       edge after the first edge that samples rst_core_n low, two to three
       clk_core cycles after the fall (within four where the fall meets the
       sampling edge), and stay low until the core has left reset. From
       release 1.6 the rest of the core enters reset one edge after the
       ports. A beat transferred on the edge on which the ports fall is then
       taken by the input stage and abandoned with the other detections in
       flight, and a result transferred on it is delivered. On release 1.1,
       on grade 1600 of release 1.3 and on the spare base the core enters
       reset on that edge, and such a beat is dropped as it is transferred.
       The staging buffer, the pipelines and the descriptor FIFO are
       emptied, every detection in flight is abandoned and produces no
       result, STATUS is cleared, the core copies of run, T and S are
       cleared, and the core copy of G is set. The tables and THRESHOLD
       keep their contents. CORE_RESET.CORE_IN_RESET rises within three
       hclk cycles.
   * - rst_core_n high
     - CORE_RESET.CORE_IN_RESET falls within three hclk cycles. The first
       beat offered after the synchronised release is accepted as the first
       beat of a detection, if RUN is set. The core copies of run, T, S and
       G are reloaded from CTRL and THRESHOLD within 64 clk_core cycles of
       CORE_IN_RESET falling.
   * - ahb_hresetn low
     - CTRL and THRESHOLD (T and S) are cleared and THRESHOLD.G is set, so
       THRESHOLD reads 0x0040_0000 on grade 1600 from release 1.4. A
       transfer in progress is abandoned, and ahb_hreadyout is high with
       ahb_hresp low. The core copy of run clears within 64 clk_core cycles
       of ahb_hresetn falling. The input then stops at the next detection
       boundary, and the detections in flight finish with the T, S and G
       that they had. The core copies of T, S and G change only with the
       next update, which carries T = 0, S = 0 and G = 1 unless THRESHOLD
       is written first.
   * - ahb_hresetn high
     - the first transfer is handled normally.
   * - a table write in the core when ahb_hresetn falls
     - the word may or may not be written.
   * - a table write in the core when rst_core_n falls
     - the transfer ends with ERROR, and the word may or may not be written.

Each reset must be held low for at least 10 ns with both clocks running.
