Sign-off run on R29
===================

Run R29 builds every stage from synthesis at eight threads on the RTL with the plan-switch corrections
(``42f3d34``) and the flow files of ``408bdb7``, whose setup stage judges input-port paths as sign-off
times them (``runs/eco_setup.rst``). ``make signoff SIGNOFF_THREADS=8 FLOW_THREADS=8`` then ran in the
same clone, where every flow stage read unchanged. Its RTL, constraints, flow files and configuration
are those of the commit that records this run; the lock check read N/A there, since the clone lay outside
the folder that holds the locked limits, and CI runs it from the repository. The own checks passed: scan
shift through all eight chains (1,044 to 1,045 flops on the core tree, 259 on the AHB tree, 0 wrong
bits), the four-state reset run, the carrier-loop latency (12 clocks, limit 14), the zero-delay and timed
switch simulations, the floorplan rules and the views' read-back. The sign-off command took about 50 minutes at
eight threads; its DRC deck ended 2,802 s after the start.

It read **SIGNOFF PASS**: 28 checks passed, none failed, and lock, frozen, rebuilt, levels, faults and
record had nothing to judge.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - What it found
   * - slack
     - 63 of 63 items. Setup at slow in func_a +0.044 ns (tap 6's ``phase[0]`` to product ``sum[14]``),
       +1.460 ns at typical and +2.183 ns at fast; func_b +1.031 ns at slow, +2.323 ns at typical,
       +3.046 ns at fast; shift +2.850 ns, +3.063 ns and +3.186 ns. Hold +0.193 ns at slow, +0.099 ns at
       typical and +0.052 ns at fast in func_a and func_b; in shift +0.193, +0.099 and +0.045 ns (the
       input ``map_data[19]`` to the map FIFO at fast). Recovery and removal pass. 56,235 endpoints timed.
   * - clocks
     - 7,588 clock pins, slew 64.0 ps at worst (at most 150); port-register skew at most 0.039 ns in the
       functional modes and 0.627 ns in shift; mean arrival of ``clk_a`` at its 646 port registers
       2.202 ns at slow and 0.956 ns at fast.
   * - ir, power
     - 0.103 % on VDD (1.24 mV) and 0.138 % on VSS (1.66 mV), 101.6 mW on the workload run at typical.
   * - drc, lvs
     - 862 rules of the kit's deck, no marker; LVS passes.
   * - bench, gatesim
     - 18 of 18 items: the twelve runs pass; 24 of 24 gate-level items (the twelve runs on the
       synthesized and on the final netlist, each from three random starts and from ones).
   * - mutants, coverage
     - 27 of 30 and 17 of 20, all caught by the twelve runs of the sign-off bench, which is what binds at
       a release; survivors 12, 15, 21, 92, 105 and 111, mutant 27 and 95 proved equivalent and 94 set
       aside by the check's rule. 98.8 % of lines and 97.0 % of branches.
   * - pass
     - design, size, structure, placement, bench, grid, antenna, crossings, equiv, coverage, macros,
       parasitics, electrical (28 of 28), corners, gatesim, power, constrained, exceptions, clocks, sdc,
       routing, mutants, ir, lvs, rtl, drc, slack, goals.

Synthesis gives 73,179 cells; the routed database holds 94,209 placed cells (94,025 in the flow's count,
without fill and antenna cells), 1,334,466 um2 of cells, 69.5 % of the core with the macros, and 4.14 m of
wire. The run wrote its figures to ``runs/signoff.csv``.
