Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only
the requirements and the plan. A second reading of the plan added four cases on resets,
configuration validity and frame sequencing. Each finding below was worked through
step by step and holds for the plan as it was then. The table gives the fix and the
test or run that covers it. Test names are runs of the top-level testbench
(``+test=NAME``) unless another bench is named.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A one-word prefetch starves the window below 2.5x: at 1x a 2,048-pixel line
       takes about 2,048 cycles against 1,032.
     - High
     - The stepper runs ahead of the window by the read latency and reads each
       row's next word just in time.
     - ``workload`` prints ``line_overhead_cycles`` at 1x, 1.5x, 2x and 4x; limit 8.
   * - A pixel reset alone breaks the stream's framing: ``s_ready`` falls
       mid-cycle and the parser takes a pixel word as a header.
     - High
     - Each reset reaches the other domain only through a synchronizer there. The
       fabric side keeps an in-packet bit and discards a cut packet up to its
       ``s_last``.
     - ``reset_pix``
   * - The SRAM supplies cannot be reached from a met1 and met4 grid.
     - High
     - Horizontal met5 straps on the chip grid's pitch and width, via4 onto the
       macros' stripes.
     - Sign-off checks macros, grid and ir on the first routed layout.
   * - A malformed line packet deadlocks the block: the frame never completes and
       the writer stalls with ``s_ready`` low.
     - High
     - A malformed line packet ends the frame early and is dropped up to its
       ``s_last``.
     - ``malformed`` (a line one word short and one word long in mid-frame, each
       followed by a complete frame)
   * - Read-to-output latency grows with scale when a word is read once and used
       over eight cycles.
     - Medium
     - Just-in-time reads. Latency counts from the read that brings a pixel's
       newest column and is the same at every scale.
     - Latency bench at 1x, 1.5x and 4x: both paths equal and at most 13 cycles.
   * - A configuration packet between frames still falls mid-frame at the output.
     - Medium
     - The parser holds every configuration packet until the frame in progress has
       sent its last beat.
     - ``config`` (two frames with a configuration change between them)
   * - Configuration writes are not atomic: a cut packet leaves a mix of old and
       new templates.
     - Medium
     - A cut packet clears the valid bits of the sections it overlaps, and frames
       are dropped until they are rewritten.
     - ``config_cut``
   * - A fabric reset clears the FIFO's pixel side under a running parser.
     - Medium
     - The flush handshake: the running side stops and clears its own half before
       the side in reset clears its pointer.
     - ``reset_fab``, ``reset_both``
   * - Ports constrained in one mode only: ``scan_out`` in ``func`` and the
       functional outputs in ``shift``.
     - Medium
     - Every port is constrained in both modes, and ``scan_out`` is gated by
       ``scan_mode``.
     - ``signoff run --early`` in both modes in CI.
   * - The horizontal filter stage holds the coefficient select and the whole
       multiply, about 12.3 ns at the slow corner.
     - Medium
     - Lane coefficients are selected from the stepper's next phase and registered
       before the filter.
     - Placed timing at the slow corner with the 8% stage margin.
   * - Port-1 pins sit on the macros' outer edge behind obstructions, and the model
       samples ``csb1`` only on a ``clk1`` edge.
     - Medium
     - A 20 um die margin carries tie wires to ``csb1``, ``clk1`` and ``addr1``.
     - Sign-off's routing opens and lvs checks on the first GDS.
   * - A fabric reset lets the running pixel side see the write pointer jump from
       10 to 0 and pop a stale word as a header, because the pointer and the reset
       indication cross through separate synchronizers.
     - High
     - The side in reset holds its pointer until the other side has stopped and
       acknowledged, and only then clears it.
     - ``reset_fab`` (reset with the FIFO empty and both pointers at 10)
   * - Any complete configuration packet revalidates a half-written
       configuration.
     - High
     - One valid bit per section. Only a complete packet that covers the whole
       section sets it.
     - ``config_cut`` (cut coefficient packet, then a one-threshold packet, then a
       frame that must be dropped)
   * - A configuration packet after a frame without output waits forever.
     - High
     - A frame that ends with no complete line, or is dropped, counts as finished
       at once.
     - ``config_cut`` and ``malformed``
   * - A frame header can arrive before the previous frame has finished, and no
       rule covers it.
     - High
     - A frame header inside an open frame ends it early, and every frame header
       waits until the previous frame has sent its last beat.
     - ``config`` (frames of different sizes back to back, and a frame one line
       short followed by a header)
   * - Just-in-time reads do not make latency constant: at 4x a word is read once and
       its later columns are used up to seven beats after the read, about 16 cycles
       to the output register. Found while building the core, after the plan's
       review.
     - Medium
     - Every step reads, in all five rows, the word that holds its newest column,
       and the word history moves only when that word is new. The cost is SRAM read
       power above 1x.
     - Latency bench at 1x, 1.5x and 4x (10 cycles, both paths).
   * - The two synchronizers of a pointer and of the reset indication can resolve a
       cycle apart, which RTL simulation never shows.
     - Medium
     - The side in reset holds its pointer until the other side acknowledges, so no
       ordering between the two synchronizers matters.
     - Reasoning in the specification, section Resets. ``reset_fab`` covers only the
       idle FIFO with pointers away from zero. Listed as a weakness.
   * - Odd output widths leave lane 1 of a line's last beat undefined.
     - Low
     - ``m_keep[1:0]``.
     - ``sizes``
   * - A configuration packet right after a frame header ends a frame with no
       complete line.
     - Low
     - Such a frame gives no output.
     - ``malformed``
   * - In capture with ``scan_mode`` high the macro drives unknowns into the chains.
     - Low
     - The read registers hold while ``scan_mode`` is high.
     - Scan shift simulation of the final netlist.
   * - The cell estimate at ``H_TAPS = 5`` is about 18% under 38,000.
     - Low
     - The planned size is corrected after the first synthesis, without padding or
       cutting function.
     - Synthesis run record.
