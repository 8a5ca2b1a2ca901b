Registers the RTL comparison could not pair
===========================================

Since release 1.0 the sign-off configuration listed twelve registers under
``[[retimed]]``, with no known cause: the stepper's beat pipeline ``pipe_beat`` and
eleven registers of the output unit (its FIFO storage, indices, count, credit return and
the ``m_*`` output registers). Sign-off's ``rtl`` check compares the netlist with the
RTL register by register, and it reported their next states as different, although
synthesis keeps each of them under its own name with the RTL's logic.

Cause
-----

We ran the check on release 2.0's synthesized netlist with the entry removed (411 of
7,404 registers' next states differ) and rebuilt one of its comparisons step by step
from the check's own report and logs. The counterexample is one clock step from a state
in which all paired registers agree:

.. code-block:: text

   pair: netlist core.stepper.pipe_beat[0] <-> RTL core.beat_valid
   point pipe_beat[3]:  RTL pipe_beat[4]=0 | netlist pipe_beat[2]=1
      next state: RTL pipe_beat[3]=0 | netlist pipe_beat[3]=1
   point pipe_beat[10]: RTL issue_valid=1, issue_is_beat=1 | netlist pipe_beat[9]=0
      next state: RTL pipe_beat[10]=1 | netlist pipe_beat[10]=0

The RTL register that the check calls ``pipe_beat[3]`` takes its next value from
``[4]``, the netlist's from ``[2]``. The check reads the RTL with Yosys's SystemVerilog
reader (its other reader cannot parse a packed localparam in ``rsc_config.sv``). That
reader stores an unpacked array with an asynchronous reset as a packed vector with
element 0 in the top bit; a read of ``rsc_stepper.sv`` alone shows ``pipe_beat[10] <=
issue_valid && issue_is_beat`` and ``connect \beat_valid \pipe_beat [0]``. Synthesis
names each flip-flop by its real stage, so pairing by name matched netlist stage k with
RTL stage 10 - k. The output FIFO's registers read ``beat_valid`` and inherited the
mismatch through ``count`` and the load enable. ``pipe_valid`` is reversed in the same
way, but the check matched its six stages as one re-encoded state register. Unpacked
arrays without a reset are read as memories and keep their numbering.

Fix
---

Commit ``c91cfab`` declares the two reset delay pipelines of the stepper as packed
vectors (``logic [BEAT:0] pipe_beat``, ``logic [SUM_SHIFT-1:0] pipe_valid``); the
indexing in the RTL is unchanged. The next commit removes the ``[[retimed]]`` entry.

In the recorded run of release 2.0 (commit ``52e3337``):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 623 s
           note: not a full proof: 97 of 22632 compare points rest on 20000 random cycles
           (core.lanes[0].hfilter.product_high[0][10], ...)

All 7,416 registers now pair. The points left to random cycles are the filters'
products and sums, as before. ``equiv`` proved the netlist of the packed RTL equal to
the previous netlist, and the bench passed on the new RTL. Synthesis gave 94 cells more
(29,259), spread over every unit; a change to comments alone gives a byte-identical
netlist, so the declarations themselves move synthesis.

The fault lies in how the sign-off command's RTL reader numbers such arrays. The RTL
now avoids it, so no pending row is needed, and the comment above the declarations says
why they are packed.
