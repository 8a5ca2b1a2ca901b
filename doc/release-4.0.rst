Ilhabela-RSC release 4.0
========================

Release 4.0 of ``rsc`` is the power spin of the block. The controller carries four
converters, so the block's power is counted four times in its budget, and release 4.0
draws at least 10% less at the same workload on both outlines, with every other limit of
releases 2.0 and 3.0 kept. It has release 3.1's function in the RTL, so the unmatched tag
change that release 3.1 made by a metal-only ECO is now part of the design. It comes on
both outlines, each a drop-in for the release before it: ``rsc_lp`` on release 2.0's 46%
outline and ``rsc_lp_compact`` on release 3.0's compact outline.

Release 4.0 is **signed off**. ``make signoff SIGNOFF_FLAGS=--record`` of commit
``0c822ca`` ended in SIGNOFF PASS for both levels, 30 checks each with the power goals,
and every check of our own passed on both layouts (run record *Release 4.0 signed off*).
A clean checkout of ``3a72597`` run with ``--release``, an empty build folder and an
empty ``HOME`` ended in SIGNOFF PASS for both levels, record 18 of 18 each, and gave the
same DEFs, GDS files, hand-off manifests and figures byte for byte (run record *Release
4.0, run from a clean checkout*). The figures below come from the recorded run unless a row names
another.

What changed
------------

The function is release 3.1's, bit for bit on every case: with ``unmatched_interp`` set,
an edge pixel that no template hits leaves with tag 0. Ports, rate (4 cycles of line
overhead at every scale), latency (10 cycles on both paths), resets and the interface do
not change.

The design gains 56 clock gates, 121 in all, each an ``sdlclkp`` cell behind the clock
gate wrapper with its test enable on ``scan_en`` (*Ilhabela-RSC specification*, section
Power):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Gated clock
     - Gates
     - Opened by
   * - Each SRAM's ``clk0``
     - 6
     - its select
   * - Each input FIFO entry (33 bits) and output FIFO entry (23 bits)
     - 32
     - the entry's write
   * - Each line-buffer read register (32 bits)
     - 6
     - the registered read flag
   * - Held registers of the parser, stepper, window, input FIFO output and line-buffer
       write register
     - 12
     - the union of their loads

A macro now sees a clock edge only when it is read or written, and 4,582 of the 7,416
flip-flops (61.8%) sit behind a gate, against 3,110 (41.9%) in release 3.1. In shift the
test enables open every gate, so every flip-flop stays on its chain. After a test both
resets must be applied before the next frame.

In layout, the tree step hangs each SRAM's gate on the register tree and balances the
gated branches against the free ones, cells that global placement leaves in the compact
outline's port-register strips stay there, and the compact outline keeps release 3.0's
die in place of one derived from the new netlist (*Ilhabela-RSC flow*, sections Stages
and Release 4.0 plan).

How each release is built
-------------------------

Release 4.0 is built and signed off from this commit by ``make signoff``, both levels
side by side. Releases 3.1, 3.0 and 2.0 are built from commit ``d34c488``, where ``make
signoff`` builds all three levels; their locked limits stay in ``signoff/``. Sign-off at
that commit compares the project with the lock in place, which now holds release 4.0's
benches, so its lock check fails there. An older release's signed-off state is its own
recorded and release runs.

Hand-off views of release 4.0
-----------------------------

``make handoff`` writes the 46% outline's views into ``build/rsc_lp/handoff`` and ``make
OUTLINE=rsc_lp_compact handoff`` the compact one's into ``build/rsc_lp_compact/handoff``,
each with a manifest of sizes and SHA-256. The tables are the hand-off manifests of the
recorded run. Each LEF equals release 2.0's or 3.0's in outline, pins, layers, sides and
order, and differs only in its pins' antenna areas, which follow the new wiring inside.
The technology set-up's files equal those committed in ``handoff/tech``. The LEF,
Liberty and SDC are committed in ``handoff/rsc_lp`` and ``handoff/rsc_lp_compact``, and
sign-off checks that each run rebuilds them equal.

Compact outline, ``build/rsc_lp_compact/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - View
     - Bytes
     - SHA-256
   * - ``rsc.gds``
     - 79,376,518
     - ``57435964e0f2d1da776c9c21a7d9bef16cf761631740e37ace8a7bd051b39e7f``
   * - ``rsc.lef``
     - 47,675
     - ``96e11aeca3632bc7d4d0562edf1a653202e66271380f09d6c35ff11060125d54``
   * - ``rsc.v``
     - 12,380,668
     - ``248e2ea23818ecb6bfef730e141bc7a89210a8cd9dff48eafe942da9af2ae31b``
   * - ``rsc_pg.v``
     - 21,270,158
     - ``91bc0fee6bed5e978833a949a1b563af88b1f93b93de3e50d72a7062da4ea373``
   * - ``rsc_slow.spef``
     - 66,237,577
     - ``5e079bd912269340e97eb60ae497a141c7456d44563690f75fcafaaab801f923``
   * - ``rsc_typical.spef``
     - 64,816,124
     - ``c4f018732a0d8b452bbe6e108b47fd61bab47342b9512306718eece07535c4da``
   * - ``rsc_fast.spef``
     - 62,764,557
     - ``44bc97a89dfd6edd4aea4992a3dd5a6c72eaced054129f01f200f27c5087c2f6``
   * - ``sdc/rsc_func.sdc``
     - 45,081
     - ``5d8d814f0847bb4510b1c9decdbcfe737a105e49cf947f0240a5504bfcfa61ef``
   * - ``lib/rsc_func_ss_100C_1v60.lib``
     - 191,816
     - ``24bf6b1f3b28f085566862f45be4fe699a8579f0a8cea61ce4545d4d90ae1934``
   * - ``lib/rsc_func_tt_025C_1v80.lib``
     - 226,369
     - ``dda5704183c66eb64bb6ae59652ff16eb6504498dcc7673123b4c128b374d65f``
   * - ``lib/rsc_func_ff_n40C_1v95.lib``
     - 226,241
     - ``90264d2c6b5d6ec233ac04a21166c69a155234e68a102410f5e297a619dec054``
   * - ``sdc/rsc_shift.sdc``
     - 45,101
     - ``0d90ae41b355d86b3261df5ba421e9b24de9bb781c858aa80eb70f08a30d7521``
   * - ``lib/rsc_shift_ss_100C_1v60.lib``
     - 206,337
     - ``82ff215610493af16e27a6bf1f21a22e1297c292fe3292538f7123f0c500355c``
   * - ``lib/rsc_shift_tt_025C_1v80.lib``
     - 242,261
     - ``581b707c77bf9ce91c8675c93043abbab4a7976adee78008c00a232babd170f7``
   * - ``lib/rsc_shift_ff_n40C_1v95.lib``
     - 243,473
     - ``4bba65379eff3e756c673fe9e2d8af86cbc88fd6bb6110ad79de0c1409d200d6``
   * - ``tech/cells.tsv``
     - 27,148
     - ``ad8bafda30762bb6867fb20088cc792726a2174561ca5399ba33d197fe01306f``
   * - ``tech/layers.tcl``
     - 531
     - ``b2a1b58ac885240a9236b64d7a3f89a27917899c64f7b9d7efa5f4e380912d28``
   * - ``tech/rc_min.tcl``
     - 724
     - ``19b836879de6ea6cedacd45a6af6294f717f02dcb7d074dda3d015eaa191adad``
   * - ``tech/rc_nom.tcl``
     - 722
     - ``508fdc775068a3b934f7c5eab809c617b56a7104f4b455ffc46ef39bc6beba8a``
   * - ``tech/rc_max.tcl``
     - 723
     - ``6fb635f1b1715594c50e23a6c98094dc476bfce009bf35a138a39e0ec3e90217``
   * - ``tech/margins.tcl``
     - 213
     - ``68ff9f05d6ef5c543158c653b0ec899af0ed3852d336d48788f8e33bb745777f``
   * - ``tech/margins.json``
     - 411
     - ``36bbfeceed7b2873c80cb56afdab0b3652071021b68db4f79ff86bb6b1e94d7b``

46% outline, ``build/rsc_lp/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - View
     - Bytes
     - SHA-256
   * - ``rsc.gds``
     - 95,760,302
     - ``af45bdd1518812ca887c362a1bd4a3a1f6d6f3a23be17f1416224ddc11a13068``
   * - ``rsc.lef``
     - 50,072
     - ``97298baa94d42d26a2e3bedbbbf5751e121a83cd17a784f61fd5ec9b9aec7d74``
   * - ``rsc.v``
     - 18,508,901
     - ``06e96c5085072a26997e52638da36ebb3b33fe505d292ce6def9125d624537a9``
   * - ``rsc_pg.v``
     - 35,171,255
     - ``58c160de937959d59afb5a51a65f81444cd401a19fb6916b4fbc3ce1890ec0ec``
   * - ``rsc_slow.spef``
     - 66,921,836
     - ``f281ac424797f07b9993973f48220c20b5b735bc5ced61f8408001be70e590ba``
   * - ``rsc_typical.spef``
     - 65,464,642
     - ``6ad678e00cf44da1e94d997512f9ed1d9cf1d8ed74e424778622e60a001b1de5``
   * - ``rsc_fast.spef``
     - 63,283,341
     - ``2c2c46f87c355c7bc86d7d8ce13e22f382adb1aa9b0e5e08eded9ee5e086cff2``
   * - ``sdc/rsc_func.sdc``
     - 44,805
     - ``9793fa859e4041f4628686639cc4fcf97cbd50eecd610e9ec268f5391ef71355``
   * - ``lib/rsc_func_ss_100C_1v60.lib``
     - 193,131
     - ``aff78d00dd35dc5a5d9310701d71cc18e0a91b32cec766247a4bb977d23a14ef``
   * - ``lib/rsc_func_tt_025C_1v80.lib``
     - 224,971
     - ``7105fca6f4fec430b99e802a6cf19b930e83555e408981a81af6a5de1d4c6d6b``
   * - ``lib/rsc_func_ff_n40C_1v95.lib``
     - 225,480
     - ``8776c06969d1b97ccb69fc2b723573d29f1fed37f5e321b58d15bc90752bb5cf``
   * - ``sdc/rsc_shift.sdc``
     - 44,825
     - ``b3a5ebdff43fd31ec5587db8f1a0c20f397216bc4b23e0a3f65ea6fdc1e8665c``
   * - ``lib/rsc_shift_ss_100C_1v60.lib``
     - 207,337
     - ``481ce2d4632816fe8fb3b9395d1028c02e4c05c2a9eafe3a006615f25f66d645``
   * - ``lib/rsc_shift_tt_025C_1v80.lib``
     - 240,599
     - ``76cb585d2cd00d4476440ac47e0135e320ecb132435af224b33c2169b3085fec``
   * - ``lib/rsc_shift_ff_n40C_1v95.lib``
     - 242,846
     - ``2f1851deb43ad79834d23d7667e45bc6f92a9892ecbac5c0ed4938280427d1ed``
   * - ``tech/cells.tsv``
     - 27,148
     - ``ad8bafda30762bb6867fb20088cc792726a2174561ca5399ba33d197fe01306f``
   * - ``tech/layers.tcl``
     - 531
     - ``b2a1b58ac885240a9236b64d7a3f89a27917899c64f7b9d7efa5f4e380912d28``
   * - ``tech/rc_min.tcl``
     - 724
     - ``19b836879de6ea6cedacd45a6af6294f717f02dcb7d074dda3d015eaa191adad``
   * - ``tech/rc_nom.tcl``
     - 722
     - ``508fdc775068a3b934f7c5eab809c617b56a7104f4b455ffc46ef39bc6beba8a``
   * - ``tech/rc_max.tcl``
     - 723
     - ``6fb635f1b1715594c50e23a6c98094dc476bfce009bf35a138a39e0ec3e90217``
   * - ``tech/margins.tcl``
     - 213
     - ``68ff9f05d6ef5c543158c653b0ec899af0ed3852d336d48788f8e33bb745777f``
   * - ``tech/margins.json``
     - 411
     - ``36bbfeceed7b2873c80cb56afdab0b3652071021b68db4f79ff86bb6b1e94d7b``

Release 4.0 against releases 3.1 and 2.0
----------------------------------------

Release 4.0 on the compact outline is compared with release 3.1 (recorded run of
``e79038e``), and on the 46% outline with release 2.0 (the same run).

Power by class and by unit, from sign-off's per-instance tables grouped by
``flow/power_breakdown.py`` (``make power-signoff-breakdown``, which also groups them by
SRAM, clock branch and register bank):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class (mW)
     - 3.1, compact
     - 4.0, compact
     - 2.0, 46%
     - 4.0, 46%
   * - Flip-flops
     - 19.96
     - 13.85
     - 19.98
     - 13.87
   * - SRAM view
     - 15.37
     - 10.48
     - 15.39
     - 10.50
   * - Clock buffers and inverters
     - 10.29
     - 8.58
     - 10.61
     - 9.61
   * - Other buffers and inverters
     - 5.53
     - 5.84
     - 6.42
     - 6.53
   * - Other logic
     - 3.11
     - 3.29
     - 3.23
     - 3.20
   * - Clock gates
     - 0.16
     - 0.41
     - 0.16
     - 0.43
   * - SRAM allowance
     - 48.00
     - 48.00
     - 48.00
     - 48.00
   * - Total
     - 102.42
     - 90.46
     - 103.79
     - 92.15

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit (mW)
     - 3.1, compact
     - 4.0, compact
     - 2.0, 46%
     - 4.0, 46%
   * - Line buffers with SRAM views
     - 19.45
     - 14.26
     - 20.33
     - 15.07
   * - Clock trees
     - 10.29
     - 8.58
     - 10.61
     - 9.61
   * - Window
     - 5.08
     - 4.92
     - 4.97
     - 4.95
   * - Lane 1
     - 4.29
     - 4.37
     - 4.34
     - 4.37
   * - Lane 0
     - 3.95
     - 4.11
     - 4.08
     - 3.96
   * - Input FIFO
     - 3.13
     - 0.70
     - 3.19
     - 0.72
   * - Output FIFO and path choice
     - 2.33
     - 0.71
     - 2.42
     - 0.78
   * - Stepper
     - 2.24
     - 1.83
     - 2.18
     - 1.78
   * - Vertical filter
     - 1.73
     - 1.78
     - 1.74
     - 1.74
   * - Parser
     - 1.00
     - 0.27
     - 1.00
     - 0.27
   * - Spare cells
     - 0.26
     - 0.26
     - 0.30
     - 0.27
   * - Configuration registers
     - 0.23
     - 0.23
     - 0.23
     - 0.23

Power at each scale alone, by our own estimate of the final layouts (sign-off runs only
the workload, so these come from the same bench on the workload's frames of one scale;
release 3.0 stands in for release 3.1, whose layout differs by 14 nets):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Run (mW)
     - 3.0, compact
     - 4.0, compact
     - 2.0, 46%
     - 4.0, 46%
   * - 1x
     - 101.14
     - 88.46
     - 102.59
     - 90.23
   * - 1.5x
     - 106.16
     - 94.05
     - 107.63
     - 95.52
   * - 2x
     - 101.75
     - 89.57
     - 103.02
     - 91.23
   * - 4x
     - 103.02
     - 90.99
     - 104.46
     - 92.52
   * - Workload
     - 102.79
     - 90.80
     - 104.18
     - 92.41

The estimate reads 0.37% over sign-off on the compact outline and 0.28% on the 46% one.
Our own estimate of a layout stage is made by ``make power-estimate STAGE=13_grt
SCALE=1x``, with the stage ``11_placed``, ``12_cts``, ``13_grt`` or ``final`` and the
scale ``1x``, ``1_5x``, ``2x`` or ``4x``, or ``SCALE`` unset for the whole workload.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 3.1, compact
     - 4.0, compact
     - 2.0, 46%
     - 4.0, 46%
   * - Synthesized cells
     - 29,196
     - 29,353
     - 29,253
     - 29,353
   * - Placed cells
     - 38,115
     - 38,432
     - 38,246
     - 38,492
   * - Flip-flops
     - 7,416
     - 7,416
     - 7,416
     - 7,416
   * - Clock gates, flip-flops behind them
     - 65, 41.9%
     - 121, 61.8%
     - 65, 41.9%
     - 121, 61.8%
   * - Clock tree cells, ungated and behind gates
     - 409, 396
     - 281, 437
     - 437, 298
     - 448, 590
   * - clk_pix setup ss / tt / ff (ns)
     - 1.345 / 3.512 / 4.161
     - 1.533 / 3.478 / 4.220
     - 1.659 / 3.563 / 4.068
     - 1.877 / 3.682 / 4.214
   * - clk_pix hold ss / tt / ff
     - 0.531 / 0.235 / 0.123
     - 0.478 / 0.185 / 0.091
     - 0.435 / 0.191 / 0.094
     - 0.499 / 0.203 / 0.098
   * - clk_fab setup ss / tt / ff
     - 2.906 / 4.327 / 4.883
     - 2.842 / 4.278 / 4.852
     - 2.957 / 4.337 / 4.883
     - 2.569 / 4.123 / 4.739
   * - clk_fab hold ss / tt / ff
     - 0.378 / 0.168 / 0.085
     - 0.392 / 0.171 / 0.081
     - 0.446 / 0.210 / 0.114
     - 0.367 / 0.167 / 0.085
   * - clk_pix shift setup ss / tt / ff
     - 16.585 / 17.462 / 17.791
     - 17.228 / 17.723 / 17.917
     - 16.295 / 17.326 / 17.698
     - 17.022 / 17.619 / 17.844
   * - clk_fab shift setup ss / tt / ff
     - 24.114 / 26.343 / 27.255
     - 25.626 / 27.113 / 27.722
     - 25.669 / 27.127 / 27.721
     - 25.974 / 27.284 / 27.824
   * - IR drop ``vccd1`` / ``vssd1``
     - 0.943 / 0.640 mV
     - 0.906 / 0.615 mV
     - 0.917 / 0.918 mV
     - 0.882 / 0.881 mV
   * - DRC, LVS
     - clean, clean
     - clean, clean
     - clean, clean
     - clean, clean

Hold in shift equals hold in the functional mode on both levels. The release 2.0 and
3.1 figures come from the recorded run of ``e79038e`` (run record *Release 3.1 signed
off*).

Open in release 4.0
-------------------

- Global routing leaves 15 overflowed edges on the 46% outline and 1 on the compact one,
  which detailed routing clears (``signoff/pending``).
- Three mutants survive: the reset values of ``cfg_grad_thr`` and
  ``templates[17].quadrant``, and ``parser.commit_pending`` in control logic. No case
  at the ports can catch them (*Ilhabela-RSC specification*, section Test).
- Sign-off's register comparison rests 110 compare points, the horizontal filters'
  product registers, on 20,000 random cycles rather than a proof.
- The locked top-level benches read their cases from release 3.1's copy, which make
  mirrors from ``tests/cases``.
- The SRAM views are typical only, so timing through them, power and IR drop are
  estimates. No test patterns are generated, and DRC density and the SRAMs' insides
  are not checked.
