Release 2.0 signed off
======================

``make signoff SIGNOFF_FLAGS=--record`` of commit ``7d5f180``, on the project's build
folder, took 33.8 minutes. The commits after ``52e3337`` did not change what the layout
is built from, so the layout stages were not redone (their content stamps held). The
hand-off views rebuilt in this session equal the release notes' manifest, and the GDS's
SHA-256 is the release notes' ``7fad17ac...``. Sign-off ran with the top-level bench at
11.0 ns. The verdict is SIGNOFF PASS:

.. code-block:: text

   PASS every stage margin and correlation figure
   PASS build/handoff/rsc.lef: outline 2794.26 x 1752.64 um and 89 pins (462 shapes) equal the reference in position, layer, side and order
   PASS  bench        14 of 14 items passed, 54 s
   PASS  slack        45 of 45 items passed, 165 s
   PASS  power        4 of 4 items passed, 400 s
   PASS  gatesim      20 of 20 items passed, 488 s
   PASS  ir           2 of 2 items passed, 495 s
   PASS  mutants      2 of 2 items passed, 632 s
   PASS  lvs          10 of 10 items passed, 945 s
   PASS  drc          3 of 3 items passed, 1807 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_line_overhead_cycles=4 bench_frame_gap_cycles=773 bench_cycles=52600 synth_cells=29253 die_area_um2=4.8973e+06 core_area_um2=4.6818e+06 cell_area_um2=4.7049e+05 wire_length_um=2.0335e+06 power_mw=103.79 period_ns=11 setup_slack_ns=1.6593 hold_slack_ns=0.094123 timed_endpoints=40282 exceptions=8 excepted_endpoints=7086 max_delays_ns=51
   SIGNOFF PASS rsc: 30 passed; not applicable: frozen, levels, faults, record

Every check of our own passed in the same run:

- the stage margins and correlation (the report equals the first recorded run's);
- clock-tree slew (0.327 ns at ss against 0.75 ns);
- the floorplan and scan targets;
- the 13.0 ns bench's ten runs, and the 11.0 ns bench equal to its generator's output;
- the line overhead at each scale (4 cycles at 1x, 1.5x, 2x and 4x);
- the reset phases at 13.0 and 11.0 ns;
- latency, scan shift, the four-state starts, the clock reports and the pin check.

``runs/signoff.csv`` is this run's. Against the first recorded run it changed in the
bench's cycle count (52,600 at 11.0 ns against 52,583 at 13.0 ns) and gained
``power_mw``. Every timing, area and size figure is equal.

Power and IR drop
-----------------

``power.txt`` and ``ir_worst.txt`` beside this file are the run's excerpts:

- power: 103.8 mW, of which 63.4 mW is the SRAMs';
- drop: 0.917 mV on ``vccd1`` and 0.918 mV on ``vssd1`` (0.051%), worst at an SRAM,
  against 2%;
- the worst standard cell drops 0.122 mV.

Run record *Power and IR drop by sign-off at 11.0 ns* compares these with the retired
own estimate.

Function
--------

Sign-off's mutant check caught 27 of 30 and 19 of 20 in control logic, against bars of
85% and 70%. The survivors:

- ``templates[17].quadrant``, ``cfg_grad_thr`` and ``parser.commit_pending`` left
  unreset, as in release 1.1;
- ``input_fifo.fab_acknowledge`` left unreset, which the bench at 11.0 ns cannot show.
  Run record *The fabric acknowledge left unreset, at 11.0 ns* covers it, with the own
  bench that catches it at 13.0 ns.

Coverage is 99.59% of lines and 99.43% of branches.

Still open
----------

Global routing ends with 4 overflowed gcell edges, which detailed routing clears. It is
listed under ``global_route_overflow`` in ``signoff/pending`` (run record
*Global-route overflow in release 2.0*). The SRAMs have typical views only, no test
patterns are generated, and sign-off checks neither DRC density nor the SRAMs' insides.
