Sign-off runs on R12 and R12a
=============================

Run R12 (partial)
-----------------

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=12`` in the clean checkout that built run R12
(``runs/routed_r12.rst``), at ``a9ee280``. Every stage read unchanged, and the own checks passed: scan
shift through all eight chains, the four-state reset run, the carrier-loop latency (12 clocks), the
zero-delay and timed switch simulations, the floorplan rules and the views' read-back. The sign-off
command was stopped after 27 of its checks, before drc, levels, goals and faults, once run R12a was
built to repair what it had found; its report was not written, and the figures below are from its log.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - What it found
   * - antenna
     - ``net27659`` on Metal3 at ``_103109_/A1``, ratio 282.70 against 200, a gate that the flow's
       checker did not name (it flagged ``_095366_/A1`` on the same net).
   * - slack
     - Setup at slow in func_a -0.835 ns (205 of 16,233 endpoints, TNS -42.55 ns), ``error_first[6]``
       to ``tap[0]``'s product sum. Hold at fast -0.0255 ns in every mode on 7 SRAM data inputs of the
       tap store (``g_macro[2]`` ``data_q[22]`` to ``A_DIN[22]``), -0.0007 ns at typical. No removal
       miss. Open on the pending list.
   * - clocks
     - Clock-pin slew 157.7 ps at typical (at most 150) on the clk_b reset synchronizer of the clock
       switch and its release flop (2 of 7,579 pins). Not on the pending list then.
   * - electrical, gatesim
     - Every item passed (no capacitance pin; all 24 gate-level runs, ``short_bursts`` included); both
       failed only because their pending rows, written for R11, had nothing left under them. Both rows
       were removed.
   * - pass
     - design, size, placement, structure, bench (18 of 18), grid, equiv, parasitics, crossings,
       corners, coverage, macros, power, constrained, exceptions, sdc, routing, ir, mutants, lvs, rtl.

Run R12a
--------

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=14`` in a clean checkout of ``a37f254`` whose build folder
held run R12a (R12's stages up to the long-net ECO under their content stamps, then the last-violation
ECO, final, GDS, views and skew built there). The pending list was brought to R12's findings
(``cb1b930``, ``325b251``) before the sign-off command started, so the command ran at ``325b251``, which
differs from ``a37f254`` only in the pending list and the records. Every stage read unchanged. The own
checks passed: scan shift through all eight chains (1,044 to 1,045 flops on the core tree, 259 on the
AHB tree), the four-state reset run, the carrier-loop latency, the zero-delay switch simulation, the
timed switch simulation at both corners (shortest pulse 3.532 ns, ``doc/clock_switch.rst``), the
floorplan rules (24 of 24) and the views' read-back.

Verdict: SIGNOFF OPEN, 26 checks passed, slack and clocks open on the pending list, 2,171 s for the
longest check (drc). The figures went to ``runs/signoff.csv``: power 99.5 mW, setup -0.877 ns, hold
+0.051 ns (fast), 73,080 cells synthesized, 1,327,108 um2 of cells, IR drop 0.128 %.

Right after it, ``signoff run signoff/kholm_demod.toml -D build=build/kholm_demod -j 10 --release``
in the same checkout (its own output folder) read SIGNOFF FAIL with 27 checks passed and slack and
clocks failed: a release run allows nothing open, and the items are the same.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - What it found
   * - slack
     - Setup at slow in func_a -0.877 ns (210 of 16,233 endpoints, TNS -45.4 ns), ``error_first[6]``
       through the equalizer's error broadcast (``error_first`` drives 284 fF in 0.86 ns, then four
       buffers drive 330 to 450 fF each, 2.0 ns in all) and ``tap[0]``'s product adder; func_b and
       shift meet setup; hold, removal included, is met in every mode at every corner. Open on the
       pending list.
   * - clocks
     - Clock-pin slew 154.25 ps at typical on the same two clock-switch pins as R12; every other item
       passes. Open on the pending list.
   * - antenna, electrical, gatesim
     - Pass: the last-violation ECO put three diodes on ``net27659``; no capacitance pin; 24 of 24
       gate-level runs.
   * - drc
     - The kit's deck left no marker (density not checked, the SRAMs as the kit's black boxes).
   * - pass
     - design, size, placement, structure, antenna, grid, equiv, bench (18 of 18), parasitics,
       crossings, electrical, corners, coverage (98.7 % of lines, 96.8 % of branches), macros,
       exceptions, constrained, sdc, power (99.5 mW), gatesim (24 of 24), routing, ir (0.128 % on
       VDD, 0.127 % on VSS), mutants (26 of 30, 18 of 20), rtl, lvs, drc, goals (die 2,703,496 um2
       against 2,703,500).

The own skew table on the same database fails: core-tree insertion 2.792 ns (func_a) and 2.866 ns
(func_b) against 2.7, skew 0.904 ns against 0.6; the AHB tree passes (``doc/clock_skew.rst``).

Sign-off run R12b
-----------------

``make signoff FLOW_THREADS=4 SIGNOFF_THREADS=14`` in a clean checkout of ``ae66e53``, whose build folder
held R12a's stages under their content stamps; only the clock ECO (``cc6e61b``), the final stages, the
views and the skew table ran. The own checks passed: scan shift, four-state reset, carrier-loop latency,
the zero-delay and timed switch simulations (shortest pulse 3.532 ns, longest switch 4.412 ``clk_b``
cycles at slow, ``doc/clock_switch.rst``), the floorplan rules and the views' read-back. A first
``make signoff`` at ``cc6e61b`` stopped at the views' read-back, which found 38 clock-net pins without
wire in the first version of the clock ECO (``runs/routed_r12.rst``); a second, at ``ae66e53`` before
the pending list lost its clocks row, was stopped once its clock check had passed.

Verdict: SIGNOFF OPEN, 27 checks passed, slack open on the pending list, 2,426 s for the longest check
(drc). Figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - What it found
   * - slack
     - Setup at slow in func_a -0.877 ns, the same path as R12a; func_b +0.887 ns, shift +2.750 ns at
       slow; hold met everywhere (worst +0.051 ns at fast). Open on the pending list.
   * - clocks
     - 21 of 21 items pass; worst clock-pin slew 128.5 ps (R12a: 154.25 ps).
   * - pass
     - design, size, placement, structure, grid, antenna, bench (18 of 18), equiv, macros, coverage
       (98.7 % of lines, 96.8 % of branches), constrained, clocks, exceptions, sdc, gatesim (24 of 24),
       power (99.6 mW), routing, crossings, electrical, corners, parasitics, mutants (26 of 30, 18 of 20),
       ir (0.128 %), rtl, lvs, drc (the kit's deck, no marker), goals.

The own skew table on the same database fails: core-tree insertion 2.905 ns (func_a) and 2.927 ns
(func_b) against 2.7, skew 0.903 ns against 0.6 (``doc/clock_skew.rst``).
