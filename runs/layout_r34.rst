Runs R34a and R34b: the 32-record burst queue
=============================================

R34a and R34b build the RTL with the 32-record burst queue (design review, QR-1) and the FL-20 to FL-22
mends from synthesis, at 8 threads, each in an empty build folder. Neither reaches detailed routing.

R34a: the trail compare at placement
------------------------------------

R34a (commit ``88a6a39``) read -2.164 ns at placement. Every one of the 40 worst endpoints was a word
of the decision FIFO:

.. code-block:: text

   u_burst_control.u_burst_queue.head[1]$_DFFE_PN0P_/Q     0.39
   ... 32-to-1 multiplexer of head_trail, compare with trail_sent ...
   _080198_/Y (sg13g2_a21oi_2)                              6.56
   u_burst_control.u_decision_output.memory[211]$_DFFE_PP_/D   8.87   -2.16 (VIOLATED)

The read side compared its count of trail words with the head record's trail through the queue's
head multiplexer, and the result drove the FIFO's write enables. The record writes behind the merge's
compare of the newest trail read -1.5 ns. Commit ``56d850d`` keeps the head and the tail one-hot, keeps
a copy of the newest record's trail, takes the head's trail into a count in IDLE and gives the trail
out on a registered finish flag. R34a was stopped after the clock tree (-1.037 ns).

R34b: global routing does not converge
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - N1 (16 records)
     - R34b (32 records)
   * - floorplan utilization
     - 59.9 %
     - 65.2 %
   * - cells synthesized
     - 78,480
     - 88,109
   * - setup after placement
     - -0.795 ns
     - -0.594 ns (TNS -62.4 ns)
   * - setup after the tree
     - -0.177 ns
     - -0.229 ns (TNS -8.5 ns)
   * - global route
     - no overflow after 8 rounds
     - 1,238 overflows after 3 rounds, 330 after 8, no convergence in 2 rounds of 50
   * - total wire at global route
     - 6.04 m
     - 7.73 m
   * - tap 3 cells in their box over T1
     - 61.8 %
     - 5.8 %

The burst queue alone synthesizes to 233,192 um2 with 32 records against 117,070 um2 with 16 (Yosys
on ``rtl/burst_queue.sv`` alone, before scan). The cells of equalizer taps 0 to 3 belong in the band
above Row B, since T0 and T1 have their pins on that side, but the placer puts taps 1 to 3 partly below
the row, so their nets to T1 cross Row B at its east end. With the queue held out of that band the
taps go lower still (trials below), so the cause is the denser placement as a whole and not the queue's
own place. The overflow lies there, on
Metal4 over T1 and T3 at x = 1,475 to 1,575 um and in the 20 um east channel, which carries 44 to 48
nets against 24 in N1.

Trials on R34b's netlist, none of which cured it:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Metal2 and Metal3 reserves of 0.45 and 0.4 in place of 0.55 and 0.5, on the clock-tree database
     - 244 overflows after 8 rounds, 200 of them on Metal4 over T1 and T3
   * - placement density 0.78 in place of 0.62
     - taps 2 and 3 at 15.3 % and 13.8 % in their boxes
   * - inclusive regions for the queue's registers above the band and for taps 2 and 3 in their boxes
     - the global placer diverged (GPL-0305); with the queue's region alone, detailed placement failed
       its region check (DPL-0033)
   * - an inclusive region for the queue's registers above the band (y 760 to 1,080 um) during global
       placement alone
     - taps 2 and 3 went wholly below Row B (0.2 % and 0.0 % in their boxes), so the queue is not what
       pushes them there
   * - edge channels of 40 um in place of 20 (``EDGE_CHANNEL`` of ``flow/macros.py``), placement only
     - taps 2 and 3 at 23.4 % and 9.4 % in their boxes; 2,028 overflows after 3 rounds on the placed
       database against 2,038 for R34b's, spread along Row B on Metal4 over the macros and not at its
       ends
   * - global placement without timing weights
     - taps 2 and 3 at 20.8 % and 7.7 % in their boxes
   * - the cells of taps 1 to 3 moved into their boxes after global placement and held there while the
       rest was placed again
     - -15.1 ns at placement inside tap 3, 62,089 overflows after 3 rounds

The die area is a locked target (at most 2,703,500 um2), so the outline cannot grow. The next layout
needs room for taps 0 to 3 above Row B or more crossings of Row B at its east end, or a smaller queue.
