Sign-off run on R1
==================

``signoff run signoff/kholm_demod.toml -j 4 --record`` on the routed database of run R1
(``build/kholm_demod``), all three modes, 5,332 s. Verdict: SIGNOFF FAIL. Its figures are in
``runs/signoff.csv``.

Fourteen checks failed only because their pending rows had nothing left under them: placement, antenna,
grid, equiv, corners, macros, lvs, constrained, exceptions, sdc, routing, gatesim, drc and record. Their
items passed, so those rows were taken out. The checks that found something:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - What it found
   * - structure
     - ``htrans[0]`` and ``smp_data[40]`` are not read. Both are so by the interface, and are now listed
       under ``[[allow]]``; a later run on the same database then passed structure.
   * - crossings
     - 2,095 crossings in func_a and in func_b with no ``[[crossing]]`` entry. The entries were written
       from the run's drafts: the synchronizers, the reset, the configuration copy, the AHB handshake's
       held address, data and read data, and the clock switch (scheme ``other``, which the command
       takes on its reason and does not verify). A later ``--only crossings,structure`` run on the same
       database passed both (``build/signoff/r1_cross``).
   * - rtl
     - 152 of 7,527 registers differ from the RTL, all behind the phase detector's registered sum, which
       the netlist lacks. R1's synthesis ran from the RTL one commit before the freeze commit ``5cd9daa``
       (its netlist was written five seconds after that commit). ``runs/routed_r1.rst`` named the frozen
       RTL; it was the commit before it.
   * - parasitics, power, ir
     - 18 nets had no parasitics and the power run stopped: the eight scan output gates were named
       ``scan_out_gate[N]``, which the parasitics reader takes for a bus. The flow now names them
       ``scan_out_gate_N``.
   * - slack
     - Setup at slow: func_a -2.619 ns (1,028 of 16,063 endpoints), func_b -0.855 ns, shift -0.300 ns (the
       clock switch's gate enable). Hold: -0.024 ns at slow, -0.076 ns at typical, -0.181 ns at fast.
       Output ``hrdata`` -0.029 ns. Removal in shift at typical -0.018 ns (``rst_n`` to the core reset
       synchronizer).
   * - clocks
     - Insertion delay and skew pass; clock slew is 1,185 ps at typical (limit 150) on the clock switch's
       falling-edge flops, which sit behind one small inverter far from them.
   * - electrical
     - 51 slew and 28 capacitance misses at slow (worst 3.42 ns, 488 fF), and 4 fanout misses on the
       first buffers of four small gated clock branches (16 and 32 loads).
   * - bench, coverage, mutants, goals
     - Pass: 17 of 17, coverage 3 of 3, mutants 2 of 2, clocks per symbol 4, lost symbols 0.
