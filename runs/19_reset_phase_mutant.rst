The fabric acknowledge left unreset, at 11.0 ns
==============================================

With the bench at 11.0 ns, sign-off's mutant check (``make function``, commit
``7d5f180``) passed with 27 of 30 and 19 of 20 killed. One survivor is new:

.. code-block:: text

   note: survivor 10 (all): rtl/rsc_input.sv:98: input_fifo.fab_acknowledge is never reset

The 13.0 ns bench kills it. The mutant was made by hand in a scratch copy of
``rtl/rsc_input.sv``: the asynchronous reset of ``fab_acknowledge`` was removed, so the
flop keeps loading at every ``clk_fab`` edge. Both benches then ran from registers at
zero, as in sign-off's runs.

13.0 ns
-------

Run ``reset_both`` fails in one case only. In that case the pixel reset comes first and
the fabric reset lands at flush step 3, where the pixel side waits for the acknowledge.
It is the late placement, four ``clk_fab`` periods longer than the minimum.

- The fabric reset asserts 0.3 ns before the ``clk_pix`` edge where the pixel side
  first samples the acknowledge. The next ``clk_fab`` edge is 6.5 ns later.
- In the RTL the acknowledge falls with the reset.
- In the mutant it stays high until that edge, so the pixel side takes the stale
  acknowledge. It finishes its flush and drops its request while the fabric side is
  still in reset.
- After the fabric release, the RTL answers the pixel request that is still pending.
  That request's return falls at f12, so ``s_ready`` rises after f12.
- In the mutant there is no pending request to answer. ``s_ready`` rises after f11,
  the end of the fabric side's own flush.

.. code-block:: text

   BENCH FAIL: s_ready is high while the fabric side is in reset or in a flush (11 clk_fab edges after the last release)

11.0 ns
-------

``reset_pix``, ``reset_fab`` and ``reset_both`` all pass on the mutant. The
``reset_both`` log is byte-identical to the RTL's. The pixel side still takes the stale
acknowledge, but the ``s_ready`` edge does not move.

The pixel request's return takes 4 ``clk_pix`` edges after f5, then 3 ``clk_fab``
edges. The fabric side's own return takes f6, then 3 ``clk_pix`` edges, then 3
``clk_fab`` edges. The pixel return can come later only if the first ``clk_pix`` edge
after f5 comes more than 11.111 ns after it:

- at 13.0 ns this is a window of 1.889 ns in each 13.0 ns;
- at 11.0 ns it cannot happen (4 x 11.0 = 44.0 ns against 11.111 + 3 x 11.0 = 44.111 ns).

The earlier flush then shows only while the FIFO is empty, where no port sees it. A
scratch sweep of 900 fabric-reset placements after a pixel release was run and not
kept. At 11.0 ns the mutant flushed early in 651 of them against the RTL's 498, with no
``s_ready`` edge different. At 13.0 ns, 44 edges differed.

So no run at the 11.0 ns ratio can catch this mutant. This rests on the analysis above
and on that sweep; it is not a proof. The locked bench's phase sweep is not at fault:
its stride moves the release by 1.887 ns a step, but the phase it needs does not exist
at 11.0 ns.

The bench of our own
--------------------

The specification lets ``clk_pix`` run at any period from 11.0 ns, and the grade serves
the 13.0 ns engines as well. So the catching run is at 13.0 ns.

- ``tb/rsc_reset_phase_tb.sv`` models the flush timing rules of the interface's
  Resets section and holds ``s_ready`` to them after every ``clk_fab`` edge.
- Each case is a minimum-length pixel reset, then a fabric reset just after a
  ``clk_fab`` edge, while the pixel side waits for an acknowledge it has not sampled yet.
  There are 48 cases: six rounds of fabric resets from the minimum to 7 periods longer.
- At 13.0 ns the run fails unless it reaches the phase where the pixel request's return
  sets the ``s_ready`` edge.
- ``make reset-phase`` runs it at 13.0 and at 11.0 ns from zero. ``make signoff`` and
  ``make ci`` include it.

.. code-block:: text

   clk_pix 13.000 ns, clk_fab 11.111 ns, resets of 104.000 ns
   48 cases, 41 with no clk_fab edge between the fabric reset and the first pixel sample, s_ready high after f11 to f12
   10 cases where the pixel request's return, not the fabric side's own flush, sets the s_ready edge, 7 of them with no clk_fab edge before the first pixel sample
   BENCH PASS
   clk_pix 11.000 ns, clk_fab 11.111 ns, resets of 88.888 ns
   48 cases, 48 with no clk_fab edge between the fabric reset and the first pixel sample, s_ready high after f10 to f11
   0 cases where the pixel request's return, not the fabric side's own flush, sets the s_ready edge, 0 of them with no clk_fab edge before the first pixel sample
   BENCH PASS

With the mutant (``make reset-phase`` with ``RTL`` set to the scratch copy):

.. code-block:: text

   BENCH FAIL: s_ready is 1 after clk_fab edge 11 from the fabric release, the flush timing rules give 0
   make: *** [tools/tools.mk:128: reset-phase] Error 1

The 11.0 ns run was seen to fail on a second hand-made fault, ``s_ready`` not waiting
for the acknowledge. The bench does not count in sign-off's mutant check, which runs the
locked bench, so the survivor stays in that check's notes.

The change that would close it in the locked bench
--------------------------------------------------

Changing the stride or the phase step in the derivation cannot close it, since the phase
does not exist at 11.0 ns. One part of the reset sweep has to keep ``clk_pix`` slower
than ``clk_fab``:

- In ``tb/rsc_tb.sv``, run the flush-step cases of ``reset_both`` at a fixed ``clk_pix``
  of 13.0 ns. These are the cases with the pixel reset first and the fabric reset at
  step 3, at all eight lengths. The period can change while both resets are held, or
  the cases can become a run of their own.
- ``tests/ratio_bench.py`` would then leave that period unscaled, as a named exception.
- It would fail if the derived bench no longer had a section with ``clk_pix`` above
  11.111 ns.
