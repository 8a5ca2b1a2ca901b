Reset crossings at every clock phase
====================================

Two rows of the design review rested on arithmetic alone. The review of release 6.0's
plan gave the pixel request's return setting the ``s_ready`` edge in about 6% of phases at
10.0 ns, where a fabric reset lands on a pixel reset's flush, and the reset-phase bench
reached that case in none of its 48 cases at 10.0 ns. The rule that both clocks run 24
cycles after a release had no bench at all. This record covers the bench that sweeps the
resets over the phase of the two clocks and the times of the reset pins, and its runs at
``c8e7187`` (the bench of ``89c245f`` with its make rules).

The bench
---------

``tb/rsc_reset_sweep_tb.sv`` runs six groups of cases: ``rst_pix_n`` alone,
``rst_fab_n`` alone, both asserted together with either released last, and each reset
asserted during the flush that the other one started. A case begins at a ``clk_fab``
edge. The bench first moves ``clk_pix`` so that its next edge comes at the case's phase,
by stretching one low phase, and then moves the reset pins at the case's times, never
within 20 ps of an edge of either clock. Each reset is held at least the minimum length
of the interface, 8 cycles of the slower clock.

The flush timing rules of the interface's section Flush timing are a package of their
own (``tb/rsc_flush_model.sv``), shared with the reset-phase bench. Before any case runs,
the rules alone are stepped through 200 phases of ``clk_pix`` and 40 to 480 pin times a
phase in each group, about 180,000 samples a period. We call this the census. Each
sample falls into a window of the rules: what fell last on the fabric side before the
flush ended (its request, its own flush, its acknowledge of the pixel request, or
several at one edge), and for a reset alone the ``clk_fab`` edge after which ``s_ready``
returns. The DUT then runs the first sample of every window and every 40th sample, about
4,600 cases a period. The run fails where a window has no case on the DUT.

Every case checks the following.

- At every edge of either clock, the request, flushed and acknowledge registers of
  each side equal the rules.
- ``s_ready`` is low at the fabric reset's assertion. From the first ``clk_fab`` edge
  where the fabric side leaves its idle state, it equals the rules after every
  ``clk_fab`` edge.
- The stream is sent from the start of a configuration and frame segment and cut by
  the case at one of 270 word positions. Every word that the pixel side takes was given
  at the port, is taken once and in order, and follows a lost word only where it starts a
  packet.
- The outcome on the DUT equals the census's for the same case: the window, the
  ``s_ready`` edge and the edges of each clock from the last release to the end of the
  flush.
- The segment is then sent again whole, and every beat equals the reference model's,
  with the status that the case leaves (cleared by a pixel reset, with
  ``st_config_cut`` where a fabric reset cut a configuration packet that the parser held
  open).
- The greatest count of edges of each clock from the last release to the end of the
  flush is printed and held to the 24 cycles that the interface asks for.

``make reset-sweep`` runs the full census at 13.0, 11.0 and 10.0 ns and is part of
``make signoff``. ``make reset-sweep-short`` runs a census of 40 phases with every 400th
sample, about 100 cases a period, and is part of ``make ci``. Both run on release 4.0's
RTL and, with ``OUTLINE=rsc_narrow``, on the narrow RTL.

Results
-------

Both RTL variants gave the same counts and windows, and every case passed. Each full run
took about a minute. After the two reset benches' shared ports, clock, flush state and
frame checks moved into one include (``3c932fa``), the full sweep and the reset-phase
bench gave the same logs again.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 18 18

   * - ``clk_pix``
     - Census samples
     - Windows
     - Cases on the DUT
     - Most ``clk_pix`` edges
     - Most ``clk_fab`` edges
   * - 13.0 ns
     - 189,080
     - 14
     - 4,741
     - 14
     - 16
   * - 11.0 ns
     - 183,163
     - 12
     - 4,591
     - 15
     - 14
   * - 10.0 ns
     - 180,348
     - 12
     - 4,520
     - 16
     - 14

The windows of a fabric reset that lands on a pixel reset's flush, as shares of the
census samples of that group:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - What sets the ``s_ready`` edge
     - 13.0 ns
     - 11.0 ns
     - 10.0 ns
   * - The fabric side's own flush
     - 69.19%, 689 cases
     - 69.51%, 623 cases
     - 72.53%, 601 cases
   * - Both at one ``clk_fab`` edge
     - 26.32%, 271 cases
     - 30.49%, 266 cases
     - 27.47%, 233 cases
   * - The pixel request's return alone
     - 4.49%, 43 cases
     - none
     - none

A fabric reset alone returns ``s_ready`` after f10 in 22.07% of the census at 10.0 ns and
2.05% at 11.0 ns, against the interface's windows of 2.222 ns in 10.0 and 0.222 ns in 11.0
(22.2% and 2.0%). At 13.0 ns it returns after f11 or f12. The log of each run lists every
window with its share and cases (``build/benches/reset_sweep_full-10.0.log`` and so on).

``make signoff`` of ``78ec25d``, from the kept build folder with the full sweep among its
own checks, ended in SIGNOFF PASS for all four levels, 31 checks each with record 18 of
18, and make exit 0, in 80.5 minutes. The four final DEFs equal the recorded ones
(``f05f6fff``, ``64cf27ca``, ``52e2e839`` and ``74d4d4b5``).

Where the review's model is wrong
---------------------------------

At 10.0 ns no sample of the census, and so no phase or pin time that the DUT can reach,
has the pixel request's return alone set the ``s_ready`` edge when a fabric reset lands
on a pixel flush. The window exists only where ``clk_pix`` is the slower clock. After
the fabric release the fabric side raises its flushed and its acknowledge together at
f5, from the pixel side's acknowledge and request, and drops its request at f6. The
pixel request then returns at the fourth ``clk_pix`` edge after f5, and the pixel side
drops its acknowledge at the third ``clk_pix`` edge after f6. With ``clk_pix`` at 10.0 ns
at least one ``clk_pix`` edge falls between f5 and f6, 11.111 ns apart, so the pixel
request returns no later than the pixel acknowledge that ends the fabric side's own
flush. Where both come at one ``clk_pix`` edge, both fall at one ``clk_fab`` edge, which
is the 27.47% above. The review's 6% matches none of the three windows, and the design
review row now gives these figures. The
pixel request's return does set the edge at 10.0 ns in other groups: in every case of a
pixel reset alone, and in 68.62% of a pixel reset that lands on a fabric flush.

The 24 cycles
-------------

Over every group and period, the flush ended at most 16 edges of either clock after the
last release (``clk_pix`` at 10.0 ns, ``clk_fab`` at 13.0 ns). The rules count each
crossing with no late resolution, as simulation does. The review's case of one late
resolution on each crossing adds up to 4 edges, so the 24 cycles of the interface keep 4
to spare.

The bench failing once
----------------------

In a scratch copy of the RTL, not kept, the fabric request passed a third flop on its
way into the pixel domain. The full census at 10.0 ns and the short ones at 11.0 and 13.0
ns failed at once:

.. code-block:: text

   BENCH FAIL: pixel side request, flushed, acknowledge are 100, the flush timing rules give 101

That was at power-on, 135 ns into the run at 10.0 ns. With the register comparison off
(``+ports_only``), the seven cases of a pixel reset alone passed, because the pixel side
does not wait for the fabric request there. The first case of a fabric reset alone then
failed on the port:

.. code-block:: text

   BENCH FAIL: s_ready is 0 after a clk_fab edge where the flush timing rules give 1

That was at 66,066 ns with 10.0 ns, 65,610 ns with 11.0 ns and 77,744 ns with 13.0 ns.

Not checked here
----------------

- The beats of a frame that a fabric reset ended early, before the segment is sent again.
  The locked bench's ``reset_fab`` run holds those to the model.
- Netlists. The sweep runs on RTL only.
- A census share is a share of samples, which are spread evenly over phase but not over
  every pin time. Windows narrower than the census's step of 50 to 65 ps in phase would
  be missed by the census and the DUT alike.
- Late synchronizer resolution, which simulation cannot show.
