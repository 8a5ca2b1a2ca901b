Ilhabela-RSC interface
======================

The resolution converter ``rsc`` takes 8-bit contone pixels from the strip DMA on a
32-bit valid/ready stream and sends two output pixels per pixel-clock cycle to the
halftoner, each with a 2-bit rendering tag. This document gives what is seen at the
ports and at the configuration registers, exactly enough to build a model or a
testbench from. The specification gives the reasons and the derivations. It describes
release 4.0, whose ports and behaviour are those of release 3.1. Section Narrow
derivative gives what differs in level ``rsc_narrow`` of release 5.0.

Ports
-----

The stream side is clocked by ``clk_fab`` and everything else by ``clk_pix``. All
ports are active high unless the name ends in ``_n``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_pix``
     - in
     -
     - Pixel clock, up to 90.9 MHz (11.0 ns) in functional mode, and up to 100 MHz
       (10.0 ns) in release 6.0 (``rsc_fast``). 25 MHz in scan shift.
   * - ``clk_fab``
     - in
     -
     - Fabric clock, 90 MHz (11.111 ns), asynchronous to ``clk_pix``. 25 MHz in scan shift.
   * - ``rst_pix_n``
     - in
     - async
     - Pixel-domain reset, active low. See Resets.
   * - ``rst_fab_n``
     - in
     - async
     - Fabric-domain reset, active low. See Resets.
   * - ``s_data[31:0]``
     - in
     - clk_fab
     - Stream word. Pixel words hold pixel 0 in bits 7:0 and pixel 3 in bits 31:24.
   * - ``s_valid``
     - in
     - clk_fab
     - Stream word valid. May fall, or the word change, before the word is taken.
   * - ``s_last``
     - in
     - clk_fab
     - Last word of a packet.
   * - ``s_ready``
     - out
     - clk_fab
     - The block takes the word in any ``clk_fab`` cycle where ``s_valid`` and ``s_ready`` are both high. Driven by a register.
   * - ``m_data[15:0]``
     - out
     - clk_pix
     - Two output pixels. Lane 0 (the even output column) is bits 7:0, lane 1 (the odd column) bits 15:8.
   * - ``m_tag[3:0]``
     - out
     - clk_pix
     - Rendering tag, lane 0 in bits 1:0 and lane 1 in bits 3:2. See Output pixels.
   * - ``m_keep[1:0]``
     - out
     - clk_pix
     - Lane valid. ``2'b11`` on every beat except the last beat of a line of odd width, where it is ``2'b01``.
   * - ``m_valid``
     - out
     - clk_pix
     - Beat valid. Once high it stays high, with the beat unchanged, until taken.
   * - ``m_last``
     - out
     - clk_pix
     - Last beat of an output line.
   * - ``m_frame_last``
     - out
     - clk_pix
     - Last beat of an output frame. Always comes with ``m_last``.
   * - ``m_ready``
     - in
     - clk_pix
     - Halftoner ready. A beat is taken in any ``clk_pix`` cycle where ``m_valid`` and ``m_ready`` are both high.
   * - ``st_malformed``
     - out
     - clk_pix
     - Sticky. A malformed packet was dropped.
   * - ``st_config_cut``
     - out
     - clk_pix
     - Sticky. A configuration packet was cut short, by its length or by a fabric reset.
   * - ``st_frame_dropped``
     - out
     - clk_pix
     - Sticky. A frame was dropped because the configuration was not valid.
   * - ``st_config_valid``
     - out
     - clk_pix
     - Live. Every configuration section is valid, so frames are accepted.
   * - ``scan_en``
     - in
     - both
     - Scan shift enable. Low in functional mode.
   * - ``scan_mode``
     - in
     - both
     - Test mode. Low in functional mode. While high, no SRAM is selected and ``scan_out`` carries the chain ends.
   * - ``scan_in[7:0]``
     - in
     - both
     - Scan chain inputs. Chain 0 is clocked by ``clk_fab``, chains 1 to 7 by ``clk_pix``.
   * - ``scan_out[7:0]``
     - out
     - both
     - Scan chain outputs, gated by ``scan_mode`` so that they are low in functional mode.

The sticky status bits are cleared only by the pixel reset. Scan ports are unused in
functional mode and tied off by the integrator as ``scan_en = scan_mode = 0``.

Packets
-------

Every packet begins with a header word whose bits 31:28 give its type and ends with
the word that has ``s_last`` high. Words are counted from the header as word 0.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Type
     - Packet
     - Words
   * - 1
     - Frame header
     - Word 0: bits 27:16 source height minus 1, bits 10:0 source width minus 1.
       Word 1: bits 28:16 output height minus 1, bits 12:0 output width minus 1.
       Exactly 2 words.
   * - 2
     - Configuration write
     - Word 0: bits 24:16 start address, bits 8:0 word count minus 1. Words 1 to
       count are written to start address, start address + 1, and so on.
       Exactly count + 1 words.
   * - 3
     - Line
     - Word 0: bits 11:0 line number (source row). Words 1 to ceil(W / 4) hold the
       row's pixels, four per word, pixel 4k in bits 7:0 of word k + 1. Exactly
       ceil(W / 4) + 1 words, where W is the frame's source width. Pixels beyond W
       in the last word are ignored.

Bits that the tables do not name are ignored, in every word. Source width W is 1 to
2,048 in release 4.0, source height H is 1 to 4,096, output width ``out_w`` is 1 to
8,192 and output height ``out_h`` is 1 to 8,192.

A packet is malformed when its type is 0 or 4 to 15, when its length is not the one
above (``s_last`` early, or not on the last word), when a configuration packet's
range ends beyond address ``0x17F``, when a line packet arrives with no frame open or
with a line number other than the next one expected, or when a frame header arrives
whose ``s_last`` is not on word 1. A malformed packet sets ``st_malformed`` and is
dropped up to its ``s_last``: the words that follow, up to and including the one with
``s_last``, are taken from the stream and thrown away. Its effects are in the table
below. A malformed frame header sets only ``st_malformed``, whatever the
configuration's validity, and opens or drops no frame.

Frames
------

A frame is a frame header followed by H line packets, numbered 0 to H - 1 in order.
The output frame has ``out_h`` lines of ``ceil(out_w / 2)`` beats. A frame opens when
its header is taken and stays open until its last line is written or it ends early.
It is in progress from its header until the output has sent its last beat, or until
it is known that it gives no output.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Outcome
   * - Frame header while no frame is open or in progress and the configuration is valid
     - The frame opens. Its sizes hold until it is no longer in progress.
   * - Frame header while no frame is open or in progress and the configuration is not
       valid
     - The frame is dropped: ``st_frame_dropped`` is set, and every line packet is
       taken and thrown away, with no check of its length or number, until the next
       frame header or configuration packet.
       The frame gives no output and is finished at once.
   * - Frame header or configuration packet while a frame is open or in progress
     - If the frame is still open, it ends early after the lines already complete.
       This holds for any header word of type 1 or 2, even one whose packet later
       proves malformed. The packet then waits
       in the parser, with the stream stalled behind it, until the frame is no
       longer in progress, and is then taken as usual. A waiting packet has not been
       taken, so a fabric reset loses it whole. The frame that its header ended stays
       ended.
   * - Malformed line packet while a frame is open
     - The frame ends early. The packet is dropped.
   * - Packet of type 0 or 4 to 15 while a frame is open
     - Malformed and dropped. The frame stays open.
   * - Line packet with no frame open
     - Malformed. Dropped.
   * - Frame ends early after k complete lines, k of 1 or more
     - The output frame is exactly that of a frame of height k with the same
       sizes and configuration. Source rows k and beyond are replaced by row k - 1.
   * - Frame ends early with no complete line
     - The frame gives no output and is finished at once.

Lines that no output line needs are still taken and checked.

A line is complete when its last pixel word is taken with ``s_last``. The line
buffers hold six lines. The stream is stalled while the line being received has no
free buffer, and no source line is ever overwritten while an output line still needs
it.

Configuration
-------------

The configuration registers are written only by configuration packets, and only
while no frame is in progress. A write to an address that the map does not name is
ignored. After a pixel reset every register below is zero and every valid bit is
clear. A section becomes valid only through a complete packet that rewrites all of it,
so no frame ever uses a reset value, and the reset values cannot be seen at the ports.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Address
     - Section
     - Content
   * - ``0x000``
     - thresholds
     - Bits 7:0 ``bin_threshold``, bits 15:8 ``range_threshold``, bits 26:16
       ``grad_threshold``, bit 31 ``unmatched_interp``.
   * - ``0x001``
     - scale
     - Bits 12:0 ``step_x``, bits 28:16 ``step_y``. Source pixels per output pixel
       in units of 1/4096. A value below 1,024 is stored as 1,024 and a value above
       4,096 as 4,096, so the scale is 1x (4,096) to 4x (1,024).
   * - ``0x010 + 2t``
     - templates
     - Template t (0 to 31): bits 24:0 ``pattern``.
   * - ``0x011 + 2t``
     - templates
     - Template t: bits 24:0 ``care``, bits 28:25 ``quadrant``, bit 31 ``enable``.
   * - ``0x080 + 4p + k``
     - vertical
     - Vertical coefficient ``vc[p][k]`` for phase p (0 to 15) and tap k (0 to 3):
       bits 8:0, two's complement.
   * - ``0x100 + 8p + k``
     - horizontal
     - Horizontal coefficient ``hc[p][k]`` for phase p and tap k (0 to
       ``H_TAPS`` - 1): bits 8:0, two's complement. Taps k of ``H_TAPS`` and above
       are ignored.

Each of the five sections (thresholds, scale, templates, vertical, horizontal) has a
valid bit, and frames are accepted only while all five are set (``st_config_valid``).

- A pixel reset clears all five.
- A configuration packet that is taken complete sets the valid bit of each section
  whose whole address span lies inside the packet's range (start address to start
  address + count - 1). The spans are ``0x000``, ``0x001``, ``0x010`` to ``0x04F``,
  ``0x080`` to ``0x0BF`` and ``0x100`` to ``0x17F``. A complete packet that covers
  part of a section writes its words and leaves that section's bit as it was.
- A configuration packet that is cut, by an early or a missing ``s_last`` or by a
  fabric reset, clears the valid bit of each section that its range overlaps, and
  sets ``st_config_cut`` and, for a wrong length, ``st_malformed``. The words taken
  before the cut stay written. With ``s_last`` early, the word that carries it is
  written. With ``s_last`` missing, all count words are written and the words after
  them are dropped up to ``s_last``.
- A configuration packet whose range ends beyond ``0x17F`` is malformed and is
  dropped before anything is written. It changes no valid bit and sets only
  ``st_malformed``.
- A fabric reset that cuts a frame header opens no frame. A fabric reset that cuts a
  frame header or a line packet sets no status bit. A fabric reset with no packet in
  flight changes nothing in the pixel domain.

Note that a ``grad_threshold`` above 1,530 turns the edge path off, and the scale
registers read zero after a pixel reset until the scale section is written.

Output pixels
-------------

Output line y (0 to ``out_h`` - 1) and column x (0 to ``out_w`` - 1) map to source
position (u, v) in units of 1/4096 of a pixel:

- ``u = x * step_x``, column ``c = u >> 12``, horizontal phase ``ph = (u >> 8) & 15``
- ``v = y * step_y``, row ``r = v >> 12``, vertical phase ``pv = (v >> 8) & 15``

``P(i, j)`` is the source pixel at row ``clamp(i, 0, H - 1)`` and column
``clamp(j, 0, W - 1)``, so the nearest pixel is replicated past every edge. The
window of an output pixel is ``P(r + a, c + b)`` for a and b from -2 to 2.

**Contone path.** With ``vc`` and ``hc`` as signed integers, ``>>>`` an arithmetic
shift and ``m = (H_TAPS - 1) / 2`` rounded down:

- ``s(j) = (vc[pv][0]*P(r-1, j) + vc[pv][1]*P(r, j) + vc[pv][2]*P(r+1, j) + vc[pv][3]*P(r+2, j) + 8) >>> 4``
- ``h = sum over k = 0 to H_TAPS - 1 of hc[ph][k] * s(c - m + k)``
- ``contone = clamp((h + 512) >>> 10, 0, 255)``

With ``H_TAPS = 4`` the taps are columns c - 1 to c + 2, with 5 they are c - 2 to
c + 2, and with 3 they are c - 1 to c + 1.

**Segmentation.**

- ``max`` and ``min`` are the largest and smallest of the 25 window pixels, and
  ``range = max - min``.
- ``gx = sum over a = -1 to 1 of (P(r+a, c+1) - P(r+a, c-1))``
- ``gy = sum over b = -1 to 1 of (P(r+1, c+b) - P(r-1, c+b))``
- ``grad = |gx| + |gy|`` (0 to 1,530)
- The pixel is an edge pixel when ``range >= range_threshold`` and
  ``grad >= grad_threshold``.

**Template match.** Window bit ``n = 5 * (a + 2) + (b + 2)`` is 1 when
``P(r + a, c + b) >= bin_threshold``. Template t hits when its ``enable`` bit is set
and ``(bits XOR pattern) AND care`` is zero. The lowest-numbered template that hits
is taken. The output pixel's quadrant is ``q = 2 * (pv >> 3) + (ph >> 3)``: 0 is the
upper left quarter of the source pixel, 1 the upper right, 2 the lower left and 3
the lower right.

**Choice.** Each output pixel gets a value and a tag:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Case
     - Tag, 1.1 to 3.0
     - Tag, 3.1
     - Value
   * - Not an edge pixel
     - 0
     - 0
     - ``contone``
   * - Edge pixel, no template hits, ``unmatched_interp`` is 0
     - 1
     - 1
     - ``P(r, c)``
   * - Edge pixel, no template hits, ``unmatched_interp`` is 1
     - 1
     - 0
     - ``contone``
   * - Edge pixel, hit, bit q of the template's ``quadrant`` is 0
     - 2
     - 2
     - ``min`` (paper level)
   * - Edge pixel, hit, bit q of the template's ``quadrant`` is 1
     - 3
     - 3
     - ``max`` (ink level)

Above 1x, ``P(r, c)`` repeats one source pixel over every output pixel that falls in
it. Setting ``unmatched_interp`` lets firmware choose the interpolated value for edge
pixels that no template hits instead. Up to release 3.0 the tag stays 1 either way. In
releases 3.1 and 4.0 such a pixel carries tag 0 with the bit set, so that the halftoner
screens the interpolated value as contone. The other cases, the latency and the rate do not
change. With the bit clear every output is that of release 1.0. At 1x only phase 0 is used, and when its coefficients are 128 on
the taps of row r and column c and 0 on the others, ``contone`` equals ``P(r, c)``, so
the setting then makes no difference.

Beats carry output columns 2k (lane 0) and 2k + 1 (lane 1). On the last beat of a line
of odd width, lane 1 holds no pixel: ``m_keep`` is ``2'b01`` and lane 1's data and
tag are zero.

Throughput and latency
----------------------

With ``m_ready`` high and the pixel side never waiting for a stream word, the output
sends one beat per cycle within a line. Counting from the first beat of one output line
to the first beat of the next, less ``ceil(out_w / 2)``, the gap is at most 8 cycles for
every line after the first of a frame. The gap between frames is not bounded: a frame
header waits until the previous frame has sent its last beat, and the first output line
then waits for the first three source lines.

Every beat is made by one step of the window, and every step reads the line buffers
once, for the word that holds its newest column. Latency counts from that read to the
output register (the output FIFO's entry). It is 10 ``clk_pix`` cycles for both paths
at every scale, against the limit of 13. A lane's own newest column can lie in the word
read one or two steps earlier, and counted from that read the figure is 11 or 12 cycles
at full rate and grows while ``m_ready`` stalls the steps. The output holds 16 beats,
so ``m_ready`` may stay low for any time without loss.

Resets
------

Each reset asserts asynchronously and is released on its own clock through a
synchronizer. Both clocks must run while either reset is asserted and for 24 cycles of
the slower clock after its release. Outside these windows either clock may stop. Each
reset's minimum length is 8 cycles of the slower of the two clocks (88.9 ns with
``clk_pix`` at 11.0 or 10.0 ns, where ``clk_fab`` is the slower).
Power-on needs both resets.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Clears
     - Ports
   * - ``rst_pix_n`` alone
     - Everything in the pixel domain: the parser, the configuration and its valid
       bits, the line buffers' state, the pipeline, the output and the sticky
       status. The stream words in the input FIFO are discarded. The fabric side
       then discards the rest of a packet that was cut, up to its ``s_last``.
     - ``m_valid`` and the status low at most one period of the faster clock after the
       assertion. ``s_ready`` low from the third ``clk_fab`` edge after the assertion
       until the FIFO flush is over after the release (see Flush timing).
   * - ``rst_fab_n`` alone
     - The fabric side of the input FIFO. The words in the FIFO are discarded. The
       pixel side takes the packet in flight as cut: a line ends the frame early,
       and a configuration packet clears the valid bits it overlaps. The
       configuration is otherwise kept, and the output sends every beat of the rows
       that are complete.
     - ``s_ready`` low from the assertion until the FIFO flush is over after the
       release, 10 or 11 ``clk_fab`` edges after it with ``clk_pix`` at 11.0 or 10.0 ns (see
       Flush timing). The stream resumes with a packet's header word. The output
       keeps running.
   * - Both
     - Everything.
     - ``s_ready`` and ``m_valid`` low.

Words already in the input FIFO when either reset asserts may still be taken by the
pixel side before the flush reaches it, and words of a packet whose header was never
taken are lost whole. No word is taken twice or taken that the stream did not give.

The FIFO flush is a four-phase handshake between the two domains. The side in reset
raises a request and holds its pointer. The other side sees the request through its
synchronizer, stops taking and giving words, clears its own pointer and raises an
acknowledge. The side in reset then clears its pointer, and drops its request once its
reset has been released. The other side drops its acknowledge and resumes, and the
side that was in reset resumes when it sees the acknowledge fall. When both resets are
asserted, both sides play both parts. Neither side ever sees the other's pointer change
while it is moving words.

Flush timing
~~~~~~~~~~~~

The flush runs in whole cycles of the two clocks, so the edge after which ``s_ready``
returns follows from the times of the reset pins and the clock edges alone. Each side
keeps three bits: request, flushed and acknowledge. Its reset sets request and clears the other two at once.
After the release of its reset pin a side acts from the third edge of its own clock,
because its reset synchronizer holds the logic until the second. Each side sees the
other side's request and acknowledge through two flops, so a bit that changes at an
edge of one clock is acted on at the third edge of the other clock after the change.
Where edges of the two clocks fall at the same time, each side takes the other's bits
as they were before that time. At every edge, with "seen" naming the other side's bit
as it leaves the two flops:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Bit
     - Rises
     - Falls
   * - request
     - at the reset
     - at the edge after the one where flushed rises
   * - flushed
     - while request is high, at an edge where the seen acknowledge is high (the
       side clears its pointer)
     - while request is low, at an edge where the seen acknowledge is low
   * - acknowledge
     - at an edge where the seen request is high (the side stops and clears its
       pointer)
     - at an edge where the seen request is low

A side also drops its acknowledge only once the other side's pointer reads zero
through its synchronizer. That pointer is cleared an edge before the other side's
request falls, so this never adds a cycle.

``s_ready`` is a register. It is low while the fabric side is held in reset and after
every ``clk_fab`` edge after which one of the fabric side's three bits is high. After the
first edge at which all three are low again it is high, because the FIFO is then empty,
and from then on it follows the FIFO's fill level.

A fabric reset alone, with the pixel side running, gives a fixed sequence. We call the
``clk_fab`` edges after the release of ``rst_fab_n`` f1, f2 and so on. The fabric side
acts from f3, sees at f4 the acknowledge that the pixel side raised during the reset,
raises flushed at f5 and drops request at f6. The pixel side drops its acknowledge at
the third ``clk_pix`` edge after f6, which we call p3, and ``s_ready`` is high after the
third ``clk_fab`` edge after p3. With ``clk_pix`` at 11.0 ns that edge is f10 or f11,
depending on the phase of the clocks, and it is f10 only where a ``clk_pix`` edge
falls less than 0.222 ns after f6. With ``clk_pix`` at 10.0 ns, where the pixel clock
is the faster, it is also f10 or f11, and f10 where a ``clk_pix`` edge falls less than
2.222 ns after f6. With ``clk_pix`` at 13.0 ns it is f11 or f12. For
example, with ``clk_fab`` rising at 1 + 11.111k ns, ``clk_pix`` rising at 5.5 + 11k ns
and the release at 510 ns, f6 is at 567.66 ns, p3 at 599.5 ns, and ``s_ready`` is high
after the edge at 623.22 ns, which is f11. With ``clk_pix`` rising at 6.5 + 13k ns
instead, p3 is at 604.5 ns and the edge is f12, at 634.33 ns.

A pixel reset alone drops ``s_ready`` at the third ``clk_fab`` edge after the assertion,
where the fabric side raises its acknowledge. The same rules give the edge after which
``s_ready`` returns when both resets are applied, and when one reset lands in the
middle of the flush that the other started.

In silicon a synchronizer can resolve one cycle late, so each release and each crossing
can take one edge more than the rules give. In simulation, where flops have no delay,
the edges are exact, and the testbench checks ``s_ready`` against these rules at every
``clk_fab`` edge.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write and read on one line buffer
     - Never. A buffer is written only while no output line reads it, and read only
       once its line is complete.
   * - Configuration packet while pixels of a frame are in flight
     - Held until the frame has sent its last beat (see Frames).
   * - Input FIFO full
     - ``s_ready`` low. It rises again one to four ``clk_fab`` cycles after a word is
       taken by the pixel side.
   * - Input FIFO empty
     - The parser waits.
   * - ``m_ready`` low
     - The beat waits. The output FIFO holds 16 beats, and no beat is started for
       which it has no room.
   * - A packet cut by a reset
     - See Resets.
   * - ``scan_mode`` high
     - No line buffer is selected, so scan shifting never writes a line. After a test
       both resets must be applied before the next frame.

Narrow derivative
-----------------

Level ``rsc_narrow`` of release 5.0 has line buffers of 256 words. Its ports, packets,
configuration, output pixels, throughput, latency and resets are those given above,
except for the source width and the frame headers that exceed it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rsc`` (release 4.0)
     - ``rsc_narrow``
   * - Source width W
     - 1 to 2,048
     - 1 to 1,024
   * - Line packet, header included
     - at most 513 words
     - at most 257 words
   * - Frame header with a width field (bits 10:0 of word 0) of 1,024 to 2,047
     - opens a frame as usual
     - malformed, see below

The width field keeps its 11 bits, and ``out_w`` is still 1 to 8,192, so output
columns past W - 1 repeat column W - 1 as the clamp in Output pixels gives. A header
whose width field is 1,024 or more is called wide below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Outcome
   * - Wide frame header while no frame is in progress
     - Malformed, whatever the configuration's validity. ``st_malformed`` is set when
       word 0 is taken, ``st_frame_dropped`` is not set, and the packet is dropped up
       to its ``s_last``. No frame opens.
   * - Line packets after a wide frame header
     - No frame is open, so each is malformed and dropped.
   * - Wide frame header while a frame is in progress
     - As for any frame header, the frame ends early if it is still open, and the
       header waits until the frame is no longer in progress. It is then malformed.
   * - Wide frame header while a dropped frame's line packets are discarded
     - The discard ends, as at any frame header, and the header is malformed. The line
       packets after it are then malformed, not discarded.
   * - Fabric reset that cuts a wide frame header after word 0
     - ``st_malformed`` stays set, because word 0 set it. No frame opens. For every
       other frame header the rule in Configuration holds, and a cut sets no status
       bit.
