Ilhabela-RSC release 5.0
========================

Release 5.0 adds the narrow derivative of ``rsc``, level ``rsc_narrow``, for a
lower-cost controller whose strip DMA cuts a page into strips of at most 1,024 source
pixels. Each of its six line buffers holds 256 words on a
``sky130_sram_1kbyte_1rw1r_32x256_8`` macro, where release 4.0 holds 512 on a
``sky130_sram_2kbyte_1rw1r_32x512_8``, and it has its own 46% outline of 3.51 mm2.
Release 4.0's two levels, ``rsc_lp`` and ``rsc_lp_compact``, stay at this commit
beside it with their layouts unchanged.

Release 5.0 is **signed off**. ``make signoff SIGNOFF_FLAGS=--record`` of commit
``71c041e`` ended in SIGNOFF PASS for ``rsc_narrow``, ``rsc_lp`` and
``rsc_lp_compact``, and every check of our own passed on all three layouts (run record
*Release 5.0 signed off*). A clean checkout of ``5b0dbd6`` run with ``--release``, an
empty build folder and an empty ``HOME`` ended in SIGNOFF PASS for all three levels,
record 18 of 18 each, and gave the same DEFs, GDS files, hand-off manifests and figures
byte for byte (run record *Release 5.0, run from a clean checkout*). The figures below
come from the recorded run unless a row names another.

What the derivative is
----------------------

The derivative is release 4.0's RTL with ``RSC_NARROW`` defined. The package
``rsc_pkg`` then sets the line-buffer depth to 256 words, and the word addresses, the
stored source width and the clamp column narrow with it, while the configuration
count, the column counters, H, ``out_w``, ``out_h`` and line numbers keep their widths.
The SRAM wrapper instantiates the 1-kbyte macro under the same instance name. A frame
header whose width field is 1,024 or more (W above 1,024) is malformed: ``st_malformed``
is set, the packet is dropped and no frame opens. Everything else at the ports is
release 4.0's: the ports and their budgets, the packets, the register map, the
arithmetic, the rate of 4 cycles of line overhead a line at every scale, the latency
of 10 cycles on both paths, the resets, the scan chains and the clock gates
(*Ilhabela-RSC interface*, section Narrow derivative).

Release 4.0's synthesis of ``rsc`` is unchanged by the parameter, byte for byte, so
its two levels keep their netlist and layouts. Both of their final DEFs rebuilt equal
to release 4.0's recorded run (``f05f6fff`` on the 46% outline, ``64cf27ca`` on the
compact one).

The derivative has its own floorplan on its own outline: two rows of three 1-kbyte
macros facing a central band of 630 um, columns 226 um apart, each SRAM's clock gate in
front of its macro's ``clk0`` on the band-facing edge, the port registers held in
200 um strips at the west and east edges, and release 4.0's power grid (*Ilhabela-RSC
specification*, section Floorplan of the derivative). At 11.0 ns with strips of 1,024
pixels it sustains 65 pages per minute at 1200 dpi, counted as release 1.1 was sized,
with 23% of the need to spare (section Throughput of the derivative).

How each release is built
-------------------------

Release 5.0 and release 4.0 are built and signed off from this commit by ``make
signoff``, all three levels side by side. It runs the whole flow to GDS and the
hand-off views of each level, our own checks on each layout (stage margins and
correlation, clock-tree slew, floorplan and scan targets, port registers, scan shift
with the gates' test enables, the four-state start of the final netlist, clock reports
with their skew and arrival limits, and the pin check), then the whole sign-off, the run
excerpts and the per-clock slacks. The benches of each RTL variant run once (the
13.0 ns bench, the 11.0 ns bench against its generator and its line overhead at each
scale, the reset phases, latency, four-state starts and the clock-gating benches). Each
level logs to ``build/signoff/LEVEL.log``. One level alone::

   make OUTLINE=rsc_narrow place route gds handoff route-checks
   make OUTLINE=rsc_narrow function bench-sim bench-ratio reset-phase latency xprop gating

In release 5.0 the narrow level's benches and sign-off ran in ``build/rsc_narrow/root``,
because the locked testbench then read its cases from ``tests/cases`` alone, and
sign-off's lock check reported N/A there. Since release 6.0 the testbench takes its case
folder from ``+cases=``, the narrow level runs from the checkout, and its lock check
compares every locked file (*Ilhabela-RSC release 6.0*).

Releases 3.1, 3.0 and 2.0 are built from commit ``d34c488``, where ``make signoff``
builds all three levels; their locked limits stay in ``signoff/``. Sign-off at that
commit compares the project with the lock in place, which now holds release 5.0's
benches, so its lock check fails there. An older release's signed-off state is its own
recorded and release runs.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Content
   * - ``rtl/``
     - SystemVerilog, one module per file. ``rsc.sv`` is the top.
   * - ``model/``
     - The reference model and its tests.
   * - ``tb/``, ``tests/``
     - The top-level testbench at 13.0 ns and the 11.0 ns one generated from it, the
       reset-phase, latency, scan, four-state and clock-gating benches, the models of
       both SRAMs, the vector generators with their vectors in ``tests/cases`` and the
       narrow counterparts in ``tests/cases/narrow``, and the generator of the bench
       for another ``clk_pix`` period.
   * - ``constraints/``
     - The SDC of the functional and scan shift modes.
   * - ``flow/``
     - Technology set-up, layout stages, GDS merge, hand-off views, the power estimate
       and our own checks.
   * - ``tools/``
     - Everything that names the team's tools: the make include, the synthesis
       script, the router hooks and the equivalence job.
   * - ``signoff/``
     - The sign-off configuration of each level, the implementation they share, the
       locked limits of every release and the list of open items.
   * - ``doc/``
     - Specification, interface, design review, integration notes, flow, correlation
       record and the release notes.
   * - ``runs/``
     - The run table, the run records and the layout pictures.
   * - ``handoff/``
     - The committed small views of release 5.0 in ``handoff/rsc_narrow``, of release
       4.0 in ``handoff/rsc_lp`` and ``handoff/rsc_lp_compact``, and of the earlier
       releases in ``handoff/`` (release 2.0), ``handoff/rsc_compact`` and
       ``handoff/rsc_compact_eco``.

Hand-off views of release 5.0
-----------------------------

``make OUTLINE=rsc_narrow handoff`` writes the views into ``build/rsc_narrow/handoff``,
with a manifest of sizes and SHA-256: the merged GDS with the six macros, the LEF
abstract, the netlist with and without supplies, SPEF at the slow, typical and fast
extraction, standalone constraints of both modes, Liberty of both modes at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and the technology set-up's files. The
LEF, Liberty and SDC are committed in ``handoff/rsc_narrow``, the set-up files in
``handoff/tech``, and sign-off checks that each run rebuilds them equal. The table is
the manifest of the recorded run.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - View
     - Bytes
     - SHA-256
   * - ``rsc.gds``
     - 80,476,462
     - ``c8ec16e06b5619cbecbc18a28c09343ffd289a0784290af7a6afc1f9503d4b52``
   * - ``rsc.lef``
     - 47,678
     - ``34e45139e9e09dd616cb114d501167b5a5aaa4a6af9146d845d1cd8ff7d838f5``
   * - ``rsc.v``
     - 15,106,422
     - ``54af073f72d9ec93b912e137522c35f709657df3dcb4f875818bee2dd7c2743e``
   * - ``rsc_pg.v``
     - 27,541,312
     - ``bfa00bc89aa539e4df149fba282f37c4e3ba8b6763598e8f878d58c7198e7634``
   * - ``rsc_slow.spef``
     - 64,575,010
     - ``64a52beef9a6c3b8da9c6427177e1db5931cc9eca3452994eb25cc599caade0b``
   * - ``rsc_typical.spef``
     - 63,218,608
     - ``5ee92a0013fe44062475d821f150e7908215bf5274b7ef1a8557ec511dc52008``
   * - ``rsc_fast.spef``
     - 61,242,948
     - ``8410fd2d768e5ecbb7c08e98a4c1793f605d796873c57d0d7c90e5266452c561``
   * - ``sdc/rsc_func.sdc``
     - 45,159
     - ``91a647fe20589d7025ee4892ba0a934e37bf66cb27eb338d24ebd0dfaf6f164f``
   * - ``lib/rsc_func_ss_100C_1v60.lib``
     - 191,112
     - ``f31d8ce0368bc52227efe8009fbae251a9792fad27382eaab4c4dd3dc778e902``
   * - ``lib/rsc_func_tt_025C_1v80.lib``
     - 223,683
     - ``8fcdf7a736d3c24946192b6d1e7512c5391d71b18793bb1d2e203bc5645f99c7``
   * - ``lib/rsc_func_ff_n40C_1v95.lib``
     - 226,029
     - ``f709e76ae7e43cf1f61849610542ca13e691d55a5c324b444ecf06ca6ca84680``
   * - ``sdc/rsc_shift.sdc``
     - 45,179
     - ``9cbef33323c0013d22223f5eb8e8a92420c462161409d291fdae6864f1c6ab97``
   * - ``lib/rsc_shift_ss_100C_1v60.lib``
     - 205,632
     - ``63dc1a225286c29ef7eb0eeb07e439325ab78193ad4f759d7e19db64031c4de5``
   * - ``lib/rsc_shift_tt_025C_1v80.lib``
     - 240,627
     - ``f58bb54d7a66444b994037cde0c40566122685b1c2a7ec1efd95119a7854ad21``
   * - ``lib/rsc_shift_ff_n40C_1v95.lib``
     - 243,927
     - ``916a44144e3761df4947685aa5c0855dd94571efe19bdd1d6cfebec7d57e9aaa``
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

Release 5.0 against release 4.0
-------------------------------

Both columns come from the recorded run of release 5.0, of ``71c041e``, which signed
off release 4.0's 46% level again on its unchanged layout. Power is sign-off's, on each
level's own workload at the typical corner with 8 mW for each SRAM. The narrow workload
has the same frames at 1.5x, 2x and 4x and its 1x frames at 1,024 pixels in place of
2,048, so it sends fewer pixels, and the figure that compares the two is the energy per
output pixel.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 4.0, 46% (``rsc_lp``)
     - Release 5.0 (``rsc_narrow``)
     - Source
   * - Die
     - 2,794.26 x 1,752.64 um, 4.897 mm2
     - 2,386.24 x 1,469.76 um, 3.507 mm2
     - sign-off, placement
   * - Macro area
     - 1.707 mm2 (six 2-kbyte macros)
     - 1.144 mm2 (six 1-kbyte macros)
     - sign-off, placement
   * - Cell area, placed
     - 462,800 um2
     - 447,379 um2
     - sign-off, placement
   * - Cells at synthesis, flip-flops
     - 29,353 and 7,416
     - 29,189 and 7,407
     - synthesis, sign-off size
   * - Cells placed
     - 38,492
     - 37,721
     - sign-off, placement
   * - SRAM read to its register, setup at ss
     - 3.392 ns
     - 3.301 ns
     - run excerpts
   * - SRAM address and data, setup at ss
     - 5.373 ns
     - 5.564 ns
     - run excerpts
   * - SRAM address and data, hold at ff
     - 0.311 ns
     - 0.328 ns
     - run excerpts
   * - ``clk_pix`` setup, ss / tt / ff
     - 1.877 / 3.682 / 4.214 ns
     - 1.645 / 3.530 / 4.246 ns
     - sign-off, per clock
   * - ``clk_pix`` hold, ss / tt / ff
     - 0.499 / 0.203 / 0.098 ns
     - 0.375 / 0.146 / 0.065 ns
     - sign-off, per clock
   * - ``clk_fab`` setup, ss / tt / ff
     - 2.569 / 4.123 / 4.739 ns
     - 2.597 / 4.155 / 4.769 ns
     - sign-off, per clock
   * - ``clk_fab`` hold, ss / tt / ff
     - 0.367 / 0.167 / 0.085 ns
     - 0.442 / 0.201 / 0.103 ns
     - sign-off, per clock
   * - ``clk_pix`` shift setup, ss / tt / ff
     - 17.022 / 17.619 / 17.844 ns
     - 16.930 / 17.647 / 17.918 ns
     - sign-off, per clock
   * - ``clk_fab`` shift setup, ss / tt / ff
     - 25.974 / 27.284 / 27.824 ns
     - 26.069 / 27.363 / 27.886 ns
     - sign-off, per clock
   * - Power on the level's workload, typical
     - 92.15 mW over 578.6 us
     - 86.68 mW over 525.0 us
     - sign-off, power
   * - Output pixels of the workload
     - 95,552
     - 87,360
     - the cases' expected beats
   * - Energy per output pixel
     - 558.0 pJ
     - 521.0 pJ (-6.6%)
     - sign-off's workload energy over the pixels
   * - Supply current at 1.80 V
     - 51.2 mA
     - 48.2 mA
     - sign-off, power
   * - Static IR drop, ``vccd1`` / ``vssd1``
     - 0.049% (0.882 mV) / 0.049% (0.881 mV)
     - 0.045% (0.81 mV) / 0.047% (0.843 mV)
     - sign-off, ir
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
     - sign-off, drc and lvs
   * - Clock skew and latest arrival at ss
     - 0.251 ns, 3.822 ns
     - 0.292 ns, 4.179 ns
     - clock report
   * - Global-route overflow
     - 15 gcell edges (open)
     - 1 gcell edge (open)
     - global-route stage

The per-clock rows are each clock's worst slack as sign-off timed each mode at each
corner, which ``make clock-slacks`` collects after the run. Hold in shift equals hold in
the functional mode on both levels. The same run timed release 4.0's compact level with
the same per-clock slacks as release 4.0's recorded run (*Ilhabela-RSC release 4.0*,
section Release 4.0 against releases 3.1 and 2.0).

The SRAM figures are estimates, since both macros have only a typical view, held with a
10% derate. The 1-kbyte macro's typical view gives a read 0.34 to 0.48 ns after the
falling edge, against 0.38 to 0.53 ns for the 2-kbyte macro, and its read paths keep
3.3 ns to spare. The narrow level's worst ``clk_pix`` setup path lies in the
segmentation's gradient (1.645 ns), 0.23 ns below release 4.0's, and its worst hold at
the fast corner is the path from ``scan_in[1]`` into the pixel-side synchronizer's first
stage (0.065 ns). The energy per output pixel compares the two levels on their own
workloads, which run the same frames at 1.5x, 2x and 4x and differ in their 1x frames.

Power by class and unit
-----------------------

Sign-off's per-instance tables of the recorded run, grouped by
``flow/power_breakdown.py`` (run record *Release 5.0 signed off*), in mW on each level's
own workload and in pJ per output pixel, which takes out the narrower 1x frames:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - 4.0, 46% (mW)
     - 5.0 (mW)
     - 4.0, 46% (pJ a pixel)
     - 5.0 (pJ a pixel)
   * - SRAM allowance, 8 mW each
     - 48.00
     - 48.00
     - 290.7
     - 288.5
   * - Flip-flops
     - 13.87
     - 13.88
     - 84.0
     - 83.4
   * - SRAM, from the typical view
     - 10.50
     - 7.30
     - 63.6
     - 43.9
   * - Clock buffers and inverters
     - 9.61
     - 8.64
     - 58.2
     - 51.9
   * - Other buffers and inverters
     - 6.53
     - 5.27
     - 39.5
     - 31.7
   * - Other logic
     - 3.20
     - 3.22
     - 19.4
     - 19.3
   * - Clock gates
     - 0.43
     - 0.38
     - 2.6
     - 2.3
   * - Total
     - 92.15
     - 86.68
     - 558.0
     - 521.0

By unit, the line buffers draw 10.66 mW against 15.07 mW (64.1 against 91.2 pJ a
pixel), because the 1-kbyte macro's view charges less for each access, and the clock
tree 8.64 against 9.61 mW, on a die 28% smaller. Every other unit is within 0.12 mW of
release 4.0's. The SRAM allowance is the specification's 8 mW for each macro whatever
its size, so it takes the same share on both levels.

Open in release 5.0
-------------------

- Global routing ends with 1 overflowed gcell edge on the narrow outline, one met1
  track over along a south macro's pin edge, which detailed routing clears (0
  violations). Release 4.0's 15 on the 46% outline and 1 on the compact one stay as
  they were. The attempts are in run record *Narrow outline, judged at placement and
  global route*, and the item stands in ``signoff/pending``.
- The narrow ``clk_pix`` skew is 0.292 ns at the slow corner, 8 ps inside the clock
  report's limit. A keep-out of 10 um in place of 5 gave 0.383 ns, so the figure moves
  with placement.
- Three mutants survive on both RTL variants (the reset values of ``cfg_grad_thr`` and
  ``templates[17].quadrant``, and ``parser.commit_pending``). No case at the ports can
  catch them (*Ilhabela-RSC specification*, section Test), and the bars are met with 28
  of 30 and 19 of 20.
- Release 4.0's ``config`` case is locked, so the 384-word packet that writes the whole
  map runs on the narrow level only. A fabric reset that cuts a wide header is in no
  case.
- The SRAM views are typical only, so SRAM timing, power and IR drop are estimates.
  No test patterns are generated, and sign-off leaves DRC density and the macros'
  insides unchecked.
