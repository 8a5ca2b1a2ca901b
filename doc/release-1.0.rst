Ilhabela-RSC release 1.0
========================

Release 1.0 hands ``rsc``, the resolution converter block, to chip integration. It is
signed off: the closing ``make signoff`` run of commit ``b1682df`` ended in SIGNOFF
PASS with every check of our own passing in the same run, and a second run from a clean
checkout of commit ``de299cd``, with an empty build folder, reproduced it (run records
*Closing sign-off* and *Release run from a clean checkout*). The commits after
``de299cd`` change documents and run records, and two refactors that keep behaviour: a
shared proc for the router's report counts with a simpler decap sort (the stages from
the clock tree on were run again and gave a byte-identical final DEF and the same
hand-off manifest), and the flush model's constructor (the model tests and the
generated vectors are unchanged). The figures below are those of the
closing run.

Contents
--------

- RTL in SystemVerilog (``rtl/``), frozen at commit ``e11312d``, with the reference
  model (``model/``), the top-level testbench and the latency, scan and four-state
  benches (``tb/``) and their vectors (``tests/cases/``).
- Constraints of the functional and scan shift modes (``constraints/``).
- The flow: the technology set-up (``flow/tech/``), the synthesis script and tool
  rules (``tools/``), the layout stages, GDS merge, hand-off views and our own checks
  (``flow/``). Layout variants build from make variables.
- The sign-off configuration and the specification's limits (``signoff/``).
- Documents: specification, interface, design review, integration notes, flow,
  correlation record and these notes (``doc/``), and the run records (``runs/``).
- The small hand-off views, committed in ``handoff/`` and compared by sign-off with the
  ones each run builds.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` with ``manifest.tsv``. The
same layout gives the same bytes, so the sizes and SHA-256 below identify the release's
views. Liberty and constraints are given for both modes, and the Liberty at the three
corners, each written with one corner loaded.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - View
     - Bytes
     - SHA-256
   * - ``rsc.gds``
     - 94,427,754
     - ``21025f86818291d214613b1b786240b59a7c8c0015d8aede3c9d6a4217fa43b7``
   * - ``rsc.lef``
     - 50,077
     - ``fd8e9db65739d78c7fae90b8500ce33babe397743356ee556dcce4b46c689988``
   * - ``rsc.v``
     - 18,233,061
     - ``1cc8a8c54d3b2e687c5969f36f0d8f43f26fb892647aea7cc8664e4648ded074``
   * - ``rsc_pg.v``
     - 34,794,619
     - ``540170a012e0274ae12e21c911644c43a87a8db84271c08f7a5c32e8385189d3``
   * - ``rsc_slow.spef``
     - 65,268,511
     - ``f0031147e291f03e6b2a3c9ec1a3cb1fa1ea52d80ae13ef4f80e1d8d48403469``
   * - ``rsc_typical.spef``
     - 63,851,339
     - ``a6f8f26e51e5af645e05b12001b7f20c46e6427256efecac18d578ecf603f11c``
   * - ``rsc_fast.spef``
     - 61,797,487
     - ``929508642228e52f31ff64bbeec9ae45d9b95e0aaa514751be470a1db86a999e``
   * - ``sdc/rsc_func.sdc``
     - 41,903
     - ``c6688e8a0621a0192f33988b3de6c3b03da37b25f640fa3c2c950e5b3d9a16a0``
   * - ``lib/rsc_func_ss_100C_1v60.lib``
     - 191,956
     - ``852212fab74dba0c61651d619264b75e083c19186e608f3b9a257a3a0d6fd4b0``
   * - ``lib/rsc_func_tt_025C_1v80.lib``
     - 226,302
     - ``a2b3100ca77f44ece86deef55104fff584f66e2d49fefbdc9bf73942a8531130``
   * - ``lib/rsc_func_ff_n40C_1v95.lib``
     - 226,128
     - ``163e88e45f1647845c8c5a0f64e6a6e497d25e3a792650e751d2498ee233d879``
   * - ``sdc/rsc_shift.sdc``
     - 41,923
     - ``c81fa99732c346a04a3ee286369a92a1293348bb2684deb602073e6268038b99``
   * - ``lib/rsc_shift_ss_100C_1v60.lib``
     - 206,718
     - ``d6691d12a2dd687ac4a2bc9df335cbd9e07cc5bc717d9eaddaf113409d27230f``
   * - ``lib/rsc_shift_tt_025C_1v80.lib``
     - 241,575
     - ``1bf52ac5d666d94855ce04963501912a06f4e3f64338777ac88bb270cad0e69e``
   * - ``lib/rsc_shift_ff_n40C_1v95.lib``
     - 243,174
     - ``b73fa362fe03f4cc689a7d763d6e40e47d9ac6cd68f4d84ac3307396414b8d5a``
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

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Closing run
   * - Setup slack, func, ss / tt / ff
     - 1.728 / 4.311 / 4.868 ns at 13.0 ns
   * - Hold slack, ff
     - 0.099 ns
   * - Setup slack, scan shift, ss
     - 16.308 ns at 40 ns
   * - Stage margins, clk_pix
     - 1.151 / 1.528 / 1.577 ns against 1.040 / 0.650 / 0.390 ns
   * - Correlation after global routing
     - 0 of 500 endpoints outside 0.52 ns, capacitance -2.3%
   * - Static IR drop
     - 0.049% on each rail
   * - DRC, LVS
     - 0 markers, clean
   * - Mutants
     - 28 of 30, 19 of 20 in control
   * - Power at the workload, typical
     - 95.9 mW (estimate)
   * - Die
     - 2,794.26 by 1,752.64 um, 37,074 placed cells, six SRAMs

Known limits
------------

- SRAM timing and power rest on the macro's typical view, with a doubled derate, and
  on the specification's 8 mW per SRAM, so those figures are estimates.
- The Liberty models leave out exceptions with ``-to`` (the bounds and hold exceptions
  between the two clocks), so they can be tighter than the block.
- Hold after global routing is not correlated with extraction at the fast corner.
- DRC did not check density, and neither DRC nor LVS looked inside the SRAMs.
- No test patterns were generated. The chains were shifted through end to end.
- The chip grid's own share of the IR drop is for the chip to judge.

Listed misses
-------------

- Mutants that no specified behaviour can show: the reset values of ``cfg_grad_thr``
  and ``templates[17].quadrant``, and ``parser.commit_pending`` never reset (control).
- The register comparison excepts twelve registers of the output unit and the beat
  pipeline, by name. Their netlist logic equals the RTL's, and the cause is not known.
- The layout variant at 40% starting utilization (``var_b``) missed the placement
  margin (0.956 against 1.040 ns). It is a result about that outline, and the block's
  own outline meets the margin.
