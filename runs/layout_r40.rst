Run R40: the ECO repairs on estimated wires
===========================================

Run R40 builds the RTL of commit ``687edc2`` from an empty build folder at 8 threads to find why the
ECO stages of runs R38 and R39 end worse than they start, and to try their mend. Up to ``route`` its
flow is that of R39 (commit ``89677a4``): the flow files of those stages did not change, and every stage
figure below equals R38's. From ``eco`` on it runs the ECO stages of commit ``69880b8``, whose flow
files later commits leave as they are, up to the final database. This RTL is still not signed off:
the sign-off command's slack, electrical and antenna checks fail on R40's final database (Sign-off
reading).

The machine
-----------

R40's machine, with 15 cores of an Intel Xeon at 2.0 GHz, takes 2.4 to 2.8 times as long as the machine of
R39 for every stage, at the same 8 threads: synthesis 264 s (R39: 108 s), place 1,172 s (421 s), cts
956 s (398 s), grt 759 s (339 s), route 6,627 s (R38: 2,704 s). At that rate the flow takes about nine
hours from synthesis to the final database and ``make signoff`` about two and a half more, so the two
together do not fit in one working session on such a machine, and a build folder does not outlive its
machine.

Why the ECO repairs missed
--------------------------

The ECO stages read the extracted parasitics of the routed database and repair on them. With
extracted parasitics alone the timer knows no wire for a net that a repair makes, and it keeps the
wire of the whole on the rest of a net that a repair splits. ``scripts/new_net_parasitics.tcl`` puts a
buf_1 in front of half the loads of the first buffer-driven net of 7 loads over 400 um, once with the
parasitics read alone and once after the placement estimate:

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - Database and parasitics
     - Net
     - Wire before (pF)
     - New net (pF)
     - Rest of the net (pF)
   * - ``6_place.odb``, a placement-estimate SPEF of itself, read alone
     - ``net28833``, 708.5 um
     - 0.1336
     - 0.0000
     - 0.1313
   * - the same after ``estimate_parasitics -placement``
     - ``net28833``
     - 0.1336
     - 0.1118
     - 0.1143
   * - ``9_droute.odb`` (the detailed route before diodes), its extraction at typical, read alone
     - ``net40565``, 467.0 um
     - 0.0904
     - 0.0000
     - 0.0879
   * - the same after ``estimate_parasitics -placement``
     - ``net40565``
     - 0.0904
     - 0.0071
     - 0.0830

So each buffer that ``repair_design`` or ``repair_timing`` put in drove, in their view, its loads' pins
and no wire, and they took the smallest one. On R38 and R39 those buffers drove 0.32 to 0.37 pF once
routed (``max_cap51571`` after ``eco``, ``fanout51621`` after ``eco_fix``), and the final databases
missed setup by 1.849 and 1.848 ns on the equalizer's error broadcast through them.

The mend (commits ``9541a44``, ``ca0e7e4``, ``06b6175`` and ``69880b8``):

- ``eco`` and ``eco_fix`` take the fillers out (and in ``eco_fix`` put in the antenna diodes) first,
  then make the placement estimate, and then read the extracted parasitics. Every net of the routed
  database keeps its extraction, and each net that a repair changes is estimated again. With the
  estimate made before ``remove_fillers``, the first try of R40's ``eco`` stopped in ``repair_design``
  with EST-0104 (inconsistent parasitics state).
- Their electrical and setup repairs take no buf_1 and no delay cell, whose delay grows fastest with a
  wire longer than its estimate; hold repair may take both.
- ``eco_fix`` repairs slew and capacitance again after its setup repair, as ``eco`` does.
- Their setup repairs run with ``-skip_buffer_removal``: in the second try, ``repair_timing``'s first
  buffer removal merged two nets' global routes in the incremental route and stopped with GRT-0703.

Wire estimate against extraction
--------------------------------

``scripts/rc_calibration.py`` on ``9_droute.odb`` and its extraction at slow (``runs/rc_calibration.rst``
for the method), on the 321 nets of the 50 worst endpoints:

- The placement estimate with ``flow/rc.tcl`` reads 4.244 pF of wire where extraction reads 5.500 pF
  (ratio 1.296), and the worst endpoint slack -0.649 ns where extraction reads -1.679 ns; the mean gap
  over the 50 endpoints is 0.800 ns.
- With the signal capacitance scaled by 1.25 (resistance 1.5 times the platform's, as in
  ``flow/rc.tcl``) the mean gap is 0.023 ns (rms 0.186 ns).
- Extraction gives 0.206 fF per routed um on those nets, where the estimate takes 0.173 fF/um. The
  fitted resistance is R10's (0.43 to 0.44 ohm/um on Metal2 to Metal5, vias 20.1 ohm); the fitted
  capacitance is 0.190, 0.190, 0.163 and 0.236 fF/um on Metal2 to Metal5 (R10: 0.176, 0.223, 0.251
  and 0.152), with 11,222 of the 26,714 routed um on Metal5.

The ECO stages' estimate of new nets takes that quarter more capacitance. ``flow/rc.tcl`` itself, which
placement, the clock tree and global routing read, is unchanged: that change acts on every stage and is
judged only by a new layout.

The AHB read data on the detailed route
---------------------------------------

On ``9_droute.odb`` with its extraction at slow (flow constraints), ``hrdata[2]`` misses its output
delay by 0.303 ns from ``u_cdc_handshake.rdata_hold[2]`` (1.273 ns for the path): the register's
sdfrbpq_1 (0.519 ns on 0.045 pF), an inv_1, an o21ai_1 that drives 0.024 pF at a slew of 0.590 ns
(0.425 ns) and the output buffer, a buf_2 on 0.040 pF (0.396 ns). From ``u_ahb_slave.address_q[4]`` in
the hclk group it misses by 1.581 ns, through a nor2_1 that drives 0.163 pF (1.993 ns) and an inv_1 on
0.104 pF (1.471 ns). Every cell on both paths is of drive 1 or 2, sized on estimates that the route
exceeded.

Stage figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage (slow corner, func_a, flow constraints)
     - WNS (ns)
     - TNS (ns)
   * - clock tree
     - -0.545
     - -27.873
   * - global route
     - -1.607
     - -1,073.629
   * - route stage, global-route estimates
     - -1.253
     - -514.280
   * - routed and extracted, before ``eco``
     - -1.675
     - -546.485

The ``eco`` stage
-----------------

The third try of ``eco`` (flow of ``69880b8``) was run by hand on the stage's own extraction of
``9_route.odb``, with the stage's environment (``FLOW_CORNERS="slow typ fast"``, 8 threads), so the
build folder holds no stamp for it:

- ``repair_design`` found 9 slew, 5 fanout and 138 capacitance misses and put in 59 buffers on 150
  nets, resizing 3 cells.
- ``repair_timing`` started from -1.675 ns with 1,149 endpoints under the setup margin (TNS -573.4 ns
  in its view after the first repair), resized 574 gates, put in 232 buffers and swapped pins on 164,
  and ended at -0.333 ns in its own view, 58 endpoints short (TNS -3.9 ns), the worst at
  ``u_burst_control.u_burst_reader.available``. R38's stage ended at -0.132 ns in a view that saw no wire
  on its new nets.
- The second ``repair_design`` found 6 slew and 83 capacitance misses (16 buffers on 89 nets), and hold
  repair put in 26 buffers (0.030 ns before, 0.051 ns after, at fast).
- Legalization moved 827 new or resized cells, 0.3 um on average and 359.8 um at most; 1,627 nets were
  routed again.

The stage's detailed route ended with 0 router and 0 antenna violations after two antenna rounds (36,
then 4 nets), in 5,970 s. ``9_eco.odb``, extracted in a session of its own as the flow extracts
(``write_corner_spef``) and timed with the flow constraints at slow and at fast, one corner a session:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - After ``eco``, extracted (slow, func_a)
     - WNS (ns)
     - TNS (ns)
   * - R38 (flow of ``dcc105f``), the input of its ``eco_fix``
     - -2.506
     - -1,486.0
   * - R40 (flow of ``69880b8``)
     - -1.614
     - -83.1

- The equalizer's error broadcast is not among the 20 worst endpoints. The worst is
  ``u_burst_control.u_burst_queue.lookup_select[3]`` (-1.614 ns, alone): the nor4_2 in front of it,
  a nor4_1 at the same place before the stage, drives 0.168 pF (1.916 ns). The next endpoints are the
  write side's ``restore_word`` and the queue's ``touched`` bits at -0.85 to -0.72 ns.
- ``hrdata[2]`` misses its output delay by 0.613 ns: the stage sized the register to sdfrbpq_2, the
  inverter to inv_4 and the output buffer to buf_4, and the o21ai_1 between them now drives 0.042 pF
  (0.607 ns). The output buffer stood 110 um from the pin before the stage, and legalization moved it
  37 um further away.
- Hold at fast reads -0.001 ns, and six pins break the slew limit (2.64 ns at
  ``prep_terminal[2]``, against 2.51 ns) and three the capacitance limit (330 fF at ``place35630``).
  These are what ``eco_fix`` would repair next.

So the mend takes most of the stage's loss away (TNS from -1,486.0 to -83.1 ns), but single nets still
come out of the reroute far slower than the repair's view of them: the nor4_2 path and ``hrdata[2]``
were not the worst in that view (-0.333 ns). Where the cells on them lay and how their nets were routed
again was not traced.

The ``eco_fix`` stage
---------------------

R40's build folder kept its databases on the same machine. The ``eco`` stage's stamp was written by hand
from the stage's inputs, the same sha256 that ``make`` computes, since its database had been made by hand
from those inputs; ``make PYTHON_EXE=$PYTHON_EXE final`` then ran every later stage at 8 threads.

``eco_fix`` (6,831 s) starts from the extracted ``eco`` database at -1.614 ns (TNS -83.1 ns, hold
-0.001 ns at fast, as above):

- ``repair_design`` put in 22 buffers on 125 nets (6 slew, 6 fanout and 113 capacitance misses within
  its 10 % margins).
- ``repair_timing`` started with 506 endpoints under its 0.08 ns margin, resized 523 gates, put in 182
  buffers and swapped pins on 155, and ended at -0.878 ns in its own view, 136 endpoints short (TNS
  -57.8 ns), the worst at ``u_burst_control.u_burst_writer.restore_word[26]``.
- The second ``repair_design`` put in 9 buffers on 100 nets, and hold repair 32 buffers (-0.002 ns
  before, +0.051 ns after, at fast).
- Legalization stopped once with DPL-0036 (15 cells overlapping) and passed with 265 locked cells
  freed, at most 85.3 um of displacement; 781 cells changed and 1,504 nets were routed again. Three
  antenna rounds put in diodes, and one net stayed over the antenna rule; one Metal2 notch stayed
  unpatched.

Timed at slow on its extraction (the next stage's, ``eco_clock_slew_slow.spef``), the stage's database
reads -1.604 ns, with 209 endpoints under 0 ns. The worst paths run from the burst queue's
``head_hot[27]`` into the write side's ``restore_word`` and the queue's ``touched`` bits, about 30
gates. Two effects of the stage sit on them:

- ``head_hot[27]``'s output now drives 0.217 pF (0.764 ns) into ``rebuffer52138``, a buf_16 that the
  setup repair put in at (543.8, 1220.9) um, and that buffer drives loads at (651, 839) and (1144,
  869) um, 0.277 pF once routed. So the repair still placed a buffer where both its nets are long,
  and the route made them longer than the estimate.
- The path ends in a string of six buffers (``place28689`` to ``place28683``, about 1.2 ns), some of
  placement's and some of the ECO repairs'.

Before the stage the same paths started at ``head_hot[7]`` and missed by 0.72 to 0.85 ns: from the
launching clock pin to ``restore_word[26]`` the path took 7.48 ns at slow through about 30 cells, where
the period less setup time and uncertainty leaves about 6.7 ns. The sizing and buffering of the two ECO
stages have not closed these paths.

``eco_clock_slew`` and ``final``
--------------------------------

``eco_clock_slew`` (4,932 s) found one clock pin over 135 ps at typical, tap 7's ``product[0]`` at 145.1
ps, 345.9 um from its leaf buffer, and moved it to a leaf 85.2 um away, as on R39. Its three antenna
rounds left the same net over the rule, and 0 router violations. ``final`` (182 s) reads, with the flow
constraints:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Final database (flow constraints)
     - WNS (ns)
     - TNS (ns)
   * - setup at slow
     - -1.605
     - -147.258
   * - hold at slow / fast
     - +0.172 / +0.046
     -

115,385 cells, 1,703,221 um2 of cells, 79.7 % of the core less the macros and 83.5 % with them. The
final database's SHA-256 is ``40bf499d0c2a4ddb51bb25d90514c6160a03bbc5a66e4a2da9d2141f12378fce``.

Sign-off reading
----------------

``signoff run signoff/kholm_demod.toml -D build=build/kholm_demod -j 6 --only
slack,electrical,clocks,antenna,routing,parasitics`` on R40's final database, with ``signoff/pending``
holding R39's rows:

- slack, 60 of 64 items: setup at slow in func_a -1.605 ns on 197 of 21,947 endpoints (TNS -144.9
  ns), from ``head_hot[27]`` to ``restore_word[9]`` (R39: -1.848 ns on 535, TNS -357.5 ns). Setup in
  func_b is met, so that item fails only because its pending row has nothing left to excuse.
  ``hrdata`` misses its output delay by 0.439 ns in func_a (13 of 62 outputs) and by 0.086 ns in
  func_b (R39: 0.537 and 0.263 ns).
- electrical, 22 of 28 items: in every mode 4 pins over the slew limit (2.717 ns at
  ``prep_terminal[2]``'s D pin, at most 2.507 ns) and 2 over the capacitance limit (326.6 fF at
  ``place35630``, at most 300 fF). R39: 2 and 5 pins.
- antenna fails: ``net51956`` on Metal3 at ``place36883/A``, ratio 222.41 against 200 (R39: none).
- parasitics passes.
- clocks, 21 of 21 items: clock-pin slew at typical 108.56 ps at worst, at
  ``u_clock_switch.meta_a`` (R39: 116.9 ps), 0 of 10,439 pins over; port skew at most 0.120 ns
  against 0.5 ns in func_a.
- routing, 6 of 6 items, passes. Hold is met at every corner (+0.041 ns at worst, the run's figure).
- The verdict line reads SIGNOFF FAIL, since with ``--only`` the failed antenna check and the pending
  row of func_b's setup, which has nothing left to excuse on R40, are not on the pending list; the
  other checks were not run.

``make skew`` on the final database: the core tree's insertion is 2.754 ns at slow in func_a, over the
2.7 ns limit, and 2.681 ns in func_b, with 0.432 ns of skew; the AHB tree 1.253 ns with 0.089 ns
(R39: 2.724, 2.658 and 1.269 ns). The latest sink is the burst queue's ``state[749]``, whose branch
level takes 0.988 ns.

So R40 is better than R39 in setup (both modes) and in the AHB read data, and worse in slew, insertion
and the antenna rule. R37 (setup -1.551 ns, ``hrdata`` -0.338 ns, one pin at 321.8 fF, insertion 2.622
ns) is still the best routed database of this RTL. The hand-off views stay those of R39.

Causes left
-----------

- Setup: the paths from the burst queue's head select into the write side's restore word and the
  queue's touched bits take about 7.5 ns at slow through about 30 cells, against about 6.7 ns, and
  the head select's nets run 400 to 700 um to their loads. They are the worst paths from placement on:
  timed with the flow constraints and the placement estimate at slow (``scripts/stage_paths.tcl``),
  ``head_hot[23]`` to ``restore_word[24]`` misses by 0.675 ns on ``6_place.odb``, and ``head_hot[27]``
  to ``restore_word[20]`` by 0.511 ns on ``7_cts.odb`` (the worst register path there; ``hrdata[2]``,
  -0.15 ns, is the worst port). On ``6_place.odb`` the path leaves the register through three buf_1
  (``fanout49756``, ``place38501`` and ``place38497``, 1.39 ns together), and its cells spread over
  x = 678 to 1,133 um and y = 832 to 1,270 um; ``restore_word[24]`` stands 291 um east and 367 um
  north of ``head_hot[23]``. By the RTL, the head's one-hot select reaches the restore word
  through the queue's 32-slot head view and the commit bypass in ``burst_writer`` (the head's
  terminal compared with the prepared one), whose select drives all 32 bits of the word; the gates
  of the path were not mapped back to those statements one by one. The ECO stages have not closed them; the next
  attempt is a change before placement (this select in the RTL, or the queue's placement).
- The ECO repairs still misjudge some new nets: a buffer put in at the driver's place, far from its
  loads, and strings of buffers on one path.
- ``hrdata[2]``: its output buffer stands at (529.0, 1277.6) um, its driver, an o21ai_1, at (611.0,
  1349.5) um, and the pin at (619.5, 1393.8) um, so the path runs about 200 um away from the pin and
  back. Placement put the buffer there; no stage moves output buffers to their pins.
- Insertion: the core tree's latest sink gets 0.988 ns in its branch level after routing, where the
  clock tree stage's estimate gave its latest sink 0.223 ns; the tree is built on the placement
  estimate, which reads less wire than extraction.
- The antenna net was left over the rule after three diode rounds in each of the last two stages.

Trial R41: no buf_1 before routing
----------------------------------

Branch ``trial-place-buf1`` (not adopted) bars buf_1 and the delay cells from placement's
timing-driven buffering and electrical repair, from the clock tree stage's setup and electrical repair
and (commit ``69bebff``) from the global-route stage's electrical repair; hold repair may still take
them. It starts from R40's ``5_pdn.odb`` at 8 threads:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage (slow, func_a, flow constraints)
     - R40 WNS / TNS (ns)
     - R41 WNS / TNS (ns)
     - R41b WNS / TNS (ns)
   * - placement
     - -0.675 / -79.9
     - -0.666 / -19.9
     -
   * - clock tree
     - -0.545 / -27.9
     - -0.384 / -7.5
     -
   * - global route, before its repair
     - -2.933 / -1,208.2
     - -2.930 / -690.6
     - -2.930 / -690.6
   * - global route
     - -1.607 / -1,073.6
     - -2.130 / -695.0
     - -2.130 / -753.8

At placement 160 endpoints miss (R40: 345, ``scripts/stage_paths.tcl``), the worst still the head
select's path, into ``touched[28]`` (-0.67 ns). Cell area grows by 0.9 % at the clock tree stage. R41b
(commit ``691aa61``) allows buf_1 again at global route on R41's clock tree database and reads the same
-2.130 ns, so the bar at that stage is not what costs the 0.52 ns against R40 there.

``scripts/stage_paths.tcl`` with ``PROBE_STAGE=grt`` runs ``flow/grt.tcl`` again on each clock tree
database at 4 threads and repeats both stage figures (-1.607 ns, TNS -1,073.6 ns for R40; -2.130 ns,
TNS -753.8 ns for R41b). On R40 the worst endpoints at global route are the equalizer's error
broadcast into the tap products (-1.61 ns, ``error_second[2]`` to tap 4). On R41 the worst is one path,
the queue's ``lookup_select[0]`` into the write side's ``fe_load_state[27]`` (-2.13 ns); the error
broadcast follows at -1.74 ns (``error_second[4]`` to tap 7). R41 was not routed: its worst slack at
global route is worse than R40's and its total negative slack about a third smaller, so it is not
adopted before a routed and extracted comparison.

Not done
--------

- The views, the own checks and the other sign-off checks (drc, lvs, gatesim, rtl, power, ir and the
  function checks) were not run on R40's final database, since its slack, electrical and antenna
  checks already fail.
- ``flow/rc.tcl`` is not fitted again for placement and the clock tree stage, and the global-route
  estimate was not compared with extraction.
- No mend of the causes above has been laid out.
