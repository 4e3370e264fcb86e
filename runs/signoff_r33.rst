Sign-off run R33
================

Run R33 is the layout of run R32 (commit ``d8305ec``, the RTL that mends the six defects of Release
1.0) with one more ECO stage, ``eco_skew`` (``flow/eco_skew.tcl``), between ``eco_last`` and
``final``. Its flow is that of commit ``af75ec8``. The RTL, the constraints and every stage up to
``eco_last`` are those of R32.

How it was built
----------------

- R32's build folder kept every stage up to ``eco_last``. ``make all`` at 8 threads found them
  unchanged and ran ``eco_skew`` (770 s), ``final`` (125 s), ``gds``, ``views`` (373 s) and ``skew``.
- ``eco_skew`` reads parasitics extracted from ``eco_last``'s database. It lists every register
  endpoint under 0.05 ns of setup slack at slow and moves a register to a new leaf buffer when every
  path that it launches keeps 1.0 ns at slow, every path into it keeps 0.15 ns of hold at fast, and its
  clock arrival stays 0.05 ns under the 2.7 ns insertion limit of the requirements with the new cell.
  It stops with an error when a register with negative slack cannot be moved, when a moved register
  still misses on the timing graph, or when a net that it routed again has no wire.
- It moved nine registers on seven leaf nets: ``fe_load_state`` bits 10, 15, 22, 23, 24, 25, 29 and
  31 of the write side and ``sum[14]`` of equalizer tap 0. Every leaf took a buf_1; the delay cell
  ``sg13g2_dlygate4sd1_1`` would have put the clocks within 0.05 ns of the limit. The register
  ``tap_q[9]`` of equalizer tap 6 (+0.050 ns) stayed, since its own paths have 0.831 ns. 56 nets were
  routed again, with no router or antenna violation.
- Two builds came before it (run table, R33a and R33b). R33a put the delay cell on every leaf, and the
  skew table then read 2.716 ns of insertion in func_a and 2.739 ns in func_b on ``fe_load_state[15]``,
  over the limit. R33b chose buf_1 everywhere but made its edits before the incremental global route
  started, and one new clock net reached sign-off without a wire. Both were stopped.
- The sign-off command (``signoff run signoff/kholm_demod.toml -D build=build/kholm_demod -j 10
  --record``) and the own checks of ``make signoff`` (``make -k check-scan ... check-views``) were
  started by hand side by side on the finished build. ``make signoff`` itself was not run. A first
  sign-off run on this build was stopped after its slack check, which failed only on the pending row
  of R32's setup miss ("nothing fails under the pending row"); the row was removed and the run started
  again.

Setup at slow in func_a, from the stage reports:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage
     - WNS (ns)
     - TNS (ns)
   * - ``eco_last`` (R32's final database)
     - -0.096
     - -0.192
   * - ``eco_skew`` on the timing graph, before routing
     - +0.005
     - 0
   * - final database (flow report)
     - +0.033
     - 0

Verdict
-------

The sign-off command read SIGNOFF OPEN with 28 checks passed, rtl open, and frozen, rebuilt, levels,
faults and record not applicable.

- slack, 63 of 63 items: setup +0.033 ns at slow in func_a on ``fe_load_state[29]`` (from
  ``prep_terminal[3]``), +1.005 ns in func_b and +2.792 ns in shift; hold +0.054 ns at fast in every
  mode and +0.204 ns at slow.
- rtl, 5 of 6 items: the register comparison reads 122 of 8,472 registers of the header decoder as
  differing, as on R32, and stands open under its row in ``signoff/pending``. The synthesis's memory
  passes merged the constant-address ports of ``queue_low`` into wide ports and widened the array to
  two words of 120 bits, so the netlist's flop names pair with the wrong RTL words and bits. Ports,
  outputs (62 of 62), clocks, resets and macro inputs are proved equal to the RTL, and equiv (6 of 6)
  and gatesim (24 of 24) pass on the same netlist.
- Every other check passed: lock, design, size, structure, equiv, grid, crossings, antenna, placement,
  bench (18 of 18), coverage, macros, parasitics, electrical (28 of 28), corners, gatesim (24 of 24),
  lvs (11 of 11), power, routing, clocks (21 of 21), constrained, exceptions, sdc, ir, mutants, goals,
  and drc with no marker (3 of 3 items, 2,702 s).
- Figures of the run: clock slew 69.4 ps at worst, static IR drop 0.132 % (1.578 mV) at 112.5 mW on
  the workload run, coverage 99.3 % of lines and 97.5 % of branches, mutants 27 of 30 and 20 of 20.

The own checks all passed: scan shift through all eight chains, the four-state reset check, the four
mutant proofs, the carrier-loop latency (12 clocks), the SRAM macro input check (9 macros, 63 pin
classes), the zero-delay switch simulation (3.990 cycles at most), the timed switch simulation (400
switches at slow and at fast, 174 and 55 ambiguous edges; shortest pulse 3.593 ns, longest switch
4.412 ``clk_b`` cycles at slow and 4.081 at fast), the floorplan check (23 items pass, the
utilization at the floorplan open at 59.2 %) and the views' read-back (0 errors, worst setup
+0.033 ns in func_a at slow).

Figures
-------

- Skew table (``make skew``, ``doc/clock_skew.rst``): core-tree insertion 2.605 ns in func_a and
  2.611 ns in func_b with 0.285 and 0.268 ns of skew, AHB tree 1.184 ns with 0.075 ns.
- Final database: 101,122 cells, 1,450,406 um2 of cells, 73.9 % of the core with the macros.
- Final database SHA-256: ``e23feec35c677a7a7ea377fb478d163dc84279825eee67afb44caf077c8db9be``.

Not done for R33: the integration notes (``doc/integration.rst``) and the clock-switch document still
give the figures of R31, and no release run was made.
