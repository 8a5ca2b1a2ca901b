Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only
the requirements and the plan. A second reading of the plan added four cases on resets,
configuration validity and frame sequencing. The last rows come from the first whole
sign-off: the mutants that the bench did not catch, the register comparison's exception,
the estimate after global routing, and the missing decap and spare cells. The rows after
them come from release 1.1's metal-only ECO, and one row compares how that ECO was
kept with the form that the requirements give for an ECO. The last rows come from
release 2.0 at 11.0 ns: the review of a proposed pipeline change (the rotation into
window rows moved ahead of the read registers), which a reader with only the
requirements, the grade and the changed plan worked through, the review of a second
proposal (the byte selects moved ahead of the read registers), what release 2.0's
first runs found, and what the bench at 11.0 ns missed. The compact outline's plan was
read the same way, by a reader with only the requirements and the plan, and the last
rows give that reading's findings, a finding on release 2.0's layout against the
specification's floorplan, and what the compact layout's first runs found. Release 3.1's
ECO plan was read by a reader who had no part in it, with the specification and the plan
only, and nine rows give that reading's findings. Release 4.0's power plan was read the
same way, and twelve rows give its findings. Release 5.0's plan, the narrow derivative,
was read the same way by a reader with the specification and the plan only, and
twelve rows give its findings. Release 6.0's plan, the 10.0 ns grade, was read by a
reader with the requirements, the specification, the interface, the limits, the
constraints and the plan only, and the last eleven rows give its findings. Each finding below was worked through step by step
and holds for the plan as it was then. The table gives the fix and the test or run that
covers it. Test names are runs of the top-level testbench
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
   * - Mutant: the fabric reset synchronizer releases one cycle early, and no test
       notices, because the specification gave no cycle count from the release of
       ``rst_fab_n`` to ``s_ready``.
     - Medium
     - *Ilhabela-RSC interface*, section Resets, gives the flush edge by edge:
       ``s_ready`` returns 11 or 12 ``clk_fab`` edges after a fabric reset alone.
     - Every run checks ``s_ready`` at every ``clk_fab`` edge against the bench's
       model of the handshake. The mutant is caught in ``config_cut``.
   * - Mutant: ``fab_acknowledge`` is never reset, and a reset that lands inside a
       flush goes unseen.
     - Medium
     - The same flush timing, with the outcome of a second reset at each step.
     - ``reset_both`` lands the second reset at each of 7 handshake steps, at 8
       clock phases, 126 cases. The mutant is caught there, in a narrow phase window
       that the default seed covers.
   * - Mutant: line buffer 4 stays selected while idle, which costs SRAM power and
       changes no port.
     - Low
     - *Ilhabela-RSC specification*, section Memories: a macro is selected only in a
       cycle that reads or writes it, with the reads and writes of each line.
     - The SRAM model counts its own selects, and every run matches them per macro
       and per line against the reference model. The mutant is caught in
       ``config_cut`` (a select with ``scan_mode`` high).
   * - Mutants: the reset values of ``cfg_grad_thr`` and
       ``templates[17].quadrant`` are lost, and ``parser.commit_pending`` is never
       reset.
     - Low
     - None. A configuration section is used only after a complete packet has
       rewritten all of it, and a stray line commit after a pixel reset only moves
       counters that the next frame start reloads, so no port can show them. The
       interface says that reset values never reach the ports.
     - Listed as survivors of the mutant check (28 of 30 and 19 of 20 caught, bars
       26 and 14). The bench cannot reach inside the design in netlist runs.
   * - The register comparison excepted the whole output unit and the stepper's beat
       pipeline by wildcard.
     - Low
     - The exception lists the twelve registers that the comparison reports as
       different, by name. Their netlist logic was traced and equals the RTL's (the
       beat pipeline is a plain shift register), and the same registers are reported
       on the synthesized netlist, so no synthesis step was found to cause it. The
       cause is not known.
     - Sign-off's rtl check with the narrowed list, and the equivalence check from
       reset on the placed netlist.
   * - The global-route estimate was corrected by per-layer factors that were fitted
       and judged on one layout. Judged again with the worse of two paths kept for
       each endpoint, 326 of the 500 worst endpoints lay outside 4% of the period.
     - Medium
     - The estimate prices taut wires along the global routes by the kit's
       extraction rules, with no factor. The correlation check keeps the worse path.
     - *Ilhabela-RSC correlation record*: the block and three layouts that had no
       part in the method, 0 of 500 outside and capacitance within 0.2% on each.
   * - The layout held plain fill only, so the rails had no decoupling capacitance
       beyond the cells' own.
     - Medium
     - Decap in every free gap of three sites or more before detailed routing, with
       its capacitance simulated from the kit's netlists.
     - The closing sign-off run: decap report, DRC, LVS, routing and IR.
   * - The layout had no spare cells, so a late fix would need new placement.
     - Low
     - 380 spare cells in 38 clusters over the logic band and round the output unit
       and the stepper, inputs tied, gates under dont_touch, flip-flops on the clock
       tree.
     - The closing sign-off run: LVS, equivalence, rtl, structure and the scan chain
       trace (spare flops off the chains).
   * - Release 1.1 must keep release 1.0's masks below metal, but the layout base is
       built from the RTL, which release 1.1 changes.
     - High
     - Release 1.0's four changed RTL files are kept in ``rtl/release_1_0``, and the
       base is synthesized and laid out from that list. The current RTL is
       synthesized only as the equivalence reference.
     - A build from an empty build folder gave release 1.0's GDS byte for byte
       (SHA-256 ``21025f86...43b7``), and sign-off's frozen check on the ECO layout.
   * - Synthesis decodes each lane's edge, hit and ink flags for the value and the tag
       together, so masking the edge flag at its register would change the tag of an
       unmatched pixel too.
     - High
     - The ECO masks the edge flag only at the pins where it reaches the value and
       not the tag, apart from buffers and the edge-and-hit term, which the mask
       leaves unchanged.
     - Sign-off's equiv and rtl checks on the ECO netlist, and the ``unmatched`` run.
   * - The first ECO missed one value-side use of lane 1's edge flag, a gate that
       feeds value bit 5 alone.
     - High
     - The trace lists every non-buffer cell with the edge flag on an input whose
       cone reaches value bits only, and the ECO moves all of them. The stage checks
       the signal and polarity on each pin before it moves it.
     - Sign-off's equiv check, which had reported 16 output FIFO registers of bit 13
       as different, passes on the ECO netlist.
   * - The first ECO took lane 1's hit flag from the net behind an x1 slew buffer that
       repair had inserted, and the added pin and 228 um of wire broke the slew limit
       (0.891 ns against 0.75 at ss) on 10 pins. Lane 1's masked flag, driven 193 um by
       a NOR2, then reached 0.769 ns.
     - Medium
     - The ECO takes a signal from a net with a driver of strength 1 only where the
       signal has no other net, and a gate whose loads lie over 100 um away drives
       them through its cluster's buffer.
     - Sign-off's electrical check in the release 1.1 run (worst slew 0.342 ns).
   * - The long net from the new register to the lanes crosses the lone overflowed
       gcell edge of the base's global route, at (1,442.1, 776) um on met3.
     - Low
     - The ECO's global route is run with the base's overflow markers dropped, and
       the stage stops if it leaves any marker. It left none, so the net passes that
       edge without overflow.
     - The ECO stage's own check, seen to fail with the base's markers kept (8 edges).
   * - The reset value of ``unmatched_interp`` cannot be seen at the ports, since a
       frame starts only after a complete thresholds packet has rewritten it.
     - Low
     - None. It is the same case as the other reset values in the thresholds register.
     - A mutant that resets the bit to 1, run by hand on the bench, survives. The
       mutant check drew no mutant in the new logic.
   * - Release 1.1 kept its ECO's RTL change in ``rtl/``, with release 1.0's four
       changed files in ``rtl/release_1_0``, and one sign-off configuration that a
       variable switched between release 1.0's layout and the ECO's. The requirements
       ask that the frozen design's RTL and scripts stay as they are, that the change
       be a patch in ``eco/`` applied to a copy, and that the ECO have a sign-off
       configuration of its own with a ``[frozen]`` table and its own targets.
     - Medium
     - The next ECO is made in that form, as *Ilhabela-RSC flow*, section Metal-only
       ECO, describes. Release 1.1 is not rebuilt in it, and its ECO stays as made in
       commit ``394a36c``.
     - None yet. No ECO has been made in the new form, so nothing has run it. The
       next ECO is its first test.
   * - Moving the rotation ahead of the read registers puts the wire from the farthest
       macro into the half cycle after its read data appear. Same data bits of the six
       macros lie 856 um apart per macro column and 853 um apart across the band, so
       some macro is at least 1,283 um from any place for a row register; with a 6:1
       mux of 0.4 to 0.7 ns and 0.4 to 0.6 ns of wire, the SRAM read class (1.985 ns
       at placement) falls to 0.69 to 1.19 ns against the margin of 0.88 ns.
     - High
     - The change was made only in a trial copy, and its placement was a condition of
       taking it. It was not taken: the trial ended global routing with 6 overflowed
       edges against 4.
     - Trial layout in *Global-route overflow in release 2.0* (1.315 ns after the
       tree's repair, 6 edges).
   * - With row registers the specification's "read registers beside each macro" has
       no meaning, and a placement rule that finds the read registers by name would
       match nothing.
     - Medium
     - Not needed, since the change was not taken.
     - The landing checks fail on a constraint that matches nothing.
   * - With row registers the rotation sits between the macros, unselected in scan
       mode, and registers that hold in scan mode, so no scan pattern could test it.
     - Low
     - Not needed, since the change was not taken. Today the rotation sits between
       two scan flip-flops.
     - None.
   * - The specification does not say whether the rotation select can change in a
       cycle without a read, while the window takes its history every cycle. Worked
       cases at 1x, 1.5x, 2x and 4x, stalls, line and frame gaps and resets show that a
       line's first three steps lie in word 0 with no use of the history, so no output
       depends on it.
     - Low
     - None in the RTL, which keeps the rotation in cycle 1. The two rules the cases
       rest on (the select is constant for a whole output line, and the older column
       comes from the history only from a line's first new word on) follow from the
       specification's stepper and were not written into it as rules.
     - ``workload``, ``stalls`` and ``sizes``, at 13.0 ns and at 11.0 ns.
   * - Moving the byte selects ahead of the read registers puts a 4:1 mux between each
       macro output and its register. At ss a ``mux4_1`` on a falling ``dout0`` costs
       1.07 ns (1.12 ns with OCV), so the SRAM read class falls from 1.985 to about
       0.86 ns, under the placement margin of 0.88 ns. The four pins of one mux span
       301 um of the macro's edge, near the pin's capacitance limit.
     - High
     - The change was tried only in a trial copy and not taken, since its global route
       still overflowed 4 edges. The review's alternative, the byte select just after
       a full read register, was not tried.
     - Trial layout in *Global-route overflow in release 2.0* (attempt 4).
   * - With the byte selects ahead of registers that hold in scan mode, the 96 muxes
       and their select branches could not be observed by scan.
     - Low
     - Not needed, since the change was not taken.
     - None.
   * - Release 2.0's floorplan derived its outline from the netlist's area and came out
       1.38 um wider than release 1.1's, and the data-flow pin placement then moved 99
       pin shapes, so the block would not drop in.
     - High
     - The floorplan keeps release 1.1's outline and every signal port takes release
       1.1's position from its pin table.
     - ``make pins-check``, which compares the hand-off LEF with release 1.1's pin
       table and was seen to fail on a pin moved by 0.6 um.
   * - The spare clusters spread evenly over the whole band, whose ends hold no logic,
       stood 365 to 730 um from any register. The tree reached their flip-flops early
       by long branches, and they set the clock skew (0.348 ns in release 1.1, 0.276 ns
       without them).
     - Medium
     - The cluster grid spans the logic (the 2nd to 98th percentile of the registers'
       x).
     - The clock reports of the release 2.0 run (skew at ss with the spares
       included, the earliest sink a register).
   * - The register comparison paired the stepper's beat pipeline backwards, since the
       sign-off command's RTL reader numbers the stages of a reset unpacked array from
       the top, and twelve registers stood under ``[[retimed]]`` with no cause.
     - Medium
     - The two reset pipelines are packed vectors, and the ``[[retimed]]`` entry is
       gone.
     - Sign-off's rtl check pairs all 7,416 registers.
   * - The top-level bench drove ``clk_pix`` at 13.0 ns only, so neither the rate and
       crossings at the new clock ratio nor sign-off's power and IR checks at 11.0 ns
       could run on it.
     - Medium
     - The bench at 11.0 ns is generated from it (``tests/ratio_bench.py``) and
       committed as ``tb/rsc_ratio_tb.sv``. Sign-off runs it, and its power and IR checks
       pass at 11.0 ns. The 13.0 ns bench keeps running among our own checks.
     - Sign-off's bench, power and ir checks; ``make ratio-bench-check``, which fails
       when the committed bench differs from the generator's output;
       ``make bench-sim``.
   * - At the 11.0 ns ratio the bench misses ``fab_acknowledge`` left unreset, which
       the 13.0 ns bench kills in one ``reset_both`` case. A fabric reset that lands
       while the pixel side waits for the acknowledge lets the pixel side take the
       stale one. Only with ``clk_pix`` slower than ``clk_fab`` does that move the
       ``s_ready`` edge, so no run at 11.0 ns can show it.
     - Low
     - None in the RTL. The top-level bench stays locked. To close it there, the
       flush-step cases of ``reset_both`` would run at a fixed ``clk_pix`` of 13.0 ns,
       and the derivation would keep that period and fail without it (run record
       *The fabric acknowledge left unreset, at 11.0 ns*). Until then the survivor
       stays in sign-off's mutant notes.
     - ``make reset-phase``: 48 fabric resets on a pixel reset's flush at 13.0 and
       11.0 ns, which fails on the mutant at 13.0 ns.
   * - The compact outline's plan kept release 1.1's pin spacing without giving it, so
       the pins' fit on the shorter edges could not be checked on paper. Above a pitch
       of 18.57 um, the 37 pins from the mid-height window up would pass the die's top
       edge.
     - Low
     - The specification gives each edge's pin span on the compact die (west 576.83
       to 868.17 um, east 658.43 to 790.65 um), inside the band.
     - ``make OUTLINE=rsc_compact pins-check``: the compact pin table, and release
       1.1's layers, sides, order and spacing; the floorplan check's pin sides.
   * - The floorplan check held the starting utilization to 46%, and the compact plan
       did not say how its 64.93% is judged or what replaces the 46% target.
     - Low
     - The specification states that the slot's die area limit replaces the 46%, and
       that the check holds the compact layout within 1 point of 65%.
     - The floorplan check on the compact outline (64.93%, target 65); sign-off's goal
       on the die area (3.453 mm2, at most 3.50).
   * - The compact plan called its band's density about twice the 46% outline's. Over
       the placeable rows the cells take 30.1% against 16.9%, and the band areas
       differ by 1.77 times.
     - Low
     - The specification gives 30% against 17%.
     - Run record *Compact outline, judged at placement and global route*.
   * - The specification puts the output unit at the east pins, but in release 2.0 the
       registers behind the ``m_*`` outputs stand 649 to 683 um from the east edge and
       those after the ``s_*`` inputs up to 569 um from the west edge, so both
       interfaces are reached over long wires.
     - Low
     - On the compact outline the port registers are held in 200 um strips at their
       edges, with a reach of 250 um that the flow checks. Release 2.0's layout stays
       as released, and its distances are reported.
     - ``make port-registers`` (placed and final), which fails beyond 250 um on the
       compact outline and was seen to fail with the reach set to 150 um; the port
       paths' worst slacks in *Ilhabela-RSC release 3.0*.
   * - The compact layout's first global route overflowed 23 gcell edges, against 4 on
       the 46% outline, on long east-west nets in its shorter band.
     - Medium
     - A placement route target of 0.9 and the port registers held at their edges
       took it to 3 (1 to 5 over five placement seeds). Detailed routing clears them.
     - Run record *Compact outline, judged at placement and global route*; the
       global-route stage's count, listed in ``signoff/pending``.
   * - Release 3.1's sign-off level named a copy of ``design.json`` that still listed the
       frozen RTL, bench, cases and model, with only the RTL patch in ``eco/``. The
       sign-off bench built on the patched RTL with the frozen cases fails
       ``unmatched`` (expected tag 1, seen tag 0), so gatesim fails a correct ECO, and
       ``rtl`` compares with the frozen output unit.
     - High
     - Patches for the model, case generator and cases, benches and the copy's
       ``design.json``, which names the copy's files. The copy's cases with the bit
       clear are compared with release 3.0's.
     - ``make eco-src``; sign-off's design, bench, coverage, mutants, rtl and gatesim
       on ``rsc_compact_eco``; ``make eco-cases-check`` (34 cases equal, seen to fail on
       a changed case).
   * - The interface's output choice table still gave tag 1 for an unmatched edge pixel
       with the bit set, so a bench written from it rejects release 3.1.
     - Medium
     - The table gives the tag of each case for both releases.
     - *Ilhabela-RSC interface*, section Output choice.
   * - li1 is not in ``[frozen]``'s layers and ``base_layers`` compares cells, so an
       li1 jog or a landing pad past a pin would change a mask below metal unseen.
     - Medium
     - Our own check compares release 3.0's GDS with the ECO's: every cell definition,
       every instance of a cell with base layers and every top-cell shape outside li1
       to met4 must be equal. li1 changes only inside the router's via cells.
     - ``make OUTLINE=rsc_compact_eco eco-base-layers``, seen to fail on a moved cell
       and a poly shape.
   * - ``[frozen]``'s start is whatever make rebuilt, so a base that moved in a rebuild
       would pass against itself.
     - Medium
     - The ECO stage starts only if the base DEF's SHA-256 is release 3.0's
       (``5c7badde``).
     - The ECO stage's make rule; sign-off's frozen check.
   * - The spare-cell bound of 4 to 6 had no check, and lane 0's tag gate lies over
       100 um from every free NOR2, so 4 cannot happen.
     - Low
     - The stage fails on a spare that is not a NOR2 or buffer, or on a count outside
       4 to 6. The plan gives the distance as along x plus along y between cell origins.
     - The ECO stage's log (5 spares: two NOR2 of cluster 16 with its buffer, two
       NOR2 of cluster 08).
   * - Both lanes take the inverted ``unmatched_interp`` from one net, so the plan's
       own maximum of rerouted nets is 15 and not 16.
     - Low
     - The bound stays 16 as the sum of the per-lane counts. Sign-off's figure was
       compared with the stage's list.
     - Sign-off's ``nets_rerouted`` (14), equal to ``eco_nets.tsv``.
   * - Supply wiring on met1 to met4 is not frozen, so a changed rail or strap would
       pass ``[frozen]``.
     - Low
     - The base-layer check also compares the DEFs' supply wiring.
     - ``make OUTLINE=rsc_compact_eco eco-base-layers``, seen to fail on an added
       supply net.
   * - The flow document's general ECO section named other folders, files and a scan
       step than release 3.1's plan.
     - Low
     - The section describes the form that release 3.1 uses.
     - *Ilhabela-RSC flow*, section Metal-only ECO.
   * - The byte-for-byte comparison leaves out the bit-clear groups of the
       ``unmatched`` case, which share a changed file.
     - Low
     - The case generator asserts that every bit-clear group of ``unmatched`` equals
       the same group of ``unmatched_clear``, which is compared byte for byte.
     - The copy's case generator; ``make eco-cases-check``.
   * - The plan's own figures leave the compact outline at about 92.5 mW against its
       limit of 92.0: the tree saving counted only on the 46% outline, and 44 new gates
       draw about 0.11 mW.
     - High
     - Totals recomputed. Gates on held registers (about 1.4 mW) were added. A
       placement that priced the registers' clock pins was tried and dropped for its
       placed slack. The first layout with the first three measures gave 91.95 mW, the
       release 90.46 mW.
     - Sign-off's ``power`` on ``rsc_lp_compact``.
   * - The 46% outline's limit of 93.5 mW is not a cut of 10%, which is 93.41 mW.
     - Medium
     - Release 4.0 holds itself to 93.41 mW, and the README compares with both.
     - Sign-off's ``power`` on ``rsc_lp``.
   * - The 46% outline's 11.47 mW of clock buffers named no run, and sign-off's clock
       figure there is 10.77 mW, so the claimed tree saving had no ground.
     - Medium
     - The specification gives both figures with their grouping and run.
     - *Ilhabela-RSC specification*, section Power, from the power breakdown of the
       release 2.0 and 3.1 sign-off tables.
   * - The SRAM gate's saving depends on the workload's idle cycles. Streaming
       full-width lines it saves 1.3 to 2.4 mW a scale, and the per-scale runs had no
       threshold, so they could not fail.
     - Medium
     - Release 4.0 must draw less than release 3.1 at every scale alone, and the
       specification says why the saving is smaller there.
     - Power estimate at 1x, 1.5x, 2x and 4x against release 3.1's layouts.
   * - An SRAM gate or read-register gate whose enable is tied to 1 changes no select
       and no output, so the top-level testbench cannot catch it, and the saving is lost.
     - Medium
     - The gating testbench counts each macro's clock edges against its selects and
       each gated bank's clock edges against its loads.
     - Gating testbench.
   * - The reserve broke two rules: gates inferred by synthesis do not stand behind the
       clock gate wrapper, and spare flip-flops off the clock leave a metal-only ECO
       without one.
     - Medium
     - Both are dropped. Every gate is a wrapper instance, and the spares stay clocked.
     - Own check that every gate's test enable is on ``scan_en``.
   * - No skew or insertion limit was given, and the clock report could not fail.
       Each SRAM gate delays its macro's clock edge.
     - Low
     - The clock report fails above a skew of 0.30 ns or a latest arrival of 4.4 ns at
       the slow corner, SRAM pins and gated branches included.
     - ``make clock-reports``.
   * - "A gated edge and a deselected one leave a macro alike" is not exact: a held
       macro keeps its last select and read word, and its clock rests low.
     - Low
     - Reworded, with the reason it is harmless.
     - Gating testbench: read, held cycles, write, read back.
   * - "Opened in the cycle after its read" is one cycle late against the pipeline
       table.
     - Low
     - Reworded: the read register's gate is opened by the registered read flag in the
       cycle in which its word arrives, the load condition of release 3.1.
     - Top-level testbench and latency bench.
   * - Judging at placement cannot see the leaf-buffer savings or the tree.
     - Low
     - Measures are judged at global routing.
     - Power estimate at global routing.
   * - An SRAM gate cannot sit in a macro channel, whose soft blockages keep logic out.
     - Low
     - The tree step places each SRAM gate beside its macro's clock pin.
     - Floorplan check and clock slew report.
   * - The configuration flip-flops were counted as 3,119, 2,974 and 3,115 in different
       sections.
     - Low
     - One figure, synthesis's 3,119, is given.
     - Synthesis report of units.
   * - Sizing every word address, word count and column count from ``LINE_WORDS``
       breaks counts that do not follow the depth: a 384-word configuration packet is
       taken as cut, the newest column 1,025 of a 1,024-pixel line at 1x wraps to 1,
       and a line's 256 pixel words read as 0.
     - High
     - The Variant section lists the widths that follow the depth (the word address
       and the parser's word index in 8 bits, W - 1 and the clamp column in 10 bits, W
       in 11 bits) and those that do not (the header's width field and its check, the
       9-bit configuration count, the stepper's 15-bit signed column counters, beat
       counts, H and line numbers). The parser compares its word index with
       ``(W - 1) >> 2``, so 8 bits hold every index of a 256-word line.
     - ``+test=sizes`` on ``rsc_narrow``: 1,024-pixel lines at 1x put the newest
       column past W - 1, and W = 1,024 with ``out_w`` = 8,192 at 1x and 4x puts it
       far past (a stepper with 13-bit column counters fails it). ``+test=config`` on
       ``rsc_narrow``: a 384-word packet writes the whole map (a parser with an 8-bit
       count fails it). The common ``config`` case is locked, so release 4.0's levels
       do not run the 384-word packet.
   * - The interface, the reference for verification, gives W up to 2,048 for every
       level, so a testbench written from it expects 2,048-pixel lines from
       ``rsc_narrow``, which drops them as malformed.
     - Medium
     - The interface has a section for ``rsc_narrow``: W 1 to 1,024, the wide header's
       outcome, line packets of at most 257 words, all else unchanged. Its W range is
       marked as release 4.0's, and the specification excepts the source width.
     - ``+test=sizes`` on ``rsc_narrow``: headers of 1,025 and 2,048 pixels with their
       lines, each followed by a frame, and ``st_malformed`` from the first of them
       on.
   * - The order of the width check and the invalid-configuration drop is not defined:
       a wide header with no valid configuration sets either ``st_malformed`` or
       ``st_frame_dropped``, and a wide header in a dropped frame's discard either
       ends it or is discarded.
     - Medium
     - The width is checked on word 0 and the configuration on word 1, so a wide header
       is malformed whatever the configuration and sets only ``st_malformed``. Like
       any frame header it ends a frame in progress, waits until that frame is no
       longer in progress, and ends a dropped frame's discard. A fabric reset after
       word 0 leaves ``st_malformed`` set. Both documents state this.
     - On ``rsc_narrow``: ``+test=malformed`` sends a wide header before any
       configuration and inside an open frame, ``+test=config_cut`` one in a dropped
       frame's discard, and ``+test=sizes`` one after a cut template packet. A parser
       that checks validity before width fails the first and the last. Not covered: a
       fabric reset that cuts a wide header.
   * - No planned case exercises the width rule or the depth's edges, so a narrow RTL
       without the width check, or one that stores the 11-bit field in 10 bits,
       passes every planned run.
     - Medium
     - The narrow ``sizes`` case carries the width case: frames of W = 1,023 and
       1,024, frames of W = 1,025 and 2,048 that are malformed with their lines, each
       followed by a 1,024-pixel frame, and W = 1,024 with ``out_w`` = 8,192 at 4x.
     - ``+test=sizes``, ``+test=malformed``, ``+test=config_cut`` and
       ``+test=config`` on ``rsc_narrow``, with W = 1,021, a header field of 1,027
       followed by 2-word lines, the 384-word packet and W = 1,024 with ``out_w`` =
       8,192 at 1x. An RTL without the width check, or with the field kept in 10 bits,
       fails ``malformed`` and ``config_cut`` on their status checks and ``sizes`` on
       its selects. No mutant tried was caught by W = 1,021 alone.
   * - The planned die of about 2,370 by 1,490 um leaves out the 20 um north margin and
       holds a core 1.4% short of the need.
     - Low
     - The specification gives the outline from the floorplan stage of the narrow
       outline's first layout: die 2,386.24 by 1,469.76 um (1.624:1, 3.507 mm2), core
       2,346.00 by 1,425.28 um at 46.64%.
     - Floorplan check (``make OUTLINE=rsc_narrow flow-check``) and sign-off's die
       area window on ``rsc_narrow``.
   * - Release 2.0's bottom margin of 32.64 um puts the 397.5 um macro's top edge
       2.34 um above a routing-cell edge, and the least legal margin with a width taken
       from the area misses the aspect bound at 524 rows.
     - Medium
     - The stage steps the margin to the first that meets the rule, 24.48 um (9 rows),
       takes 524 rows, 8 fewer than the ideal, and takes the width halfway between the
       area's and the aspect's, so the die is 1.5% off 1.6:1 at 46.64%. The
       specification gives these figures and the macro edges.
     - Floorplan check (``make OUTLINE=rsc_narrow flow-check``): aspect, utilization
       and macro top edges.
   * - The routing-cell rule places the north row's pin edge, its bottom, by the macro's
       height only, at a position where pins were never routed.
     - Medium
     - The specification gives the north row's bottom edge at 1,052.26 um, 3.46 um
       above a routing-cell edge against 5.10 and 5.12 um on earlier outlines, as a new
       position that the detailed route judges.
     - The detailed route's router violations and sign-off's drc on ``rsc_narrow``.
   * - The met5 straps change phase against the die origin: the first ``vssd1`` strap
       moves from 19.04 um to 10.88 um mod 27.2, so a die placed by release 4.0's rule
       misses the chip grid.
     - Medium
     - The specification states the phase (first ``vssd1`` strap at die y 38.08 um),
       and the integration notes give the narrow die's strap positions.
     - None. No block check compares the straps with the chip grid, whose phase is
       set at integration.
   * - The 1-kbyte macro's pin plan is not the 2-kbyte's: ``clk0`` is on met4 on the
       long edge, seven address pins lie on the short edge, and the macro has 57
       input pins.
     - Low
     - The specification gives both macros' pins in a table and says that the clock
       step finds ``clk0`` by name and the LEF copy reads the pins from the macro's
       own view.
     - Clock reports on ``rsc_narrow`` (``make OUTLINE=rsc_narrow clock-reports``),
       with SRAM pins in the skew and arrival limits. The pin figures themselves are
       read from the kit's LEF and no check holds them.
   * - The page rate makes each strip one frame of 13,200 lines, which the header
       cannot express, and rounds 79.77 pages per minute to 79.7.
     - Low
     - The specification counts frames of at most 4,096 lines, so 40 frame gaps of
       about 800 cycles add 0.05%. It gives 79.8 pages per minute for the lines alone
       and 79.7 with the gaps, and the 23% to spare holds.
     - ``make OUTLINE=rsc_narrow bench-ratio`` for the line overhead and frame gap.
       The page figure is arithmetic on those and is not run.
   * - The power-grid text says the narrow macros draw less, but the drop analysis
       charges each macro 8 mW whatever its size.
     - Low
     - Reworded: the load per macro is the same, and each strap and via4 over a macro
       carries about 7% more current, with 14 or 15 straps of each net against 15 or
       16.
     - Sign-off's ir on ``rsc_narrow``.
   * - The flow document's How to run, Outlines and Spare cells sections, which the
       plan points to, do not hold the narrow level.
     - Low
     - The fix is in *Ilhabela-RSC flow*, sections How to run, Outlines and Spare cells.
     - The narrow level's make targets (``make OUTLINE=rsc_narrow``).
   * - The power limit scales all of release 4.0's 92.15 mW by the clock to 101.4 mW, but 48 mW
       of it is the fixed allowance for the SRAMs. Equal energy per output pixel is
       (92.15 - 48) x 1.1 + 48 = 96.6 mW, so the limit of 101.0 mW allows about 9% more
       energy per pixel in the logic.
     - Medium
     - The specification's limit stands. The specification states the parity figure, and
       the release notes give the energy per output pixel against release 4.0's.
     - Sign-off's power on ``rsc_fast`` and the energy per output pixel in the release
       notes.
   * - Our own checks are keyed to 11.0 ns: ``bench-ratio`` generates and checks the 11.0 ns
       bench, the clock report's latest arrival is 4.4 ns, the correlation limit is
       written as 0.44 ns and the reset-phase bench runs at 13.0 and 11.0 ns only.
     - Medium
     - ``make bench-ratio`` runs each grade's committed bench and checks it at its own
       period; the clock report takes 4.0 ns from the outline's settings; the stage
       margins and correlation are shares of each clock's period; ``reset-phase`` adds
       10.0 ns.
     - ``make bench-ratio`` (4 cycles a line at every scale at 10.0 ns), ``make
       reset-phase`` and the clock report on ``rsc_fast``. The review's model of the
       flush also gave the pixel request's return setting the ``s_ready`` edge in about
       6% of phases at 10.0 ns, where a fabric reset lands on a pixel flush. That model
       was wrong. ``make reset-sweep`` found no such phase at 10.0 ns in 33,310 census
       samples of the case, only the fabric side's own flush last (72.53%) or both at one
       edge (27.47%), and 4.49% at 13.0 ns, where ``clk_pix`` is the slower clock (run
       record *Reset crossings at every clock phase*).
   * - The interface gives ``clk_pix`` up to 90.9 MHz, and a window of 0.222 ns after f6 for
       ``s_ready`` to return at f10, which is 2.222 ns at 10.0 ns (f10 in about 21% of
       phases).
     - Medium
     - The interface gives 100 MHz for release 6.0 and both windows.
     - ``make reset-phase`` at 10.0 ns, which saw ``s_ready`` high after f10 and after f11
       in its 48 cases, and ``make reset-sweep``, whose census gave f10 in 22.07% of a
       fabric reset alone at 10.0 ns and 2.05% at 11.0 ns.
   * - The plan does not say that ``make signoff`` and ``make ci`` take the new level, so a
       clean run would give no verdict for release 6.0.
     - Medium
     - ``make signoff`` builds and signs off the four levels side by side, and ``make ci``
       places ``rsc_fast`` and runs its 10.0 ns bench through sign-off's function
       checks.
     - The sign-off log ``build/signoff/rsc_fast.log`` and the CI log.
   * - Synthesis aims at 85% of the period, but the port budgets do not shrink with it, so
       a path from ``m_ready`` gets a smaller share; it was the one class that lost slack
       (0.964 to 0.667 ns at placement).
     - Low
     - The specification says so. The setup repair at placement takes the class back (1.300
       ns after placement on the kept layout).
     - The placed path classes (``make OUTLINE=rsc_fast place``).
   * - Both clocks must run 16 cycles after a release, but with the clocks phased so that the
       flush's last bit falls at the 16th ``clk_pix`` edge at 10.0 ns, one late
       synchronizer resolution on each crossing needs up to 20.
     - Low
     - The specification, interface and integration notes ask for 24 cycles of the slower
       clock.
     - ``make reset-sweep`` counts the edges of each clock from the last release to the
       flush's end in every case and holds them to 24. The most were 16, of ``clk_pix`` at
       10.0 ns and of ``clk_fab`` at 13.0 ns (run record *Reset crossings at every clock
       phase*).
   * - The budget's final row drops by 1.131 ns for a period 1.0 ns shorter, since its 11.0 ns
       figure was sign-off's (1.877 ns) and its 10.0 ns figure the stage-margin script's.
     - Low
     - The row gives the stage-margin script's figures at both periods, 1.716 and 0.746 ns,
       a drop of 0.970 ns as on the other rows.
     - The stage-margin script on release 4.0's layout with both constraint sets (run record
       *Release 6.0, budget and first layout*).
   * - The page rate rounds 25.5% to 25.6% and counts frame gaps of about 800 cycles, where a
       frame of 2,048 pixels needs its header and three line packets, about 1,712
       cycles.
     - Low
     - The specification counts 1,712 cycles a gap, 0.34 ms a page, and gives 88.39 pages per
       minute and 24.5% to spare.
     - ``make bench-ratio`` for the line overhead and frame gap; the page figure is
       arithmetic on them and is not run.
   * - Figures stated for 11.0 ns are wrong at 10.0 ns (read data about 4 ns after the falling
       edge, 90.9 Mword/s), and the plan said that ``clk_pix`` becomes the faster clock,
       which it already was at 11.0 ns.
     - Low
     - The specification gives both grades' figures and says that the ratio of the clocks
       grows from 1.010 to 1.111.
     - None; text only.
   * - The interface puts ``m_valid`` low from the first ``clk_pix`` edge of a reset, but
       the constraints let the assertion take one period of the faster clock to reach
       the register, so a beat can be taken at that edge.
     - Low
     - The interface says the first edge that the reset reaches, at most one period of the
       faster clock after the assertion. This held for every earlier grade as well.
     - Sign-off's timing of the reset assertion against its bound (10.0 ns).
   * - In level ``rsc_fast``'s hand-off, ``rsc_fast.spef`` holds the ff corner's parasitics,
       which an integrator can take for the level's own.
     - Low
     - None in the names, which every level shares and whose manifests are recorded. The
       integration notes say that the SPEF files are named by corner.
     - None.
