Release run R31
===============

Run R31 is Release 1.0: commit ``d21edf9``, whose RTL, constraints and flow files are those of run
R30c. The commits after R30c changed only the testbench's extra runs and their list in the sign-off
configuration, the own checks, the mutant proofs, the Makefile's thread setting and check targets, and
the documents, so every flow input is R30c's.

How it was built
----------------

- The flow ran from an empty build folder in a clean checkout of ``27d08d6``, at 8 threads for every
  stage (``make all``, 12,642 s of stages, 3.5 h). Routing took 2,385 s and the eight ECO stages
  8,815 s. Setup at slow in func_a read -0.304 ns into the first setup pass and -0.274 ns (TNS
  -2.681 ns) into the second, as in R30.
- ``make signoff`` then ran in a clean checkout of ``d21edf9`` with that build folder linked, and every
  stage read unchanged, since each stage's stamp is the hash of its inputs. It ran the own checks, the
  skew table and ``signoff run signoff/kholm_demod.toml --record``.
- ``signoff run signoff/kholm_demod.toml -D build=build/kholm_demod --release --out
  build/signoff/release`` ran on the same build from the same checkout, beside the plain run.

The plain run was therefore not made in an empty build folder of ``d21edf9`` itself, and no second flow
run was made on it. The stamps show that such a run would build every stage from the same inputs.

CI (``.ci/run`` with an empty ``HOME`` in a fresh clone of ``d21edf9``) passed 18 of 18 checks in 997 s.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Database
     - SHA-256
   * - ``final.odb``
     - ``ea7b7f204fadb6dbb862ccdf39b23ff74f7d9cb8fc16d24e25a7d02675699d96``
   * - ``9_route.odb``
     - ``5d154e5eacdcf66c620f651000df7ff90eb514edeb8a323613505e46902ccaa3``

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Run
     - Verdict
     - Notes
   * - ``make signoff``
     - SIGNOFF PASS, 29 checks
     - 53 min of sign-off after the own checks; frozen, rebuilt, levels and faults had nothing to judge,
       and record wrote its 16 figures, which leave ``runs/signoff.csv`` unchanged
   * - ``--release``
     - SIGNOFF PASS, 30 checks
     - 28 min; frozen, rebuilt, levels and faults had nothing to judge; record 18 of 18
       figures within 2 % of ``runs/signoff.csv``

The release bars leave out three things, which the integration notes pass on to chip assembly:

- The kit's extra DRC rules are not run at a release of over 10,000 cells (590 rules ran). The plain
  run ran them (862 rules) and found no marker.
- Density is not checked, since the block holds no metal fill.
- The clock switch's crossings (``enable_a`` and its pair) are listed with a reason and not verified by
  the crossing check. The zero-delay and timed switch simulations judge them.

At a release the extra bench does not count. The twelve runs alone catch 27 of 30 and 17 of 20 mutants
(bars 26 and 14) and reach 98.7 % of lines and 96.8 % of branches. Survivors 92 and 105, which the extra
bench catches, therefore show as survivors in the release run.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - What it found
   * - slack
     - 63 of 63 items. Setup at slow in func_a +0.046 ns (the interpolator's ``s1_cubic[1]`` to
       ``s2_horner[14]``), +0.606 ns at typical and +0.854 ns at fast, both on the output ``hrdata[3]``.
       func_b +1.098 ns at slow, +2.196 ns at typical, +2.664 ns at fast; shift +2.804 ns, +3.033 ns and
       +3.168 ns. Hold in func_a +0.166 ns at slow, +0.093 ns at typical and +0.050 ns at fast; func_b
       the same to 1 ps; shift +0.166, +0.093 and +0.043 ns (the input ``map_data[9]`` to the map FIFO
       at fast). Removal at least +0.164 ns (``hresetn`` at fast). 56,244 endpoints timed.
   * - electrical
     - 28 of 28 items: no pin over its slew, capacitance or fanout limit in any mode or corner.
   * - clocks
     - 7,589 clock pins, slew 70.9 ps at worst (at most 150); port-register skew at most 0.045 ns in the
       functional modes and 0.654 ns in shift (at most 1.2); mean arrival of ``clk_a`` at its 646 port
       registers 2.330 ns at slow and 1.022 ns at fast.
   * - ir, power
     - 0.121 % on VDD (1.45 mV) and 0.109 % on VSS (1.31 mV), 102.2 mW on the workload run at typical.
   * - drc, lvs
     - no marker, with the kit's main and extra rules in the plain run and the main rules in the release
       run; LVS passes (190,751 instances, 94,424 nets, 221 ports).
   * - bench, gatesim
     - 18 of 18 items: the twelve runs pass; 24 of 24 gate-level items (the twelve runs on the
       synthesized and on the final netlist, each from three random starts and from ones).
   * - mutants, coverage
     - In the plain run, with the extra bench, 27 of 30 and 19 of 20; the survivors are 12, 15, 21 and
       111, which ``scripts/mutant_proofs.py`` proves unable to change an output. 99.0 % of lines and
       97.2 % of branches with the extra bench. The release run gives the figures of the twelve runs
       alone, above.

Per functional mode the skew table (``make skew``, ``doc/clock_skew.rst``) gives a core-tree insertion
of 2.558 ns in func_a and 2.469 ns in func_b with 0.301 ns of skew, and 1.125 ns with 0.067 ns on the
AHB tree. Synthesis gives 73,529 cells. The routed database holds 93,921 placed cells, 1,333,715 um2 of
cells, 69.5 % of the core with the macros, and 4.16 m of wire.

The own checks in ``make signoff`` passed: scan shift through all eight chains, the four-state reset
check (43 write clocks in each bank), the four mutant proofs, the carrier-loop latency (12 clocks), the
zero-delay switch simulation (3.636 ns, 3.99 cycles), the timed switch simulation (3.552 ns at slow,
longest switch 4.322 ``clk_b`` cycles at slow and 4.185 at fast, 93 and 66 ambiguous edges), the
floorplan check (24 of 24) and the views' read-back.
