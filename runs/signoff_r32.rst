Sign-off run R32
================

Run R32 is the layout of the RTL that mends the six defects of Release 1.0 (design review, RD-1 to
RD-6): commit ``d8305ec``. Its flow, constraints and floorplan are those of Release 1.0. The burst
queue grew from four records to 16, which with the other mends adds 4,600 cells at synthesis
(78,160 against 73,540) and 75,000 um2 (1.555 against 1.480 mm2 with the macros).

How it was built
----------------

- Every stage ran at 8 threads from synthesis on, in the build folder of the stopped run R32a, whose
  synthesis input had changed, so each stage ran anew (``make all``, 16,512 s of stages, 4.6 h).
  Routing took 3,046 s and the eight ECO stages 11,382 s.
- R32a was the same flow on the first RTL of the mends (``acd711c``). It was stopped in its first ECO
  stage (routed -1.651 ns) when bench run same_terminal_guard failed at guards 3 and 4: the next burst
  continued from the front end's state but lost the earlier burst's last loop steps. The hand-over of
  those steps (``fe_load_chain``) followed, and R32 started from synthesis on it.
- The sign-off command (``signoff run signoff/kholm_demod.toml -D build=build/kholm_demod -j 10
  --record``, the command of ``make signoff``) and the own checks of ``make signoff`` (``make -k
  check-scan ... check-views``) were started by hand side by side on the finished build, to save the
  time of running them one after the other. ``make signoff`` itself was not run.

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
   * - before the last setup stage
     - -0.039
     - -0.250
   * - final database (flow report)
     - -0.096
     - -0.192

Verdict
-------

The sign-off command read FAIL on two checks. Both stand in ``signoff/pending`` with their figures.

- slack, 62 of 63 items: setup at slow in func_a is -0.096 ns on 5 of 17,928 endpoints (TNS -0.192 ns),
  from ``prep_terminal`` of the write side through the compare with the live burst's terminal and the
  16-record lookup to ``fe_load_state``. That path is new with the mends, and the last setup stage
  left it at -0.096 ns. Registering the compare, which the write side can do because the prepared
  entry is settled a clock before its load, is the mend for the next layout.
- rtl, 5 of 6 items: 122 of 8,472 registers read as differing from the RTL. All belong to the header
  decoder's ``queue_low`` and ``pair_magnitude`` arrays, whose netlist names no longer pair with the
  RTL's (60 netlist registers and 2 RTL registers without a partner). The header decoder did not
  change, equiv (synthesis against the final netlist, 6 of 6) and the gate-level runs (24 of 24) pass
  on the same netlist, and the cause was not found before this record was written.

Every other check that had ended by then passed: lock, design, size, structure, grid, equiv, antenna,
placement, crossings, macros, bench (18 of 18), power, parasitics, electrical (28 of 28), corners,
coverage, ir, constrained, clocks, exceptions, sdc, lvs (11 of 11), gatesim (24 of 24), routing and
mutants. drc passed with no marker (3 of 3 items, 2,957 s). The command's last line read SIGNOFF FAIL with 27 checks passed, rtl and slack failed, and frozen, rebuilt, levels, faults and record not applicable. The pending rows for rtl and slack were written after the run had started, so the run did not read them.

The own checks all passed: scan shift through all eight chains, the four-state reset check, the four
mutant proofs, the carrier-loop latency (12 clocks), the SRAM macro input check (9 macros, 63 pin
classes), the zero-delay switch simulation (3.990 cycles at most), the timed switch simulation (400
switches at slow and at fast, 174 and 55 ambiguous edges), the floorplan check (23 items pass, the
utilization at the floorplan open at 59.2 %) and the views' read-back.

Figures
-------

- Skew table (``make skew``, ``doc/clock_skew.rst``): core-tree insertion 2.588 ns in func_a and
  2.611 ns in func_b with 0.268 ns of skew, AHB tree 1.184 ns with 0.075 ns.
- Final database: 101,115 cells, 1,450,355 um2 of cells, 73.9 % of the core with the macros
  (R31: 93,921 cells, 69.5 %).
- Function checks: coverage 99.3 % of lines and 97.5 % of branches, mutants 27 of 30 and 20 of 20 with
  the extra bench (26 of 30 and 18 of 20 by the twelve runs).

Not done for R32: the integration notes (``doc/integration.rst``) and the clock-switch document still
give the figures of R31, and no release run was made.
