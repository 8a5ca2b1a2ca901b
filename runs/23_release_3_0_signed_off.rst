Release 3.0 signed off
======================

``make signoff SIGNOFF_FLAGS=--record`` of commit ``3182a11`` ran both outlines side by
side in 40 minutes, each with seven sign-off jobs, and both ended in SIGNOFF PASS. The
layouts were those judged in run record *Compact outline, judged at placement and global
route*, and every own check passed on them.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1268 s
   SIGNOFF PASS rsc_compact: 30 passed; not applicable: frozen, levels, faults, record
   PASS  drc          3 of 3 items passed, 2113 s
   SIGNOFF PASS rsc: 30 passed; not applicable: frozen, levels, faults, record

The record check wrote 16 figures for each level to ``runs/signoff.csv``. Those of
``rsc`` are unchanged from the run of ``7d5f180``, and those of ``rsc_compact`` are new.

Release 2.0 in the same run
---------------------------

The ``rsc`` configuration rebuilt the 46% outline from the scripts of ``3182a11``, whose
floorplan, pin, placement and clock-tree scripts changed for the compact outline. Its
final DEF (``761b2090...``), GDS (``7fad17ac...``) and all 22 hand-off views equal those
of the recorded run of ``7d5f180`` byte for byte, as listed in *Ilhabela-RSC release
2.0*. Its sign-off figures equal that run's, including setup 1.659 ns, hold 0.094 ns,
103.8 mW and 0.918 mV.

What failed
-----------

The run's last step, the excerpts, failed on the compact outline: the reports include
read the sign-off folder's name before the top Makefile had set it, and looked for
``/rsc_compact/timing/...``. The sign-off runs had finished by then. The include now
names the folder itself, and ``make OUTLINE=rsc_compact run-excerpts`` made the excerpts
from the same sign-off run. The 46% outline's excerpts ran after the fix, within the
run. The path excerpts now also give each port group's worst slack.

A full ``make signoff`` with the fixed include runs in the release run from a clean
checkout.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rsc_compact``
     - ``rsc``
   * - Die area (goal at most 3.50 mm2 for the compact level)
     - 3,453,113 um2
     - 4,897,332 um2
   * - Setup, hold slack
     - 1.346 ns, 0.085 ns
     - 1.659 ns, 0.094 ns
   * - Power, IR drop
     - 102.4 mW, 0.943 mV
     - 103.8 mW, 0.918 mV
   * - Wire length, placed cells
     - 1,967,853 um, 38,115
     - 2,033,504 um, 38,246
   * - DRC run time
     - 1,268 s
     - 2,113 s

Files: the compact outline's stage margins and correlation, excerpts (clock, path
classes, port groups, power, IR drop, DRC and LVS), worst paths, port registers,
decap and hand-off manifest, and the 46% outline's port-group slacks.

Not checked in this run: DRC density and the SRAMs' insides, as before.
