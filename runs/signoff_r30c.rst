Sign-off run on R30c
====================

Run R30c is run R30 (every stage from synthesis on the RTL with the plan-switch and quiet-window
corrections, synthesis to routing at four threads, the ECO stages at eight) with the stage ``eco_last``
in its final form: slew and capacitance misses repaired beside their driver's pin, then gate sizes
chosen on the timing graph (``runs/eco_setup.rst``). ``make signoff SIGNOFF_THREADS=8 FLOW_THREADS=8``
ran in a clone whose RTL, constraints, flow files and configuration are those of the commit that records
this run, and every flow stage read unchanged. The lock check read N/A there, since the clone lay outside
the folder that holds the locked limits. The own checks passed: scan shift through all eight chains, the
four-state reset run (now also on the drain request and the bank write enables), the carrier-loop
latency (12 clocks, limit 14), the zero-delay and timed switch simulations, the floorplan rules and the
views' read-back.

It read **SIGNOFF PASS**: 28 checks passed, none failed, and lock, frozen, rebuilt, levels, faults and
record had nothing to judge. The run before it, on R30b, failed only the electrical check (three SRAM
outputs over their capacitance limit and one slew), which ``eco_last`` now repairs.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - What it found
   * - slack
     - 63 of 63 items. Setup at slow in func_a +0.046 ns (the interpolator's ``s1_cubic[1]`` to
       ``s2_horner[14]``), +1.483 ns at typical and +2.204 ns at fast; func_b +1.098 ns at slow,
       +2.353 ns at typical, +3.072 ns at fast; shift +2.804 ns, +3.033 ns and +3.168 ns. Hold +0.166 ns
       at slow, +0.093 ns at typical and +0.050 ns at fast in func_a and func_b; in shift +0.166, +0.093
       and +0.043 ns (the input ``map_data[9]`` to the map FIFO at fast). 56,244 endpoints timed.
   * - electrical
     - 28 of 28 items: no pin over its slew, capacitance or fanout limit in any mode or corner.
   * - clocks
     - 7,589 clock pins, slew 70.9 ps at worst (at most 150); port-register skew at most 0.045 ns in the
       functional modes and 0.654 ns in shift (at most 1.2); mean arrival of ``clk_a`` at its 646 port
       registers 2.330 ns at slow and 1.022 ns at fast.
   * - ir, power
     - 0.121 % on VDD (1.45 mV) and 0.109 % on VSS (1.31 mV), 102.2 mW on the workload run at typical.
   * - drc, lvs
     - 862 rules of the kit's deck, no marker; LVS passes (190,751 instances, 94,424 nets, 221 ports).
   * - bench, gatesim
     - 18 of 18 items: the twelve runs pass; 24 of 24 gate-level items (the twelve runs on the
       synthesized and on the final netlist, each from three random starts and from ones).
   * - mutants, coverage
     - 27 of 30 and 17 of 20, all caught by the twelve runs of the sign-off bench; survivors 12, 15, 21,
       92, 105 and 111. 98.8 % of lines and 97.0 % of branches with the extra bench, 98.7 % and 96.8 % by
       the twelve runs alone.

Synthesis gives 73,529 cells; the routed database holds 93,921 placed cells, 1,333,715 um2 of cells,
69.5 % of the core with the macros, and 4.16 m of wire. The run wrote its figures to
``runs/signoff.csv``.
