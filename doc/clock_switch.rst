Kholm-DEMOD clock switch timing simulation
==========================================

The core clock reaches its tree through the glitch-free clock switch and the core test mux
(``u_core_clock_mux.u_mux``). The specification requires a shortest high and low pulse of at least 3.3 ns
at the switch output and a switch that ends within eight ``clk_b`` cycles. The zero-delay simulation of
the RTL switch (``scripts/clock_switch_sim.py``) stays the functional check in CI. All of its cells switch
in zero time, so its shortest pulse is exactly half a ``clk_a`` period (3.636 ns) and it cannot show a
loss of duty cycle. The timed simulation described here switches the cells of the final routed database
with delays that OpenSTA writes from that database, at the slow and at the fast corner.

Method
------

``scripts/clock_switch_timed_sim.py BUILD`` reads ``BUILD/final.odb`` and the extracted parasitics
``BUILD/final_slow.spef`` and ``BUILD/final_fast.spef``. It writes everything it generates into
``BUILD/checks/switch_timed``.

- For each corner, one OpenROAD session (``scripts/clock_switch_extract.tcl``, one thread) loads the
  flow's Liberty of that corner only, the database, the environment constraints (port drivers and loads)
  and the corner's SPEF, and writes the SDF of the whole block. The two sessions run side by side.
- The same session selects the cells. Every input of the switch and of the test mux is followed back
  through combinational cells to a port or to the plan select register
  (``u_ahb_slave.u_plan_sequencer.plan_active``). Behind the test mux, the free branch is followed through
  the root buffer (``core_clock_free*``) and every band root behind it (``band_root*``, some behind a
  ``band_delay*`` buffer) up to and including the first buffer of each band's tree (``clkbuf_*``). A
  branch that ends ahead of a tree buffer stops the script.
- The script writes a netlist of those cells and an SDF with their cell delays. Each load pin gets its own
  wire behind its interconnect delay, and the driver that the SDF gives for that pin must be the
  database's. Timing checks and conditional arcs are left out, because Icarus evaluates neither. Each
  conditional arc here also has a plain entry, and the script stops if one does not.
- Icarus compiles the netlist with the kit's cell models and ``-gspecify``. The slow corner takes the late
  values of each SDF triple, the fast corner the early ones. The run stops on any SDF warning or error.

The testbench (``tests/clock_switch/clock_switch_timed_tb.sv``) drives the block's ports ``clk_a``
(7.2727 ns) and ``clk_b`` (9.0909 ns) at 50 % duty, ``scan_clk`` held low with ``test_mode`` low, and the
select at the output of the plan register. Before each switch the stopped source gets a random extra low
time, so every switch meets a new relative phase. The select then changes 20 to 80 ns later, at a random
time. Every 50 switches ``rst_n`` is pulsed at a random moment.

The testbench watches the switch output, the test mux output and the output of every buffer found behind
it, up to the first buffer of each band's tree (eleven points on run R19).

- The shortest high and low pulse at each point is taken over the whole run, switches and resets
  included.
- Each point's rising delay from either source is measured in steady cycles before the switching starts.
  Every rising edge must then follow a rising edge of ``clk_a`` or ``clk_b`` by that delay, within 10 ps.
- During a switch, the first edge from the new source ends the switch at each point, and no edge of the
  old source may follow it. The next switch waits until every point has seen the new source. Between switches every edge of the selected source must arrive and none of the other.
- An edge that both sources explain (they rose one path-delay difference apart) is counted as ambiguous
  and judged by neither rule.
- The switch time runs from the select change at the plan register's output to the first edge of the new
  source at the point, in ``clk_b`` periods.
- No point may be unknown once monitoring has started.

The check passes when every point meets 3.3 ns high and low and eight ``clk_b`` cycles, at least 200
switches were made, and no switch timed out and no edge was foreign, mixed, missing or unknown. Its exit
status is 0 then and 1 otherwise, also when an input is missing or a tool fails. A run takes about 35 s,
nearly all of it in the two OpenROAD sessions.

Results of run R31
------------------

Run R31 is the release build, every stage from synthesis at eight threads, with the flow inputs of run
R30c and its figures (``runs/signoff_r31.rst``). ``make signoff`` ran ``make check-switch-timed`` on its
final database with seed 1. The extract holds 49 cells and eleven points, and 400 switches were made at
each corner. Every switch completed, and no edge was foreign, mixed, missing or unknown. The select
changes and the source offsets fell in all ten tenths of their periods. The check passes at both
corners.

.. list-table:: Run R31, seed 1, 400 switches at each corner
   :header-rows: 1
   :widths: 34 12 12 14 14 14

   * - Point
     - Corner
     - Delay from ``clk_a`` (ns)
     - Shortest high (ns)
     - Shortest low (ns)
     - Longest switch (``clk_b`` cycles)
   * - switch output (``clk_core_func``)
     - slow
     - 0.732
     - 3.650
     - 3.622
     - 4.220
   * - test mux output (``clk``)
     - slow
     - 1.053
     - 3.700
     - 3.572
     - 4.255
   * - root buffer (``core_clock_free37772``)
     - slow
     - 1.259
     - 3.700
     - 3.572
     - 4.278
   * - latest first tree buffer, with the shortest pulse (``clkbuf_0_net37787``)
     - slow
     - 1.657
     - 3.719
     - 3.553
     - 4.322
   * - first tree buffer (``clkbuf_0_net37786``)
     - slow
     - 1.636
     - 3.720
     - 3.552
     - 4.319
   * - switch output (``clk_core_func``)
     - fast
     - 0.326
     - 3.643
     - 3.629
     - 4.142
   * - latest first tree buffer (``clkbuf_0_net37787``)
     - fast
     - 0.717
     - 3.673
     - 3.599
     - 4.185
   * - first tree buffer with the shortest pulse (``clkbuf_0_net37786``)
     - fast
     - 0.706
     - 3.683
     - 3.589
     - 4.183

The shortest pulse is the low pulse at ``clkbuf_0_net37786`` at slow, 3.552 ns, 0.252 ns above the
limit, and the longest switch is 4.322 ``clk_b`` cycles at ``clkbuf_0_net37787`` at slow (4.185 at
fast). The zero-delay simulation of the RTL switch in the same run gives 3.636 ns and 3.99 cycles.

The run counted 93 ambiguous edges at slow and 66 at fast, over all eleven points. At those edges both
sources had risen one path-delay difference apart, so the edge could have come from either. An
ambiguous edge still enters the shortest high and low pulse at its point, since every rising and
falling edge is measured there whatever its source. It is left out of the source rules only: it is
counted neither as foreign nor as mixed, and it does not end a switch. A switch whose first new-source
edge is ambiguous therefore ends at a later edge, so its switch time is read long, never short.

Results of run R19
------------------

Run R19 (commit ``1be8b9a``'s flow, built at eight threads) has the tree of one branch per band. Its core
free branch drives three band roots, two of them behind a delay buffer, and each band root drives its
band's first tree buffer. ``make check-switch-timed`` at commit ``5d7fa1b`` extracted 53 cells and ran
400 switches at each corner with seed 1. Every switch completed, and no edge was foreign, mixed, missing
or unknown. The check passes at both corners.

.. list-table:: Run R19, seed 1, 400 switches at each corner
   :header-rows: 1
   :widths: 34 12 12 14 14 14

   * - Point
     - Corner
     - Delay from ``clk_a`` (ns)
     - Shortest high (ns)
     - Shortest low (ns)
     - Longest switch (``clk_b`` cycles)
   * - switch output (``clk_core_func``)
     - slow
     - 0.610
     - 3.670
     - 3.602
     - 4.380
   * - test mux output (``clk``)
     - slow
     - 0.910
     - 3.720
     - 3.552
     - 4.413
   * - root buffer (``core_clock_free35154``)
     - slow
     - 1.118
     - 3.720
     - 3.552
     - 4.436
   * - latest first tree buffer (``clkbuf_0_net35169``)
     - slow
     - 1.515
     - 3.730
     - 3.542
     - 4.480
   * - first tree buffer with the shortest pulse (``clkbuf_0_net35168``)
     - slow
     - 1.492
     - 3.740
     - 3.532
     - 4.477
   * - switch output (``clk_core_func``)
     - fast
     - 0.278
     - 3.652
     - 3.620
     - 4.040
   * - first tree buffer with the shortest pulse (``clkbuf_0_net35168``)
     - fast
     - 0.646
     - 3.692
     - 3.580
     - 4.080

The shortest pulse is the low pulse at ``clkbuf_0_net35168`` at slow, 3.532 ns, as on run R12b, and
the longest switch is 4.480 ``clk_b`` cycles at slow. The full table of every point is in
``BUILD/checks/switch_timed/results.txt``. Before commit ``5d7fa1b`` the script followed only a chain
of single buffers, stopped at the free branch's three loads and failed the check on runs R17 to R19.
The testbench also waited only for the last point, so a point on another branch whose edge came later
read "none" as its switch time.

The two failing cases were run on run R19 too, and both exit with status 1. With ``--broken`` the
shortest low pulse at the switch output is 0.007 ns at slow (784 foreign and 246 missing edges) and
0.027 ns at fast (966 and 117). With ``--extra-fall 0.4`` it is 3.202 ns at the switch output and
3.132 ns at ``clkbuf_0_net35168`` at slow. A structure file with one branch ending ahead of a tree
buffer stops the script with "a branch of root buffers ends ahead of a tree buffer".

Results of run R12b
-------------------

Run R12b is run R12a with a ``sg13g2_buf_16`` repeater placed halfway along each of the
``clk_a`` and ``clk_b`` wires from the south pins to the switch. ``make signoff`` on run R12b, the
database of the current main branch, ran the check on its final database with seed 1 and 400 switches at
each corner. The extract holds 47 cells, the two repeaters (``clk_a_repeat37225`` and
``clk_b_repeat37226``) besides the 45 of run R12a. Every switch completed, and no edge was foreign,
mixed, missing or unknown. The select changes and the source offsets fell in all ten tenths of their
periods. The check passes at both corners.

The repeaters add 0.115 ns from ``clk_a`` and 0.059 ns from ``clk_b`` to the delay at the switch output
at slow. The pulse widths at the root buffer and the first tree buffer are those of run R12a, and at the
switch and test mux outputs they moved by 10 ps, the rounding step of the cell models. The shortest
pulse is still the low pulse at the first tree buffer at slow, 3.532 ns, 0.232 ns above the limit. The
longest switch is 4.412 ``clk_b`` cycles at slow.

.. list-table:: Slow corner, run R12b, seed 1, 400 switches
   :header-rows: 1
   :widths: 26 16 10 10 12 12 14

   * - Point
     - Net
     - Delay from ``clk_a`` (ns)
     - Delay from ``clk_b`` (ns)
     - Shortest high (ns)
     - Shortest low (ns)
     - Longest switch (``clk_b`` cycles)
   * - switch output (``u_clock_switch.u_or``)
     - ``clk_core_func``
     - 0.638
     - 0.660
     - 3.660
     - 3.612
     - 4.349
   * - test mux output (``u_core_clock_mux.u_mux``)
     - ``clk``
     - 0.919
     - 0.941
     - 3.720
     - 3.552
     - 4.380
   * - root buffer (``core_clock_free35154``)
     - ``net35152``
     - 1.090
     - 1.112
     - 3.730
     - 3.542
     - 4.398
   * - first tree buffer (``clkbuf_0_net35152``)
     - ``clknet_0_net35152``
     - 1.214
     - 1.236
     - 3.740
     - 3.532
     - 4.412

.. list-table:: Fast corner, run R12b, seed 1, 400 switches
   :header-rows: 1
   :widths: 26 16 10 10 12 12 14

   * - Point
     - Net
     - Delay from ``clk_a`` (ns)
     - Delay from ``clk_b`` (ns)
     - Shortest high (ns)
     - Shortest low (ns)
     - Longest switch (``clk_b`` cycles)
   * - switch output (``u_clock_switch.u_or``)
     - ``clk_core_func``
     - 0.286
     - 0.298
     - 3.641
     - 3.631
     - 4.123
   * - test mux output (``u_core_clock_mux.u_mux``)
     - ``clk``
     - 0.407
     - 0.419
     - 3.661
     - 3.611
     - 4.136
   * - root buffer (``core_clock_free35154``)
     - ``net35152``
     - 0.478
     - 0.490
     - 3.661
     - 3.611
     - 4.144
   * - first tree buffer (``clkbuf_0_net35152``)
     - ``clknet_0_net35152``
     - 0.532
     - 0.544
     - 3.661
     - 3.611
     - 4.150

Results of run R12a
-------------------

``make signoff`` on run R12a ran the check on its final database with seed 1
and 400 switches at each corner. The extract holds 45 cells. Every switch completed, and no edge was
foreign, mixed, missing or unknown; the select changes and the source offsets fell in all ten tenths of
their periods. The check passes at both corners. The shortest pulse is the low pulse at the first tree
buffer at slow, 3.532 ns, 0.232 ns above the limit, and the longest switch 4.405 ``clk_b`` cycles at
fast.

.. list-table:: Slow corner, run R12a, seed 1, 400 switches
   :header-rows: 1
   :widths: 26 16 10 10 12 12 14

   * - Point
     - Net
     - Delay from ``clk_a`` (ns)
     - Delay from ``clk_b`` (ns)
     - Shortest high (ns)
     - Shortest low (ns)
     - Longest switch (``clk_b`` cycles)
   * - switch output (``u_clock_switch.u_or``)
     - ``clk_core_func``
     - 0.523
     - 0.601
     - 3.670
     - 3.602
     - 4.297
   * - test mux output (``u_core_clock_mux.u_mux``)
     - ``clk``
     - 0.804
     - 0.882
     - 3.730
     - 3.542
     - 4.328
   * - root buffer (``core_clock_free35154``)
     - ``net35152``
     - 0.985
     - 1.063
     - 3.730
     - 3.542
     - 4.347
   * - first tree buffer (``clkbuf_0_net35152``)
     - ``clknet_0_net35152``
     - 1.109
     - 1.187
     - 3.740
     - 3.532
     - 4.361

.. list-table:: Fast corner, run R12a, seed 1, 400 switches
   :header-rows: 1
   :widths: 26 16 10 10 12 12 14

   * - Point
     - Net
     - Delay from ``clk_a`` (ns)
     - Delay from ``clk_b`` (ns)
     - Shortest high (ns)
     - Shortest low (ns)
     - Longest switch (``clk_b`` cycles)
   * - switch output (``u_clock_switch.u_or``)
     - ``clk_core_func``
     - 0.240
     - 0.278
     - 3.642
     - 3.630
     - 4.377
   * - test mux output (``u_core_clock_mux.u_mux``)
     - ``clk``
     - 0.361
     - 0.399
     - 3.662
     - 3.610
     - 4.391
   * - root buffer (``core_clock_free35154``)
     - ``net35152``
     - 0.432
     - 0.470
     - 3.662
     - 3.610
     - 4.399
   * - first tree buffer (``clkbuf_0_net35152``)
     - ``clknet_0_net35152``
     - 0.486
     - 0.524
     - 3.662
     - 3.610
     - 4.405

Results of run R11
------------------

We ran the check on the final database of run R11 with seed 1 and 400 switches at each corner. The
extract holds 45 cells, since R11's clock pins drive the switch without a tree of their own. Every switch
completed, and no edge was foreign, mixed, missing or unknown. The check passes at both corners. The
shortest pulse is the low pulse behind the test mux at slow, 3.572 ns, 0.272 ns above the limit.

.. list-table:: Slow corner, run R11, seed 1, 400 switches
   :header-rows: 1
   :widths: 26 16 10 10 12 12 14

   * - Point
     - Net
     - Delay from ``clk_a`` (ns)
     - Delay from ``clk_b`` (ns)
     - Shortest high (ns)
     - Shortest low (ns)
     - Longest switch (``clk_b`` cycles)
   * - switch output (``u_clock_switch.u_or``)
     - ``clk_core_func``
     - 0.627
     - 0.620
     - 3.650
     - 3.622
     - 4.358
   * - test mux output (``u_core_clock_mux.u_mux``)
     - ``clk``
     - 0.939
     - 0.932
     - 3.700
     - 3.572
     - 4.392
   * - root buffer (``core_clock_free36764``)
     - ``net36762``
     - 1.127
     - 1.120
     - 3.700
     - 3.572
     - 4.413
   * - first tree buffer (``clkbuf_0_net36762``)
     - ``clknet_0_net36762``
     - 1.262
     - 1.255
     - 3.699
     - 3.573
     - 4.428

.. list-table:: Fast corner, run R11, seed 1, 400 switches
   :header-rows: 1
   :widths: 26 16 10 10 12 12 14

   * - Point
     - Net
     - Delay from ``clk_a`` (ns)
     - Delay from ``clk_b`` (ns)
     - Shortest high (ns)
     - Shortest low (ns)
     - Longest switch (``clk_b`` cycles)
   * - switch output (``u_clock_switch.u_or``)
     - ``clk_core_func``
     - 0.270
     - 0.272
     - 3.642
     - 3.630
     - 4.052
   * - test mux output (``u_core_clock_mux.u_mux``)
     - ``clk``
     - 0.391
     - 0.393
     - 3.662
     - 3.610
     - 4.065
   * - root buffer (``core_clock_free36764``)
     - ``net36762``
     - 0.470
     - 0.472
     - 3.662
     - 3.610
     - 4.074
   * - first tree buffer (``clkbuf_0_net36762``)
     - ``clknet_0_net36762``
     - 0.525
     - 0.527
     - 3.662
     - 3.610
     - 4.080

In ``make signoff`` on run R11 the check first failed at slow with 3 foreign and 3 missing edges, with
``scan_clk`` toggling in the testbench. All six came from one ``clk_b`` edge at the test mux output and
behind it, 30 ps early. ``scan_clk``'s fall and that edge reached the mux's two data inputs in the same
picosecond, and Icarus then took the output delay from the A1 arc (0.28 ns) instead of the A0 arc
(0.31 ns). The switch output itself was on time, the clock gates' enables changed only while their
clocks were low, and with the A1 arc set to the A0 arc's delay the same run passed. Run R10 shows the
same effect at seeds 4, 7, 10 and 11. ``scan_clk`` now stays low, as in the functional modes; a test
mux that passed it still stops every output and fails the check. The broken switch still fails at both
corners (374 foreign and 39 missing edges at fast on R11).

Results of run R10
------------------

We ran the check on the final database of run R10 (``build/r10``) with seed 1 and 400 switches at each
corner. The extract holds 53 cells. Every switch completed, and no edge was foreign, mixed, missing or
unknown. The select changes fell in all ten tenths of the ``clk_b`` period, and the offsets between the two
sources in all ten tenths of the ``clk_a`` period. The check passes at both corners.

.. list-table:: Slow corner, run R10, seed 1, 400 switches
   :header-rows: 1
   :widths: 26 16 10 10 12 12 14

   * - Point
     - Net
     - Delay from ``clk_a`` (ns)
     - Delay from ``clk_b`` (ns)
     - Shortest high (ns)
     - Shortest low (ns)
     - Longest switch (``clk_b`` cycles)
   * - switch output (``u_clock_switch.u_or``)
     - ``clk_core_func``
     - 0.890
     - 0.829
     - 3.654
     - 3.618
     - 4.184
   * - test mux output (``u_core_clock_mux.u_mux``)
     - ``clk``
     - 1.201
     - 1.140
     - 3.704
     - 3.568
     - 4.218
   * - root buffer (``core_clock_free34723``)
     - ``net34721``
     - 1.386
     - 1.325
     - 3.704
     - 3.568
     - 4.238
   * - first tree buffer (``clkbuf_0_net34721``)
     - ``clknet_0_net34721``
     - 1.520
     - 1.459
     - 3.704
     - 3.568
     - 4.253

.. list-table:: Fast corner, run R10, seed 1, 400 switches
   :header-rows: 1
   :widths: 26 16 10 10 12 12 14

   * - Point
     - Net
     - Delay from ``clk_a`` (ns)
     - Delay from ``clk_b`` (ns)
     - Shortest high (ns)
     - Shortest low (ns)
     - Longest switch (``clk_b`` cycles)
   * - switch output (``u_clock_switch.u_or``)
     - ``clk_core_func``
     - 0.377
     - 0.356
     - 3.643
     - 3.629
     - 4.393
   * - test mux output (``u_core_clock_mux.u_mux``)
     - ``clk``
     - 0.498
     - 0.477
     - 3.663
     - 3.609
     - 4.406
   * - root buffer (``core_clock_free34723``)
     - ``net34721``
     - 0.573
     - 0.552
     - 3.663
     - 3.609
     - 4.415
   * - first tree buffer (``clkbuf_0_net34721``)
     - ``clknet_0_net34721``
     - 0.627
     - 0.606
     - 3.663
     - 3.609
     - 4.421

The pulse widths do not depend on the switching. A glitch-free switch passes only whole pulses, so each
point's shortest pulse is half a ``clk_a`` period plus or minus the difference between the fall and rise
delays from ``clk_a`` to that point. Summed from the SDF at slow, the port and tree buffers ahead of the
switch lengthen the high pulse by 7 ps, the gate shortens it by 32 ps (it falls faster than it rises),
the OR cell lengthens it by 37 ps and the test mux by 49 ps, and the two root buffers add 6 ps. The
shortest pulse is therefore the low one behind the test mux, 3.568 ns at slow, 68 ps under half a period
and 0.268 ns above the limit. At the switch output it is 3.618 ns.

The longest switch is 4.18 ``clk_b`` cycles at slow and 4.39 at fast at the switch output, against 3.99 in
the zero-delay run with the same seed. The root adds only its path delay (0.07 cycles at slow). Seeds 2
and 3 gave the same pulse widths and longest switches of 4.25 and 4.22 cycles at slow and 4.34 and 4.11 at
fast. The specification's bound of 5.9 cycles, which includes a metastable first stage, was not reached.

Failing cases
-------------

Two options make the check fail on a known bad input. Both were run on run R10 with seed 1 and exit
with status 1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Option
     - Result
   * - ``--broken``, the switch's OR cell replaced by a plain multiplexer of the two gate clock inputs
     - shortest high pulse 0.040 ns and low 0.059 ns at the switch output at slow (0.384 and 0.312 ns at
       the test mux output), 310 foreign and 135 missing edges. At fast 0.011 and 0.021 ns, 375 foreign
       and 60 missing edges
   * - ``--extra-fall 0.4``, 0.4 ns added to the OR cell's fall delays in the SDF
     - shortest low pulse 3.218 ns at the switch output and 3.168 ns behind the test mux at slow, 3.229
       and 3.209 ns at fast. Switch times and edge counts as in the passing run

The second case is a loss of duty cycle that the zero-delay simulation cannot see.

What the simulation leaves out
------------------------------

- On-chip variation is not simulated, because the SDF holds no derate. If every rising edge on the path to
  the first tree buffer were 5 % late and every falling edge 5 % early, the shortest low pulse there would
  lose a further 0.05 x (1.518 + 1.585) = 0.155 ns, to about 3.41 ns (est.).
- The sources are ideal, with 50 % duty and no jitter. A duty error of either synthesizer adds directly to
  the figures above.
- Icarus evaluates no timing checks, so a synchronizer stage never goes metastable and always takes the
  value it samples. The switch times therefore cover the phase of the select and the sources, not the
  extra cycle of a metastable stage.
- The kit's cell models round every delay to 10 ps. The simulated pulses differ from the sums of the SDF
  delays by at most 7 ps.
- The conditional arcs left out are those of the test mux select, which ``test_mode`` holds, and of the
  reset gates, which carry no clock. The typical corner is not simulated.
- Interconnect delays are applied as assignment delays rather than by Icarus's own INTERCONNECT
  annotation (``-ginterconnect``). With that annotation the slow corner gave the same figures for seed 1.
- The cells are found by the instance names ``u_clock_switch.*`` and ``u_core_clock_mux.u_mux``, by the
  single select register ahead of the switch, and by the buffers behind the test mux output (besides its
  clock gates), branch by branch, up to a tree buffer named ``clkbuf_*``. A database built otherwise
  stops the script with a message. Only the free branch is simulated, since the gated branches start
  at the clock gates that the flow inserts.

Running the check
-----------------

From the repository root, on the build folder of a finished run (default ``build/kholm_demod``)::

   python3 scripts/clock_switch_timed_sim.py build/r10
   python3 scripts/clock_switch_timed_sim.py build/r10 --seed 2
   python3 scripts/clock_switch_timed_sim.py build/r10 --broken

It prints the table of each corner and ``CLOCK SWITCH TIMED PASS`` or ``FAIL``, and writes
``results.txt`` (``results_plain_mux.txt``, ``results_extra_fall.txt`` for the failing cases), the SDF
of the whole block per corner, the extract netlist and SDF, and the logs of every tool into
``BUILD/checks/switch_timed``.
