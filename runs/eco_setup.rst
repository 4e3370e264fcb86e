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
