Run R39: the clock-pin slew ECO
===============================

Run R39 lays out the RTL of commit ``687edc2`` (the RTL of R37 and R38, unchanged) with the flow of
commit ``89677a4``: R38's flow with one ECO stage more at the end of the chain, ``eco_clock_slew``
(``flow/eco_clock_slew.tcl``). Every stage runs from an empty build folder at 8 threads. Up to
``eco_fix`` the run repeats R38 (the same reports, the same 377 changed cells and 904 nets routed
again in ``eco_fix``); the new stage then moves one register clock pin to another leaf buffer, and the
sign-off command's clocks check passes in every mode. ``make signoff`` reads **SIGNOFF OPEN**: 27
checks pass, and slack and electrical fail only on items of ``signoff/pending`` (Result), so this RTL
is still not signed off.

Why a clock pin broke the slew limit
------------------------------------

On R38's final database the sign-off command's clocks check failed at typical in func_a, func_b and
shift: 162.12 ps against at most 150 ps at ``u_datapath.u_equalizer.tap[7].u_tap.product[0]$_DFF_P_/CLK``,
1 of 10,439 pins over. R39's databases, timed at typical on the flow's own extraction, show where it
comes from:

.. list-table::
   :header-rows: 1
   :widths: 30 26 14 12 18

   * - Database
     - register (cell, origin in um)
     - leaf net wire
     - pin slew
     - leaf buffer
   * - ``9_route.odb``
     - sdfrbpq_1 at (1505.76, 294.84)
     - 0.01 pF
     - 23.3 ps
     - ``clkbuf_leaf_169_net49789``, buf_16, 7 loads
   * - ``9_eco_nets.odb`` (after ``eco``)
     - sdfrbpq_2 at (1525.92, 608.58)
     - 0.19 pF
     - 168.4 ps
     - the same
   * - ``9_eco_skew.odb`` (after ``eco_fix``)
     - the same
     - 0.19 pF
     - 162.1 ps
     - the same

The eco stage's setup repair sized the register up, and its legalization, which locks every unchanged
cell, found room for the larger cell 313.7 um north of its old place, while the leaf buffer stayed
beside its six other loads. The driver is a buf_16 already, and the slow edge comes from the long
branch's own resistance, so no larger buffer mends it.

The clock-pin slew ECO
----------------------

``eco_clock_slew`` times the typical corner alone on the extracted parasitics of ``9_eco_skew.odb``.
Each register or macro clock pin over 135 ps (10 % under the limit) moves to the nearest leaf buffer
with the same clock source, as many clock buffers from it and fewer than 8 loads. No cell moves; the
leaf nets whose pins changed and the clock trunks are routed again, as in ``eco_fix``. From its report
(``reports/eco_clock_slew.txt``, the first two lines of its list of 20):

.. code-block:: text

   before, typical, extracted: 10450 clock sinks, worst 162.1 ps
       162.1 ps  u_datapath.u_equalizer.tap\[7\].u_tap.product\[0\]$_DFF_P_/CLK  (net clknet_leaf_169_net49789)
       117.1 ps  u_clock_switch.meta_a$_DFF_NN0_/CLK  (net _002044_)
   clock sinks over 135.0 ps: 1
     u_datapath.u_equalizer.tap\[7\].u_tap.product\[0\]$_DFF_P_/CLK (162.1 ps): from clkbuf_leaf_169_net49789,
     345.9 um away, to clkbuf_leaf_554_net49788, 85.2 um away (u_core_clock_mux.u_mux/X, level 8; 8 loads with it)
   leaf nets changed 2  nets routed again 57
   antenna violations 0
   router violations 0

(The two long lines are wrapped here.) Extracted in a session of its own, the moved pin reads 27.1 ps
on ``9_eco_clock_slew.odb``. The report also gives the worst input of a clock buffer or clock gate,
207.7 ps at ``clock_split49803/A``, which the stage leaves alone: the sign-off command's clocks check
does not count it (its worst pin on R39 is 116.9 ps), and its electrical check holds it to Liberty's
slew limit.

How R39 was built
-----------------

- ``synth`` (108 s), ``place`` (421 s), ``cts`` (398 s), ``grt`` (339 s), ``route`` (2,849 s), ``eco``
  (2,256 s) and ``eco_fix`` (2,559 s), with the reports of R38: setup -1.675 ns at slow on the extracted
  routed database and -2.506 ns on ``eco``'s, 0 router and 0 antenna violations after ``eco_fix``.
  ``eco_fix`` was stopped once 24 minutes in, when ``flow/eco_stages.txt``, one of its inputs, was
  reworded for the new stage, and ran again from its input.
- ``eco_clock_slew`` (668 s), ``final`` (132 s), ``gds``, ``views`` and ``skew``.

Result
------

``make PYTHON_EXE=$PYTHON_EXE SIGNOFF_THREADS=10 signoff`` on the build folder, with every stage
unchanged: the own checks pass, and the sign-off command reads **SIGNOFF OPEN** with 27 checks passed;
open: slack and electrical; not applicable: frozen, rebuilt, levels, faults and record.

- clocks, 21 of 21 items: clock-pin slew at typical 116.9 ps at worst in every mode, at
  ``u_clock_switch.meta_a$_DFF_NN0_/CLK``, 0 of 10,439 pins over (R38: 162.12 ps at tap 7's
  ``product[0]``, 1 pin over); port skew at most 0.103 ns against 0.5 ns in func_a and func_b, and
  0.778 ns against 1.2 ns for ``scan_clk`` in shift.
- slack, 59 of 63 items: setup at slow in func_a -1.848 ns on 535 of 21,949 endpoints (TNS -357.5 ns)
  and in func_b -0.084 ns on 5, both from ``error_second[1]`` to tap 0's ``u_products.carry[19]``;
  ``hrdata`` -0.537 ns against its output delay in func_a (11 of 62 outputs) and -0.263 ns in func_b
  (1). Hold is met, +0.044 ns at worst.
- electrical, 22 of 28 items: in every mode 2 pins over the slew limit (2.672 ns at ``_116370_/B1``,
  at most 2.507 ns) and 5 over the capacitance limit (324.6 fF at ``place35630``, 319.2 fF at
  ``fanout51621``, at most 300 fF).
- drc (862 rules of the kit's deck, 3 of 3 items), lvs (11 of 11), gatesim (24 of 24), rtl (7 of 7),
  routing, antenna, parasitics, power (131.9 mW on the workload run, typical, func_a), ir (0.150 % on
  VDD, 0.137 % on VSS) and the function checks pass.

Every item that fails is in ``signoff/pending``, whose rows now give R39's figures. The own checks on
this build folder: scan shift through all eight chains, the floorplan check (utilization open at
65.9 %), the four-state reset run, the mutant proofs, the carrier-loop latency (12 clocks), the SRAM
macro input check, the zero-delay switch simulation, the timed switch simulation (400 switches at slow
and at fast, shortest pulse 3.563 ns, longest switch 4.535 ``clk_b`` cycles at slow and 4.210 at fast)
and the views' read-back (0 loaded nets without parasitics).

Figures
-------

- Final database: 114,884 cells (flow report), 1,691,173 um2 of cells, 79.1 % of the core less the
  macros and 83.1 % with them; setup -1.848 ns at slow (TNS -359.9 ns) and hold +0.045 ns at fast in
  the flow's report.
- Final database SHA-256: ``e5d3a7a28be8939e8ba640c848c061a1118804f86be97e7866c898324dfbf3c1``.
- ``make skew``: core-tree insertion 2.724 ns in func_a, over the 2.7 ns limit, and 2.658 ns in func_b,
  with 0.425 ns of skew; AHB tree 1.269 ns with 0.101 ns.
