Ilhabela-RSC specification
==========================

Ilhabela-RSC is the resolution converter of our color printer controller. It takes
8-bit contone lines from the strip DMA, keeps the last six source lines in SRAM line
buffers, and sends two output pixels per pixel-clock cycle to the halftoner at 1x to
4x on each axis. Every output pixel comes from one of two paths. The edge path
binarizes a 5x5 source window, matches it against 32 programmable templates and gives
each quadrant subpixel the window's ink or paper level. The contone path is a
separable polyphase interpolator, 4 taps vertically and ``H_TAPS`` horizontally, with
16 phases. A segmentation unit picks the path per pixel, and a 2-bit tag tells the
halftoner which path and level it got. The controller carries four of these blocks,
one for each colorant plane.

The block is one hardened level, ``rsc``, kept flat. The ports, packet formats,
register map, arithmetic and reset behaviour are in the interface document
(*Ilhabela-RSC interface*), which is the reference for verification. This document
explains the design, derives its sizes and margins, and gives the floorplan and
clocking.

Throughput
----------

At 1200 dpi a letter page is 10,200 by 13,200 pixels, 134.6 Mpixel. At 55 pages per
minute that is 123 Mpixel/s for one plane. Two pixels per cycle at 77 MHz give 154
Mpixel/s, which leaves 25% for strip and line overhead. Within a frame we allow at
most 8 cycles of overhead per output line. For the widest line (8,192 output pixels,
4,096 beats) that is 0.2%, and for a 1,000-pixel line it is 1.6%.

The stream side never limits this rate for the scales we support. The source needs
at most one word per output beat at 1x (four source pixels make two output beats
twice), so the pixel side pops at most one word per ``clk_pix`` cycle, 77 Mword/s,
while the stream can deliver 90 Mword/s.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Unit
     - Clock
     - Job
   * - input
     - clk_fab, clk_pix
     - Asynchronous FIFO of 16 words of 33 bits (data and ``s_last``) with Gray
       pointers, the reset flush handshake, and the fabric side's in-packet bit.
   * - parser
     - clk_pix
     - Packet state machine. Sends configuration writes to the register file,
       frame sizes and line words to the core, and ends frames early.
   * - config
     - clk_pix
     - Thresholds, 32 templates, vertical and horizontal coefficients for 16
       phases, scale, and one valid bit per section. About 3,000 flip-flops behind
       clock gates.
   * - linebuf
     - clk_pix
     - Six line buffers of 512 words (2,048 pixels each). Tracks which source row
       each buffer holds and whether it is being written or read.
   * - stepper
     - clk_pix
     - Row and column DDA. Decides each cycle how many source columns (0, 1 or 2) the
       window advances, each lane's column offset and phase, and each output line's
       vertical phase. Issues the line-buffer reads.
   * - window
     - clk_pix
     - 5 rows by 6 columns of pixels, plus a row of 6 vertical sums. Each lane views
       5x5 of it at offset 0 or 1.
   * - vfilter
     - clk_pix
     - Vertical 4-tap pass on the columns that enter the window, shared by the two
       lanes because they lie on one output line.
   * - hfilter
     - clk_pix
     - Horizontal ``H_TAPS`` pass per lane on the vertical sums, with rounding and
       clamping to 8 bits.
   * - segment
     - clk_pix
     - Per lane: range and gradient against their thresholds give edge or contone.
   * - match
     - clk_pix
     - Per lane: binarize, compare with 32 templates, take the lowest hit, and pick
       ink or paper for the pixel's quadrant.
   * - output
     - clk_pix
     - Per-lane path mux and tag, 16-beat output FIFO with credits, and the
       halftoner handshake.

Special cells sit behind wrappers: ``rsc_sram`` (the macro), ``rsc_clock_gate``
(``sky130_fd_sc_hd__sdlclkp``), ``rsc_sync`` (two-flop synchronizer) and
``rsc_reset_sync`` (asynchronous assert, synchronous release, scan bypass).

Frames and configuration
------------------------

The parser accepts a frame header only while no frame is in progress and the
configuration is valid. Configuration packets are held in the same way, so the
registers never change under pixels in flight, and shadow registers are not needed
(they would double the 3,000 configuration flip-flops). While the parser holds a
packet, the stream stalls behind it, so the gap between frames grows when the
configuration changes between them.

A frame that is one line short must not hang the block. So a frame header or a
configuration packet that arrives while a frame is still open ends that frame early,
and so does a malformed line packet. The line buffers are then released as the
output finishes the rows it has, and the bottom edge is replicated from the last
complete line. A frame that ends with no complete line, or that is dropped for an
invalid configuration, counts as finished at once, so a configuration packet behind
it is never held.

Configuration writes are not atomic: a 64-word template packet passes a 16-word FIFO
and is written as it arrives. Each of the five sections therefore has a valid bit,
which a cut packet clears and only a complete packet covering the whole section
sets. Frames are dropped, with ``st_frame_dropped``, until every section is valid.
After a pixel reset the firmware must rewrite all five sections.

Line buffers
------------

Only port 0 of each macro is used, and port 1 is tied off. A buffer is owned either
by the writer or by the readers. A line becomes readable when its last word is
written with ``s_last``, and a buffer returns to the writer when the stepper starts an
output line that no longer needs its row. Output line y at source row r needs rows
r - 2 to r + 2, so five buffers are read while the sixth is written.

Row r + 3 must be complete before the output line that moves to row r + 1 can start.
At 1x vertically each output line moves one row. The writer then has one output line
time, ``ceil(out_w / 2)`` cycles, to write ``ceil(W / 4)`` words, which it does at
one word per cycle, so it keeps ahead whenever ``out_w >= W``.

All five rows read the same word address in the same cycle, because they share the
window's columns. At the top and bottom of a frame several window rows map to one
buffer, which is read once and fanned out in the rotation stage.

Column stepper
--------------

For lane 0 at output column x = 2k, the stepper keeps ``u0 = x * step_x`` and adds
``2 * step_x`` per beat. Lane 1 uses ``u0 + step_x``. The window holds columns c0 - 2
to c0 + 3, where c0 is lane 0's column, and since ``step_x <= 4096`` lane 1's column
is c0 or c0 + 1. From one beat to the next the window moves 0, 1 or 2 columns.

A line starts with three fill steps that load columns -2 to 3, all from word 0, then
one step per beat. The stepper runs ahead of the window by the read latency and reads
a row's next word in the cycle its newest column first enters that word. Since a word
holds four columns and a step brings at most two, each step needs at most one new
word, and the other column lies in the word read before it. The window therefore
never waits, at any scale, and the latency from a column's read to the output is the
same at every scale.

The one-cycle loop runs from the phase accumulator through the newest column's word
index to the read enable. The window shift select reaches the window through delay
registers, so its fanout is outside the loop.

Pipeline and latency
--------------------

Both paths start from the window register and meet at the output mux, so their
latencies are equal by construction. Cycle 0 is the cycle in which the read address
is registered into the macros.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Edge path
     - Contone path
   * - 0
     - line-buffer read (data after the falling edge)
     - same
   * - 1
     - read data registered beside each macro
     - same
   * - 2
     - line rotation, column extraction
     - same
   * - 3
     - entering columns staged
     - vertical products
   * - 4
     - window shift
     - vertical sums enter the window, lane coefficients registered
   * - 5
     - binarize, range tree first half, gradient partial sums
     - horizontal products
   * - 6
     - template compare, range tree second half, gradient sum
     - horizontal sum
   * - 7
     - first-hit priority, classification
     - round and clamp
   * - 8
     - ink or paper per quadrant
     - delay
   * - 9
     - path mux and tag (output register)
     - same

The latency is 9 cycles against the limit of 13. The four spare cycles are kept for
stages that timing may need.

Output FIFO and credits
-----------------------

The stepper issues a beat only while the output FIFO's free entries cover every beat
already in flight, so ``m_ready`` reaches only the FIFO's read side and the pipeline
never stalls. A credit returns when the halftoner takes a beat. To sustain one beat
per cycle with ``m_ready`` high, the credits must cover the loop from issue to the
taken beat: 9 cycles of pipeline, one of FIFO write and one of output register, 11 in
all. We use 16 beats, which leaves 5 for the credit return path.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 18 20 20

   * - Clock
     - Functional
     - Shift
     - Setup uncertainty
     - Hold uncertainty
     - Margins (placed, tree, routed)
   * - clk_pix
     - 13.0 ns (77 MHz)
     - 40 ns
     - 0.39 ns (3%)
     - 0.05 ns
     - 1.04, 0.65, 0.39 ns
   * - clk_fab
     - 11.111 ns (90 MHz)
     - 40 ns
     - 0.333 ns (3%)
     - 0.05 ns
     - 0.889, 0.556, 0.333 ns

The clocks are asynchronous in both modes. Every crossing goes through a
synchronizer (control) or the Gray-coded FIFO (data), and each carries a maximum
delay of one period of the receiving clock in the constraints. Modes are ``func``
(``scan_en`` and ``scan_mode`` low) and ``shift`` (both high). Targets hold at
ss_100C_1v60 with 5% OCV derates on cells and nets, and 10% on the SRAMs, whose only
view is typical. Hold also closes at ff_n40C_1v95.

The stream's input delay of 5.0 ns leaves 5.8 ns after uncertainty, and ``s_data``
goes straight into the FIFO's write register. The halftoner's 5.2 ns output and input
delays leave 7.4 ns, and every ``m_`` output comes from a register.

Resets
------

Each reset asserts asynchronously in its own domain and is released through that
domain's synchronizer. It reaches the other domain only through a synchronizer
there, so ``s_ready`` always falls on a ``clk_fab`` edge and the pixel side of the FIFO
is flushed on a ``clk_pix`` edge. The flush is a four-phase handshake. The side in
reset raises a request and holds its pointer. The other side stops, clears its own
pointer and acknowledges. Only then does the side in reset clear its pointer, so the
running side never sees the other pointer jump (a jump from 10 to 0 would read as
ten stale words). The request falls when the reset is released, and both sides resume
when the acknowledge falls.

The minimum reset length is 8 cycles of the slower clock, 104 ns in functional mode.
Two cycles let the reset synchronizer capture the reset and four more let the request
cross and return, and two are margin. The clocks must keep running after the release
until the handshake is over, about 12 cycles.

A pixel reset alone clears the configuration, so the firmware must rewrite it. The
fabric side keeps an in-packet bit, reset only by ``rst_fab_n``, so the rest of a
packet cut by a pixel reset is thrown away up to its ``s_last`` and the parser
restarts on a header.

Memories
--------

The line buffers are six ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, 683.1 by
416.54 um each. Read data follows the falling edge, so cycle 0 leaves about 5 ns for
the read data to reach its register beside the macro. Port 1 is not used: ``csb1``
is tied high, ``clk1`` low and ``addr1`` to zero. While ``scan_mode`` is high every
``csb0`` is high, so shifting never writes a line, and the read registers hold their
value, so no unknown from a macro enters a chain.

The macros have only a typical Liberty view, so their timing is an estimate, held
with a 10% derate. Their address and mask pins carry a 0.04 ns slew limit that no
cell meets. The flow uses a run-time copy of the view without that limit, and the
constraints hold those pins to their own limit.

Floorplan
---------

The outline follows from the data flow. The six macros stand in two rows of three,
flush with the north and south core edges, north macros R0 and south macros MX, so
that the port-0 pins on each macro's long edge face a central band that holds all
logic. Within the band the logic lies in data-flow order from west to east: the input
unit at the west pins, the write path along the band, the read registers beside each
macro, the window and filters at the band's centre, segmentation and matching beside
them, and the output unit at the east pins. Macros stand at least 60 um apart with their
control pins facing into the channels, and the westmost macro of each row stands at
least 60 um from the west core edge. The core is wider than three macros need (about
2,730 um against 2,050), so the spare width is shared evenly between the west space,
the two channels and the east end. The band's logic then lies under the whole row
rather than leaving the east end empty.

The die is 1.6:1, wide, and the core is sized for 46% starting utilization
(synthesized cells with scan flip-flops, taps and macros over the core area). A 20 um
margin between die and core carries the port-1 tie wires and the pins. The outline's
figures are derived from the synthesized netlist in the run records.

Pins are placed by edge: stream, ``clk_fab``, ``rst_fab_n`` and scan inputs on the
west edge, halftoner and scan outputs on the east edge, and ``clk_pix``,
``rst_pix_n`` and status on the west edge near mid-height.

Power grid
----------

Signals route on met1 to met4 only. The block's grid is met1 rails, vertical met4
straps, and horizontal met5 straps at the chip grid's pitch and width, so that they
are segments of the chip grid and meet it unchanged. The SRAMs' supply stripes are
sealed on met3 and met4 by the macros' obstructions and can be reached only by a via4
from met5. The met5 straps are the block's power pins, where the drop analysis feeds
it.

The static drop limit is 2% of the supply on each rail, 36 mV at 1.80 V, with 8 mW for
each SRAM.

Test
----

Full scan with eight chains. Chain 0 holds the ``clk_fab`` flip-flops and chains 1 to
7 share the ``clk_pix`` flip-flops evenly, so no chain mixes clocks and no lockup
latch is needed. Flip-flops are swapped to their scan twins after the floorplan and
stitched by location after global placement, west to east, and no chain ends on a
synchronizer's first stage. Clock gates are ``sdlclkp`` cells with their test enable
on ``scan_en``. ``scan_out`` is gated by ``scan_mode``, so it is constant in
functional mode.

Sizing
------

``H_TAPS`` is 3, 4 or 5. It is set after the first synthesis to the value whose cell
count comes nearest the planned 38,000 cells. One more tap adds a multiplier per lane
and 16 coefficients of 9 bits.

Flow and margins
----------------

Synthesis, then our own Tcl stages: technology set-up, floorplan, macros and pins,
power grid, taps, scan swap, global placement, chain stitch, repair, detailed
placement, clock tree, repair, global route, detailed route, antenna repair, fill,
final reports, GDS merge and hand-off views.

The technology set-up is made by script from the installed kit at build time. It
writes the cell list (with a reason for each excluded cell), the routing layers, the
per-layer R and C for pre-route estimates from the kit's extraction rules, and the
stage margins. It only tightens or removes, so the kit's decks apply unchanged.

Setup slack at the slow corner must be at least 8% of the period after placement, 5%
after the clock tree and 3% after global routing. After global routing the 500 worst
endpoints' estimated slack must lie within 4% of the period (0.52 ns) of the
extracted slack, and the total wire capacitance within 5%.
