Sign-off run on R24
===================

Run R24 is run R20's build from the path ECO on, with the setup ECO in two passes (``runs/eco_setup.rst``)
at eight threads. ``make signoff SIGNOFF_THREADS=4 FLOW_THREADS=4`` ran in a clone holding R24's flow
files, where every flow stage read unchanged and GDS, views and the skew table were written. The
committed flow at ``98e8f16`` builds the same database: run R27 ran it from R20's path-ECO database and
wrote a ``final.odb`` byte for byte equal to R24's. The own checks passed: scan shift through all eight
chains (1,044 to 1,045 flops on the core tree, 259 on the AHB tree, 0 wrong bits), the four-state reset
run, the carrier-loop latency (12 clocks, limit 14), the zero-delay and timed switch simulations, the
floorplan rules and the views' read-back. The sign-off command took 47 minutes at four threads.

It read **SIGNOFF OPEN**: 27 checks passed and slack alone is open, on its pending row. The clone lay
outside the folder that holds the locked limits, so the lock check read N/A there; CI runs it from the
repository.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - What it found
   * - slack
     - Setup at slow in func_a -0.039 ns, 3 of 16,233 endpoints, TNS -0.065 ns (R20: -0.372 ns, 78
       endpoints, -6.47 ns). The worst is the input ``dec_ready`` to ``u_decision_output.memory[129]``,
       which the sign-off command times from the mean clock arrival of the port registers (2.173 ns at
       slow); the flow's constraints reference the register nearest that mean over all corners, which
       arrives at 2.083 ns at slow, so the flow read this path at +0.159 ns and never repaired it. The
       other two are tap 4's ``phase[1]`` to product ``sum[15]`` (-0.015 ns) and the AGC's ``finishing``
       to ``accumulator[10]`` (-0.010 ns), as in the flow's own report. Setup at typical +0.591 ns and
       at fast +0.847 ns in func_a; func_b +0.820 ns at slow, shift +2.739 ns. Hold +0.186 ns at slow,
       +0.095 ns at typical and +0.051 ns at fast, in every mode. Recovery and removal pass.
   * - clocks
     - 7,588 clock pins, slew 79.9 ps at worst (at most 150), port-register skew at most 0.063 ns in the
       functional modes and 0.596 ns in shift; mean arrival of ``clk_a`` at its port registers 2.173 ns at
       slow and 0.953 ns at fast.
   * - ir, power
     - 0.183 % on VDD (2.2 mV) and 0.108 % on VSS, 101.7 mW on the workload run at typical.
   * - drc, lvs
     - 862 rules of the kit's deck, no marker; LVS passes.
   * - mutants, coverage
     - 28 of 30 and 18 of 20 with the extra bench (26 of 30 and 18 of 20 by the main bench alone, which
       binds at a release), survivors 12, 15, 92 and 95. 98.8 % of lines and 97.0 % of branches (98.7 %
       and 96.8 % by the main bench alone). This run's extra bench held pending_after_late and
       equal_regressors only; clear_with_event and counter_saturation came later.
   * - pass
     - design, size, structure, placement, bench (18 of 18), grid, antenna, crossings, equiv, coverage,
       macros, parasitics, electrical (28 of 28), corners, gatesim (24 of 24), power, constrained,
       exceptions, clocks, sdc, routing, mutants, ir, lvs, rtl, drc, goals.

The run wrote its figures to ``runs/signoff.csv``.
