Ilhabela-RSC release 3.1
========================

Release 3.1 of ``rsc`` is release 3.0, the compact derivative, with one change for the
halftoner of the new controller. With ``unmatched_interp`` set, an edge pixel that no
template hits now leaves with tag 0 in place of tag 1, so that the halftoner screens its
interpolated value as contone and not as text. It goes in as a metal-only ECO on release
3.0's routed layout, so that the compact part's layers below metal stay those of release
3.0. Releases 3.0 and 2.0 stay released products beside it, built from the same commit.

Release 3.1 is **signed off**, and releases 3.0 and 2.0 are signed off again from the same
commit. ``make signoff SIGNOFF_FLAGS=--record`` of commit ``e79038e`` ended in SIGNOFF
PASS for ``rsc_compact_eco`` (32 checks), ``rsc_compact`` and ``rsc`` (30 checks each),
with every check of our own passing on all three layouts (run record *Release 3.1
signed off*). A clean checkout of ``bcabe8c`` run with ``--release``, an empty build
folder and an empty ``HOME`` ended in SIGNOFF PASS for all three levels, record 18 of 18
each, with make exiting 0, and gave the same DEFs, GDS files, hand-off manifests and
figures byte for byte (run record *Release 3.1, 3.0 and 2.0, run from a clean
checkout*). The figures below come from the recorded run unless a row names another.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Edge pixel, no template hits
     - Release 3.0
     - Release 3.1
   * - ``unmatched_interp`` is 0
     - tag 1, centre pixel
     - tag 1, centre pixel
   * - ``unmatched_interp`` is 1
     - tag 1, interpolated value
     - **tag 0**, interpolated value

With the bit clear every output equals release 3.0's, bit for bit. Latency (10 cycles on
both paths), rate (4 cycles of line overhead at every scale), reset behaviour, ports,
pins and outline do not change, and lane 1 of a line's odd last beat keeps tag 0 and
value 0.

In the netlist, each lane's gate for tag bit 0 takes a masked edge flag,
``edge & (hit | ~unmatched_interp)``, in place of the edge flag. Two spare NOR gates per
lane make the flag, and lane 0's drives its pin 218 um away through the cluster's buffer
(*Ilhabela-RSC flow*, section Release 3.1 plan).

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Lane
     - Tag gate and moved pin
     - Spare cells and source nets
   * - 0
     - ``core.output_unit._0522_`` (``a21boi_1``), ``B1_N``
     - ``spare_16_nor2_a`` (hit and inverted ``unmatched_interp``),
       ``spare_16_nor2_b`` (inverted edge flag), ``spare_16_buf``
   * - 1
     - ``core.output_unit._0523_`` (``o211a_2``), ``C1``
     - ``spare_08_nor2_a`` (hit and inverted ``unmatched_interp``),
       ``spare_08_nor2_b`` (inverted edge flag)

16 pins moved and 14 nets were routed again (four new ``eco_*`` nets, eight source and
edge nets and the two clusters' tie nets), with 1,057 um of wire added. The incremental
global route of those nets left 0 overflowed gcell edges, detailed routing 0 violations
and the antenna check 0. The run record's ``eco_changes.tsv`` and ``eco_nets.tsv`` list
every pin and net.

How each release is built
-------------------------

The frozen design's sources are those of release 3.0. ``git diff --stat 0c23ada`` of
``rtl/``, ``model/``, ``tb/``, ``tests/``, ``constraints/`` and the 66 Tcl and Python
scripts of release 3.0's flow prints nothing. The ECO's RTL, model, case and bench
changes are the patches in ``eco/``.

.. code-block:: text

   make handoff                           release 2.0, into build/handoff
   make OUTLINE=rsc_compact handoff       release 3.0, into build/rsc_compact/handoff
   make eco-src eco-synth                 the patched copy and its synthesis, in build/rsc_compact_eco
   make OUTLINE=rsc_compact_eco handoff   release 3.1: release 3.0's layout, the ECO stage and the views
   make signoff                           all three, with our own checks, then the sign-off command

``make OUTLINE=rsc_compact_eco eco`` runs the ECO stage, ``flow/eco.tcl``, on release
3.0's routed database. It starts only if that database's DEF has release 3.0's SHA-256
(``5c7badde...``). The committed LEF, Liberty and SDC of release 3.1 are in
``handoff/rsc_compact_eco``, and sign-off's rebuilt check compares them with each run's.

Hand-off views of release 3.1
-----------------------------

The table is ``build/rsc_compact_eco/handoff/manifest.tsv`` of the recorded run. The LEF
and the technology set-up's files equal release 3.0's byte for byte. The GDS, netlists,
SPEF and Liberty changed with the ECO's cells and wires. The standalone SDC files changed
in the reference pin of the port budgets: each budget takes the register whose clock
arrives nearest the mean, and the new wires moved the arrivals by a few picoseconds, so
another register was taken.

.. list-table::
   :header-rows: 1
   :widths: 30 12 46 12

   * - View
     - Bytes
     - SHA-256
     - Against 3.0
   * - ``rsc.gds``
     - 80,111,260
     - ``b2f27e3eab7fb7ed2e06154c67234d5b736b27bda17a9babb8d563d61579075a``
     - changed
   * - ``rsc.lef``
     - 48,710
     - ``e7bcf7c2d9b79436d7285db2b0eb6e50d5ac977d663d24fa0e915c80303a2cc3``
     - equal
   * - ``rsc.v``
     - 12,327,459
     - ``35be3c9acbdda51df9d8f9f9e7d34737337d14f232b396ab075abfa9d695aa0d``
     - changed
   * - ``rsc_pg.v``
     - 21,197,511
     - ``a293e7a73508403aee4b007b6c9a02c9a14cf6d1abd1e0a315cce5638d252207``
     - changed
   * - ``rsc_slow.spef``
     - 67,093,444
     - ``2478456524c9caeae1d213cecb992ba2e04930eea45acc3cd54bf671aaffc325``
     - changed
   * - ``rsc_typical.spef``
     - 65,683,239
     - ``7c30b4237eae1bac6da6c76ebedb635bec389d8d8c50d383cef3e7fde1b0aee1``
     - changed
   * - ``rsc_fast.spef``
     - 63,522,468
     - ``1dc068ead65da977208d0c37a172dd01385c21ad27d9e1e712940af320494bcf``
     - changed
   * - ``sdc/rsc_func.sdc``
     - 42,901
     - ``d43a065db21b218d5f026a3974fbb20ac2cfdb7847bc0d5760b06a84d5fc93c3``
     - changed
   * - ``lib/rsc_func_ss_100C_1v60.lib``
     - 195,250
     - ``cc531798debd910c43dc332ea49741002d7f002c5532ba3b7e9f3101d4acceb4``
     - changed
   * - ``lib/rsc_func_tt_025C_1v80.lib``
     - 214,035
     - ``d5953d24505deda34ebd71717d2675a78c68a9aa331d0eb1c89a9f6e35df20c8``
     - changed
   * - ``lib/rsc_func_ff_n40C_1v95.lib``
     - 222,662
     - ``a051a1b1bbf11b5cfd88bc0c50512b87ff3c1be29cb3f7e0842494cddd93f668``
     - changed
   * - ``sdc/rsc_shift.sdc``
     - 42,921
     - ``e3c52cdb1c4d36d8dacc38f38551422dc1e567d928baf0fc742b15fdb0467ddf``
     - changed
   * - ``lib/rsc_shift_ss_100C_1v60.lib``
     - 208,404
     - ``16a6a495ba61c7ac02cf2e4ba331cf507281f1796df7060fa7688df41a2c0765``
     - changed
   * - ``lib/rsc_shift_tt_025C_1v80.lib``
     - 227,307
     - ``5614fdf35c6f7b6c1c7e6b23ca80ab0f395a2277c3594a814e582c21a1e8fb6e``
     - changed
   * - ``lib/rsc_shift_ff_n40C_1v95.lib``
     - 238,305
     - ``594874762412d5df3fc15ea233fbe8449c69099987785c445a5687b41791ba9b``
     - changed
   * - ``tech/cells.tsv``
     - 27,148
     - ``ad8bafda30762bb6867fb20088cc792726a2174561ca5399ba33d197fe01306f``
     - equal
   * - ``tech/layers.tcl``
     - 531
     - ``b2a1b58ac885240a9236b64d7a3f89a27917899c64f7b9d7efa5f4e380912d28``
     - equal
   * - ``tech/rc_min.tcl``
     - 724
     - ``19b836879de6ea6cedacd45a6af6294f717f02dcb7d074dda3d015eaa191adad``
     - equal
   * - ``tech/rc_nom.tcl``
     - 722
     - ``508fdc775068a3b934f7c5eab809c617b56a7104f4b455ffc46ef39bc6beba8a``
     - equal
   * - ``tech/rc_max.tcl``
     - 723
     - ``6fb635f1b1715594c50e23a6c98094dc476bfce009bf35a138a39e0ec3e90217``
     - equal
   * - ``tech/margins.tcl``
     - 213
     - ``68ff9f05d6ef5c543158c653b0ec899af0ed3852d336d48788f8e33bb745777f``
     - equal
   * - ``tech/margins.json``
     - 411
     - ``36bbfeceed7b2873c80cb56afdab0b3652071021b68db4f79ff86bb6b1e94d7b``
     - equal

The final DEF's SHA-256 is ``37626bef5c7ac998ffac9f21ef4e46ea8c99cfcc2ef2d0b3afa297cfe5f46563``.

Release 3.1 against release 3.0
-------------------------------

Both columns are from the recorded run of ``e79038e``: sign-off's figures and our own
checks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.0
     - Release 3.1
   * - Setup slack, func, ss / tt / ff
     - 1.346 / 3.512 / 4.161 ns
     - 1.345 / 3.512 / 4.161 ns
   * - Hold slack, func, ss / tt / ff
     - 0.378 / 0.168 / 0.085 ns
     - 0.378 / 0.168 / 0.085 ns
   * - Setup slack, scan shift, ss
     - 16.585 ns
     - 16.585 ns
   * - Changed cone, setup at ss / tt / ff (lane 0, lane 1)
     - 7.601, 6.535 / 9.134, 8.596 / 9.780, 9.406 ns
     - 6.592, 6.231 / 8.638, 8.444 / 9.475, 9.304 ns
   * - Changed cone, hold at ss / tt / ff (lane 0, lane 1)
     - 2.176, 2.211 / 1.036, 1.054 / 0.629, 0.629 ns
     - 2.536, 2.114 / 1.228, 1.013 / 0.750, 0.590 ns
   * - Power at the workload, typical: total
     - 102.419 mW
     - 102.422 mW
   * - Internal, switching, leakage
     - 40.746, 13.567, 0.107 mW
     - 40.746, 13.569, 0.107 mW
   * - Clock, combinational, sequential, macros
     - 10.450, 8.639, 19.962, 63.368 mW
     - 10.450, 8.642, 19.962, 63.368 mW
   * - Static IR drop, vccd1 and vssd1
     - 0.943 mV (0.052%), 0.640 mV (0.036%)
     - 0.943 mV (0.052%), 0.640 mV (0.036%)
   * - Clock skew, clk_pix at ss (sign-off)
     - 0.255 ns
     - 0.256 ns
   * - Wire length, vias
     - 1,967,853 um, 351,176
     - 1,968,909 um, 351,219
   * - Cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - Nets routed again (goal at most 16)
     - 
     - 14
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
   * - Synthesized cells (reference netlist)
     - 29,253
     - 29,196
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.59%, 99.43%
     - 99.59%, 99.44%

The changed cone is the worst path through each moved pin, timed by
``flow/eco_cone.tcl`` on each layout with its own hand-off parasitics, in the
functional mode. Before the ECO the worst setup path through each pin came from the
lane's edge register. After it, lane 0's comes from the ``unmatched_interp`` register
and lane 1's from its hit register, both into the output FIFO, through the spare gates'
longer wires. They lost up to 1.0 ns and kept 6.2 ns. Hold through the cone stays above
0.59 ns.

Spare cells near the output unit, per cluster:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Cluster
     - Used in release 3.1
     - Left of 10
   * - 08
     - ``nor2_a``, ``nor2_b``
     - 8
   * - 16
     - ``nor2_a``, ``nor2_b``, ``buf``
     - 7
   * - 17, 27, 28, 29
     - none
     - 10 each

In all, 5 of the 330 spare cells are used and 325 are left (*Ilhabela-RSC integration
notes*, section Release 3.1).

What the ECO level's sign-off adds
----------------------------------

``signoff/rsc_compact_eco.toml`` includes the specification's limits under the ECO
level's name and the implementation shared with the other levels, and names the patched
copy's ``design.json``, its synthesized netlist (the reference of ``equiv``) and the ECO
layout. Its ``[frozen]`` table compares the ECO layout with release 3.0's final DEF and
keeps ports, pins, pin order, outline, clock tree, placement and base layers, with via4
and met5 unchanged. Its goals hold cells added, removed and moved at 0 and nets routed
again at 16 at most. A deliberate fault that keeps tag 1 must fail the bench.

The checks of our own on the ECO level are the patched copy's model tests, its cases
with the bit clear against release 3.0's (34 files, byte for byte), the 13.0 ns bench
with the new ``unmatched_tag`` run, the 11.0 ns bench against its generator with the line
overhead at each scale, the reset phases, latency and the four-state starts, then on the
ECO layout the clock-tree slew, the changed cone, the base-layer comparison with release
3.0 (every cell, every instance with base layers, every layer outside li1 to met4 and the
supply wiring), the floorplan and scan targets, the port registers, scan shift, the
four-state start of the final netlist, clock reports and pins. The stage margins and the
correlation stay release 3.0's, since the ECO changes nothing that they measure.

Releases 3.0 and 2.0 in the same run
------------------------------------

Both were rebuilt from the frozen scripts. Release 3.0's DEF (``5c7badde...``), GDS
(``f59abacf...``) and 22 hand-off views, and release 2.0's DEF (``761b2090...``), GDS
(``7fad17ac...``) and 22 views, equal those of their recorded runs of ``3182a11`` and
``7d5f180`` byte for byte, and their rows in ``runs/signoff.csv`` did not change.

Open in release 3.1
-------------------

- The open items of release 3.0 stand: the global route's 3 overflowed gcell edges
  (cleared by detailed routing), the four mutant survivors (reset values of
  ``cfg_grad_thr``, ``templates[17].quadrant`` and ``input_fifo.fab_acknowledge``, and
  ``parser.commit_pending``), typical-only SRAM views, no test patterns, and DRC density
  and the SRAMs' insides unchecked.
- Sign-off's mutant draw has no mutant in the changed tag line, so its figures do not
  measure the new test. Four mutants of that line run by hand (the bit stuck at 1 or
  inverted, either constant changed) all fail ``unmatched_tag``.
- The latency bench sorts lanes into the contone and edge paths by their tag. With the
  bit set, an unmatched edge pixel now carries tag 0 and would be counted as contone.
  Its cases have the bit clear, so this is not exercised.
