Sign-off run R32
================

Run R32 is the layout of the RTL that mends the six defects of Release 1.0 (design review, RD-1 to
RD-6): commit {R32_COMMIT}. Its flow, constraints and floorplan are those of Release 1.0. The burst
queue grew from four records to 16, which with the other mends adds 4,600 cells at synthesis
(78,160 against 73,540) and 75,000 um2 (1.555 against 1.480 mm2 with the macros).

How it was built
----------------

- Every stage ran at 8 threads from synthesis on, in the build folder of the stopped run R32a, whose
  synthesis input had changed, so each stage ran anew (``make all``, {R32_FLOW_S} s of stages).
  Routing took 3,046 s and the eight ECO stages {R32_ECO_S} s.
- R32a was the same flow on the first RTL of the mends (``acd711c``). It was stopped in its first ECO
  stage (routed -1.651 ns) when bench run same_terminal_guard failed at guards 3 and 4: the next burst
  continued from the front end's state but lost the earlier burst's last loop steps. The hand-over of
  those steps (``fe_load_chain``) followed, and R32 started from synthesis on it.
- ``make signoff`` then ran on the same build folder with every stage unchanged. It ran the own checks,
  the skew table and ``signoff run signoff/kholm_demod.toml --record`` at {R32_THREADS} threads.

Setup at slow in func_a, from the stage reports:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage
     - WNS (ns)
     - TNS (ns)
   * - clock tree
     - -0.311
     - -10.126
   * - global route
     - -1.572
     - -1098.1
   * - detailed route
     - -1.288
     - -479.8
   * - extracted, before the first ECO
     - -1.089
     - -180.5
   * - before the long-net ECO
     - -0.281
     - -4.442
   * - before the first setup pass
     - -0.374
     - -29.250
   * - before the second setup pass
     - -0.100
     - -0.941
{R32_STAGE_ROWS}

Verdict
-------

{R32_VERDICT_TEXT}

Figures
-------

{R32_FIGURES}
