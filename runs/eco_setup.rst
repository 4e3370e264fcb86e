Setup ECO after the path ECO
============================

Run R19 (``runs/signoff_r19.rst``) missed setup at slow in func_a by 0.562 ns on 322 endpoints. The path
ECO had rebuilt 25 buffer trees, but no stage sized a gate after it, and the last timing repair had run
before the long-net ECO moved the error broadcast. The failing paths of R19's final database, grouped by
start and end register (one path per endpoint):

.. list-table::
   :header-rows: 1
   :widths: 60 12 14

   * - From, to
     - Endpoints
     - Worst (ns)
   * - tap phase registers to the taps' product sum and carry
     - 47
     - -0.562
   * - ``error_first`` and ``error_second`` to the product sum and carry
     - 96
     - -0.548
   * - tap phase registers to ``tap_i`` and ``tap_q``
     - 144
     - -0.309
   * - AGC ``finishing`` to its accumulators
     - 34
     - -0.207

The worst path ran through gates that no repair had seen on a failing path. Tap 8's ``phase[0]``, a scan
flop of drive 2 (the largest), drove 0.323 pF over a net spanning 545 um (0.95 ns from its clock, then
0.33 ns of wire), and an ``o21ai_1`` inside the product drove five loads at a slew of 1.05 ns (0.86 ns).
Behind ``error_first[1]`` a ``buf_1`` and an ``o21ai_1`` of fanout six took 0.31 and 0.55 ns.

The new stage ``make eco_setup`` (``flow/eco_setup.tcl``) runs on the path ECO's database with its own
extraction. It puts a ``buf_16`` beside each register on a failing path whose output net spans more than
300 um, sizes gates up and swaps their inputs (``repair_timing -setup -sequence "sizeup,swap"``), repairs
hold, and routes only the changed nets again.

Buffering is left out
---------------------

With the full move list, ``repair_timing`` stopped in its first iteration::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_106376_/X' and net '_007477_' at
   grid (25200, 219600): found route to 1 pins, expected 2

The driver pin of that net lies at x = 28,800 dbu, on the edge between two gcells (7,200 dbu each). A
fresh ``global_route`` of the whole design ahead of the incremental route stopped on the same net. Both
trials ran on R19's path-ECO database with three threads and wrote nothing. Sizing and pin swaps alone
ran through, so the stage allows only those, and a buffer that a path needs comes from the stage's own
register rule or from the path ECO.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 40 14 14 14

   * - Run
     - Stage
     - Setup (ns)
     - TNS (ns)
     - Hold at fast (ns)
   * - R19
     - final, no setup ECO
     - -0.562
     - -51.79
     - +0.051
   * - R20a
     - sizing and pin swaps only, on R19's path-ECO database: 97 gates sized up, 83 pin swaps, 87 cells
       changed, 246 nets routed again; the repair's own estimate read +0.015 ns
     - -0.412
     - -10.44
     - +0.048
   * - R20
     - the path ECO with the fanout split (17 buffers), then the stage as committed: two registers
       buffered (tap 8's ``phase[0]``, 545 um, and ``error_first[6]``, 362 um), 118 gates sized up,
       96 pin swaps, 106 cells changed, 283 nets routed again; estimate +0.021 ns
     - -0.372
     - -6.44
     - +0.048

All figures are the flow's final report at slow in func_a, eight threads. R20a ran the stage before its
register rule was written and before the path ECO split nets over the fanout limit, so its database
is not one that the committed flow builds. Both runs had 0 router and 0 antenna violations.

What is left on R20
-------------------

.. list-table::
   :header-rows: 1
   :widths: 60 12 14

   * - From, to
     - Endpoints
     - Worst (ns)
   * - tap phase registers to the taps' product sum and carry
     - 34
     - -0.372
   * - tap phase registers to ``tap_i`` and ``tap_q``
     - 30
     - -0.075
   * - ``error_first`` to the product sum and carry
     - 3
     - -0.109
   * - tap store ``tap_lane`` to ``host_read_data``
     - 1
     - -0.071
   * - AGC ``finishing`` to its accumulators
     - 9
     - -0.049

The worst path now starts at tap 7's ``phase[0]`` and loses 1.34 ns in one ``o21ai_1`` driving 0.105 pF
of wire to its buffer (slew 1.58 ns). The kit has no larger ``o21ai``, and the stage may not buffer, so
sizing cannot help there. A ``buf_1`` of fanout eight (0.31 ns) sits on the same path twice. The next
step is a buffer beside such a gate by the rule that the stage applies to registers, and a ``buf_1``
ahead of eight loads sized by the path ECO.

Stages on failing paths (runs R21 to R25)
-----------------------------------------

From run R21 on, the stage judges every driver on a failing path at slow by its stage delay, from its
input pin's arrival to its first load's, on the extracted parasitics of its input database. The rules and
their limits are in ``flow/eco_setup.tcl``:

- A register of drive 1 or 2 whose output net spans more than 300 um gets a ``buf_16`` beside it (the
  rule of R20).
- Any other gate of drive 1 or 2 whose stage takes more than 0.35 ns, and whose output net spans more than
  80 um or has at least five loads, gets a ``buf_4`` beside it. The ``buf_4`` adds 3.5 fF to the gate's
  load, where it used to drive the whole wire. On R20 the limits were 0.45 ns and 100 um.
- A buffer of drive 1 to 8 whose stage takes more than 0.25 ns is sized up one step, or to a ``buf_16``
  when its net spans more than 300 um.
- A buffer with one load, no port, and input and output nets that together span less than 60 um is
  taken out, unless it was added for hold. Its load moves onto its input net. ``remove_buffers`` stopped
  with GRT-0703 inside the incremental global route (first R23 attempt, and a trial on R21's final
  database), so the stage moves the load pins itself, and the incremental route then routes the net again.

A cell whose pin moved to another net is routed again on that net only. ``repair_timing`` then sizes
gates and swaps inputs with a setup margin of 0.1 ns. The stage runs twice (``make eco_setup`` and
``make eco_setup2``), the second pass on the extraction of the first pass's routed database.

.. list-table::
   :header-rows: 1
   :widths: 14 52 12 12 12

   * - Run
     - Stage
     - Setup (ns)
     - TNS (ns)
     - Hold at fast (ns)
   * - R21
     - one pass from R20's path-ECO database, stage limit 0.45 ns, reach 100 um, no buffer removal,
       margin 0.02 ns: 20 gates buffered, 50 buffers sized up, 153 gates sized up, 115 pin swaps,
       198 cells changed, 469 nets routed again; estimate -0.198 ns
     - -0.190
     - -2.49
     - +0.052
   * - R21p
     - trial: a second pass of R21's rules on R21's final database: 1 gate buffered, 10 buffers and
       9 gates sized up, 26 pin swaps; estimate +0.021 ns
     - -0.118
     - -2.20
     - +0.052
   * - R22
     - R21 with ``unbuffer`` allowed in ``repair_timing``. It removed no buffer, so the run was stopped in
       the detailed route
     - 
     - 
     - 
   * - R23
     - two passes, R21's limits, with buffer removal: 51 buffers removed in pass 1 and 1 in pass 2;
       estimates -0.198 and +0.021 ns
     - -0.116
     - -1.69
     - +0.052
   * - R24
     - two passes, the committed limits and margin 0.1 ns: pass 1 buffered 44 gates, sized up 72 buffers,
       removed 51 buffers, then sized 251 gates and swapped 203 pins (334 cells changed, 1,166 nets
       routed again); pass 2 changed 16 cells; estimate +0.101 ns
     - -0.016
     - -0.03
     - +0.051
   * - R25
     - R24's flow with a third pass. Passes 1 and 2 wrote databases byte for byte equal to R24's.
       ``repair_timing`` in pass 3 stopped with RSZ-0074 in its buffer removal (``unbuffer``) on net
       ``net22651`` (route found to 1 of 3 pins)
     - 
     - 
     - 
   * - R25b
     - trial, 4 threads: pass 3 on R24's pass-2 database with sizing and pin swaps only. The rules found
       nothing to do. ``repair_timing`` sized 4 gates and swapped 34 pins (estimate +0.100 ns), and
       117 nets were routed again
     - -0.049
     - -0.08
     - +0.051
   * - R26
     - the committed three-pass flow at ``f94ae94`` with ``unbuffer`` left out, from R20's path-ECO
       database. Passes 1 and 2 equal R24's byte for byte, pass 3 equals R25b's result
     - -0.049
     - -0.08
     - +0.051
   * - R27
     - the committed two-pass flow at ``98e8f16`` from R20's path-ECO database: its ``final.odb`` is
       byte for byte R24's
     - -0.016
     - -0.03
     - +0.051

All figures are the flow's final report at slow in func_a, eight threads unless stated. Every run had 0
router and 0 antenna violations. ``unbuffer`` never removed a buffer (R22 to R24) and stopped R25, so it
is left out; without it passes 1 and 2 give the same databases (R26). The third pass made the AGC's
``finishing`` to ``accumulator[10]`` path 0.037 ns slower without changing any cell on it: the launch
and capture clocks moved by 2 ps, and five gates on the path were each 0.01 to 0.02 ns slower once
their nets and their neighbours were routed again. Since the pass's estimates read +0.100 ns, a further
pass cannot be judged before it is routed, and the stage stops after two.

What is left on R24
-------------------

Two endpoints miss setup at slow in func_a in the flow's final report (TNS -0.03 ns):

- tap 4's ``phase[1]`` to product ``sum[15]``, -0.015 ns, a path of over 30 gates whose slowest stage is
  an ``xnor2_1`` driving four loads (0.41 ns), below the gate rule's limits (80 um, five loads);
- the AGC's ``finishing`` flag to ``accumulator[10]``, -0.010 ns, whose slowest stage is an ``o21ai_1``
  of 0.40 ns on a 54 um net with two loads.

Neither has a stage that the rules of the stage reach, and the repair's estimates see both as met.

The sign-off command reads R24 at -0.039 ns on three endpoints (``runs/signoff_r24.rst``). The worst of them is
the input ``dec_ready`` to ``u_decision_output.memory[129]``: the command times port paths from the mean
clock arrival of the port registers (2.173 ns at slow), while the constraints that the flow reads
reference the one register nearest that mean over all three corners, which arrives at 2.083 ns at slow.
The flow therefore reads that path 0.09 ns too early, at +0.159 ns, and no ECO sees it.

Port paths as sign-off times them (runs R28 and R28b)
-----------------------------------------------------

The paragraph above has the cause of ``dec_ready``'s miss only in part. Sign-off times each corner in a
session of its own, so ``at_mean_arrival`` in the constraints takes the register nearest the mean clock
arrival at that corner alone: on R24 at slow, ``tap[3].increment[5]``, whose clock arrives at 2.281 ns
(late). The flow loads three corners at once and takes the register nearest the mean at all of them,
whose clock arrives at 2.083 ns at slow. The flow therefore starts every ``clk_a`` input 0.198 ns earlier
than sign-off does at slow. The setup stage now measures this offset per clock on its own input (the late
arrival at slow of the register nearest the slow mean less that of the flow's reference register) and
judges a path from an input port as failing when its slack is under the offset. On R28's first pass
the offsets read 0.198 ns for ``clk_a``, 0.001 ns for ``hclk`` and -0.007 ns for ``scan_clk``.

Two more changes come from R24's last paths. The gate rule reaches an ``o21ai_1`` of two loads on 55 um
(0.42 ns, the AGC's accumulator adder, on 28 failing paths into pass 2) and an ``xnor2_1`` of four loads on
51 um (0.40 ns, tap 4's product), with its limits lowered from 80 um and five loads to 50 um and four. The
repair margin goes from 0.1 to 0.15 ns, since on R24 pass 2 repaired tap 4's product to 0.1 ns on its
estimates and the extracted final database read -0.016 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 52 12 12 12

   * - Run
     - Stage
     - Setup (ns)
     - TNS (ns)
     - Hold at fast (ns)
   * - R28
     - both passes from R24's path-ECO database (R20's), 8 threads: pass 1 buffered 54 gates, sized up 75
       buffers, removed 52, then sized 372 gates and swapped 278 pins (448 cells changed, 1,530 nets
       routed again); pass 2 started from -0.075 ns (R24: -0.209 ns)
     - +0.038
     - 0
     - +0.052
   * - R28b
     - R28 without bypassing a port's own buffer, 4 threads. R28 had taken out ``dec_ready``'s input
       buffer, and sign-off's electrical check failed on a port that meets logic with no buffer between
     - +0.041
     - 0
     - +0.052

The sign-off command read R28 at +0.038 ns at slow in func_a (``tap[6].phase[2]`` to ``tap_q[2]``), the
same figure as the flow, and ``dec_ready`` at +0.396 ns from the register that it chose, where R24 had
missed by 0.039 ns. Its verdict was SIGNOFF FAIL on the input buffer above and on the pending row for
setup, under which nothing failed any more.
A sign-off-like timing of R28b (parasitics read before the func_a constraints, slow corner alone) reads
+0.041 ns and ``dec_ready`` +0.289 ns.

Run R29: the whole flow on the corrected RTL
--------------------------------------------

R29 builds every stage from synthesis at eight threads, on the RTL with the two plan-switch corrections
(``42f3d34``; design review, RTL changes after freeze) and the flow files of ``408bdb7``. The path ECO
left -0.337 ns at slow in func_a (R20: -0.372 ns). The setup stage's first pass started from -0.352 ns
on its own extraction, measured port offsets of 0.004 ns for ``clk_a``, 0.002 ns for ``hclk`` and
-0.003 ns for ``scan_clk``, buffered 31 gates, sized up 52 buffers, removed 19 and then sized 194 gates
and swapped 99 pins (273 cells changed, 842 nets routed again). The second pass started from +0.053 ns,
so its rules found nothing, and ``repair_timing`` sized 17 gates and swapped 25 pins toward its margin
(133 nets routed again). The final database reads +0.044 ns at slow in func_a (``tap[6].phase[0]`` to
product ``sum[14]``) and +0.849 ns at fast, hold +0.193 ns at slow and +0.051 ns at fast, with 0 router
and 0 antenna violations and two Metal2 notches patched in pass 1.


Run R30: the quiet-window correction and the last-miss stage
------------------------------------------------------------

R30 builds every stage from synthesis on the RTL with the quiet-window correction (branch
``quiet-window-fix``, ``3c8dcf2``). Synthesis to detailed routing ran at four threads (routing 4,101 s),
and every stage from the ECO on at eight. The split is not needed to repeat it. Two later builds of
``27d08d6`` from an empty build folder, one at eight threads for every stage and one with synthesis to
routing at four, wrote byte-identical databases through ``9_route.odb``, and the one at eight threads
gave R30c's sign-off figures. The release build uses eight threads for every stage, the Makefile's
``FLOW_THREADS``. Setup at slow in func_a read
-1.845 ns after routing (R29: -1.909 ns), -0.531 ns after the long-net ECO (R29: -0.337 ns), -0.304 ns
into the first setup pass and -0.274 ns (TNS -2.681 ns) into the second. The first pass measured port
offsets of -0.014 ns for ``clk_a``, +0.030 ns for ``hclk`` and -0.082 ns for ``scan_clk``, buffered 41
gates, sized up 58 buffers and removed 10 (334 cells changed, 1,109 nets routed again); the second
buffered 5, sized up 6 and removed 4 (66 cells, 415 nets).

The second pass ended at -0.027 ns (TNS -0.033 ns) on two endpoints, the interpolator's ``s2_horner[3]``
to ``s3_horner[16]`` and ``[15]``, with the next at +0.017 ns. That path runs through 30 gates of the
Horner multiply, and its capture registers get their clock 0.23 ns before its launch registers (2.15 ns
against 2.38 ns at slow). Its slowest stages were gates of drive 1 or 2 that have no larger size in the kit
(``xnor2_1``, ``nand3_1``, ``o21ai_1``), a ``buf_1`` of 0.19 ns, and a ``nor2_2`` of 0.35 ns whose load
was mostly an ``inv_16`` driving 26 fF.

- Trial R30a added a stage ``eco_last`` with ``repair_timing -sequence "sizeup,swap"`` and a margin of
  0.05 ns on 14 endpoints. It swapped pins on 18 cells and sized none; with those nets and the
  non-default-rule nets routed again (78 nets), the final database read -0.025 ns (TNS -0.073 ns) on five
  interpolator endpoints, and the data arrival of ``s3_horner[3]`` to ``s4_scaled_output[16]`` grew by
  0.055 ns while its clocks moved by 5 ps.
- Run R30b: ``eco_last`` chooses its moves itself (``flow/eco_last_sizing.tcl``). For each gate on a path under
  0.08 ns at slow it tries one or two sizes up, and for each load of drive 8 or more that such a gate
  drives (at most 4 pins within 100 um) one or two sizes down. A move is kept when the sum of the
  shortfalls below 0.08 ns falls and hold at fast stays at 0.05 ns or more. Six rounds kept 28 moves:
  17 smaller loads (seven ``inv_16`` to ``inv_8``, seven ``inv_8`` to ``inv_4`` or ``inv_2``, three
  ``buf_8`` to ``buf_2``) and 11 larger gates (``buf_1``, ``buf_2``, ``buf_8``, ``nand2_1``,
  ``nor2b_1``, ``a21oi_1``). Its estimate on the input's parasitics was +0.094 ns; 27 cells changed and
  97 nets were routed again, with 0 router and 0 antenna violations.

The final database of R30b reads +0.045 ns at slow in func_a (flow report) and +0.853 ns at fast, hold
+0.166 ns at slow and +0.050 ns at fast. A sign-off-like timing (parasitics read before the func_a
constraints, slow corner alone) reads +0.046 ns, ``s1_cubic[1]`` to ``s2_horner[14]``. Its sign-off run
passed slack (63 of 63) and failed the electrical check (16 of 28): three SRAM outputs drove 118 to
120 fF (limit 64 fF) and an ``o21ai_1`` had a slew of 2.57 ns (limit 2.51 ns) in every mode. All four
were already in pass 2's database. The long-net ECO puts a buffer beside a weak driver at the driver
cell's origin, which for an SRAM is the macro's lower left corner, so those buffers stood 540 to 580 um
from their pins; the ``o21ai_1`` drove 200 um of wire to one load.

Run R30c adds an electrical step at the start of ``eco_last``: for each net with a slew or capacitance
miss at slow, a single buffer load is moved beside the driver's pin (12 um in front of a macro's pin
edge), and otherwise a ``buf_8`` goes in there. The long-net ECO itself is unchanged, since changing it
would change every later stage of R30.
