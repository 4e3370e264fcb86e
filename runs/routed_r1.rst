Routed run R1
=============

Run R1 (``build/kholm_demod``, the stages of ``3b6f2e4``) went from synthesis
through detailed routing, fill, GDS, the hand-off views and the skew table. Route, finish, GDS, views and
the skew table were started by hand, one stage after the other, with the committed scripts. Its netlist
was synthesized from ``9841bf9``, the commit before the RTL freeze, which lacks the phase detector's
registered sum (``runs/signoff_r1.rst``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at slow (ns)
     - Hold slow / fast (ns)
     - Cells
   * - placement
     - -0.455 / -15.3
     - not judged, ideal clocks
     - 88,679
   * - clock tree
     - -0.184 / -0.67
     - +0.081 / +0.048
     - 91,955
   * - final, extracted
     - -2.619 / -658.1
     - -0.024 / -0.181
     - 92,095

Global routing had no overflow (``runs/global_route.rst``). Detailed routing plus one antenna round took
74 minutes and ended with 0 router violations and 0 antenna violations. Utilization is 68.2 % of the core
with the macros. Fast-corner setup is met (+0.79 ns).

Skew table
----------

``make skew`` over every sink of the final database (``flow/skew_table.tcl``), slow corner:

.. code-block:: text

   mode   tree clock     sinks earliest   latest insertion     skew
   func_a ahb  hclk        259    1.025    1.139    1.139    0.115   pass
   func_a core clk_a      7237    2.227    3.258    3.258    1.031   FAIL
   func_b ahb  hclk        259    1.025    1.139    1.139    0.115   pass
   func_b core clk_b      7237    2.245    3.276    3.276    1.031   FAIL

The core tree's median insertion is 2.51 ns and its 90th percentile 2.70 ns. Only a tail is late: a few
leaf clusters straddle a macro row, and their nets detour around it (about 0.64 pF each).

Causes and next steps
---------------------

- Setup fell by 2.4 ns from the tree to the extracted layout. The worst paths are equalizer tap logic with
  1 to 1.6 ns wire stages: the tap cells are not fenced over their macro halves, so their stages spread
  over E1 and E2 and across the spine. Global route already read -1.84 ns; setup repair at global route
  had not finished after 14 minutes and was skipped.
- The clock tree needs clusters that stay inside one band, and the tap cells need the plan's region
  script. Both go into the next placement, judged at global route before detailed routing.
- The sign-off run in the three modes, DRC, LVS, power and IR drop are still to be made on a routed
  database that meets timing.
