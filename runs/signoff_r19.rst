Sign-off run on R19
===================

Run R19 is a clean build of commit ``1be8b9a``'s flow (commit ``8660f58``, eight threads, on a new
machine, so every stage ran). Every stage up to the path ECO repeated run R18 exactly: after the tree
-0.097 ns, at global route -1.974 ns, after the long-net ECO -1.507 ns, final -0.562 ns with TNS
-51.79 ns and hold +0.051 ns at fast, 93,375 cells.

``make signoff SIGNOFF_THREADS=10 FLOW_THREADS=8`` ran at commit ``5d7fa1b``, whose flow files equal
``1be8b9a``'s, so every stage read unchanged. The own checks passed: scan shift through all eight chains,
the four-state reset run, the carrier-loop latency (12 clocks), the zero-delay switch simulation, the timed
switch simulation (now over every band branch, ``doc/clock_switch.rst``), the floorplan rules and the
views' read-back, which found no loaded net without parasitics. The sign-off command took 42 minutes and
read **SIGNOFF FAIL**: 27 checks passed, electrical failed, slack is open.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - What it found
   * - slack
     - Setup at slow in func_a -0.562 ns, 322 of 16,233 endpoints, TNS -51.82 ns, from
       ``tap[8].u_tap.phase[0]`` to ``tap[8].u_tap.u_products.sum[19]``. func_b at slow +0.820 ns,
       shift +2.734 ns. Hold +0.051 ns at fast in func_a. Open on the pending list.
   * - electrical
     - Fanout over the limit of 8 on 16 output pins in every mode and corner, worst ``paths_buf_20/X``
       with 18 loads and ``paths_buf_147/X`` with 15. These are trunk repeaters of the path ECO, which
       hung every group near a repeater on it. Slew and capacitance passed. Not on the pending list.
   * - clocks
     - 7,588 clock pins, slew 81.85 ps at worst (at most 150), port-register skew 0.063 and 0.050 ns.
   * - ir, power
     - 0.183 % on VDD and 0.108 % on VSS, 101.5 mW on the workload run at typical.
   * - pass
     - lock, design, size, structure, placement, equiv, bench (18 of 18), grid, antenna, crossings,
       parasitics, corners, coverage, macros, constrained, clocks, exceptions, sdc, power, routing,
       gatesim (24 of 24), lvs, ir, mutants, rtl, drc (862 rules, no marker), goals.

The run wrote its figures to ``runs/signoff.csv``. The fanout miss is repaired in the path ECO of run
R20 (``runs/eco_setup.rst``).
