Kholm-DEMOD runs
================

One line a run of the flow. Slack is at the slow corner (1.08 V, 125 C) with 5 % derates and the setup
uncertainty; before the tree with ideal clocks and placement parasitics, after it with propagated clocks.
Hold is the worse of slow and fast. The records beside this table give causes and fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - S1
     - ``369332c``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 947,177
     - trial_synthesis
   * - P1
     - ``ce45e0a``
     - placement
     - -1.557
     - -460.3
     - -0.733
     - 
     - 
     - 1,236,573
     - placement_timing
   * - P2
     - ``07038b4``
     - placement
     - -0.726
     - -96.9
     - -0.725
     - 
     - 
     - 1,220,443
     - placement_timing
   * - P3
     - ``daea2c2``
     - placement
     - -0.514
     - -33.8
     - -0.678
     - 
     - 
     - 1,210,678
     - placement_timing
   * - P4
     - ``5cd9daa``
     - placement
     - -0.844
     - -94.0
     - -0.675
     - 
     - 
     - 1,215,154
     - placement_timing
   * - P4
     - ``5cd9daa``
     - clock tree
     - -0.256
     - -6.29
     - +0.048
     - 
     - 
     - 1,305,697
     - placement_timing
   * - P4
     - ``5cd9daa``
     - global route, five iterations (cut short)
     - 
     - 
     - 
     - 1,458
     - 
     - 1,305,697
     - global_route
   * - R1
     - ``9841bf9``
     - clock tree
     - -0.184
     - -0.667
     - +0.048
     - 
     - 
     - 
     - global_route
   * - R1
     - ``9841bf9``
     - global route
     - 
     - 
     - 
     - 0
     - 
     - 
     - global_route
   * - R1
     - ``9841bf9``
     - detailed route, extracted
     - -2.619
     - -658.1
     - -0.181
     - 0
     - 0 (router)
     - 1,298,838
     - routed_r1
   * - R1
     - ``9841bf9``
     - sign-off command, three modes
     - -2.619
     - -658
     - -0.181
     - 
     - 0 (routing, drc and lvs pass)
     - 1,299,453
     - signoff_r1
   * - R3
     - ``65ad9f6`` less the improvement pass
     - placement, tap cells packed
     - -2.630
     - -1,164
     - -0.675
     - 
     - 
     - 1,215,263
     - tap_regions
   * - R3
     - ``65ad9f6`` less the improvement pass
     - clock tree
     - -1.817
     - -969
     - 
     - 
     - 
     - 
     - tap_regions
   * - R4
     - ``65ad9f6``
     - placement, packed and improved
     - -1.709
     - -338
     - -0.683
     - 
     - 
     - 1,215,185
     - tap_regions
   * - R5
     - ``ace0adb``
     - placement, tap cells pulled into their strips
     - -1.367
     - -151
     - -0.683
     - 
     - 
     - 1,215,185
     - tap_regions
   * - R5
     - ``ace0adb``
     - clock tree
     - -0.878
     - -29.6
     - +0.039
     - 
     - 
     - 1,308,411
     - tap_regions
   * - R5
     - ``ace0adb``
     - global route
     - 
     - 
     - 
     - not converged (11,188 in a five-iteration probe)
     - 
     - 
     - tap_regions
   * - R6
     - ``2d398fa``
     - placement
     - -0.775
     - -90.1
     - -0.681
     - 
     - 
     - 
     - global_route
   * - R6
     - ``2d398fa``
     - clock tree
     - -0.208
     - -6.13
     - +0.050
     - 
     - 
     - 1,306,450
     - global_route
   * - R6
     - ``2d398fa``, global route of the next commit
     - global route
     - 
     - 
     - 
     - 141
     - 
     - 
     - global_route
   * - R7
     - ``2d398fa`` less the improvement pass
     - clock tree
     - -0.238
     - -5.69
     - +0.057
     - 
     - 
     - 1,306,288
     - global_route
   * - R7
     - same
     - global route
     - 
     - 
     - 
     - 131
     - 
     - 
     - global_route
   * - R1 ECO
     - ``04d6fb9``, on R1's routed database
     - ECO, rerouted, extracted
     - -0.484
     - -5.06
     - -0.054
     - 
     - 0 (router), 0 antenna
     - 1,301,772
     - eco_trial
   * - R8
     - ``2bf822c``, 14 threads
     - placement
     - -0.483
     - -15.2
     - -0.674
     - 
     - 
     - 1,211,977
     - global_route
   * - R8
     - same
     - clock tree
     - -0.263
     - -1.27
     - +0.046
     - 
     - 
     - 1,303,202
     - global_route
   * - R8
     - same
     - global route, reserves 0.65 / 0.15
     - 
     - 
     - 
     - 43
     - 
     - 
     - global_route
   * - R8
     - ``30065cb``
     - global route, reserves 0.55 / 0.05
     - -2.672
     - -384.6
     - +0.050
     - 0
     - 
     - 1,305,913
     - global_route
   * - R8
     - ``30065cb``
     - detailed route
     - -2.037
     - -188.5
     - -0.191
     - 
     - 0 (router), 0 antenna
     - 1,305,913
     - routed_r8
   * - R8
     - same
     - ECO, extracted (signed off: FAIL)
     - -1.062
     - -29.8
     - -0.008
     - 
     - 0 (router), 0 antenna; 14 clock nets open
     - 1,309,008
     - routed_r8, signoff_r8
   * - R9
     - R8's ECO database, long-net ECO with repair_design, 7 threads
     - long-net ECO, extracted
     - -2.281
     - -645.4
     - +0.015
     - 
     - 0 (router), 0 antenna
     - 1,310,403
     - routed_r8
   * - R9
     - ``c0e7e4a``, 14 threads
     - long-net ECO, extracted
     - -0.795
     - -8.05
     - +0.014
     - 
     - 0 (router), 0 antenna
     - 1,310,309
     - routed_r8, signoff_r9
   * - R10
     - ``f2a1540``, long-net ECO at 7 threads
     - long-net ECO, extracted (sign-off: FAIL on drc only)
     - -0.734
     - -7.45
     - +0.015
     - 
     - 0 (router), 0 antenna
     - 1,310,309
     - routed_r8, signoff_r10
   * - R11b
     - R11's power grid, taps held to their band's side of Row B, 4 threads
     - clock tree (global route stopped, not converging)
     - -0.371
     - -6.6
     - +0.051
     - 2,143 (five-iteration probe)
     - 
     - 1,308,458
     - tap_regions
   * - R11
     - ``ca87dbf``, clean checkout, 8 threads
     - long-net ECO, extracted
     - -0.663
     - -11.04
     - -0.031
     - 0
     - 0 (router), 0 antenna
     - 1,318,651
     - routed_r11, rc_calibration, signoff_r11
   * - R11e
     - ``005d7d9``, R11's databases through the ECO stages with long-stage drivers, 3 threads
     - ECO, extracted (stopped there)
     - -2.638
     - -91.55
     - -0.063
     - 
     - 
     - 1,318,234
     - eco_long_stages
   * - R12
     - ``ef9faf2`` to route, ``1c6c7cf`` for the ECO stages; RTL with the saved front-end copy, clean checkout, 8 threads
     - long-net ECO, extracted (sign-off: FAIL on antenna and clock slew; partial)
     - -0.835
     - -42.56
     - -0.026
     - 0
     - 0 (router), 1 antenna
     - 1,325,666
     - routed_r12, signoff_r12
   * - R12z
     - ``abc6026`` (branch ``eco-rows``), R12's routed database, nets across the rows kept, 6 threads
     - ECO (stopped in hold repair, RSZ-3009)
     - -1.412 (repair_timing's view)
     - -132.0
     - 
     - 
     - 
     - 
     - eco_long_stages
   * - R12a
     - ``a37f254``, R12 through the last-violation ECO, clean checkout, 4 threads
     - last-violation ECO, extracted
     - -0.877
     - -45.41
     - +0.051
     - 0
     - 0 (router), 0 antenna
     - 1,325,862
     - routed_r12, signoff_r12
   * - R12b
     - ``cc6e61b``, R12a through the clock ECO, clean checkout, 4 threads
     - clock ECO, extracted (sign-off: OPEN, see record)
     - -0.877
     - -45.41
     - +0.051
     - 0
     - 0 (router), 0 antenna
     - 1,325,953
     - routed_r12, signoff_r12
   * - R13
     - ``fff55ee`` (branch ``bands``), repeaters at the row crossings and one clock branch per band, clean checkout, 8 threads
     - ECO, extracted (stopped in the long-net ECO)
     - -1.755
     - -124.1
     - -0.023
     - 0
     - 0 (router)
     - 1,341,903
     - crossings
   * - R14
     - ``56262fb`` (branch ``bands``), R13 with the taps mirrored home, 6 threads
     - clock tree (global route stopped, not converging)
     - -1.025
     - -24.2
     - +0.046
     - 
     - 
     - 1,340,600
     - crossings
   * - R15
     - ``8f23c29`` (branch ``bands``), R14 at twice the mirror distance, Metal2 and Metal3 reserves 0.45 and 0.4; 8 threads to the tree, 12 after
     - extracted before the ECO (ECO stopped, GRT-0183)
     - -2.623
     - -352.2
     - +0.032
     - 0
     - 
     - 1,343,708
     - crossings
   * - R16
     - ``6b3a688`` (branch ``bandtree``, merged to main), one clock branch per band on the release placement, every ECO stage of main and the path ECO, clean checkout, 8 threads
     - final (database lost with its machine before sign-off)
     - -0.601
     - -39.55
     - +0.051
     - 0
     - 0 (router)
     - 
     - eco_paths
   * - R17
     - ``5a6c305``, R16's sources with the path ECO on ten paths per endpoint and trees inside one band, clean checkout, 8 threads
     - final, skew table (sign-off not run; 34 nets of the path ECO unrouted, see record)
     - -0.581
     - -52.73
     - +0.051
     - 0
     - 0 (router), 0 antenna
     - 1,329,678
     - eco_paths
   * - R18
     - R17's build, path ECO and final again with the incremental route started ahead of the edits, 8 threads
     - final (views, own checks and sign-off not run)
     - -0.562
     - -51.79
     - +0.051
     - 0
     - 0 (router), 0 antenna
     - 
     - eco_paths
   * - R19
     - ``1be8b9a``'s flow at ``8660f58``, clean build on a new machine, 8 threads (equal to R18 at every stage)
     - sign-off: FAIL, slack open, electrical failed on 16 fanout pins of the path ECO (``runs/signoff_r19.rst``)
     - -0.562
     - -51.82
     - +0.051
     - 0
     - 0 (router), 0 antenna, 0 DRC markers
     - 1,329,678
     - eco_paths
   * - R20a
     - R19's path-ECO database, setup ECO with sizing and pin swaps only (trial, not built by the committed flow), 8 threads
     - final
     - -0.412
     - -10.44
     - +0.048
     - 0
     - 0 (router), 0 antenna
     - 1,330,378
     - eco_setup
   * - R20
     - R19's build from the clock ECO on, with the path ECO's fanout split and the setup ECO (``3883890``), 8 threads
     - sign-off: FAIL on a stale pending row (electrical, now removed), slack open (``runs/signoff_r20.rst``)
     - -0.372
     - -6.44
     - +0.048
     - 0
     - 0 (router), 0 antenna
     - 1,330,998
     - eco_setup
   * - R21
     - R20's build, setup ECO judging every stage on failing paths, one pass, 8 threads (trial flow)
     - final
     - -0.190
     - -2.49
     - +0.052
     - 0
     - 0 (router), 0 antenna
     - 1,331,940
     - eco_setup
   * - R21p
     - R21's final database, a second pass of R21's rules, 4 threads (trial)
     - final
     - -0.118
     - -2.20
     - +0.052
     - 0
     - 0 (router), 0 antenna
     - 1,332,054
     - eco_setup
   * - R22
     - R21 with buffer removal in ``repair_timing`` (trial); it removed nothing
     - stopped in the detailed route
     - 
     - 
     - 
     - 
     - 
     - 
     - eco_setup
   * - R23
     - two passes with short buffers bypassed, R21's limits, 8 threads (trial flow)
     - final
     - -0.116
     - -1.69
     - +0.052
     - 0
     - 0 (router), 0 antenna
     - 1,331,646
     - eco_setup
   * - R24
     - R20's build from the path ECO on, two setup passes with the limits of ``f94ae94``, 8 threads
     - sign-off: OPEN, slack alone, -0.039 ns on 3 endpoints (``runs/signoff_r24.rst``)
     - -0.016
     - -0.03
     - +0.051
     - 0
     - 0 (router), 0 antenna, 0 DRC markers
     - 1,332,782
     - eco_setup
   * - R25
     - ``f94ae94``, three passes; passes 1 and 2 equal R24's byte for byte
     - pass 3 stopped with RSZ-0074 in buffer removal
     - 
     - 
     - 
     - 
     - 
     - 
     - eco_setup
   * - R25b
     - R24's pass-2 database, a third pass with sizing and pin swaps only, 4 threads (trial)
     - final
     - -0.049
     - -0.08
     - +0.051
     - 0
     - 0 (router), 0 antenna
     - 
     - eco_setup
   * - R26
     - three passes without buffer removal, 8 threads; passes 1 and 2 equal R24's
     - final
     - -0.049
     - -0.08
     - +0.051
     - 0
     - 0 (router), 0 antenna
     - 
     - eco_setup
   * - R27
     - ``98e8f16`` (two passes), R20's path-ECO database, 8 threads; ``final.odb`` equals R24's byte for byte
     - final
     - -0.016
     - -0.03
     - +0.051
     - 0
     - 0 (router), 0 antenna
     - 1,332,782
     - eco_setup
   * - R28
     - ``408bdb7`` without its last rule (a port's own buffer may be bypassed), R24's path-ECO database, 8 threads
     - final
     - +0.038
     - 0
     - +0.052
     - 0
     - 0 (router), 0 antenna
     - 1,333,599
     - eco_setup
   * - R28b
     - ``408bdb7``'s setup stage, R24's path-ECO database, 4 threads
     - final; its sign-off run was stopped after six passing checks, to give R29's sign-off the cores
     - +0.041
     - 0
     - +0.052
     - 0
     - 0 (router), 0 antenna
     - 1,333,671
     - eco_setup
   * - R29
     - ``408bdb7``, RTL of ``42f3d34`` (plan-switch corrections), every stage from synthesis, 8 threads
     - sign-off: PASS, 28 checks (``runs/signoff_r29.rst``)
     - +0.044
     - 0
     - +0.051
     - 0
     - 0 (router), 0 antenna
     - 1,333,464
     - eco_setup, signoff_r29
   * - R30
     - RTL with the quiet-window correction (``3c8dcf2``), every stage from synthesis; synthesis to routing at 4 threads, the ECO stages at 8
     - final after ``eco_setup2``
     - -0.027
     - -0.033
     - +0.050
     - 0
     - 0 (router), 0 antenna
     - 1,332,780
     - eco_setup
   * - R30a
     - R30's pass-2 database, stage ``eco_last`` with ``repair_timing`` (sizing and pin swaps, margin 0.05 ns), 8 threads
     - final
     - -0.025
     - -0.073
     - +0.050
     - 0
     - 0 (router), 0 antenna
     - not recorded
     - eco_setup
   * - R30b
     - R30's pass-2 database, ``eco_last`` choosing gate sizes on the timing graph, 8 threads
     - sign-off: FAIL on the electrical check alone (three SRAM outputs over their capacitance limit, one slew), 27 checks passed
     - +0.045
     - 0
     - +0.050
     - 0
     - 0 (router), 0 antenna
     - 1,332,646
     - eco_setup
   * - R30c
     - R30's pass-2 database, ``eco_last`` with the electrical step before the graph-chosen sizes, 8 threads
     - sign-off: PASS, 28 checks (``runs/signoff_r30c.rst``)
     - +0.046
     - 0
     - +0.043
     - 0
     - 0 (router), 0 antenna
     - 1,332,670
     - eco_setup, signoff_r30c
   * - R31
     - ``d21edf9`` (Release 1.0); every stage from synthesis at 8 threads in an empty build folder on ``27d08d6``, whose flow inputs equal ``d21edf9``'s and R30c's
     - sign-off: PASS, 29 checks; release run: PASS, 30 checks (``runs/signoff_r31.rst``)
     - +0.046
     - 0
     - +0.043
     - 0
     - 0 (router), 0 antenna
     - 1,332,670
     - signoff_r31
   * - R32a
     - ``acd711c``, the first RTL of the mends after Release 1.0 (without the same-terminal hand-over of the last loop steps), every stage from synthesis at 8 threads
     - stopped in the first ECO stage, when same_terminal_guard failed at guards 3 and 4 on this RTL; routed -1.651 ns
     - -1.651
     - -405.9
     - -0.222
     - 0
     - 
     - 1,438,620
     - signoff_r32
   * - R32
     - ``d8305ec`` (RTL of the mends after Release 1.0, flow of Release 1.0); every stage from synthesis at 8 threads, each rerun since the synthesis input changed
     - sign-off: FAIL on slack (-0.096 ns, 5 endpoints) and on the register comparison of rtl, both in ``signoff/pending`` (``runs/signoff_r32.rst``)
     - -0.096
     - -0.192
     - +0.054 (flow, fast)
     - 0
     - 0 (router), 0 antenna
     - 1,450,355
     - signoff_r32
   * - R33a
     - ``e70c5d2``; R32's build folder with the new stage ``eco_skew`` (a delay cell on the clock of each register below 0.05 ns with room on its own paths), then ``final``, ``views`` and ``skew`` at 8 threads
     - final database at +0.050 ns; stopped when the skew table read 2.716 ns of insertion in func_a and 2.739 ns in func_b (limit 2.7) on ``fe_load_state[15]``, the delay cell put on a register of the late band
     - +0.050
     - 0
     - +0.054 (flow, fast)
     - 0
     - 0 (router), 0 antenna
     - 1,450,457
     - signoff_r33
   * - R33b
     - ``1105cb8``; ``eco_skew`` keeping each clock 0.05 ns under the insertion limit, which chose a buf_1 on all seven leaves
     - final database at +0.032 ns; the sign-off command's parasitics check failed on one new clock net without a wire (its edits came before the incremental global route started), and the run was stopped
     - +0.032
     - 0
     - +0.054 (flow, fast)
     - 0
     - 0 (router), 0 antenna
     - 1,450,406
     - signoff_r33
   * - R33
     - ``af75ec8``; R32's build folder through ``eco_skew`` (a buf_1 on the leaf clock of nine registers), ``final``, ``views`` and ``skew`` at 8 threads
     - sign-off: OPEN, 28 checks passed, the register comparison of rtl open in ``signoff/pending`` (``runs/signoff_r33.rst``)
     - +0.033
     - 0
     - +0.054
     - 0
     - 0 (router), 0 antenna
     - 1,450,406
     - signoff_r33
   * - N1
     - ``fd99a0c`` (branch ``next-layout``, which the repository no longer holds; its synthesis naming, registered lookup and FL-20 mend are in commit ``5d37901``); a trial from synthesis to the clock tree at 8 threads in a build folder of its own
     - global route, no overflow; floorplan utilization 59.9 %; -0.177 ns (TNS -3.167 ns) after the tree against R32's -0.311 ns, and at global route -1.958 ns (TNS -923.7 ns) against R32's -1.572 ns (-1,098.1 ns), the worst paths on the equalizer's error broadcast across Row B as in R32; the sign-off command's rtl check alone on the clock-tree database: registers 8,847 of 8,937 proved and 0 differences over 64 random runs of 20,000 cycles (it then fails only on the pending row, which must go at the next layout); equiv 6 of 6
     - -1.958
     - -923.7
     - 0
     - 0
     - 
     - 1,471,471
     - 
   * - R34a
     - ``88a6a39`` (the RTL of ``5d37901`` with the 32-record burst queue, its trails of closing words and the drop at a full bank); every stage from synthesis at 8 threads in an empty build folder
     - stopped after the clock tree: placement -2.164 ns (TNS -2,186.9 ns), all of the worst paths from the queue head through the 32-to-1 multiplexer of the trail and its compare into the decision FIFO's write enables; the record writes behind the merge's trail compare at -1.5 ns; floorplan 65.0 %, 87,511 cells synthesized; -1.037 ns after the tree
     - -1.037
     - -925.8
     - 
     - 
     - 
     - 1,548,616
     - layout_r34
   * - R34b
     - ``56d850d`` (head and tail one-hot, the newest trail copied, the read side's trail from registers); every stage from synthesis at 8 threads in an empty build folder
     - global route, stopped: placement -0.594 ns (TNS -62.4 ns, the worst on equalizer tap 4), -0.229 ns (TNS -8.5 ns) after the tree; floorplan 65.2 %, 88,109 cells synthesized; global routing did not converge (1,238 overflows after 3 rounds of congestion iterations, 330 after 8 in a trial with 8, total wire 7.73 m against 6.04 m in N1). Equalizer taps 1 to 3 lie partly below Row B (tap 3: 5.8 % in its box over T1, against 61.8 % in N1), so their nets to T1 cross the row at the east end, where Metal4 over the macros and the east channel overflow
     - -0.229
     - -8.5
     - 0.000
     - 330
     - 
     - 1,541,093
     - layout_r34
   * - R35
     - ``56d850d`` (R34b's RTL) with the band heights from the netlist (``63109dd``), macro stage on at 8 threads
     - global route: placement -1.288 ns (TNS -163.5 ns), -0.301 ns (TNS -3.9 ns) after the tree; E1 257.04 um, no tap register across Row B; the flow's global route of the clock-tree database ends with no overflow after 13 extra iterations (7.46 m of wire), -1.879 ns (TNS -1,197.7 ns) at the end of the stage
     - -0.301
     - -3.9
     - 0.054
     - 0
     - 
     - 
     - layout_r35
   * - R36a
     - ``687edc2`` (the mend of issue 36) with the first band sizing (``3c6402a``); every stage from synthesis at 8 threads
     - detailed route: placement -0.773 ns, -1.058 ns after the tree (the NCO accumulation), global route with no overflow at -2.664 ns (TNS -1,627.4 ns), detailed route clean in 3,103 s; E1 a row short, ``taps/sides`` fails at 16.5 %; ECO stages not run
     - -2.294
     - -679.7
     - -0.052
     - 0
     - 0
     - 1,682,702
     - layout_r36
   * - R36b
     - ``2f8cfc1`` (the committed band sizing, pin order of ``16ec9fc``) on the RTL of ``687edc2``; every stage from synthesis at 8 threads
     - route stage, stopped: placement -0.991 ns (TNS -180.7 ns), -0.529 ns (TNS -31.3 ns) after the tree, global route with no overflow (7.71 m) at -2.590 ns (TNS -1,578.8 ns); detailed routing to 0 violations, then the antenna repair's incremental global route stopped with GRT-0183 (heap underflow), with five repair iterations and with one (``f430ad6``); ``taps/sides`` 2.8 %
     - -0.529
     - -31.3
     - 0.000
     - 0
     - 
     - 1,681,760
     - layout_r36
   * - R36c
     - ``eb0d20a``'s ECO stages on R36a's build folder (flow of ``3c6402a``), at 8 threads beside R37
     - ``eco``: the first try stopped in legalization with DPL-0036 on one resized scan flop of equalizer tap 11; with ``flow/legalize.tcl`` the stage freed 35 locked cells round it and went on (711 cells changed, 1,594 nets routed again, -1.934 ns extracted before it); stopped after an hour in detailed routing to leave the cores to R37
     - -1.934
     - -924.1
     - 
     - 
     - 
     - 
     - signoff_r37
   * - R37
     - ``499ce3a`` on the RTL of ``687edc2``; R36b's build folder through ``grt``, then ``route`` (trunk rule off before the antenna repair), ``eco``, ``eco_fix`` (the 56 clock trunks routed again) and no other ECO stage, ``final``, ``views`` and ``skew`` at 8 threads
     - sign-off: SIGNOFF FAIL, 27 checks passed; slack (-1.551 ns in func_a, ``hrdata`` -0.338 ns in func_a and func_b) and electrical (321.8 fF on ``place35012``) failed (``runs/signoff_r37.rst``)
     - -1.551
     - -113.9
     - +0.048
     - 0
     - 0 (router), 0 antenna
     - 1,684,645
     - signoff_r37
   * - R37f
     - R37's build folder after ``eco`` through R33's nine ECO stages, at the lowest priority beside R37
     - ``eco_nets`` stopped with DRT-0206 (checkConnectivity) on two clock trunks that ``eco`` had left in pieces
     - -1.549
     - -106.8
     - 
     - 
     - 
     - 
     - signoff_r37
   * - R37s
     - ``ae0fac8`` (branch ``trial-setup``: ``eco_setup`` added to the list) on a copy of R37's build folder, at 8 threads
     - ``eco_setup`` before its reroute: -1.551 ns on its input, -1.708 ns after the stage's own buffer edits, -0.904 ns in repair_timing's own view after 140 drivers buffered, 226 buffers sized up, 354 gates sized and 266 pins swapped, the NCO's ``phase[23]`` still the worst; 696 cells changed and 1,896 nets to route again; its detailed route was not finished when the record was written
     - -0.904
     - -17.4
     - 
     - 
     - 
     - 
     - signoff_r37
   * - R38n
     - branch ``nco-step`` (not adopted): the NCO's operands summed a clock earlier into a phase step register; synthesis as R38k; every stage from synthesis at 8 threads
     - clock tree stage, stopped: placement -1.297 ns (TNS -318.0 ns); function checks: bench 18 of 18, coverage passed, mutants 25 of 30 (survivor 21 on the step's load case, which a load while idle never reaches), so the RTL stays as it is
     - -1.297
     - -318.0
     - -0.698
     - 
     - 
     - 
     - signoff_r38
   * - R38k
     - synthesis without the fine pass's ABC step, Kogge-Stone carries (91,636 cells, 1,749,264 um2), on the RTL of ``687edc2``; every stage from synthesis at 8 threads
     - global route, stopped: placement -2.108 ns (TNS -875.9 ns), -0.593 ns (TNS -136.2 ns) after the tree; global route ended with overflow 11 (2 on Metal3, 9 on Metal5) after about 35 minutes of extra iterations
     - -0.593
     - -136.2
     - 0.000
     - 11
     - 
     - 
     - signoff_r38
   * - R38b
     - as R38k with Brent-Kung carries (88,973 cells, 1,734,160 um2)
     - global route: placement -1.180 ns (TNS -159.8 ns), -1.513 ns (TNS -231.3 ns) after the tree, global route with no overflow at -3.317 ns (TNS -2,438.0 ns), the NCO accumulation the worst (36 gates); not routed
     - -3.317
     - -2,438.0
     - 0.000
     - 0
     - 
     - 1,691,955
     - signoff_r38
   * - R38
     - the flow of commit ``dcc105f`` (synthesis with the NCO's cone mapped first, ``eco`` and ``eco_fix`` with the second electrical and setup repair) on the RTL of ``687edc2``; every stage from an empty build folder at 8 threads
     - final: placement -0.675 ns (TNS -79.9 ns), -0.545 ns after the tree, global route with no overflow at -1.607 ns (TNS -1,073.6 ns), detailed route clean in 2,704 s, -1.675 ns extracted before ``eco``, -2.506 ns after it, -1.849 ns final; sign-off command's slack and electrical checks fail (``hrdata`` -0.537 ns, 2 slew and 5 capacitance pins); core-tree insertion 2.724 ns in func_a
     - -1.849
     - -359.6
     - +0.044
     - 0
     - 0 (router), 0 antenna
     - 1,691,173
     - signoff_r38
   * - R39
     - the flow of ``89677a4`` (R38's with ``eco_clock_slew`` last) on the RTL of ``687edc2``; every stage from an empty build folder at 8 threads
     - final, as R38 up to ``eco_fix``; ``eco_clock_slew`` moves tap 7's ``product[0]`` clock pin (162.1 ps at typical, 313.7 um from its leaf after ``eco``) to a leaf 85.2 um away; ``make signoff``: SIGNOFF OPEN, 27 checks passed, clocks among them (116.9 ps at worst), slack and electrical open on ``signoff/pending`` (setup -1.848 ns in func_a, ``hrdata`` -0.537 ns, 2 slew and 5 capacitance pins)
     - -1.848
     - -357.5
     - +0.044
     - 0
     - 0 (router), 0 antenna, 0 DRC
     - 1,691,173
     - signoff_r39
   * - R40
     - the flow of ``89677a4`` up to ``route`` and the ECO stages of ``69880b8`` (the placement estimate for the nets the repairs change, with a quarter more signal capacitance; no buf_1 or delay cell outside hold repair; no buffer removal) on the RTL of ``687edc2``; every stage from an empty build folder at 8 threads, ``eco`` by hand on its own extraction and its stamp written from its inputs, then ``make final``, ``skew`` and ``gds``
     - final: as R38 up to the extracted route (-1.675 ns, TNS -546.5 ns); extracted after ``eco`` -1.614 ns (R38: -2.506 ns, TNS -1,486.0 ns); ``eco_fix``'s setup repair from -1.614 to -0.878 ns in its own view, -1.604 ns extracted after it; final -1.605 ns (TNS -147.3 ns) from the burst queue's ``head_hot`` into the write side's ``restore_word``, the worst register paths from placement on (-0.67 ns); sign-off command with ``--only`` slack, electrical, clocks, antenna, routing, parasitics: setup -1.605 ns in func_a (197 endpoints, TNS -144.9 ns), met in func_b, ``hrdata`` -0.439 and -0.086 ns, 4 slew and 2 capacitance pins, 1 antenna net (ratio 222.41), clocks and routing pass (clock-pin slew 108.56 ps); core-tree insertion 2.754 ns in func_a
     - -1.605
     - -144.9
     - +0.041
     - 0
     - 0 (router), 1 antenna
     - 1,703,221
     - layout_r40
   * - R41
     - branch ``trial-place-buf1`` (not adopted), commit ``69bebff``: no buf_1 or delay cell in placement's timing-driven buffering and electrical repair, in the clock tree stage's setup and electrical repair, and in the global-route stage's electrical repair (hold repair may take them); R40's synthesis, floorplan and power grid, 8 threads
     - global route: placement -0.666 ns (TNS -19.9 ns; R40: -0.675 ns, TNS -79.9 ns), -0.384 ns (TNS -7.5 ns) after the tree (R40: -0.545 ns, TNS -27.9 ns), core-tree insertion 2.586 ns on the placement estimate (R40: 2.600 ns); global route with no overflow, -2.930 ns before its repair (TNS -690.6 ns; R40: -2.933 ns, TNS -1,208.2 ns) and -2.130 ns after it (TNS -695.0 ns; R40: -1.607 ns, TNS -1,073.6 ns); not routed
     - -2.130
     - -695.0
     - +0.044
     - 0
     - 
     - 1,699,891
     - layout_r40
   * - R41b
     - branch ``trial-place-buf1``, commit ``691aa61``: as R41 with buf_1 and the delay cells allowed again in the global-route stage's electrical repair, on R41's clock tree database
     - global route: -2.930 ns before its repair (TNS -690.6 ns), -2.130 ns after it (TNS -753.8 ns), so the bar at that stage does not cause R41's loss against R40 at global route; not routed
     - -2.130
     - -753.8
     - +0.035
     - 0
     - 
     - 1,699,639
     - layout_r40
