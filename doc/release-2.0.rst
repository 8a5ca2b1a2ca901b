Ilhabela-RSC release 2.0
========================

Release 2.0 of ``rsc`` is the 11.0 ns (90.9 MHz) speed grade for the 65 pages-per-minute
engine. It has the function of release 1.1, ``unmatched_interp`` included, the same
ports, the same outline and every pin where release 1.1 has it, so that chip integration
can swap the views. It is a new synthesis and layout, not an ECO. One grade serves every
slower engine too.

Release 2.0 is **signed off**. ``make signoff SIGNOFF_FLAGS=--record`` of commit
``7d5f180`` ended in SIGNOFF PASS, with every check of our own passing in the same run
(run record *Release 2.0 signed off*). A clean checkout of ``beb216b`` run with
``--release`` also ended in SIGNOFF PASS, with the same DEF, GDS and hand-off manifest
byte for byte and the same figures (run record *Release 2.0 signed off, run from a clean
checkout*). Release 1.1 is the previous release.

The layout, the GDS and every hand-off view are byte-identical to those of the first
recorded run, of ``52e3337`` (run record *Release 2.0 sign-off at 11.0 ns*). Between the
two runs only benches and checks changed, nothing the layout is built from. Sign-off's
bench now drives ``clk_pix`` at 11.0 ns, so its power and IR checks judge the workload
at the signed-off period. Global routing still ends with 4 overflowed gcell edges, which
detailed routing clears. The figures below are those of the signed-off run.

What changed
------------

- The pixel clock's limit is 11.0 ns with 0.33 ns of setup uncertainty, and the stage
  margins follow as 0.88, 0.55 and 0.33 ns. *Ilhabela-RSC specification* gives the
  grade's reason and figures.
- Synthesis maps the same RTL for the shorter period. It needed 647 cells more (29,253
  against 28,606), and every class of path then met the placement margin with 1.4 ns or
  more (run record *Release 2.0, first run at 11.0 ns*). No pipeline stage was added.
- The stepper's two reset delay pipelines are packed vectors. Sign-off's register
  comparison had paired their stages backwards, and the twelve registers excepted from
  it under ``[[retimed]]`` since release 1.0 now pair (run record *Registers the RTL
  comparison could not pair*).
- The spare clusters lie over the span of the logic instead of the whole band, and the
  spare flip-flops no longer set the clock skew (run record *Spare clusters and clock
  skew*). 380 spare cells in 38 clusters are all free.
- The minimum reset length is 88.9 ns, 8 cycles of ``clk_fab``, which is now the slower
  clock. A reset of 104 ns, as for release 1.1, still meets it.
- ``s_ready`` returns 10 or 11 ``clk_fab`` edges after a fabric reset ends, where
  release 1.1 gave 11 or 12 (*Ilhabela-RSC interface*, section Resets).
- Sign-off runs the top-level bench at 11.0 ns, generated from the 13.0 ns bench and
  committed beside its generator. The 13.0 ns bench runs among our own checks, with a
  bench of fabric resets on a pixel reset's flush at both periods (run record *The
  fabric acknowledge left unreset, at 11.0 ns*).

What is unchanged
-----------------

The function, the register map, the ports, the latency (10 cycles on both paths), the
rate (at most 8 cycles of overhead per output line, 4 measured at 1x, 1.5x, 2x and 4x
with ``clk_pix`` at 11.0 ns), the fabric clock, scan shift at 25 MHz and the eight scan
chains. The outline (2,794.26 by 1,752.64 um) and every pin shape of the LEF equal
release 1.1's: ``make pins-check`` compares the hand-off LEF with release 1.1's pin
table and passed in the recorded run. The supply straps on met5 are at release 1.1's
places, and the technology set-up's files are byte-identical.

Building each release
---------------------

``make handoff`` in this tree builds release 2.0's views into ``build/handoff``, and
``make signoff`` signs them off. Release 1.1 is built from a clean checkout of commit
``394a36c`` with ``make handoff`` (its ECO stage runs on release 1.0's routed layout,
which that tree rebuilds), and release 1.0 from a clean checkout of commit ``b1ae0ed``.
``make signoff`` from an older release's commit compares it with the current lock, which
holds the 11.0 ns grade, so an older release's signed-off state is its own recorded and
release runs.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` with ``manifest.tsv``. The
table is that manifest of the signed-off run, equal to the first recorded run's. The LEF changed only in the pins' antenna
figures. The standalone constraints changed in the pixel clock's period and uncertainty
and in the registers that the port budgets are referred to. The technology set-up's
files did not change.

.. list-table::
   :header-rows: 1
   :widths: 30 12 46 12

   * - View
     - Bytes
     - SHA-256
     - Against 1.1
   * - ``rsc.gds``
     - 95,156,126
     - ``7fad17ac5b4747da27f4a2f5413535e0355f9ad658de02c01d7b2d1654f302ed``
     - changed
   * - ``rsc.lef``
     - 50,220
     - ``ad433379ac8d178da134689170549796591d669d67844b0f1fe24aa8a687c0fb``
     - changed
   * - ``rsc.v``
     - 18,405,408
     - ``cf40dcfb8c5b22a1badfb700f223df2f7574dc40925bb27709afaafbf58075b6``
     - changed
   * - ``rsc_pg.v``
     - 35,008,046
     - ``bd0adfd66be1ce18baab2232a9a917bfc776d7b71b7bd51b6658a782a06f0e8e``
     - changed
   * - ``rsc_slow.spef``
     - 65,415,915
     - ``b60bc94015c89c3d2ae6c4d6eae65c95e7ae1fa1aac74e66d41a854302cf25ec``
     - changed
   * - ``rsc_typical.spef``
     - 64,072,050
     - ``1a896aa792d1696bf50bacddc3753c04fbea61876c4ee5df03f4fc6647e8dfce``
     - changed
   * - ``rsc_fast.spef``
     - 62,033,576
     - ``19c713b9d663b603a27b8a04e2524164d7a45482912ab77c49943c9849f0f4df``
     - changed
   * - ``sdc/rsc_func.sdc``
     - 42,929
     - ``cb5320c1c3a1eb35bab74ae17ff14efd1ecfb60b23aba9c65cc13b0fd98520f7``
     - changed
   * - ``lib/rsc_func_ss_100C_1v60.lib``
     - 191,760
     - ``dee1b92cf58d5b3b2e7b84f8b77760db098b5cfeea4a45feb6519f94ddd3fa35``
     - changed
   * - ``lib/rsc_func_tt_025C_1v80.lib``
     - 224,922
     - ``5693f3a7445e77575c6a37ff6110ce80fad4b80afd86bfeb099fa59ab4de224a``
     - changed
   * - ``lib/rsc_func_ff_n40C_1v95.lib``
     - 225,134
     - ``1b967ff7669855ad38df22d8a9b1db42b58936014b6a45f172654f542e7aac91``
     - changed
   * - ``sdc/rsc_shift.sdc``
     - 42,949
     - ``0c51906b15bbd60978f8cb208a42db1bccf86ff876637a6a3d242d923702d2a9``
     - changed
   * - ``lib/rsc_shift_ss_100C_1v60.lib``
     - 206,291
     - ``bc5b50d30566df42229c256884bad00d06a7e1e96f0cd032346cd72356c3b389``
     - changed
   * - ``lib/rsc_shift_tt_025C_1v80.lib``
     - 240,260
     - ``7089b2c538fb589ee52d0c58a634a9005d177823a24f5e902c507006e94d630d``
     - changed
   * - ``lib/rsc_shift_ff_n40C_1v95.lib``
     - 242,586
     - ``69316ac8a2fc2085ffe0ed1a192bc0c11c1985abdde9f94c9459ff70005645fb``
     - changed
   * - ``tech/cells.tsv``
     - 27,148
     - ``ad8bafda30762bb6867fb20088cc792726a2174561ca5399ba33d197fe01306f``
     - unchanged
   * - ``tech/layers.tcl``
     - 531
     - ``b2a1b58ac885240a9236b64d7a3f89a27917899c64f7b9d7efa5f4e380912d28``
     - unchanged
   * - ``tech/rc_min.tcl``
     - 724
     - ``19b836879de6ea6cedacd45a6af6294f717f02dcb7d074dda3d015eaa191adad``
     - unchanged
   * - ``tech/rc_nom.tcl``
     - 722
     - ``508fdc775068a3b934f7c5eab809c617b56a7104f4b455ffc46ef39bc6beba8a``
     - unchanged
   * - ``tech/rc_max.tcl``
     - 723
     - ``6fb635f1b1715594c50e23a6c98094dc476bfce009bf35a138a39e0ec3e90217``
     - unchanged
   * - ``tech/margins.tcl``
     - 213
     - ``68ff9f05d6ef5c543158c653b0ec899af0ed3852d336d48788f8e33bb745777f``
     - unchanged
   * - ``tech/margins.json``
     - 411
     - ``36bbfeceed7b2873c80cb56afdab0b3652071021b68db4f79ff86bb6b1e94d7b``
     - unchanged

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 at 13.0 ns
     - Release 2.0 at 11.0 ns
   * - Setup slack, func, ss / tt / ff
     - 1.728 / 4.311 / 4.868 ns
     - 1.659 / 3.563 / 4.068 ns
   * - Hold slack, ff / tt / ss
     - 0.099 / 0.208 / 0.451 ns
     - 0.094 / 0.191 / 0.435 ns
   * - Setup slack, scan shift, ss
     - 16.308 ns
     - 16.295 ns
   * - Stage margins of clk_pix (placement, tree, global route)
     - 1.151, 1.528, 1.577 ns (needed 1.040, 0.650, 0.390)
     - 1.442, 1.488, 1.552 ns (needed 0.880, 0.550, 0.330)
   * - Clock insertion and skew at ss (sign-off)
     - 3.143 ns, 0.346 ns
     - 3.632 ns, 0.280 ns
   * - Global-route overflow
     - 8 gcell edges
     - 4 gcell edges
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
   * - Static IR drop, worst rail
     - 0.049%
     - 0.051%
   * - Power at the workload, typical
     - 95.9 mW at 77 MHz
     - 103.8 mW at 90.9 MHz
   * - Mutants, all and control
     - 28 of 30, 19 of 20 (13.0 ns bench)
     - 27 of 30, 19 of 20 (11.0 ns bench)
   * - Synthesized and placed cells
     - 28,606 and 37,074
     - 29,253 and 38,246
   * - Spare cells left
     - 370
     - 380

Both columns' power and IR drop are sign-off's, over the whole workload run at each
release's clock. They rest on typical-only SRAM views and 8 mW per SRAM, so they are
estimates. At 11.0 ns the SRAMs take 63.4 mW and the logic 40.4 mW. The worst drop is at
an SRAM; with the SRAM's current drawn evenly round its supply ring instead of at its
met4 sides, it would be about 0.29% (run record *Power and IR drop by sign-off at 11.0
ns*).

The path that limits a faster grade
-----------------------------------

The worst setup path at ss runs from the window's column sums into lane 1's
segmentation gradient, through a chain of full adders. It starts at
``core.window.window_sum[20]`` and ends at ``core.lanes[1].segment.gradient_x[8]``, with
1.659 ns of slack, 15% of the period. The next ones end on the same gradient's other
bits. At placement every class met the 0.88 ns margin with 1.7 ns or more
(``flow/path_classes.tcl``, run record *Release 2.0, first run at 11.0 ns*):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Class
     - Placed slack at ss, 11.0 ns
   * - Horizontal filter, lane 1
     - 1.713 ns
   * - Horizontal filter, lane 0
     - 1.724 ns
   * - From ``scan_en``
     - 1.736 ns
   * - Window
     - 1.802 ns
   * - Vertical filter
     - 1.829 ns
   * - Segmentation, lane 0 and lane 1
     - 1.855 and 1.892 ns
   * - From ``m_ready`` (5.2 ns budget)
     - 1.903 ns
   * - Parser
     - 1.922 ns
   * - Column stepper
     - 1.949 ns
   * - SRAM read
     - 1.985 ns
   * - Template matcher, lanes 0 and 1
     - 2.717 and 2.254 ns

As placed and sized here, this path would have no slack left at about 9.3 ns. A faster
grade starts from it and from the classes above, all but the matcher within 0.3 ns of
each other at placement. The SRAM read keeps the macro's access time whatever the grade.

Open in release 2.0
-------------------

- Global-route overflow: 4 gcell edges at the window's column extraction and reduction,
  after four attempts (run record *Global-route overflow in release 2.0*).
- Four mutant survivors in sign-off's check. Three no port shows, as in release 1.1.
  The fourth, ``fab_acknowledge`` left unreset, shows only with ``clk_pix`` slower than
  ``clk_fab``. ``make reset-phase`` catches it, and the locked 11.0 ns bench cannot.
- As in release 1.1: typical-only SRAM views, no test patterns generated, and DRC
  density and the SRAMs' insides left unchecked by sign-off.
