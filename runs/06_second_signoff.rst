Second whole sign-off
=====================

``make signoff`` at commit ``2a53731``: global-route estimates scaled by layer, the
retimed registers listed, coverage in the landing checks. The layout was rebuilt from
the floorplan on, because the layout settings changed, and came out the same as the
first sign-off's (408.0 pF extracted on 39,168 nets both times).

Our own checks all passed:

.. code-block:: text

   placement      clk_pix    13.000    1.151    1.040  meets
   clock tree     clk_pix    13.000    1.976    0.650  meets
   global route   clk_pix    13.000    1.983    0.390  meets
   Correlation after global routing, 500 worst endpoints
     largest gap, estimate less extracted: -0.325 ns at core.output_unit.credit_return$_DFF_PP0_/D
     outside 4% of the period: 0, not found extracted: 0
     wire capacitance: estimate 394.6 pF on 39157 nets, extracted 408.0 pF on 39168 nets, -3.3%
   Clock slew func slow: worst 0.309 ns against 0.750 ns on 9216 pins, 0 over, 0 unread
   PASSED: 0 checks failed          (floorplan and scan targets)
   Placed design checks: 0 failures, 0 supply pins off their nets
   FIGURE latency_cycles 10
   BENCH PASS                        (scan shift, eight chains, routed netlist)
   BENCH PASS                        (four-state start: RTL, synthesized, routed)

Sign-off:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 525 s
   PASS  slack        45 of 45 items passed, 175 s
   PASS  lvs          10 of 10 items passed, 937 s
   PASS  drc          3 of 3 items passed, 1688 s
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN rsc (not signed off): 28 passed; open: mutants; not applicable: frozen,
   rebuilt, levels, faults, record

The figures match the first sign-off's, since the layout is the same: setup slack
2.127 ns (func, ss), hold slack 0.104 ns (ff), 95.2 mW, IR drop 0.049%, 0 DRC markers.
The rtl check, which failed in the first run, passes with the output FIFO and the beat
pipeline listed as retimed: their next states differ from the RTL only from start
states the reset never reaches, the equivalence check from reset proves them, and what
they feed passed sign-off's random runs.

``runs/signoff.csv`` holds this run's figures, written by ``--record``.

Still open: the mutant bar (see ``signoff/pending``). Not judged here: an independent
layout for the correlation factors, timing views for shift mode in the hand-off, and
the chip grid's own share of the IR drop.

From a clean checkout
---------------------

The same ``make signoff`` ran in a fresh clone of commit ``777e6be`` with an empty build
folder: synthesis, every layout stage, the hand-off views, our own checks and the
sign-off command took 28.5 minutes in all. Every figure came out as above (the
correlation gap of -0.325 ns and -3.3%, setup 2.127 ns, hold 0.104 ns, 28 checks
passed, mutants open). That commit did not yet hold ``runs/signoff.csv``, so its record
check stopped with "runs/signoff.csv has no row for rsc"; the file is committed since.
