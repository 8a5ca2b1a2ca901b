Release run from a clean checkout
=================================

For release 1.0, commit ``de299cd`` was cloned into a new folder with an empty build
folder and run as ``make signoff SIGNOFF_FLAGS=--release`` in a bare environment (only
``PATH``, ``PDK_ROOT``, ``PYTHON_EXE`` and an empty ``HOME``). Synthesis, every layout
stage, the GDS, the hand-off views, our own checks, the sign-off command and the
run-record excerpts took 30.8 minutes in all.

.. code-block:: text

   PASS  rebuilt      16 of 16 items passed
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=95.87 period_ns=13 setup_slack_ns=1.7276 hold_slack_ns=0.098682 ...
   SIGNOFF PASS rsc: 31 passed; not applicable: frozen, levels, faults

The report marks the run as a release, with nothing open. Its record check compared
the run's main figures with ``runs/signoff.csv`` from the closing run and passed on all
18.

Comparison with the closing run
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Output
     - Against the closing run of ``b1682df``
   * - Final DEF, routed picture
     - byte-identical
   * - Hand-off manifest (22 views with SHA-256: GDS, LEF, netlists, three SPEF,
       two SDC, six Liberty, set-up files)
     - identical
   * - Stage margins and correlation report
     - identical
   * - Clock reports at ss, tt and ff, worst paths by class at ss and ff, IR excerpt,
       decap report
     - identical
   * - DRC and LVS counts
     - identical (0 markers, LVS clean); only the run times differ (DRC 1,577 s against
       1,496 s, LVS 837 s against 736 s)

Every figure in the README's targets table therefore holds for a clean build of the
release. The landing checks (``.ci/run``) also passed in a fresh clone with an empty
``HOME``, in 5.2 minutes.
