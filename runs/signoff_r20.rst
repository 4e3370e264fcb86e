Sign-off run on R20
===================

Run R20 is run R19's build with the flow of commit ``3883890``: the clock ECO and every stage before it
read unchanged, and the path ECO, the new setup ECO (``runs/eco_setup.rst``), final, GDS, views and the
skew table ran again at eight threads. ``make signoff SIGNOFF_THREADS=14 FLOW_THREADS=8`` ran at commit
``0be34a2`` in a clean clone, where every stage read unchanged. The own checks passed: scan shift through
all eight chains, the four-state reset run, the carrier-loop latency (12 clocks), the zero-delay and timed
switch simulations, the floorplan rules and the views' read-back. The sign-off command took 40 minutes.

It read **SIGNOFF FAIL**: 26 checks passed, slack is open, and electrical failed only because the pending
row written for run R19's fanout misses had nothing left under it ("nothing fails under the pending row
kholm_demod:electrical: remove the row"). Its other 28 items passed, fanout included. The row is removed,
so the same database now reads OPEN with slack alone. The clone lay outside the folder that holds the
locked limits, so the lock check read N/A there. ``signoff run signoff/kholm_demod.toml --only lock`` on
R20's build, from the repository at commit ``fca5890``, passed it (2 of 2 items).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - What it found
   * - slack
     - Setup at slow in func_a -0.372 ns, 78 of 16,233 endpoints, TNS -6.47 ns, from
       ``tap[7].u_tap.phase[0]`` to ``tap[7].u_tap.u_products.sum[11]`` (R19: -0.562 ns, 322
       endpoints, -51.8 ns). Hold +0.048 ns at fast. Open on the pending list.
   * - electrical
     - Slew, capacitance and fanout pass in every mode and corner. The failed item is the stale
       pending row.
   * - clocks
     - 7,588 clock pins, slew 80.2 ps at worst (at most 150), port-register skew 0.063 and 0.049 ns.
   * - ir, power
     - 0.183 % on VDD and 0.108 % on VSS, 101.5 mW on the workload run at typical.
   * - size
     - 73,070 cells without buffers and ties (at most 96,000).
   * - mutants, coverage
     - 28 of 30 and 18 of 20 with the extra bench (26 and 18 by the main bench alone, which binds at a
       release). 98.8 % of lines and 97.0 % of branches.
   * - pass
     - design, size, structure, placement, bench (18 of 18), grid, antenna, crossings, equiv, coverage,
       macros, parasitics, corners, gatesim (24 of 24), power, constrained, exceptions, clocks, sdc,
       routing, mutants, ir, lvs, rtl, drc (862 rules, no marker), goals.

The run wrote its figures to ``runs/signoff.csv``.
