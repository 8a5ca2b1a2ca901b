Ilhabela-RSC release 3.0
========================

Release 3.0 of ``rsc`` is a compact derivative of release 2.0 for a controller floorplan
that gives each of its four converters a slot of at most 3.50 mm2, 1.6:1 wide. It has
the RTL, netlist, macros, ports, modes and clocks of release 2.0, at the same 11.0 ns
grade, on a die of 2,349.44 by 1,469.76 um (3.453 mm2) in place of 2,794.26 by
1,752.64 um (4.897 mm2). Release 2.0 stays a released product beside it and is built
from the same commit.

Release 3.0 is **signed off**, and release 2.0 is signed off again from the same
commit. ``make signoff SIGNOFF_FLAGS=--record`` of commit ``3182a11`` ended in SIGNOFF
PASS for ``rsc_compact`` and for ``rsc``, with every check of our own passing (run record
*Release 3.0 signed off*). Release 2.0's DEF, GDS and all 22 hand-off views in that run
are byte-identical to those of its recorded run of ``7d5f180``. The run's excerpt step
failed on the compact outline after both sign-off runs had passed, and the excerpts were
made again from the same runs once the reports include was fixed. A clean checkout of
``855b8f2`` run with ``--release`` then ended in SIGNOFF PASS for both levels, with make
exiting 0, and gave the same DEFs, GDS files, hand-off manifests and figures (run record
*Release 3.0 and 2.0, run from a clean checkout*).

What changed
------------

- ``OUTLINE`` selects the outline: ``rsc`` (release 2.0, the default) or
  ``rsc_compact`` (release 3.0). Both share the technology set-up and the synthesized
  netlist, and each has its settings file, layout folder, hand-off views, benches on its
  netlist and sign-off configuration. ``signoff/rsc_compact.toml`` includes the
  specification's compact limits, which replace the 46% outline by a die area of at
  most 3.50 mm2, and the implementation shared with ``signoff/rsc.toml``.
- The compact die is derived from the netlist at 65% starting utilization, which keeps
  channels of 64.86 um between the macro columns and a die under the slot (*Ilhabela-RSC
  specification*, section Floorplan).
- The pins keep release 1.1's names, layers, sides, order and spacing and their distance
  from the band's middle, 141.44 um lower than on release 2.0. They are held to a pin
  table of their own, ``flow/pins_rsc_compact.tsv``, and to release 1.1's order.
- The registers at the ``s_*`` ports and behind the ``m_*`` outputs are held within
  250 um of their edges, and the placer swells cells under routes above 0.9 of their
  capacity. The first compact layout had 23 overflowed gcell edges after global routing;
  the release has 3 (run record *Compact outline, judged at placement and global route*).
- Spare clusters follow a 210 um pitch over the band: 33 clusters and 330 cells on the
  compact die, and release 2.0's 38 and 380 unchanged. Decap fills the free sites as
  before: 3.30 nF a rail, against 7.85 nF.
- ``make signoff`` signs off both outlines side by side, and ``make ci`` places both.

Nothing else changed: the function, latency (10 cycles on both paths), rate (4 cycles
of line overhead at 1x, 1.5x, 2x and 4x), scan chains (598 and 7 x 974 flip-flops),
clock trees, repair, routing and sign-off configuration.

Building each outline
---------------------

.. code-block:: text

   make handoff                       release 2.0, into build/handoff
   make OUTLINE=rsc_compact handoff   release 3.0, into build/rsc_compact/handoff
   make signoff                       both, with our own checks, then the sign-off command

The committed LEF, Liberty and SDC of release 3.0 are in ``handoff/rsc_compact``, and
release 2.0's in ``handoff``. Both outlines' technology set-up files are those in
``handoff/tech``. Sign-off checks that each run rebuilds them equal.

Hand-off views of release 3.0
-----------------------------

The table is ``build/rsc_compact/handoff/manifest.tsv`` of the recorded run. The GDS
holds the kit's cell and SRAM layouts, merged. The technology set-up's files are
byte-identical to release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - View
     - Bytes
     - SHA-256
   * - ``rsc.gds``
     - 80,105,492
     - ``f59abacfbd1b35e142fa60db0647e7aaf9b15a020086c423db3c794d1bac25c3``
   * - ``rsc.lef``
     - 48,710
     - ``e7bcf7c2d9b79436d7285db2b0eb6e50d5ac977d663d24fa0e915c80303a2cc3``
   * - ``rsc.v``
     - 12,327,194
     - ``a4618f5e02bd1ff3afa5e9e680c61fbcce7333d3326c3f39f85958faede386d1``
   * - ``rsc_pg.v``
     - 21,197,246
     - ``5a025f897c8ae7ce7ae1757a76bad92b5c0acf7f6e99b3c43daf0036164001e6``
   * - ``rsc_slow.spef``
     - 67,072,280
     - ``0237f47b2f30a6dcbab6a2a059d92c4a4ae965a5e29d671a082abb951220984d``
   * - ``rsc_typical.spef``
     - 65,662,431
     - ``a14566e73bce7a904d79c56d71c2010df6f71eeb40a8992dfb8e2989806f867a``
   * - ``rsc_fast.spef``
     - 63,504,086
     - ``cdd0012a478afdbd14f89d03f3b681ee95ada654fc088cf19e969357ea444079``
   * - ``sdc/rsc_func.sdc``
     - 41,797
     - ``36cb4fa1c5fe919ac7e54dd215f15e157739da09c4cf59bf619de2149dde8ab1``
   * - ``lib/rsc_func_ss_100C_1v60.lib``
     - 195,212
     - ``178f73a4a410ca1a3f4066bab7a95e32a90201db86c129c6174ef679d08ef1cf``
   * - ``lib/rsc_func_tt_025C_1v80.lib``
     - 214,047
     - ``0d185cb17a315cc2b011aa3056f27b7287ebc3e735c9992a2ce12a1275f85ad5``
   * - ``lib/rsc_func_ff_n40C_1v95.lib``
     - 222,661
     - ``917b171f0040562dfae4707d494154c40ad45250bb8affe8bb9b0077bba2ee18``
   * - ``sdc/rsc_shift.sdc``
     - 41,817
     - ``01f52cf6e43bb4f2b10e8b9484ca1c49f232580c8e4ca56543c8b82b4894cda2``
   * - ``lib/rsc_shift_ss_100C_1v60.lib``
     - 208,364
     - ``455d1437d32c97424a0bb3f5c1dc0cc99196c702a05f897eaff753df392358e2``
   * - ``lib/rsc_shift_tt_025C_1v80.lib``
     - 227,307
     - ``1efe35962a000753b2de1fe1c4b924727d42d0d9eb4561f8b9780ccea2c42d71``
   * - ``lib/rsc_shift_ff_n40C_1v95.lib``
     - 238,306
     - ``c40432f7ec8316260e67ad76da5a927a098a1d6814a5df7ba779e586b26312cc``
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

Release 2.0's manifest in the same run equals the table in *Ilhabela-RSC release 2.0*
view for view.

Release 3.0 against release 2.0
-------------------------------

Both columns are from the recorded run of ``3182a11``: sign-off's figures, our own
checks' reports and the run excerpts. Placement and global-route figures are the
flow's own.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0, 46% outline
     - Release 3.0, compact outline
   * - Die
     - 2,794.26 x 1,752.64 um, 4.897 mm2
     - 2,349.44 x 1,469.76 um, 3.453 mm2
   * - Core
     - 2,754.02 x 1,700.00 um, 4.682 mm2
     - 2,309.20 x 1,417.12 um, 3.272 mm2
   * - Starting utilization
     - 45.89%
     - 64.93%
   * - Placed utilization (flow), final (sign-off)
     - 47%, 47.56%
     - 66%, 66.89%
   * - Wire length, global route and final
     - 2.872 m, 2.034 m
     - 2.798 m, 1.968 m
   * - Global-route overflow
     - 4 gcell edges
     - 3 gcell edges
   * - Setup slack, func, ss / tt / ff
     - 1.659 / 3.563 / 4.068 ns
     - 1.346 / 3.512 / 4.161 ns
   * - Hold slack, func, ff / tt / ss
     - 0.094 / 0.191 / 0.435 ns
     - 0.085 / 0.168 / 0.378 ns
   * - Setup slack, scan shift, ss
     - 16.295 ns
     - 16.585 ns
   * - Stage margins of clk_pix (placement, tree, global route; needed 0.880, 0.550,
       0.330 ns)
     - 1.442, 1.488, 1.552 ns
     - 1.237, 1.237, 1.252 ns
   * - Correlation after global routing, 500 worst endpoints (limit 0.44 ns), wire
       capacitance (limit 5%)
     - -0.047 to +0.144 ns, 0 outside; -2.4%
     - -0.108 to +0.123 ns, 0 outside; -1.5%
   * - Clock insertion and skew at ss, registers (sign-off)
     - 3.632 ns, 0.280 ns
     - 3.222 ns, 0.255 ns
   * - Power at the workload, typical
     - 103.8 mW
     - 102.4 mW
   * - Internal, switching, leakage
     - 41.19, 14.50, 0.11 mW
     - 40.75, 13.57, 0.11 mW
   * - Clock network, registers, other logic, SRAMs
     - 10.77, 19.98, 9.65, 63.39 mW
     - 10.45, 19.96, 8.64, 63.37 mW
   * - Static IR drop, vccd1 and vssd1
     - 0.917 mV and 0.918 mV (0.051% each)
     - 0.943 mV (0.052%) and 0.640 mV (0.036%)
   * - Cells: synthesized, placed
     - 29,253, 38,246
     - 29,253, 38,115
   * - Decap on each rail, spare cells
     - 7.85 nF, 380 in 38 clusters
     - 3.30 nF, 330 in 33 clusters
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean

The compact outline's worst setup path is register to register, from the window's
entering column into the vertical filter's products, at 1.346 ns. Its hold slack is
lowest on the stream inputs. The power of both rests on the SRAMs' typical Liberty and
8 mW each, and the SRAM paths on their typical views, so they are estimates.

Port paths
----------

Worst slack of the paths that start or end at the stream (``s_*``, on ``clk_fab``) and
halftoner (``m_*``, on ``clk_pix``) ports, in functional mode, setup at ss_100C_1v60 and
hold at ff_n40C_1v95, as sign-off timed them (``flow/path_excerpts.tcl``, which holds its
figures to sign-off's):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - 2.0 setup
     - 2.0 hold
     - 3.0 setup
     - 3.0 hold
   * - From ``s_*`` inputs
     - 2.957 ns
     - 0.114 ns
     - 2.906 ns
     - 0.085 ns
   * - To ``s_ready``
     - 4.119 ns
     - 0.444 ns
     - 3.911 ns
     - 0.489 ns
   * - From ``m_ready``
     - 1.718 ns
     - 0.155 ns
     - 1.641 ns
     - 0.154 ns
   * - To ``m_*`` outputs
     - 3.342 ns
     - 0.399 ns
     - 3.194 ns
     - 0.334 ns

Every port path meets its budget on both outlines. The compact outline's slacks are
not higher, although its port registers stand nearer the pins. On the worst ``m_*``
output path the buffers and wire after the register take 1.148 ns against 1.435 ns on
release 2.0, but the register (``m_tag[0]``, against ``m_frame_last``) takes 1.184 ns
from clock to output against 0.768 ns, and both launch about 0.06 ns ahead of the
registers' mean clock arrival that the budgets count from (path excerpts of the recorded
run).

Where the port registers stand, from ``make port-registers`` on the final layouts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Registers, distance from their edge
     - Release 2.0
     - Release 3.0
   * - After the ``s_*`` inputs (33), from the west edge
     - 65.3 to 569.0 um
     - 161.9 to 219.9 um
   * - Before ``s_ready`` (1), from the west edge
     - 573.6 to 585.1 um
     - 208.4 to 219.9 um
   * - Before the ``m_*`` outputs (25), from the east edge
     - 648.8 to 682.9 um
     - 190.2 to 219.6 um
   * - Output unit (408), from the east edge
     - 648.8 to 1,789.2 um
     - 190.2 to 1,792.4 um

Release 2.0's layout stays as released, so its port registers keep their places.

Open in release 3.0
-------------------

- Global-route overflow: 3 gcell edges on the compact outline and 4 on release 2.0,
  which detailed routing clears (run record *Compact outline, judged at placement and
  global route*).
- As in release 2.0: four mutant survivors in sign-off's check, typical-only SRAM views,
  no test patterns generated, and DRC density and the SRAMs' insides left unchecked by
  sign-off.
