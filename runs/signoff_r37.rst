Sign-off run R37
================

Run R37 is the first layout of the mended RTL (commit ``687edc2``, issue 36's mend on top of the mends
after Release 1.0) with a final database and a sign-off run. It is built with the committed band sizing
(R36b's flow, commit ``2f8cfc1``) and the route and ECO changes of this run; its flow is that of
commit ``499ce3a``. The sign-off command reads **SIGNOFF FAIL** on it (Verdict), so this RTL is still
not signed off.

How it was built
----------------

- R36b's build folder kept every stage up to ``grt`` (run table, R36b). All stages ran at 8 threads.
- ``route`` (3,827 s, commit ``a59b8aa``): the flow now takes the clock trunks' non-default rule off
  before its antenna repair. Detailed routing reached 0 violations with 19 antenna violations as in
  R36b, the repair put in 26 diodes, and its incremental global route finished where R36b's stopped
  with GRT-0183. The second detailed route ended with 0 violations and 0 antenna violations. The
  detailed route before any diode is kept as ``9_droute.odb``.
- ``eco`` (5,055 s, commit ``eb0d20a``): on the extracted routed database setup read -2.530 ns at
  slow (TNS -885.4 ns, worst ``hrdata[20]`` behind weak AHB read-mux drivers). repair_design resized 5
  cells and put in 8 buffers; repair_timing resized 609 cells and swapped 159 pins, -0.199 ns in its
  own view; 13 hold buffers. 593 cells changed and 1,381 nets were routed again: 15,221 violations
  after the first pass, 0 after fourteen iterations, then two antenna rounds (45 and 1 diodes, 2
  jumpers; 4 diodes, 1 jumper) and 0 router and 0 antenna violations.
- Of the ECO stages after ``eco``, only ``eco_fix`` runs (``flow/eco_stages.txt``):

  - A first ``eco_fix`` (one hold buffer, 2 nets to route again) stopped with DRT-0206
    (checkConnectivity) in its incremental detailed route, on three clock trunk nets that no stage had
    chosen to route again: ``clknet_1_1_0_net48368``, ``u_header_decoder.array_clk`` and ``net48352``
    had one or two pins unvisited. ``eco``'s incremental routes had left them in pieces: the first
    and the third had 66 and 133 fF of extracted capacitance on the routed database and 56 and 93 fF
    after ``eco``, and a final database taken straight from ``eco`` read six loaded pins without
    parasitics in ``check-views``.
  - ``eco_clock`` put in its two repeaters on the clk_a and clk_b wires, and its incremental global
    route gave the double rule up on both repeater nets (GRT-0273) and then stopped with GRT-0232
    (congestion too high). ``eco_nets``, in run R37f below, stopped with DRT-0206 on the same trunks.
  - ``eco_fix`` now finds the 56 clock trunks by the clock tree script's criteria
    (``flow/trunks.tcl``, commit ``499ce3a``), since the route stage takes their rule off, and routes
    them again from their guides under the default rule. It ran once more (one hold buffer, 58 nets
    routed again, 258 violations after the first pass and 0 after the third, 0 antenna violations,
    15 Metal2 notches patched).
  - No other ECO stage runs, so the final database has no clock repeater, no setup pass after ``eco``
    and no ``eco_skew``.

- ``final`` (135 s), ``gds``, ``views`` (313 s) and ``skew`` (150 s) followed.

Trials beside it:

- R36a's routed database through ``eco`` (flow of ``3c6402a``): its legalization stopped with
  DPL-0036 on one resized scan flop of equalizer tap 11 among locked cells. ``flow/legalize.tcl``
  (commit ``eb0d20a``) then freed the 35 locked cells within 10 um of it and the stage went on. The
  trial was stopped after an hour in detailed routing, to leave the cores to R37.
- R37f: R37's build folder through the nine ECO stages of R33, at the lowest priority beside R37. Its
  ``eco_nets`` stopped with DRT-0206 as above, after 30 minutes.
- R37s (branch ``trial-setup``, commit ``ae0fac8``, which adds ``eco_setup`` to the list): a copy of
  R37's build folder after its sign-off. The changed list ran ``eco_fix`` again, then ``eco_setup``
  on parasitics extracted from it: 140 drivers buffered, 226 buffers sized up and 31 removed, then
  repair_timing sized 354 gates and swapped 266 pins, from -1.708 ns (after those edits; -1.551 ns
  before them) to -0.904 ns in its own view with
  the NCO's ``phase[23]`` still the worst endpoint. 696 cells changed and 1,896 nets were to be routed
  again. Its detailed route was still running when this record was written, so its routed figure is
  not known. Even in its own view the setup pass leaves the NCO path 0.9 ns short.

Setup by stage
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage (slow corner, func_a)
     - WNS (ns)
     - TNS (ns)
   * - placement (R36b)
     - -0.991
     - -180.7
   * - clock tree (R36b)
     - -0.529
     - -31.3
   * - global route (R36b)
     - -2.590
     - -1,578.8
   * - route stage, global-route estimates
     - -2.620
     - -740.1
   * - routed and extracted, before ``eco``
     - -2.530
     - -885.4
   * - after ``eco``, extracted
     - -1.549
     - -106.8
   * - final database (flow report)
     - -1.551
     - -113.9

Worst paths of the final database
---------------------------------

- The carrier loop's NCO accumulation, ``accumulate_delayed`` to ``u_nco.phase[23]``: 7.77 ns from
  the launch clock's pin to the D pin through about 45 gates of the three-operand adder, -1.549 ns.
  repair_timing could not buffer the net of one of the adder's gates (``_092359_``, RSZ-0075, which
  run R11 traced to Steiner trees drawn over a macro); where the NCO's cells lie was not measured.
- Tap store macro 0's write data from ``host_grant_q``: a nand2_1 driving 0.136 pF (1.13 ns) and a
  buf_1 driving 0.289 pF (1.51 ns), -0.873 ns. These are nets that ``eco`` routed again with longer
  wires than its estimates.
- The state store's write data ``data_q`` (-0.84 ns) and the CDC read data ``rdata_hold`` to
  ``hrdata`` under its path delay (-0.218 ns).

The layout picture (``doc/layout.png``, from the final database) shows burst control's registers
spread over the whole of E2 and into E1, and the registers of the carrier loop and slicer (blue) in
two groups, east and west.

Verdict
-------

``signoff run signoff/kholm_demod.toml -D build=build/kholm_demod -j 10 --record`` on the build folder
(the command of ``make signoff`` at 10 cores) read **SIGNOFF FAIL** with 27 checks passed, slack and
electrical failed, and frozen, rebuilt, levels, faults and record not applicable.

- slack, 60 of 63 items: setup at slow in func_a -1.551 ns on the NCO accumulation, 538 of 21,937
  endpoints (TNS -112.5 ns); the AHB read data from ``u_ahb_slave.address_q[6]`` to ``hrdata[26]``
  -0.338 ns against its output delay at slow in func_a (8 of 62 outputs) and func_b (7). Register
  paths in func_b meet setup by +0.213 ns at slow and shift by +2.647 ns. Hold is met everywhere:
  +0.048 ns at fast in shift (``map_data[22]`` to the map FIFO), +0.050 ns at fast in func_a and
  func_b, +0.157 ns at slow.
- electrical, 25 of 28 items: ``place35012`` drives 321.8 fF at slow in every mode (at most 300 fF).
  Slew and fanout pass (worst slew 2.424 ns against 2.507 ns at ``host_data_q[10]`` of the tap store).
- Every other check passed: lock, design, size, placement, structure, antenna, equiv (6 of 6), grid,
  bench (18 of 18), crossings, parasitics (no net without parasitics), corners, lvs (11 of 11, 0 opens
  and 0 shorts), macros, coverage, routing, constrained, clocks (21 of 21), exceptions, sdc, gatesim
  (24 of 24), power, ir, rtl (7 of 7: 10,357 of 10,447 registers proved, the rest in 64 random runs of
  20,000 cycles with no difference), mutants, goals, and drc with no marker (3 of 3 items, 2,694 s).
- Figures of the run: clock slew 141.7 ps at typical at the switch's clk_a reset synchronizer, static
  IR drop 0.150 % (1.80 mV on VSS) at 132.6 mW on the workload run, coverage 99.07 % of lines and
  97.41 % of branches, mutants 26 of 30 and 18 of 20, wire 5.82 m.

The own checks:

- On this build folder: the views' read-back passes (0 errors; 0 loaded nets without parasitics, worst
  setup -1.551 ns in func_a at slow). A final database taken straight from ``eco``, before ``eco_fix``
  routed the trunks again, failed it with six loaded pins without parasitics. The timed switch
  simulation passes: 400 switches at slow and at fast, 131 and 110 ambiguous edges, shortest pulse
  3.571 ns (low, at band root ``band_root48370`` and its first tree buffer at slow), longest switch
  4.315 ``clk_b`` cycles at slow and 4.184 at fast.
- On the placed database, which R37 shares with R36b: scan shift through all eight chains, and the
  floorplan check with 24 items passed and the utilization at the floorplan open (65.7 %).
- On the RTL of ``687edc2`` (commit ``0df85f9``): the four-state reset check, the four mutant proofs,
  the carrier-loop latency (12 clocks), the SRAM macro input check (9 macros, 63 pin classes, 42 also
  one stage up) and the zero-delay switch simulation (3.990 ``clk_b`` cycles at most).

Figures
-------

- Skew table (``make skew``): core-tree insertion 2.622 ns in func_a and 2.588 ns in func_b, with
  0.316 ns of skew in both; AHB tree 1.215 ns with 0.072 ns. The trunks run on the default rule after
  ``eco_fix``, and the branch level of the latest sink takes 0.806 ns in func_b.
- Final database: 115,559 cells (flow report), 1,684,645 um2 of cells, 78.8 % of the core less the
  macros and 82.8 % with them.
- Final database SHA-256: ``52926aeb11019632eff61d5fbaa114875c9e25f1f591bf9cf0634a68be075fa1``.

Not done for R37: the ECO stages of R33 after ``eco_fix``, which no run has tried since the trunks are
routed again; the integration notes and the clock-switch document, which still give the figures of
R31; and no release run.
