ECO trial on R1
===============

The ECO stage (``flow/extract.tcl``, then ``flow/eco.tcl`` with the slow, typical and fast corners loaded)
was tried on run R1's routed database, copied into ``build/ecotest``, since the current flow's own runs
had not reached detailed routing (``runs/global_route.rst``). R1's netlist is from the commit before the
freeze, so this trial judges the stage, not the frozen design. Its first attempt stopped at the detailed
router's deprecated layer flags (DRT-0509); the stage was fixed and run again.

Flow timing on the extracted parasitics of R1, before and after the stage's repairs (from its log):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS at slow (ns)
     - Hold slow / typical / fast (ns)
   * - before the ECO
     - -2.619 / -658.1
     - -0.024 / -0.076 / -0.181
   * - after slew and capacitance repair
     - -2.184 / -456.4 (endpoint TNS)
     - 
   * - after setup repair (332 resized cells, 100 pin swaps)
     - -0.202 / -1.4 (endpoint TNS), 10 endpoints
     - 
   * - after hold repair (84 cells)
     - 
     - +0.020 at the worst corner

The stage then moved 396 new, resized or moved cells, rerouted their 935 nets, and routed them with 0
router violations; the antenna rounds found 15 and then 2 net violations and ended with none (0 router
and 0 antenna violations in ``reports/eco.txt``). ``flow/finish.tcl`` on the result, extracted again:

.. code-block:: text

   stage final
   slow  setup_wns   -0.484 ns  setup_tns     -5.063 ns  hold_wns    0.000 ns
   fast  setup_wns    0.000 ns  setup_tns      0.000 ns  hold_wns   -0.054 ns
   cells 92180  cell_area 1301772 um2

Setup after rerouting is 0.28 ns worse than the repair's own estimate, and fast-corner hold misses by
0.054 ns. The sign-off command has not been run on this database.
