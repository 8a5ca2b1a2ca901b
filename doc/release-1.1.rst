Ilhabela-RSC release 1.1
========================

Release 1.1 of ``rsc`` adds one configuration bit, ``unmatched_interp``, and goes in as
a metal-only ECO on release 1.0's routed layout, so that release 1.0's masks below
metal stay as they are. It is signed off: ``make signoff SIGNOFF_FLAGS=--record`` of
commit ``85cd5c3`` ended in SIGNOFF PASS with every check of our own passing in the
same run (run record *Release 1.1 ECO*). A second run from a clean checkout of commit
``9ea8c7e``, with an empty build folder and ``--release``, reproduced it: SIGNOFF PASS,
the record's 18 figures, and the same DEF, GDS and hand-off manifest byte for byte (run
record *Release 1.1 run from a clean checkout*). The figures below are those of the
recorded run.

What changed
------------

Bit 31 of the thresholds word at ``0x000`` is ``unmatched_interp``, reset 0 and
rewritten with the rest of the thresholds section by every complete configuration
packet. With the bit set, an edge pixel that no template hits keeps tag 1 and takes the
interpolated value in place of the centre pixel ``P(r, c)``. Above 1x the centre pixel
is repeated over a block of output pixels, and the bit lets firmware choose
interpolated values on unmatched edges at those scales. With the bit clear every output
is that of release 1.0. *Ilhabela-RSC specification* (section Path choice) and
*Ilhabela-RSC interface* (sections Configuration registers and Output choice) give the
change.

The RTL change is one register and one mux input in the output unit. The layout change
uses ten spare cells: the register is a spare flip-flop on the pixel reset with a spare
load mux, and each lane's value side takes a masked edge flag made by two spare NOR
gates. 25 nets were routed again with 2,289 um of wire added. The register joined scan
chain 4, which grew from 973 to 974 flip-flops, so the block stays full scan. The
*Ilhabela-RSC integration notes* list the spare cells used and left.

What is unchanged
-----------------

Ports and pins, the outline, every cell, fill and decap cell and its place, the clock
tree, via4 and met5: sign-off's frozen check found no change to them against release
1.0's final DEF. Latency (10 cycles on both paths), the sustained rate and the other
tags are unchanged, and so are the LEF, both standalone SDC files and the technology
set-up's files. Setup slack at ss and hold slack at ff are 1.728 and 0.099 ns, as in
release 1.0.

Building each release
---------------------

The layout base is built from release 1.0's RTL: the four files that release 1.1
changed stay in ``rtl/release_1_0``. ``make build/flow/final.gds`` builds release 1.0's
layout, and gave its GDS byte for byte from an empty build folder (SHA-256
``21025f86818291d214613b1b786240b59a7c8c0015d8aede3c9d6a4217fa43b7``). ``make eco``
runs the ECO on it into ``build/eco``, ``make handoff`` writes release 1.1's views and
``make signoff`` signs them off. Release 1.0's other hand-off views are built by
``make handoff`` at its release commit, ``b1ae0ed``.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` with ``manifest.tsv``. The
Liberty files changed by about 0.1 ps in the clock-tree arcs, from the new wires'
coupling to the clock nets.

.. list-table::
   :header-rows: 1
   :widths: 30 12 46 12

   * - View
     - Bytes
     - SHA-256
     - Against 1.0
   * - ``rsc.gds``
     - 94,444,958
     - ``3de5193f7ed84391bb615e47af249fd3a863356a22c1fb23a47a4dc058fcc6a0``
     - changed
   * - ``rsc.lef``
     - 50,077
     - ``fd8e9db65739d78c7fae90b8500ce33babe397743356ee556dcce4b46c689988``
     - unchanged
   * - ``rsc.v``
     - 18,233,707
     - ``729b3e986e20a31277afe72dae62f5cce8c230ff614e28ea3c8e60362abcf458``
     - changed
   * - ``rsc_pg.v``
     - 34,795,265
     - ``35e4447243b9c6ff7f0b55e6534dc254028ee3dd848ee5c8e37f8e05cb218b42``
     - changed
   * - ``rsc_slow.spef``
     - 65,307,765
     - ``db9edfd794cf06dcb481696f7015d0f8d70b2f5a7fa0a621ccb0760e307db801``
     - changed
   * - ``rsc_typical.spef``
     - 63,891,298
     - ``2787bd6af18e72cc42113f5ed839b44c5f5943290287481bb7e3791fc1794a6a``
     - changed
   * - ``rsc_fast.spef``
     - 61,838,037
     - ``2ee0fb3e743bda4e6e3a5a25e950b2fac20e80198c56fad78705303e5e6ce8bc``
     - changed
   * - ``sdc/rsc_func.sdc``
     - 41,903
     - ``c6688e8a0621a0192f33988b3de6c3b03da37b25f640fa3c2c950e5b3d9a16a0``
     - unchanged
   * - ``lib/rsc_func_ss_100C_1v60.lib``
     - 191,968
     - ``b3b2937c70d6f0bda777afcaa6f5751660c540e6e99168957cf4f28d16310880``
     - changed
   * - ``lib/rsc_func_tt_025C_1v80.lib``
     - 226,334
     - ``23166cc0c0fe12f0f3e20a299ac32f0bcba85fc4090eab63fc3316c429505d99``
     - changed
   * - ``lib/rsc_func_ff_n40C_1v95.lib``
     - 226,142
     - ``2389645b3eff5aceb137b89dfc71f0060c4f667dbdc59bfb8aaaa5330310d9ab``
     - changed
   * - ``sdc/rsc_shift.sdc``
     - 41,923
     - ``c81fa99732c346a04a3ee286369a92a1293348bb2684deb602073e6268038b99``
     - unchanged
   * - ``lib/rsc_shift_ss_100C_1v60.lib``
     - 206,719
     - ``9d1f5526eb577078f1af11c550913352ae68d5b68e6127695ef0fa7d52465ec4``
     - changed
   * - ``lib/rsc_shift_tt_025C_1v80.lib``
     - 241,601
     - ``56b8a2c31ab53fdfcb0efb34e0687302b874e67d008d5b1b7bcd06ac101fb9f7``
     - changed
   * - ``lib/rsc_shift_ff_n40C_1v95.lib``
     - 243,187
     - ``2387f3648bb5f1543a909b6c46312fb54e82544a96dd7ac666b4ca56fac7e5da``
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
     - Release 1.0, closing run
     - Release 1.1
   * - Setup slack, func, ss / tt / ff
     - 1.728 / 4.311 / 4.868 ns
     - 1.728 / 4.311 / 4.868 ns
   * - Hold slack, ff
     - 0.099 ns
     - 0.099 ns
   * - Setup slack, scan shift, ss
     - 16.308 ns
     - 16.308 ns
   * - Worst setup and hold through the rerouted nets
     - 5.636 ns (ss), 0.224 ns (ff)
     - 5.197 ns (ss), 0.218 ns (ff)
   * - Static IR drop
     - 0.049%
     - 0.049%
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Power at the workload, typical
     - 95.9 mW (estimate)
     - 95.9 mW (estimate)
   * - Spare cells left
     - 380
     - 370
   * - Wire
     - 2,085,103 um
     - 2,087,392 um

The stage margins and the correlation after global routing are release 1.0's, since
the ECO changes nothing that they measure.

Known limits
------------

- The limits of release 1.0 stand: SRAM timing and power are estimates from the
  macro's typical view, the Liberty models leave out exceptions with ``-to``, hold
  after global routing is not correlated at the fast corner, DRC did not check density
  or the SRAMs' insides, and no test patterns were generated.
- One ECO net crosses the lone overflowed gcell edge of release 1.0's global route,
  without overflow in the ECO's global route.

Listed misses
-------------

- Mutants that no specified behaviour can show: the reset values of ``cfg_grad_thr``
  and ``templates[17].quadrant``, and ``parser.commit_pending`` never reset (control).
  The reset value of ``unmatched_interp`` is of the same kind, and a mutant of it run
  by hand on the bench survives.
- The register comparison excepts twelve registers of the output unit and the beat
  pipeline, by name, as in release 1.0. The cause is not known.
