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
register map, arithmetic and reset behaviour are in *Ilhabela-RSC interface*, which is
the reference for verification. This document explains the design, derives its sizes
and margins, and gives the floorplan and clocking. Figures from the layout are those of
release 2.0's recorded sign-off run, of commit ``52e3337``.

Throughput
----------

At 1200 dpi a letter page is 10,200 by 13,200 pixels, 134.6 Mpixel, so an engine of 65
pages per minute needs 145.9 Mpixel/s for one plane. Two pixels per cycle at 90.9 MHz
(11.0 ns) give 181.8 Mpixel/s, which leaves about 25% for strip and line overhead.
Release 1.1 was sized the same way for 55 pages per minute, 123.4 Mpixel/s against
153.8 Mpixel/s at 77 MHz (13.0 ns). The period goes as the inverse of the page rate,
and 13.0 ns times 55/65 is exactly 11.0 ns, so the share left for overhead is the same
in both grades (24.7% over the need). Slower engines run the same block on a longer
``clk_pix`` period.

Within a frame we allow at most 8 cycles of overhead per output line, 0.2% of the
widest line (4,096 beats). The top-level testbench's workload run at 11.0 ns against
``clk_fab`` at 11.111 ns measured 4 cycles per line at 1x, 1.5x, 2x and 4x (``make
bench-ratio``). The testbench was written for ``clk_pix`` at 13.0 ns.
``tests/ratio_bench.py`` generates the 11.0 ns copy that sign-off runs, and the 13.0 ns
bench still runs as a check of our own.

The stream does not limit the rate while ``out_w`` is at least W. At 1x an output line
of ``ceil(out_w / 2)`` beats needs one line packet of ``ceil(W / 4) + 1`` words, about
half a word per ``clk_pix`` cycle (45 Mword/s at 90.9 MHz) on a wide line, and the
stream can deliver 90 Mword/s. Note that the pixel side can take a word in every cycle,
90.9 Mword/s (100 Mword/s at the 10.0 ns grade), a little more than the stream gives.
The stream therefore sets how fast the first source lines of a frame arrive, which only
lengthens the gap between frames.

Units and data flow
-------------------

Every unit runs on ``clk_pix`` except the write side of the input FIFO, which runs on
``clk_fab``. The cell counts are those of synthesis in the recorded run of ``52e3337``
at ``H_TAPS = 5`` (see Sizing). A unit's count includes the wrappers inside it, so the
input unit holds its two synchronizers, the configuration its clock gates and the line
buffers the SRAM wrappers.

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - Unit
     - Job
     - Cells (flip-flops)
   * - input
     - Asynchronous FIFO of 16 words of 33 bits (data and ``s_last``) with Gray
       pointers, the reset flush handshake, and the fabric side's in-packet bit.
     - 1,146 (658)
   * - parser
     - Packet state machine. Sends configuration writes to the register file, frame
       sizes and line words to the core, and ends frames early.
     - 799 (220)
   * - config
     - Thresholds, 32 templates, vertical and horizontal coefficients for 16 phases,
       scale, and one valid bit per section, behind 65 clock gates.
     - 7,158 (3,119)
   * - linebuf
     - Six line buffers of 512 words (2,048 pixels each) behind their wrappers, the
       writer's allocation, the read registers and the rotation into window rows.
     - 500 (277)
   * - stepper
     - Row and column DDA. Decides each step how many source columns (0, 1 or 2) the
       window advances, each lane's offset and phase, and each line's vertical phase.
       Starts the line-buffer reads and holds the output credits.
     - 1,468 (479)
   * - window
     - Six columns of five rows, each kept as the reductions the lanes need, plus a
       row of vertical sums. Each lane views five columns at offset 0 or 1.
     - 2,683 (699)
   * - vfilter
     - Vertical 4-tap pass on the two columns that enter the window in each step,
       used by both lanes because they lie on one output line.
     - 2,312 (334)
   * - hfilter
     - Horizontal ``H_TAPS`` pass per lane on the vertical sums, rounded and clamped.
     - 6,311 (644)
   * - segment
     - Per lane: range and gradient against their thresholds give edge or contone.
     - 1,763 (448)
   * - match
     - Per lane: binarized window against 32 templates, the lowest hit, and ink or
       paper for the pixel's quadrant.
     - 2,992 (126)
   * - output
     - Per-lane path mux and tag, 16-beat output FIFO, credit return, and the
       halftoner handshake.
     - 795 (408)
   * - top
     - Scan-output gates, the two reset synchronizers, the core's own glue between its
       units, and cells whose names carry no module path (1,106 of them inverters),
       which the count can only place here.
     - 1,326 (4)

Special cells sit behind wrappers: ``rsc_sram`` (the macro), ``rsc_clock_gate``
(``sky130_fd_sc_hd__sdlclkp``), ``rsc_sync`` (two-flop synchronizer) and
``rsc_reset_sync`` (asynchronous assert, synchronous release, scan bypass).

Frames and configuration
------------------------

The parser accepts a frame header or a configuration packet only while no frame is in
progress, so the registers never change under pixels in flight and no shadow registers
are needed (they would double the 3,119 configuration flip-flops that synthesis counts). The stream stalls
behind a held packet, so the gap between frames grows when the configuration changes.
A frame header, a configuration packet or a malformed line packet that arrives while a
frame is open ends that frame early, so a frame one line short cannot hang the block.
A frame that ends with no complete line, or is dropped for an invalid configuration,
counts as finished at once.

Configuration writes are not atomic, because a 64-word template packet passes a 16-word
FIFO and is written as it arrives. Each of the five sections therefore has a valid bit,
which a cut packet clears and only a complete packet covering the whole section sets.
Frames are dropped, with ``st_frame_dropped``, until every section is valid.

Line buffers
------------

Source row n is written into buffer n mod 6. A row may be written only while it lies at most five rows past
the oldest row that the stepper still reads (the write limit), so the five rows that
an output line reads and the row being written always sit in six different buffers,
and no buffer is read and written in one cycle. The limit moves when the stepper maps
a new output line, no earlier than the edge at which the last read of the line before
reaches its macro. A line becomes readable when its last word is written with
``s_last``.

Output line y at source row r needs rows r - 2 to r + 2, and it starts once row
r + 2 is complete (or the frame has ended). At 1x vertically each output line moves one
row. The writer then has one output line, ``ceil(out_w / 2)`` cycles, to write
``ceil(W / 4)`` words at one word per cycle, so it keeps ahead whenever
``out_w >= W``.

All five rows read one word address in a cycle. At the top and bottom of a frame
several window rows map to one buffer, which is read once and fanned out in the
rotation.

Column stepper
--------------

For lane 0 at output column x = 2k, the stepper keeps ``u0 = x * step_x`` and adds
``2 * step_x`` per beat. Lane 1 uses ``u0 + step_x``. The window holds columns c0 - 2
to c0 + 3, where c0 is lane 0's column, and since ``step_x <= 4096`` lane 1's column is
c0 or c0 + 1. From one beat to the next the window moves 0, 1 or 2 columns.

A line starts with two fill steps, which bring columns -2 to 1 (clamped to column 0),
and the first beat's step brings columns 2 and 3. Then there is one step per beat.
Every step reads, in all five rows, the word that holds its newest column, and the
window takes its two newest columns again in every step, also in a step that does not
advance. A word holds four columns and a step brings at most two, so the older
entering column lies either in the same word or, as the last pixel of the word before,
in the window's word history. That history moves only when the step's word is new.
The window therefore never waits at any scale, and each step's newest column comes
from its own read.

The one-cycle loops are the phase accumulator and the newest column's counter. The
word address is registered from that counter and read in every step, so no read
decision lies in a loop. The shift select and lane offsets reach the window through
delay registers, with a registered copy per column or tap, so their fanout is outside
the loops.

Pipeline and latency
--------------------

Both paths start from the same step and meet at the output mux, and delay stages pad
the edge path to the contone path's length. Cycle 0 begins with the clock edge at
which the macros take the read address. Each row lists the work done in that cycle,
whose result is registered at the edge that ends it.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Edge path
     - Contone path
   * - 0
     - line-buffer read (data after the falling edge)
     - same
   * - 1
     - read registers, rotation into rows, extraction of the two entering columns
     - same, and vertical coefficients of the line's phase
   * - 2
     - column reduction (largest, smallest, gradient sums, bits, center)
     - vertical products
   * - 3
     - window shift
     - vertical partial sums
   * - 4
     - lane view, extremes of five columns, gradient terms, 32 template compares
     - vertical scale, lane phase copies
   * - 5
     - range, horizontal gradient size, first hit in each group of eight
     - vertical sums enter the window, lane 1's view, horizontal coefficients
   * - 6
     - range test, vertical gradient size, first group, quadrant bit
     - horizontal products
   * - 7
     - gradient sum, delay
     - horizontal partial sums
   * - 8
     - edge decision, delay
     - horizontal total
   * - 9
     - path mux and tag, written into the output FIFO
     - round and clamp, then the same
   * - 10
     - beat in the output register (the FIFO entry)
     - same

The latency is 10 cycles for both paths at every scale, against the limit of 13, and
the 11.0 ns grade keeps this pipeline as it was in release 1.1. The
halftoner registers take the beat from the FIFO one cycle later at the earliest, so
with an empty FIFO and ``m_ready`` high a beat reaches the ports 11 cycles after its
read.

Latency definition
------------------

The figure limited to 13 cycles is the fixed pipeline from a step's line-buffer read
to the output register. It depends neither on scale nor on stalls. A test measures it
from the cycle in which a step's address enters the macros to the cycle in which its
beat is in the FIFO entry.

Note that a lane's newest column can be older than its step's read. Lane 0's
rightmost tap is window column 4, the older entering column, which may lie in the word
read one step earlier, or two steps earlier above 2x when the step between does not
advance the window. For example, at 4x the window advances one column every second
step. When the newest column is the first of a word, lane 0's newest column is the
last of the word before, read in the previous step, and in the next step it was read
two steps back. At 1x both entering columns always lie in one word.

Counted from that earlier read, the figure is 11 to 12 cycles at full rate, where a
step follows in every cycle. After an ``m_ready`` stall the stepper waits for credits
between two steps, so the count grows with the stall. It stays under 13 only at full
rate, which is why the specification counts from the step's own read.

Path choice
-----------

In cycle 9 each lane's mux picks the output value by the segmentation and the
matcher's result. A contone pixel takes the interpolated value (tag 0), and an edge
pixel that a template hits takes the window's paper or ink level for its quadrant
(tag 2 or 3). An edge pixel that no template hits gets tag 1, and its value depends on
``unmatched_interp``, bit 31 of the thresholds register at ``0x000``. With the bit
clear it takes the centre pixel ``P(r, c)``, as in release 1.0. With the bit set it
takes the interpolated value that the contone path made for the same output pixel.

Above 1x the centre pixel is repeated over a block of output pixels, up to 4 by 4 at
4x, and the bit lets firmware choose interpolated values on unmatched edges at these
scales. At 1x with unity taps at phase 0 the two values are equal. Both values reach
the mux in the same cycle, so the choice adds no stage and the latency stays at 10
cycles on both paths. The bit belongs to the thresholds section, so a complete packet
that covers ``0x000`` rewrites it together with the three thresholds, and a pixel
reset clears it.

Release 3.1 changes the tag of one case. With ``unmatched_interp`` set, an edge pixel
that no template hits leaves with tag 0, so that the halftoner screens its interpolated
value as contone and not as text. With the bit clear every output equals release 3.0's.
The change goes in as a metal-only ECO on release 3.0's compact layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Edge pixel, no template hits
     - Releases 1.1 to 3.0
     - Release 3.1
   * - ``unmatched_interp`` is 0
     - tag 1, centre pixel
     - tag 1, centre pixel
   * - ``unmatched_interp`` is 1
     - tag 1, interpolated value
     - tag 0, interpolated value

Release 3.1 ECO
---------------

The logic change masks the edge flag at the input of each lane's gate for tag bit 0,
with ``edge & (hit | ~unmatched_interp)`` built from two spare NOR gates per lane. The
*Ilhabela-RSC flow* (section Release 3.1 plan) gives the gates and nets. The ECO's
targets come on top of release 3.0's limits, which all hold at 11.0 ns:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Figure
     - Bound
     - Derivation
   * - Cells added, removed and moved
     - 0
     - Only spare cells are used, and decap fills every free gap of three sites or more.
   * - Nets routed again
     - 16
     - Per lane, at most two NOR outputs and a buffer's, three source nets, the edge
       flag net that loses its pin and the spare cluster's tie net.
   * - Spare cells used
     - 4 to 6
     - Two NOR2 per lane, and a buffer for a load over 100 um away. Lane 0's tag gate
       lies over 100 um from every free NOR2, so five or six are expected.

The ports, pins, outline, clock tree, placement, cells, fill, via4 and met5 stay those
of release 3.0. Latency, rate and reset behaviour do not change, and lane 1 of a line's
odd last beat keeps tag 0 and value 0, since its tag gate still takes the beat's pair
flag.

Output FIFO and credits
-----------------------

The stepper starts a beat only while it holds a credit, so ``m_ready`` reaches only the
FIFO's read side and the pipeline never stalls. There are 16 credits, one per FIFO
entry, and a credit returns when a beat leaves the FIFO for the halftoner registers.

A credit taken in the cycle a beat starts can be spent again 15 cycles later: three
cycles to the read (start, step register and address register), ten to the output
register, one to read the FIFO and register the returned credit, and one to count it
back. With 16 credits the stepper starts one beat every cycle while ``m_ready`` is
high, with one credit to spare.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Clock
     - Functional period
     - Setup uncertainty
     - Margins (placed, tree, routed)
   * - clk_pix
     - 11.0 ns (90.9 MHz)
     - 0.33 ns (3%)
     - 0.88, 0.55, 0.33 ns
   * - clk_pix, release 6.0
     - 10.0 ns (100 MHz)
     - 0.30 ns (3%)
     - 0.80, 0.50, 0.30 ns
   * - clk_fab
     - 11.111 ns (90 MHz)
     - 0.333 ns (3%)
     - 0.889, 0.556, 0.333 ns

Both clocks run at 40 ns (25 MHz) in scan shift, and hold uncertainty is 50 ps. The
clocks are asynchronous, and every crossing goes through a synchronizer or the
Gray-coded FIFO, bounded by the shorter period. Modes are ``func`` (``scan_en`` and
``scan_mode`` low) and ``shift`` (both high). Targets hold at ss_100C_1v60 with 5% OCV
derates, 10% on the SRAMs, and hold also closes at ff_n40C_1v95. The stream's 5.0 ns
input delay leaves 5.8 ns after uncertainty, and the halftoner's 5.2 ns leave 5.5 ns
(4.5 ns at 10.0 ns).

Resets
------

Each reset asserts asynchronously in its own domain, is released through that domain's
synchronizer, and reaches the other domain only through a synchronizer there. The FIFO
flush handshake lets the side in reset clear its pointer only after the other side has
stopped and cleared its own, so the running side never sees a pointer jump (a jump
from 10 to 0 would read as ten stale words).

The minimum reset length is 8 cycles of the slower clock. With ``clk_pix`` at 11.0 ns
the slower clock is ``clk_fab``, so the length is 88.9 ns in functional mode (104 ns
with ``clk_pix`` at 13.0 ns). Two cycles let the reset synchronizer capture the reset,
four more let the request cross and return, and two are margin. Both clocks must run
while either reset is asserted and for 24 cycles of the slower clock after its release.
The 24 cycles cover the handshake with one late synchronizer resolution on each
crossing. Over every phase and pin time of the reset sweep, at 10.0, 11.0 and 13.0 ns,
the flush ended at most 16 edges of either clock after the last release, and late
resolutions add up to 4 (run record *Reset crossings at every clock phase*). What each
reset clears is given in *Ilhabela-RSC interface*, section Resets. The top-level
testbench runs every reset at 104 ns, and its copy derived for 11.0 ns runs them at
exactly 88.888 ns. The reset sweep runs them from the minimum length of each period.

Memories
--------

The line buffers are six ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, 683.1 by 416.54
um each, and the five buffers of an output line are read in every step. Read data
follows the falling edge, which leaves about 4 ns to the read register beside the
macro (about 3.5 ns at the 10.0 ns grade). Port 1 is not used: ``csb1`` is tied high, ``clk1`` low and ``addr1`` to zero.
While ``scan_mode`` is high every ``csb0`` is high, so shifting never writes a line.
Each macro's ``clk0`` comes through its own clock gate, opened by the select, so the
macro sees an edge only in a cycle in which it is read or written, and in shift, where
the gate's test enable lets the clock through to a deselected macro. In capture the
read registers hold, and in shift they take the chain's data, so no unknown from a
macro enters a chain. The macros
have only a typical Liberty view, so their timing is an estimate, held with a 10%
derate. Their address and mask pins carry a 0.04 ns slew limit that no cell meets, so
the flow uses a run-time copy of the view without it and the constraints hold those
pins to the design limit of 0.75 ns.

A macro is selected (``csb0`` low) only in a cycle in which it is read or written,
because every select costs a read's or a write's energy in the macro. The writer
selects the buffer of the line being received once for each of its words. Each step of
an output line selects every buffer that holds one of the line's five rows once, and a
line has two fill steps and one step per beat, so each of its buffers is read
``ceil(out_w / 2) + 2`` times. No macro is selected between frames, while the stepper
waits for rows or credits, while ``rst_pix_n`` is asserted or while ``scan_mode`` is
high. For example, output line 0 of a 2,048-pixel frame at 1x needs rows 0 to 2 (row 0
stands in for rows -2 and -1), so it reads buffers 0, 1 and 2 in each of 1,026 steps,
and row 3 costs 512 writes to buffer 3. The reference model gives these counts for
every line, and the testbench compares them with the counts of each macro's model,
line by line.

Floorplan
---------

The six macros stand in two rows of three, flush with the north and south core edges,
north macros R0 and south macros MX, so that the port-0 pins on each macro's long edge
face a central band that holds all logic. Within the band the logic lies in data-flow
order from west to east: the input unit at the west pins, the write path along the
band, the read registers beside each macro, the window and filters at the centre,
segmentation and matching beside them, and the output unit at the east pins.

Up to release 1.1 the outline was derived from the synthesized netlist. Release 2.0
keeps release 1.1's outline, 2,794.26 by 1,752.64 um, so that it drops in for release
1.1 (see *Ilhabela-RSC integration notes*). The floorplan stage still derives an outline
and prints it beside the fixed one, and the floorplan check holds the starting
utilization within 1 point of 46%.

The derivation goes as follows, with the figures of the recorded run. The cells,
counted with every flip-flop as its scan twin, take 392,286 um2 (7,416 flip-flops) and
the macros 1,707,231 um2. Taps take 1.64% of the rows outside the macros. For 46%
starting utilization the core needs 4,669,980 um2. Rows are 2.72 um high and sites
0.46 um wide, and both macro rows keep their top edges 0.65 to 1.5 um above a 6.9 um
routing-cell edge, the window in which the macros' pins were seen to route clean. That
rule sets the bottom margin to 32.64 um (12 rows) and the row count to 625. The west
margin is 20.24 um (whole sites), and the east and north margins are 20 um. The derived
die is 2,795.64 by 1,752.64 um, 1.38 um wider than release 1.1's, and the fixed outline
replaces it. The fixed outline must meet the same row, site and routing-cell rules, and
it does with 625 rows. The recorded run gave:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Die
     - 2,794.26 by 1,752.64 um (1.594:1), release 1.1's outline
   * - Core
     - 20.24, 32.64 to 2,774.26, 1,732.64 um (2,754.02 by 1,700.00 um, 625 rows)
   * - Starting utilization
     - 45.89% (cells with scan flip-flops, taps and macros over the core)
   * - Macro top edges
     - 449.18 and 1,732.64 um, 0.68 and 0.74 um above a routing-cell edge
   * - Band between the macro rows
     - 449.18 to 1,316.10 um, 866.92 um high

Three macros take 2,049.30 um of the 2,754.02 um core width. The 704.72 um to spare is
spread evenly, a quarter rounded down to the site to the west space and to each
channel, and the rest to the east end, so the band's logic lies under the whole row and
every gap stays above the 60 um that the control pins need. In this outline a quarter
is exactly 383 sites, so all four gaps are 176.18 um. Column k holds line 2k in the
north row (R0, y 1,316.10 um) and line 2k + 1 in the south row (MX, y 32.64 um), at
x 196.42, 1,055.70 and 1,914.98 um for k = 0, 1 and 2.

Each macro has a 5 um keep-out, and soft blockages keep placed logic out of the
channels and the west space while repair buffers may still go there. Pins are placed
on met3: scan inputs, then ``clk_pix``, ``rst_pix_n`` and status in a 120 um window at
the band's mid-height, then the stream, ``clk_fab`` and ``rst_fab_n``, all on the
west edge from south to north. On the east edge the scan outputs lie below the
window and the halftoner interface above its lower edge. Release 2.0 gives every
signal pin the position, layer and size that it has in release 1.1. The 20 um margin
carries the port-1 tie wires and the pins.

The narrow derivative of release 5.0 has a floorplan of its own for the 1-kbyte macros,
given in section Floorplan of the derivative.

Compact outline
~~~~~~~~~~~~~~~

The compact outline is a derivative of release 2.0 for a controller floorplan that gives
each of its four converters a slot of at most 3.50 mm2, 1.6:1 wide. It has the same
netlist, macros, ports, modes and clocks. The slot's die area limit takes the place of
the 46% starting utilization. The floorplan stage derives the die from the netlist at
65% with the rules above, so the core needs 3,269,513 um2 and the row rule gives 521
rows. The floorplan check holds the compact layout within 1 point of 65%, and sign-off
holds its die to 3.50 mm2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Die
     - 2,349.44 by 1,469.76 um (1.599:1), 3.453 mm2
   * - Core
     - 20.24, 32.64 to 2,329.44, 1,449.76 um (2,309.20 by 1,417.12 um, 521 rows)
   * - Starting utilization
     - 64.93%
   * - Macro top edges
     - 449.18 and 1,449.76 um, 0.68 and 0.76 um above a routing-cell edge
   * - Band between the macro rows
     - 449.18 to 1,033.22 um, 584.04 um high

The starting utilization is set by the macro columns. Three macros take 2,049.30 um of
the core's width, and the 259.90 um left is shared by the west space, the two channels
and the east end, at 64.86 um each. At 66% the gaps would come to about 60 um, the
least that carries the control pins' wires, and at 64% the die would be 3.504 mm2, over
the slot. Column k stands at x 85.10, 833.06 and 1,581.02 um for k = 0, 1 and 2, with
the north row at y 1,033.22 um. The rows, keep-outs and channel blockages follow the
same rules as on the 46% outline.

The band is 584 um high against 867 um. Its placeable rows hold the same cells at 30% of
their area against 17%, and its east-west wires have a third fewer tracks. Two settings
of the compact outline answer that (run record *Compact outline, judged at placement and
global route*). The registers at the ``s_*`` ports and behind the ``m_*`` outputs are
held in 200 um strips across the band at the west and east edges, so that the input and
output units' port registers stand within 250 um of their pins and the logic spreads
along the whole band. The placer also swells cells where its route estimate passes 0.9
of the capacity.

The pins keep release 1.1's layers, sides, order and spacing and their distance from the
band's middle, which lies 141.44 um (208 met3 tracks) lower than on the 46% outline. The
east pins stand at the compact die's east edge. The 53 west pins then span y 576.83 to
868.17 um and the 34 east pins y 658.43 to 790.65 um, all inside the band. The met5
straps keep the chip grid's width, pitch and offset, so the compact die carries 52 of
each supply net.

Power grid
----------

Signals route on met1 to met4 only. The block's grid is met1 rails (0.48 um) along the
rows, vertical met4 straps 1.6 um wide at a pitch of 27.14 um (offset 13.57 um), and
horizontal met5 straps at the chip grid's width of 1.6 um and pitch of 27.2 um, the
first (``vssd1``) 13.6 um above the core's lower edge. The met5 straps run across the
whole die, so that they are segments of the chip grid and meet it unchanged. There are
63 of ``vssd1`` and 62 of ``vccd1``, and the two nets alternate every 13.6 um. The
SRAMs' supply stripes are sealed on met3 and met4 by the macros' obstructions and can
be reached only by a via4 from met5. The met5 straps are the block's power pins, where
the drop analysis feeds it.

The static drop limit is 2% of the supply on each rail, 36 mV at 1.80 V, with 8 mW for
each SRAM.

Power
-----

The block is counted four times in the controller's budget, so release 4.0 cuts its
power by at least 10% at the sign-off workload on both outlines: at most 92.0 mW on the
compact outline (release 3.1 gives 102.4 mW) and 93.5 mW on the 46% outline (release
2.0 gives 103.8 mW). Sign-off adds 8 mW for each SRAM, so 48 mW of either figure is
fixed, and the cut must come from the other 54 to 56 mW.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's per-instance table of the release 3.1 run (run record 25), grouped by cell
class, gives this on the compact outline:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - Power
     - Cells
   * - Flip-flops
     - 19.96 mW
     - 7,482
   * - SRAM view (without the 8 mW each)
     - 15.37 mW
     - 6
   * - Clock buffers and inverters
     - 10.38 mW
     - 987
   * - Other buffers and inverters
     - 5.44 mW
     - 10,451
   * - Other logic
     - 3.11 mW
     - 19,111
   * - Clock gates
     - 0.16 mW
     - 65

The SRAM view charges 13.8 pJ for every edge of ``clk0``, selected or not, which is
2.51 mW for each macro at 11.0 ns, and ``clk0`` runs in every cycle. In the workload
buffers 0 to 5 are selected in 83, 83, 63, 61, 58 and 57% of the cycles. The 3,119
configuration flip-flops that synthesis counts behind the 65 clock gates draw 0.04 mW. The others see every
edge, and three banks hold most of the time:

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 16

   * - Bank
     - Bits
     - Output changes per bit and cycle
     - Power
   * - Input FIFO storage
     - 528
     - 0.004
     - 2.43 mW
   * - Output FIFO storage
     - 368
     - 0.016
     - 1.78 mW
   * - Line-buffer read registers
     - 192
     - 0.065
     - 1.06 mW

A FIFO entry takes a word once in 16 writes, and a read register takes one only in the
cycle after its macro is read. The clock trees drive about 7,550 sinks with 987 buffers
on the compact outline and about 2,080 on the 46% outline. Grouped by cell, these draw
10.38 and 11.43 mW, and sign-off's clock figure, which counts the clock nets, is 10.45
and 10.77 mW.

Measures
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - Measure
     - Expected saving
     - Cost
     - Check
   * - Each SRAM's ``clk0`` behind a clock gate opened by its select
     - 4.9 mW
     - 6 gates. The select path ends at the gate's latch, which closes one gate delay
       and its setup before the macro's edge.
     - Select counts of the top-level testbench, line by line. Gating testbench, which
       also counts each macro's clock edges against its selects.
   * - A clock gate for each FIFO entry, opened by that entry's write, in both FIFOs
     - 3.8 mW of flip-flops, about 1 mW of leaf buffers
     - 32 gates, and 896 multiplexers fewer
     - Top-level testbench. Gating testbench through resets and scan.
   * - A clock gate for each read register, opened by the registered read flag in the
       cycle in which its word arrives
     - 0.2 mW
     - 6 gates
     - As above
   * - Clock gates on held registers: the parser's header, range and write registers,
       the stepper's frame sizes, vertical position, write limit and row map, the
       window's word history, the input FIFO's output word and the line-buffer write
       register, each opened by the union of its loads
     - 1.4 mW
     - 17 gates. The registers keep their load conditions, so their function does not
       depend on the gate.
     - As above
   * - A clock tree built for power under the same skew and insertion limits, with the
       gated branches balanced against the free ones
     - 0.5 to 1 mW
     - None in cells
     - Own skew, insertion and slew checks, sign-off's clocks and slack
   * - Cells sized down where slack allows, only if a layout falls short
     - 
     - 
     - Sign-off's slack and power

The first four measures and the tree should give about 11.5 mW on the compact outline,
about 90.9 mW, and a little more on the 46% outline, about 92.3 mW. A placement that
priced the registers' clock pins, so that the registers of a clock were lined up for
short leaf nets, saved about 0.5 mW of clock power in a trial layout, but took the placed
setup slack to 0.60 ns on the 46% outline and 0.21 ns on the compact one, under the
0.88 ns placement margin, so it was left out. On the 46%
outline the cut of 10% is 93.41 mW, a little under the limit of 93.5 mW, and release 4.0
holds itself to the cut.

The SRAM gate saves only in cycles in which a macro is not selected, so its saving
depends on the frames. A full-width line streams at most one output line of reads per
``ceil(out_w / 2) + 2`` cycles on five buffers, and while it streams every read buffer is
selected, so the saving of that measure at 1x, 1.5x, 2x and 4x alone is smaller than at
the workload's mix. The FIFO, read-register and held-register gates save at every scale.
The power estimate runs each scale alone, and release 4.0 must draw less than release
3.1 at every scale.

Reading a word only when the window needs a new one would save about 5 mW more, but the
select schedule is part of this specification (section Memories), and the top-level
testbench checks every macro's selects line by line against the reference model, so
release 4.0 keeps the schedule. Gates that synthesis could infer on the window's shift
registers are left out, because they would not stand behind the clock gate wrapper and
hold only at 4x. The spare flip-flops stay on the clock, since a metal-only ECO cannot
add a clock tree.

Synthesis of release 3.1's RTL gives 29,196 standard cells, 7,416 flip-flops and 65
clock gates (the unit table of the synthesis report). Release 4.0 synthesizes to 29,353
cells with the same flip-flops and 121 gates, 157 cells more:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Release 3.1
     - Release 4.0
     - Change
   * - Clock gate wrappers
     - 65
     - 167
     - +102
   * - Input FIFO
     - 1,111
     - 1,102
     - -9
   * - Output FIFO and path choice
     - 832
     - 804
     - -28
   * - Line buffers
     - 426
     - 413
     - -13
   * - Parser
     - 736
     - 770
     - +34
   * - Stepper
     - 1,461
     - 1,462
     - +1
   * - Window
     - 2,777
     - 2,757
     - -20
   * - Other units
     - 21,788
     - 21,878
     - +90

The 56 new gates and the enable logic that synthesis keeps inside their wrappers add
102 cells. The FIFO entries lose their write multiplexers, and the held registers keep
their load conditions, so theirs stay. The other units have no change of their own,
and their 90 cells show how far one synthesis moves from the next.

Release 4.0's recorded sign-off gives 90.46 mW on the compact outline and 92.15 mW on
the 46% one, 11.7% and 11.2% under releases 3.1 and 2.0 (run record *Release 4.0 signed
off*). By unit against those releases, the SRAM gates saved 4.89 mW of the SRAM view on
either outline, the input FIFO 2.43 and 2.47 mW, the output FIFO 1.62 and 1.64 mW, the
parser 0.73 mW, the stepper 0.41 and 0.40 mW, and the line buffers' own registers 0.31
and 0.37 mW. The clock trees' ungated part fell from 10.29 to 8.22 mW on the compact
outline and from 10.60 to 9.10 mW on the 46% one, and the branches behind the gates
draw 0.36 and 0.51 mW. The 121 gates themselves draw 0.41 and 0.43 mW. Each scale alone
draws 11% to 12.5% less by our own estimate.

Every gate is an ``sdlclkp`` cell behind the clock gate wrapper, with its test enable on
``scan_en``, so every flip-flop behind a gate stays on its chain and shifts. A macro is
never selected while ``scan_mode`` is high, so its gate is shut in capture and open but
harmless in shift. While ``rst_pix_n`` is asserted no macro is selected, so its clock
stops. The gates change no function. A macro whose clock is held keeps its last inputs
and its read word, and takes nothing until its next selected edge, exactly as a
deselected macro does (the kit's model drives its read data unknown after every edge,
but no register takes that data unless the macro was read). A register behind a gate
takes a word exactly in the cycles in which its old enable was high. The FIFO storage
and the read registers have no reset, and their words are read only as before.

The gates on ``clk_pix`` are placed by their banks. An SRAM gate stands among its
enable logic, up to 656 um from its macro's clock pin in release 4.0's layouts. The tree
step hangs the gate's clock pin on the register tree and leaves the wire from the gate
to ``clk0`` as one net, and the clock report holds the macro's pin within the skew and
arrival limits. A gate's enable must settle before the gate's own clock edge, which
comes earlier than that of its flip-flops by the buffers behind it, so the enables are
drawn from registers through short logic, and their setup is timed with the tree built.

Narrow derivative
-----------------

Release 5.0 adds a narrow derivative of the block, level ``rsc_narrow``, for a
lower-cost controller whose strip DMA cuts a page into strips of at most 1,024 source
pixels. A line then fits in 256 words, so each line buffer is a
``sky130_sram_1kbyte_1rw1r_32x256_8`` macro (479.78 by 397.5 um, the ports of the
2-kbyte macro with 8-bit addresses, and a typical timing view only). Six of them take
1.14 mm2, where release 4.0's take 1.71 mm2. Release 4.0's two levels stay as they are
beside it.

Variant
~~~~~~~

Both releases are one RTL. The package ``rsc_pkg`` holds the line-buffer depth
``LINE_WORDS``, 512 by default and 256 when the macro ``RSC_NARROW`` is defined, and
derives from it the widths that depend on how much of a line a buffer holds. The SRAM
wrapper instantiates the macro that matches the depth, under the same instance name,
so the two netlists differ only where the depth reaches. Release 4.0's synthesis of
``rsc`` must not change with the parameter.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Follows the depth
     - Release 4.0
     - Narrow derivative
   * - Words in a line buffer (``LINE_WORDS``), and the most pixel words in a line
       packet
     - 512
     - 256
   * - Buffer word address, write and read address, and the parser's word index
       within a line packet (``ADDRESS_BITS``)
     - 9 bits
     - 8 bits
   * - Widest source line (``MAX_SOURCE_WIDTH``)
     - 2,048 pixels
     - 1,024 pixels
   * - W - 1 as stored, and the clamp column W - 1 (``COLUMN_BITS``)
     - 11 bits
     - 10 bits
   * - W as stored (``WIDTH_BITS``)
     - 12 bits
     - 11 bits

The parser counts a line's pixel words from 0 and compares the index with
``(W - 1) >> 2``, so 8 bits hold every index of a 256-word line. The widths below do
not follow the depth and are the same in both releases.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Does not follow the depth
     - Width
   * - Width field of the frame header, and the width check
     - 11 bits (bits 10:0 of word 0)
   * - Word count of a configuration packet
     - 9 bits, up to 384 words
   * - The stepper's newest and older column counters
     - 15 bits, signed, sized for the output width
   * - Beats of an output line, ``out_w``, ``out_h``, H and line numbers
     - as the interface gives them

Because the column counters follow the output width, a newest column past W - 1 is
clamped to W - 1 and never wraps. On the last beat of a 1,024-pixel line at 1x, for
example, the newest column is 1,025 and the read goes to word 255. ``out_w`` may still
be up to 8,192, so a frame of 1,024 pixels at 4x fills 4,096 output pixels and any
wider ``out_w`` repeats the edge, as on release 4.0. Height, line numbers and
configuration addresses do not depend on the depth, because the buffers hold one line
each and the configuration lies in registers.

A frame header whose width field (W - 1) is 1,024 or more is malformed in the
derivative. The parser checks the width on word 0 and the configuration's validity
only on word 1, so such a header sets ``st_malformed`` whatever the configuration and
never ``st_frame_dropped``. It is dropped up to its ``s_last`` and no frame opens, and its
line packets then find no frame open and are malformed too. Like any frame header it
first ends a frame in progress and waits until that frame is no longer in progress, and
it ends the discard of a dropped frame's lines. Because ``st_malformed`` is set at word
0, a fabric reset that cuts such a header leaves the bit set. W = 1,024 (field 1,023)
is the widest frame that opens. With 512 words the check can never fire. Apart from
the source width and this header, the ports, packets, register map, arithmetic,
clocks, modes and reset behaviour are release 4.0's, and *Ilhabela-RSC interface*
(section Narrow derivative) gives the outcomes.

The first synthesis of the narrow RTL, of commit ``620174b``, gave these cells against
release 4.0's synthesis of the same commit, which equals release 4.0's recorded netlist
byte for byte:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Release 4.0, cells (flip-flops)
     - Narrow, cells (flip-flops)
     - Change
   * - Parser
     - 770 (220)
     - 753 (216)
     - -17 (-4)
   * - Line buffers
     - 413 (277)
     - 400 (275)
     - -13 (-2)
   * - Stepper
     - 1,462 (479)
     - 1,457 (476)
     - -5 (-3)
   * - Window
     - 2,757 (699)
     - 2,665 (699)
     - -92
   * - Matchers, both lanes
     - 3,004 (126)
     - 2,972 (126)
     - -32
   * - Output
     - 804 (408)
     - 776 (408)
     - -28
   * - Input
     - 1,102 (630)
     - 1,085 (630)
     - -17
   * - Other units
     - 19,041 (4,577)
     - 19,081 (4,577)
     - +40
   * - Total
     - 29,353 (7,416)
     - 29,189 (7,407)
     - -164 (-9)

The nine flip-flops fewer are the top bits of registers that hold a word address or a
width, each one bit narrower: four in the parser, two in the line buffers and three in
the stepper. The
window, matchers, output and input have no change of their own in the RTL, and their
cells move because synthesis optimises across the units' borders and times the reads
against the other macro's view.

The select schedule is release 4.0's at the new depth. The writer selects the
buffer of the line being received once per word, at most 256 times a line. Each step
of an output line selects every buffer that holds one of its five rows once, so each
of those buffers is read ``ceil(out_w / 2) + 2`` times in the line. For example,
output line 0 of a 1,024-pixel frame at 1x reads buffers 0, 1 and 2 in each of 514
steps, and row 3 costs 256 writes to buffer 3. The word address of a read is
``column >> 2`` of the newest column, clamped to ``(W - 1) >> 2``, which is at most 255.

Throughput of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative runs at release 4.0's grade, 11.0 ns, and keeps its rate of two output
pixels a cycle less at most 8 cycles a line. Counted as release 1.1 was sized, a page
of 134.6 Mpixel at 65 pages per minute needs 145.9 Mpixel/s, and 181.8 Mpixel/s leaves
24.7% over that for strip and line overhead. Narrower strips spend more of that share.

A letter page at 1200 dpi and 1x takes ten strips, nine of 1,024 pixels and one of
984. A strip of 13,200 lines is at least four frames, because H is at most 4,096
(three frames of 4,096 lines and one of 912), so a page has at least 40 frames. A page
line is then 5,100 beats and at most 80 cycles of line overhead, 1.6% (0.8% for five
strips of 2,048 pixels). The lines of a page take 5,180 by 13,200 cycles, 0.7521 s at
11.0 ns, so the block alone would print 79.8 pages per minute. Forty frame gaps of
about 800 cycles (the workload of release 4.0's recorded sign-off measured 773) add
32,000 cycles, 0.05%, which makes 0.7525 s and 79.7 pages per minute. Against the
0.923 s that 65 pages per minute allow, the derivative keeps 23% of the need to spare
for the strip DMA and the engine, where release 4.0 keeps 24%. At 2x and above the line
overhead is a smaller share, because an output line of the same strip has more beats.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has its own outline at 46% starting utilization, 1.6:1 wide, which the
floorplan stage derives from the narrow netlist and the six 1-kbyte macros with release
2.0's rules (see Floorplan). The figures here are those of the floorplan stage of the
narrow outline's first layout. The cells take 379,298 um2 with their 7,407 flip-flops
as scan twins, the macros 1,144,275 um2 and the taps 1.64% of the rows outside the
macros, so the core needs 3,392,405 um2.

Release 2.0's bottom margin of 32.64 um would put the south row's top edge at 430.14
um, 2.34 um above a routing-cell edge and outside the rule's window. The stage therefore
steps the margin up from 20 um to the first that meets the rule, 24.48 um (9 rows).
The row count nearest the ideal that also puts the north row's top edge in the window
is 524, 8 fewer than the ideal. The stage then takes the core width halfway between
the width that keeps the area and the width that keeps 1.6:1, so the core is 1.4%
smaller than the need. The die is 1.5% off 1.6:1 and the starting utilization 0.64
points over 46%, inside the floorplan check's 3% and 1 point, and its area lies inside
sign-off's window of 3.50 to 3.70 mm2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Die
     - 2,386.24 by 1,469.76 um (1.624:1), 3.507 mm2
   * - Core
     - 20.24, 24.48 to 2,366.24, 1,449.76 um (2,346.00 by 1,425.28 um, 524 rows)
   * - Starting utilization
     - 46.64%
   * - Macro top edges
     - 421.98 and 1,449.76 um, 1.08 and 0.76 um above a routing-cell edge
   * - Band between the macro rows
     - 421.98 to 1,052.26 um, 630.28 um high, middle at 737.12 um
   * - Macro columns
     - x 246.56, 952.66 and 1,658.76 um, north row at y 1,052.26 um

The macro arrangement follows the data flow as on release 4.0. The 1-kbyte macro's
port 0 has the 2-kbyte macro's pins with one address bit fewer, but they are placed
differently, as the kit's LEF views give them:

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Pin
     - 2-kbyte macro
     - 1-kbyte macro
   * - ``clk0``
     - met3, short edge, y 41.48 um
     - met4, long edge, x 29.24 um
   * - ``addr0`` on the long edge (met4)
     - ``addr0[0]`` and ``addr0[1]``
     - ``addr0[0]``, x 77.52 um
   * - ``addr0`` on the short edge (met3)
     - ``addr0[2]`` to ``addr0[8]``
     - ``addr0[1]`` to ``addr0[7]``, y 128.52 to 171.06 um
   * - ``csb0`` and ``web0``
     - met3, short edge
     - met3, short edge, y 27.88 and 36.04 um
   * - Input pins
     - 59
     - 57

Port 0's clock, data, mask and lowest address pins thus lie on one long edge (x 29 to
334 um of the 480 um edge), and its select, write enable and seven address pins on the
short edge beside it. Two rows of three face a central band with those long edges:
north macros R0 flush with the north core edge, south macros MX flush with the south
one. Column k holds line 2k in the north row and line 2k + 1 in the south row, and the
band holds all logic in data-flow order from the stream pins in the west to the
halftoner pins in the east, with each column's read registers beside its two macros.
Each macro's ``clk0`` is reached from the band near the macro's west corner, where on
release 4.0 it lay on the west short edge. The clock step finds every ``clk0`` by name
and reports each SRAM gate's distance from it, and the set-up's run-time LEF copy marks
the input pins that it reads in the macro's own view.

Three columns take 1,439.34 um of the 2,346.00 um core width. The 906.66 um left is
shared as on release 2.0, 226.32 um (492 sites) to the west space and to each channel
and 227.70 um to the east end, well above the 60 um that the control pins' wires need.
The band is 630.28 um high, between release 4.0's 867 um and the compact outline's 584
um. Its placeable rows hold the cells at about 26% of their area, and its east-west
wires have about three quarters of the 46% outline's tracks. We therefore take over
both measures of the compact outline. The registers at the stream and halftoner ports
are held in 200 um strips across the band at the west and east edges (the port-register
check then holds them within 250 um of their pins), and the placer swells cells where
its route estimate passes a share of the capacity. At the compact outline's 0.9 global
routing overflowed five gcell edges here, and at 0.8 none, so the narrow outline takes
0.8 (run record *Narrow outline, judged at placement and global route*). Keep-outs of
5 um and soft blockages over the channels and the west space follow the rules of
release 2.0.

The routing-cell rule places the south row's pin edge, which is its top. The north
row's pin edge is its bottom, at 1,052.26 um, 3.46 um above a routing-cell edge, where
it stood 5.10 um above one on release 2.0's outline and 5.12 um on the compact one.
That is a new position for the port-0 pins. The detailed route of ``rsc_narrow`` judges
it (the router's violations and sign-off's DRC), and the level's run record gives the
result.

The pins keep release 1.1's layers, sides, order and spacing and their distance from the
band's middle, which lies 145.52 um (214 met3 tracks) lower than on the 46% outline.
The east pins stand at the die's east edge. In the first layout the 53 west pins span y
572.75 to 864.09 um and the 34 east pins y 654.35 to 786.57 um, all inside the band.

The grid is release 4.0's: met1 rails, vertical met4 straps at 27.14 um and the chip
grid's horizontal met5 straps at 27.2 um across the whole die, the first ``vssd1``
strap 13.6 um above the core's lower edge. With the bottom margin of 24.48 um that
strap lies at die y 38.08 um, 10.88 um mod 27.2, where release 4.0's outlines have it
at 46.24 um (19.04 um mod 27.2). The narrow die therefore meets the chip grid only when
it is placed to that phase, and *Ilhabela-RSC integration notes* give its strap
positions. The first layout carries 52 straps of each net.

A 1-kbyte macro is 397.5 um high, so 14 or 15 met5 straps of each net cross it, where a
2-kbyte macro had 15 or 16, and the macro grid joins each of them to the macro's met4
supply stripes by via4. The drop analysis charges each macro 8 mW whatever its size, so
the six macros load the grid as release 4.0's do, and each strap and via4 over a macro
carries about 7% more current. Release 4.0's recorded sign-off gave at most 0.91 mV of
static drop (run record *Release 4.0 signed off*). The narrow figure is sign-off's ir
on ``rsc_narrow``.

Spare cells are placed by release 4.0's rule, clusters of ten on a grid of about 210
um over the band's logic and three each round the output unit and the stepper, and
their places are listed in *Ilhabela-RSC flow*, section Spare cells.

The 10.0 ns grade
-----------------

Release 6.0, level ``rsc_fast``, is release 4.0's block closed at a ``clk_pix`` period of
10.0 ns (100 MHz) for the next engine, which prints 71 pages per minute at 1200 dpi. It
keeps release 4.0's function, ports, the 46% outline of 2,794.26 by 1,752.64 um with every
pin in place, the six ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and the latency of 10
cycles, so that chip integration can swap its views for those of ``rsc_lp``. It is a
synthesis and layout of its own at 10.0 ns from the same RTL. Releases 4.0 and 5.0 stay
as they are beside it.

Grade and rate
~~~~~~~~~~~~~~

Counted as release 1.1's sizing counted it, 71 pages of 134.6 Mpixel a minute need
159.3 Mpixel/s for one plane. Two pixels a cycle at 100 MHz give 200 Mpixel/s, 25.5% over
the need, against 24.7% at the 11.0 ns grade. The period that keeps 11.0 ns's share
would be 11.0 ns times 65/71, 10.07 ns, and we round it down to 10.0 ns. ``clk_fab``
stays at 11.111 ns, so the ratio of the clocks grows from 1.010 to 1.111.

A page at 1x in five strips of 2,048 pixels has 5,100 beats a line and at most 40
cycles of line overhead, 0.8%. Its 13,200 lines then take 5,140 by 13,200 cycles, 0.6785
s at 10.0 ns. A frame of 2,048 pixels cannot start before its header and three line
packets have crossed at the stream's rate, about 1,712 cycles, so 20 frame gaps add at
most 0.34 ms (the workload at 10.0 ns measured gaps of 843 cycles). The block alone
would then print 88.39 pages per minute. Against the 0.845 s that 71 pages per minute
allow, it keeps 24.5% of the need to spare for the strip DMA and the engine. The
workload's line overhead at 10.0 ns was measured at 4 cycles a line at 1x, 1.5x, 2x and
4x (``make bench-ratio``).

Limits and margins
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 11.0 ns grade
     - 10.0 ns grade
   * - ``clk_pix`` setup uncertainty (3%)
     - 0.33 ns
     - 0.30 ns
   * - Stage margins, 8%, 5% and 3% (placed, tree, routed)
     - 0.88, 0.55, 0.33 ns
     - 0.80, 0.50, 0.30 ns
   * - Correlation of the 500 worst endpoints (4%)
     - 0.44 ns
     - 0.40 ns
   * - Halftoner budget (5.2 ns) leaves inside the block
     - 5.47 ns
     - 4.50 ns
   * - Stream budget (5.0 ns on ``clk_fab``) leaves
     - 5.78 ns
     - 5.78 ns
   * - Crossings and reset assertion, bounded by the shorter period
     - 11.0 ns
     - 10.0 ns
   * - Latest clock arrival at ss (40% of the pixel period)
     - 4.4 ns
     - 4.0 ns
   * - Power at the bench's workload, typical corner, 8 mW per SRAM
     - 93.5 mW
     - 101.0 mW

Wire capacitance must still correlate within 5%, and the clock tree's skew stays at
0.30 ns. Note that the latest arrival follows the period, so the 10.0 ns tree has 0.4 ns
less room than release 4.0's, whose latest arrival was 3.822 ns. The power limit is
meant to keep release 4.0's energy per output pixel, and scales its 92.15 mW at 11.0 ns
by the clock to 101.4 mW. But 48 mW of that figure is the fixed allowance of 8 mW for
each SRAM, which does not scale with the clock, so equal energy per output pixel is
(92.15 - 48) x 1.1 + 48 = 96.6 mW. We hold the layout to the limit of 101.0 mW and
report the energy per output pixel against release 4.0's beside it.

Timing budget
~~~~~~~~~~~~~

Before any change we timed release 4.0's recorded 46% layout against the 10.0 ns
constraints at each stage, with the stage-margin script of the flow (slow corner).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - ``clk_pix`` at 11.0 ns
     - ``clk_pix`` at 10.0 ns
     - Margin at 10.0 ns
     - ``clk_fab``
   * - Placed
     - 1.410
     - 0.440
     - 0.800
     - 2.838
   * - Tree
     - 1.759
     - 0.789
     - 0.500
     - 0.625
   * - Global route
     - 1.798
     - 0.828
     - 0.300
     - 1.077
   * - Final, extracted
     - 1.716
     - 0.746
     - 0
     -

Each figure is the stage-margin script's, in one analysis at both periods. Sign-off's
own figure on the final layout at 11.0 ns is 1.877 ns. Only the placed stage misses, by
0.36 ns. The tree and global-route stages of release
4.0 run a setup repair to their margins and the placed stage does not, which is why its
figure lies 0.35 ns below the tree's. The classes under 0.80 ns after placement were
these.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Class at placement
     - Worst slack
     - Endpoints under 0.80
     - Cause in the path report
   * - Horizontal filter, lane 1
     - 0.440
     - 8
     - The product of a window pixel and a coefficient, through four full adders of
       0.76 to 1.11 ns each at ss and the carry logic behind them
   * - Segmentation, lane 0
     - 0.717
     - 2
     - The gradient sum of ``gradient_x_third`` into ``gradient``
   * - Vertical filter
     - 0.729
     - 2
     - The tap products into the row sum
   * - Horizontal filter, lane 0
     - 0.778
     - 3
     - As lane 1
   * - ``m_ready`` into the output unit's count
     - 0.964
     - 0
     - 4.5 ns after the budget, through the port buffer, a long wire and six levels of
       count logic into a reset flip-flop with 0.68 ns of setup

Each class is worked at its cause, in this order, judged after placement and global
route.

#. Synthesis at the grade. Synthesis aims at 85% of the period, 8.5 ns in place of 9.35
   ns, so the adder trees and the count logic are mapped for the shorter period. The
   port budgets stay as they are, so a path from a port gets a smaller share of its
   4.5 ns than an internal path gets of the period; we did not read how synthesis
   treats them. We
   expect the filter and segmentation classes to gain the period's difference and more,
   at a few hundred cells. This is a netlist of its own, so release 4.0's and 5.0's
   netlists do not change.
#. A setup repair at placement, to the placed margin, in the placement stage of this
   outline alone. We expect it to close what synthesis leaves at the ports, where the
   wire decides. The setting belongs to the ``rsc_fast`` outline, so release 4.0's and
   5.0's layouts do not change.
#. The RTL, only where a placed path report shows a stage that cannot close otherwise:
   an extra register in the filter's product or the count, equal on both paths. This
   would change release 4.0's and 5.0's netlists, which would then be laid out and
   signed off again as releases 4.1 and 5.1, and a deeper pipeline would be stated in
   *Ilhabela-RSC interface* as a change that the halftoner's screen phase must take up.

The first placement at the grade took the first step alone. Synthesis gave 29,688
cells (29,353 at 11.0 ns), and every internal class then stood at 1.09 ns or more after
placement. Only ``m_ready`` into the count, 0.667 ns on 2 endpoints, stayed under the
margin, 0.30 ns below its figure on release 4.0's netlist. With the second step the
placed stage gave 1.290 ns, and 1.241 ns with the
placement settings that global routing later asked for (run record *Release 6.0, budget
and first layout*). No RTL change is needed, and the latency stays 10 cycles.

The period also tightens the clock tree. Its latest arrival at ss must stay under
4.0 ns, and sign-off holds the slew at the registers to 150 ps at tt. On the first routed
layout the SRAM gates drove long wires to their macros, and the macros spread the clock
by 0.476 ns. The gates now stand in front of the macros' clock pins and are sized again
on the global routes, and a gate drives its own registers only where their slew stays
within 0.22 ns at ss (run record *Release 6.0, clock tree*).

Among the paths between registers, lane 0's gradient sum is the first limit of any
faster grade. In the recorded sign-off run of release 6.0 (``2988089``, run record
*Release 6.0 signed off*) it runs at ss from ``gradient_y_size[0]`` to ``gradient[8]``
through seven ``fa_1`` carry stages of 0.90 to 0.98 ns each, 6.58 ns in all, and keeps
1.291 ns of slack. Only the port path from ``m_ready`` into the output unit's count is
tighter (1.207 ns), and the horizontal filter's product follows at 1.340 ns. The sum adds
two operands, so a carry-save form gains nothing. Cycle 6 only copies the horizontal
gradient's size and leaves 6.0 ns of slack on the vertical one, so the fix at the cause
adds the lower six bits there, with the vertical gradient's sign entering as the carry,
and leaves the upper five bits to cycle 7. That takes about three carry stages (2.8 ns,
an estimate) off the path and keeps the latency at 10 cycles, where a register between
the sums would cost a cycle of the 13 allowed. No change is made now.

Test
----

Full scan with eight chains. Chain 0 holds the ``clk_fab`` flip-flops and chains 1 to
7 share the ``clk_pix`` flip-flops evenly, so no chain mixes clocks and no lockup latch
is needed. Flip-flops are swapped to their scan twins after the floorplan and stitched
by location after global placement, west to east, and no chain ends on a
synchronizer's first stage. In the recorded run chain 0 has 598 flip-flops and chains
1 to 7 have 974 each. Clock gates are ``sdlclkp`` cells with their test enable
on ``scan_en``, so every flip-flop behind a gate shifts. Shift and capture leave the
FIFOs, the window and every state machine with the chain's data, so both resets must be
applied after a test before the block is used again. The line buffers keep their
contents through a test. ``scan_out`` is gated by ``scan_mode``, so it is constant in functional
mode.

Cases by level
~~~~~~~~~~~~~~

Both RTL variants run the same top-level testbench, in Verilator under sign-off and in
the simulator at 13.0 ns as our own check, on the cases in ``tests/cases``. The cases
come from ``tests/gen_cases.py`` and ``tests/gen_scale_cases.py`` with the reference
model. A case whose frames are all at most 1,024 pixels wide runs unchanged on every
level. A case with wider frames belongs to release 4.0's function, so it runs on
release 4.0's levels, and the narrow level runs a counterpart that the generators
write into ``tests/cases/narrow`` with ``--narrow``: the same content mix and scales
at 1,024 pixels. The testbench reads its cases from ``tests/cases`` unless a run names
another folder with ``+cases=``, and the narrow level's runs of these cases name
``tests/cases/narrow``. Release 6.0 runs release 4.0's cases at 10.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Case
     - Widest W
     - Narrow level
   * - ``workload``
     - 2,048
     - Counterpart. Its 1x frames become 1,024 pixels wide, and the 1.5x, 2x and 4x
       frames (640, 500 and 256 pixels) stay as they are.
   * - ``workload_1x``
     - 2,048
     - Counterpart, the narrow workload's 1x frames (for power at one scale).
   * - ``workload_1_5x``, ``workload_2x``, ``workload_4x``
     - 640, 500, 256
     - Unchanged.
   * - ``sizes``
     - 2,048
     - Counterpart at 1,024 pixels, which also carries the width case: frames of
       1,024, 1,023 and 1,021 pixels, 1,024 pixels to 8,192 output pixels at 1x, and
       headers of 1,025 and 2,048 pixels with their line packets, malformed, each
       followed by a frame, the first of them after a cut template packet.
   * - ``malformed``
     - 12
     - Counterpart with additions: a wide header before any configuration
       (``st_malformed`` and not ``st_frame_dropped``), a header field of 1,027 with
       2-word line packets, and wide headers inside an open frame.
   * - ``config_cut``
     - 12
     - Counterpart with a wide header in a dropped frame's discard added.
   * - ``config``
     - 40
     - Counterpart with a 384-word packet that writes the whole map, and a frame on
       it. The common case is locked, so release 4.0's levels run it without.
   * - ``reset_pix``, ``reset_fab``, ``reset_both``, ``stalls``, ``unmatched``,
       ``unmatched_clear``, ``unmatched_tag``, ``latency``
     - 12 to 64
     - Unchanged.

The counterparts of ``malformed``, ``config_cut`` and ``config`` keep every group of
the common case and add to it, so each still checks what the common case checks, with
two exceptions. Status bits are sticky, so the narrow ``malformed`` sets
``st_malformed`` before its group of bad packet types, and the narrow ``config_cut``
before its template packet cut by an early ``s_last``. Those two groups still run, but
their ``st_malformed`` is seen only on release 4.0's levels, on the same parser.

Three mutants of sign-off's draw survive on both RTL variants, and no case at the
ports can catch them. Two take away the reset of a configuration register
(``cfg_grad_thr`` and ``templates[17].quadrant``). A pixel reset clears every valid
bit, and a section becomes valid only through a complete packet that rewrites all of
it, so no frame ever uses a configuration register's reset value. The third takes away
the reset of the parser's ``commit_pending``, whose input is low while the parser is in
reset. Every pixel reset lasts at least 8 cycles of a running ``clk_pix``, so the
register is low at release with or without its reset. The existing reset runs assert
the pixel reset while it is high (three times in ``reset_pix``, six in
``reset_both``). The resets stay in the RTL, because a register that holds state
across a reset should have a defined value whatever the clock does.

Sizing
------

``H_TAPS`` may be 3, 4 or 5. At 4, with ``clk_pix`` at 13.0 ns, the run of ``daca35c``
synthesized to 26,972 standard cells and 7,132 flip-flops. One more tap adds a product
pair per lane and 16 coefficients of 9 bits. At 5 and 11.0 ns the recorded run gives
29,253 standard cells and 7,416 flip-flops, divided among the units as the table in
Units and data flow shows (release 1.1 had 28,606 cells at 13.0 ns). Five is therefore
the setting nearest the planned 38,000 cells, and the RTL's default. The configuration
registers, the filters and the matchers take 64% of the cells.

The plan of 38,000 cells does not hold even at five taps, which stay 23% under. The
planned size is corrected to the synthesized size, 29,253 cells at 11.0 ns, and
recorded here. Nothing is added to reach the old figure and no function is cut. After
scan, repair, the clock tree and the spare cells the routed layout holds 38,246
standard cells, besides well taps, decap and fill.

Flow and margins
----------------

Synthesis is followed by our own layout stages, and the technology set-up is made from
the installed kit at build time. Both are described in *Ilhabela-RSC flow*. Setup slack
at the slow corner must be at least 8% of the period after placement, 5% after the
clock tree and 3% after global routing. After global routing the 500 worst endpoints'
estimated slack must lie within 4% of the period (0.44 ns on ``clk_pix`` at 11.0 ns,
0.40 ns at 10.0 ns) of the
extracted slack, and the total wire capacitance within 5%.
