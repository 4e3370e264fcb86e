Run R38: the NCO accumulation mapped on its own
===============================================

Run R38 lays out the RTL of commit ``687edc2`` (the RTL of R37, unchanged) with a new logic mapping in
``flow/synth.tcl`` and a second electrical and setup repair in the ECO stages. Every stage runs from
an empty build folder at 8 threads. The NCO accumulation is no longer among the worst paths, but the final
database misses setup on the equalizer's error broadcast, and the sign-off command's slack and
electrical checks fail (Result), so this RTL is still not signed off.

Why the NCO path was long
-------------------------

On R37 the worst path ran from ``accumulate_delayed`` to ``u_nco.phase[23]`` through about 45 gates.
The synthesized netlists were timed at slow with ideal clocks and no wire (OpenSTA, the flow's
constraints), from ``accumulate_delayed`` to the phase registers:

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 14 16

   * - Synthesis
     - gates
     - arrival (ns)
     - cells
     - cell area (um2)
   * - R37's (``synth`` with its own ABC pass, Kogge-Stone carries, one ABC mapping of the whole design)
     - 45
     - 6.523
     - 89,076
     - 1,727,714
   * - without the fine pass's ABC step, Kogge-Stone carries (trial R38k)
     - 32
     - 5.234
     - 91,636
     - 1,749,264
   * - without the fine pass's ABC step, Brent-Kung carries (trial R38b)
     - 36
     - 5.554
     - 88,973
     - 1,734,160
   * - as R38b, with the NCO's input cone mapped on its own first (R38, ``flow/synth.tcl``)
     - 20
     - 3.525
     - 88,941
     - 1,734,603

Two causes stack. The fine pass of Yosys's ``synth`` runs a fast ABC mapping to generic gates, which
turned the carry trees back into ripple chains: a lone 24-bit accumulator mapped 24 gates and 2.59 ns
deep that way and 11 gates and 1.34 ns without it (15 gates and 1.69 ns with Brent-Kung carries). And
ABC's ``map`` takes one required time for the whole network, the arrival of its deepest path, and
recovers area on every shorter path up to that depth, so even without the fast pass the three-operand
accumulation came out 36 gates deep. Giving ``map`` a delay target (``-D`` 5,000 or 6,000 ps) changed
nothing (ABC reports that it cannot meet the target and goes on), and turning area recovery off
(``map -r``) gave 2,441,208 um2 of cells, 41 % more. Mapping the cone from the 24 phase registers' D
pins back to the registers (412 generic gates, 91 inputs, 40 outputs) in an ABC run of its own, before
the rest, gives it its own required time: 20 gates, with the same cell area.

Trials
------

- R38n (an RTL change, not kept): the loop filter summed frequency and the proportional term into a
  phase step register, a clock before the NCO adds it, so that the NCO adds one registered operand with
  the same values in every clock. The twelve runs passed (18 of 18) and coverage passed, but mutants
  read 25 of 30 (83.3 %, at least 85 %): the draw of the changed RTL placed mutant 21 on the constant of
  the step's load case (``{load_frequency, 8'h00}``), which acts only when a carrier load and an
  accumulate strobe meet, while the datapath asserts that a load comes only while it is idle. No run can
  reach that case, so the change was not kept, and the RTL is R37's. Its placement (synthesis as R38k)
  read -1.297 ns (TNS -318.0 ns); the run was stopped in the clock tree stage.
- R38k: Kogge-Stone carries without the fine pass's ABC step. Placement -2.108 ns (TNS -875.9 ns), clock
  tree -0.593 ns (TNS -136.2 ns); global route ended with overflow 11 (2 on Metal3, 9 on Metal5) after
  about 35 minutes of extra iterations, so the flow stopped before detailed routing.
- R38b: Brent-Kung carries, one ABC mapping. Placement -1.180 ns (TNS -159.8 ns), clock tree -1.513 ns
  (TNS -231.3 ns), global route with no overflow at -3.317 ns (TNS -2,438.0 ns), the NCO path the worst
  (``accumulate_delayed`` to ``phase[23]``, 36 gates); not routed.

How R38 was built
-----------------

- Synthesis (``flow/synth.tcl`` of this commit): 88,941 cells and 1,734,603 um2; the NCO's cone is
  412 generic gates. The floorplan holds it at 65.9 % of the core (the outline of RTL freeze).
- ``place`` (493 s), ``cts`` (437 s; its setup repair reached -0.042 ns on 2 endpoints, then hold repair
  put in 1,455 hold buffers), ``grt`` (359 s, no overflow, 43.7 % of the derated resources used) and
  ``route`` (2,704 s: 31,251 violations after the first pass, 0 at the end, 0 antenna violations).
- ``eco`` (2,458 s), with the capacitance limit set to 285 fF for its repairs and a second electrical
  repair after the setup repair (``flow/eco.tcl``): on the extracted routed database setup read
  -1.675 ns (TNS -546.5 ns; the write side's ``restore_word``, ``hrdata`` -1.59 ns in the hclk group).
  repair_design put in 32 buffers on 150 nets, repair_timing resized 566 gates and swapped 183 pins to
  -0.132 ns in its own view (8 endpoints, ``hrdata[2]`` the worst), 23 hold buffers; 548 cells changed
  and 1,263 nets were routed again, with two antenna rounds (76 diodes and 6 jumpers, then 11 diodes),
  ending with 0 router and 0 antenna violations.
- ``eco_fix`` (3,180 s), which now repairs slew, capacitance and setup (0.08 ns margin) before hold
  (``flow/eco_fix.tcl``): extracted, its input read -2.506 ns (TNS -1,486.0 ns). The eco stage's own
  repairs had got worse once routed: the equalizer's error broadcast from ``error_second`` into tap 0's
  products ran through ``max_cap51571``, a buf_1 that the eco stage's capacitance repair put in, which
  drove 0.368 pF after the reroute (1.71 ns), and a nor4_2 drove 0.163 pF into ``lookup_select``.
  repair_design put in 22 buffers on 146 nets, repair_timing resized 402 gates and swapped 221 pins to
  -0.571 ns in its own view (44 endpoints), then hold; 377 cells changed and 904 nets (with the 56 clock
  trunks) were routed again, with three antenna rounds, 15 Metal2 notches patched, 0 router and 0
  antenna violations.
- No other ECO stage runs (``flow/eco_stages.txt``). ``final`` (152 s), ``gds``, ``views`` and ``skew``
  followed.

Setup by stage
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage (slow corner, func_a)
     - WNS (ns)
     - TNS (ns)
   * - placement
     - -0.675
     - -79.9
   * - clock tree
     - -0.545
     - -27.9
   * - global route, before its repair
     - -2.933
     - -1,208.2
   * - global route
     - -1.607
     - -1,073.6
   * - route stage, global-route estimates
     - -1.253
     - -514.3
   * - routed and extracted, before ``eco``
     - -1.675
     - -546.5
   * - after ``eco``, extracted
     - -2.506
     - -1,486.0
   * - final database (flow report, after ``eco_fix``)
     - -1.849
     - -359.6

At global route the worst clk_a endpoints are the equalizer taps' product registers (``u_products.sum``
and ``carry``), the write side's ``restore_word`` and a symbol-bank write register; the NCO's phase
registers are not among the 60 worst, nor on the extracted routed database or in the final database. ``hrdata`` reads -1.12 ns there against its output delay.

Worst paths of the final database
---------------------------------

- The equalizer's error broadcast, ``error_second[1]`` to tap 0's ``u_products.carry[19]``: the broadcast
  tree ends in ``fanout51621``, a buf_1 that ``eco_fix``'s repair_design put in for fanout and that
  drives 0.319 pF once routed (1.56 ns), and the nand2_1 behind it takes 0.88 ns, -1.849 ns at slow in
  func_a and -0.085 ns in func_b. After ``eco`` the same broadcast ran through ``max_cap51571``, a buf_1
  of that stage's capacitance repair, on 0.368 pF (1.71 ns). repair_design sizes the buffer of each net
  that it makes by an estimate of that net, and the incremental detailed route makes the net longer.
- ``hrdata`` against its output delay: from ``u_cdc_handshake.rdata_hold[2]`` (-0.537 ns in func_a) and
  from ``u_ahb_slave.address_q[4]`` (-0.263 ns in func_b).

Result
------

``signoff run signoff/kholm_demod.toml -D build=build/kholm_demod -j 4 --only slack,electrical`` on the
build folder: **SIGNOFF FAIL** (partial run; the other checks were not run on R38).

- slack, 59 of 63 items: setup at slow in func_a -1.849 ns on 535 of 21,949 endpoints (TNS -357.2 ns)
  and in func_b -0.085 ns on 5; ``hrdata`` -0.537 ns against its output delay in func_a (11 of 62
  outputs) and -0.263 ns in func_b (1). Hold is met, +0.044 ns at worst.
- electrical, 22 of 28 items: in every mode 2 pins over the slew limit (2.672 ns at ``_116370_/B1``,
  at most 2.507 ns) and 5 over the capacitance limit (324.6 fF at ``place35630``, 319.2 fF at
  ``fanout51621``, at most 300 fF).

The own checks on R38's build folder:

- Scan shift through all eight chains and the floorplan check (24 passed, utilization open at 65.9 %)
  on the placed database; the carrier-loop latency (12 clocks), the four-state reset run, the mutant
  proofs, the SRAM macro input check and the zero-delay switch simulation on the RTL.
- The timed switch simulation passes: 400 switches at slow and at fast, shortest pulse 3.563 ns (low, at
  the core tree's first buffer ``clkbuf_0_net49788`` at slow), longest switch 4.535 ``clk_b`` cycles at
  slow and 4.210 at fast.
- ``make skew``: core-tree insertion 2.724 ns in func_a, over the 2.7 ns limit, and 2.657 ns in func_b,
  with 0.423 ns of skew; the latest sink is in the burst queue, and its branch level takes 0.974 ns. AHB
  tree 1.269 ns with 0.101 ns.
- The views' read-back passes (0 errors; 0 loaded nets without parasitics).
- The side pins (``3_pins.odb``) equal ``doc/pin_order.csv``.

Figures
-------

- Final database: 114,884 cells (flow report), 1,691,173 um2 of cells, 79.1 % of the core less the
  macros and 83.1 % with them.
- Final database SHA-256: ``3369b3330f196c9bf987c267d86af851a642e3c84071076cc88f5c309dac886c``.
- Stage times at 8 threads: place 493 s, cts 437 s, grt 359 s, route 2,704 s, eco 2,458 s, eco_fix
  3,180 s, final 152 s, views 419 s, skew 195 s.

Trial beside it
---------------

R38t runs ``flow/eco_fix.tcl`` once more on a copy of R38's final database and its extracted
parasitics, at 4 threads, with ``set_dont_use {sg13g2_buf_1 sg13g2_buf_2}`` after the capacitance limit,
so that its repairs put in no buffer of drive 1 or 2. repair_design put in 12 buffers on 141 nets, and
repair_timing resized 210 gates and swapped 228 pins, from -1.849 ns to -0.537 ns in its own view (50
endpoints, ``hrdata[2]`` the worst); 199 cells changed and 511 nets were routed again (0 router and 0
antenna violations, 18 diodes). Extracted afterwards, setup read -2.005 ns at slow (TNS -366.3 ns), worse
than before it, on the same error broadcast: repair_design had taken a delay cell
(``sg13g2_dlygate4sd2_1``, which the flow leaves free for hold repair) as the weakest buffer left, and it
drove 0.312 pF once routed (1.68 ns). A repair that is to keep weak drivers off these nets has to bar the
delay cells too, outside hold repair.
