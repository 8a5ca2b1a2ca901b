Release 6.0, clock tree
=======================

The first routed layout of ``rsc_fast``, with the placement settings of run record
*Release 6.0, budget and first layout*, went through our own checks and sign-off
(``make OUTLINE=rsc_fast signoff-outline``). Timing, DRC and LVS passed, but the clock
failed three checks.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Limit
     - First routed layout
   * - Clock slew, our own, ss
     - 0.75 ns
     - 0.857 ns at ``buffers[4].sram.macro/clk0``
   * - Sign-off's electrical slew, ss
     - 0.75 ns
     - 0.8948 and 0.7607 ns at the ``clk0`` of ``buffers[4]`` and ``buffers[5]``
   * - Clock report, ``clk_pix`` at ss
     - skew 0.30 ns, latest 4.0 ns
     - skew 0.476 ns, from ``buffers[5]``'s ``clk0`` at 3.366 ns to a template register
       at 3.842 ns
   * - Sign-off's clock slew at the registers, tt
     - 150 ps
     - 313.33 ps at ``core.linebuf.read_registers[2]``, 32 of 7,500 pins

Cause
-----

The placer left the SRAM gates among their enable logic, 405 to 756 um from their
macros' ``clk0``, and each ``sdlclkp_4`` drove that wire alone. The 2-kbyte macro's
``clk0`` lies on its short west edge, 41.5 um from the corner that faces the band, so a
gate in front of that corner is about 60 um from the pin.

Each attempt below rebuilt the layout from placement (``make OUTLINE=rsc_fast route
clock-reports clock-slew``), and the last two also ran sign-off's clocks, electrical,
slack and corners checks.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Run
     - Overflow
     - ``clk_pix`` skew at ss
     - Macros at ss
     - Clock slew
   * - A. SRAM gates in front of the pins
     - 0
     - 0.349 ns
     - 3.328 to 3.479 ns, registers 3.412 to 3.677
     - 0.276 ns, passes
   * - B. As A, SRAM buffers raised only while a full level late
     - 1
     - 0.490 ns
     - 3.585 to 3.880 ns
     -
   * - C. As A, raised while three quarters of a level late
     - 0
     - 0.356 ns
     - 3.379 to 3.735 ns
     -
   * - D. As A, gates and buffers sized again on the global routes
     - 0
     - 0.265 ns
     - 3.509 to 3.554 ns on the routes
     - 0.385 ns; sign-off's 158.59 ps at tt on 14 pins
   * - E. As D, no gate drives its registers above 0.22 ns of slew (kept)
     - 1
     - 0.274 ns
     - within the registers' 3.409 to 3.683 ns
     - 0.384 ns; sign-off's clocks 16 of 16

With the gates in front of the pins, the wire from the tap to each gate is long, up to
765 um for the west column, and the placement estimate of those wires missed the
extracted arrivals by up to 0.2 ns. Raising the SRAM buffers by other shares of a level
(B and C) moves a macro by a whole level at a time and missed on both sides. On the
global routes the estimate came within 0.03 ns of extraction for every macro (3.391
against 3.412 ns, for example), so D sizes each SRAM's gate and buffer there, aiming at
the middle of the pixel registers' arrivals::

   SRAM clock trim: registers arrive 3.412 to 3.666 ns, aim 3.539 ns
   core.linebuf.buffers[1].sram.macro/clk0: 3.315 ns, 3.516 ns with sdlclkp_1 and clkbuf_8
   core.linebuf.buffers[5].sram.macro/clk0: 3.375 ns, 3.509 ns with sdlclkp_1 and clkbuf_4

D then failed sign-off's slew at the registers at tt. The gate of ``core.stepper``'s
14 ``write_limit`` registers drove them itself, as the tree step allows a gate of a
small bank that is late, and gave 0.166 ns at tt and 0.277 ns at ss. The limit of 150 ps
at tt is about 0.25 ns at ss, so in E a gate keeps its buffers where driving its
registers would pass 0.22 ns at ss. Three gates kept theirs (0.290, 0.282 and 0.223 ns).

E's global route ended with one overflowed edge, in the column at x 1,097 to 1,104 um
that held overflow in most runs of the budget record, where D had none. The change
between them is only in the clock tree. The edge stays listed in ``signoff/pending``.
Setup at ss in E's partial sign-off was 1.207 ns and hold at ff 0.095 ns.

Not checked here: whether the trim's sizes hold across seeds, and the clock report at
the fast corner for runs A to C.
