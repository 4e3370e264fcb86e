Kholm-DEMOD design review
=========================

The plan of Kholm-DEMOD was reviewed before any design work, from the requirements and the plan alone.
Every finding was shown with a concrete failing case, and the plan was changed as stated below
(DR-1 to DR-14). A second reading of the changed plan found five more cases (SR-1 to SR-5), which were
fixed in the same way. The column Covered by names the bench run or check that covers each case. Status
gives the result of those runs on the current RTL where one of them has passed, or "open" with the
figure of the run that missed. An empty status means that no covering run has been made yet.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 14 13

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - high
     - Bursts back to back at a 16-symbol guard. Header stall, a 6-symbol terminal change and any FEC hold
       exceed the guard, so backlog grows until a bank overflows after a few dozen bursts.
     - The next terminal's words are prefetched during the burst. The guard of 32 symbol periods is
       derived from stall, terminal change, look-ahead and an FEC hold allowance of 8 symbol periods.
     - workload
     - passes
   * - DR-2
     - high
     - Stopping the buffer read at the header/payload boundary deadlocks. With the reference tap at 6
       (T/2), the last header outputs need three payload symbols in the FIR. The look-ahead was also
       missing at burst end.
     - The first payload symbol waits at the rotator input, and the write side writes three symbols past
       every burst. ``r`` and ``D`` are fixed in the specification.
     - workload, channel
     - all pass
   * - DR-3
     - medium
     - One state word held both write-side and read-side state. Under FEC hold, terminal Y's header was
       processed with X's gain, and X's saved word took a gain adapted to Y.
     - S is split into a front-end half for the write side and a carrier half for the read side, written
       by bit mask. Port priority is write side, read side, AHB.
     - terminals
     - passes
   * - DR-4
     - medium
     - Clocks per symbol inside a burst read 4.0 even when bursts were aborted or samples dropped, so the
       throughput figure could not fail.
     - The workload also prints the lost payload symbols, with a goal of 0 in the limits.
     - workload
     - passes
   * - DR-5
     - medium
     - An overflow at symbol 300 of an 800-symbol burst left 300 decisions without ``last``, and the next
       burst joined that codeword. A refused header gave no word at all.
     - Every entry gives exactly one ``last`` word, a dropped or aborted burst ends with code 7, and the
       decision FIFO keeps a slot for it.
     - errors, plan_switch, reset_core
     - all pass
   * - DR-6
     - high
     - ``hresetn`` alone in plan B set ``PLAN`` back to A. The core ran on ``clk_a`` while its neighbours
       stayed on ``clk_b``.
     - The sector configuration is reset only while both resets are low. ``hresetn`` alone clears only
       the AHB slave and its crossings.
     - reset_ahb
     - passes
   * - DR-7
     - high
     - A ``PLAN`` write in traffic left the core without a clock edge for 17 to 26 ns while the neighbours
       kept clocking. Decisions were taken twice and map entries lost.
     - The core drains on the old clock and acknowledges before the switch, and reopens at the first
       frame strobe on the new clock. The Interface gives the quiet window.
     - plan_switch, plan_during_switch, strobes in the switch wait (plan_b, reset_core),
       quiet_window_beats, AHB unit bench, clock-switch simulation
     - all pass after the RTL changes below. plan_during_switch had decoded the next burst in a cut
       burst's bank one symbol late (115 symbol errors) and counted one beat in the quiet window.
       quiet_window_beats had counted beats between the end of the switch wait and the first strobe on
       the new clock (``CNT_SMP_DROP`` 1 and then 4)
   * - DR-8
     - medium
     - The write-back at burst end was unconditional. An empty slot trained terminal 7's taps on noise, and
       an AHB tap write during a burst was overwritten.
     - Write-back only after an accepted header and with no AHB write to that terminal during the burst.
       Otherwise the burst closes with code 7 and is counted.
     - errors, memory
     - all pass
   * - DR-9
     - medium
     - After ``rst_n`` alone, an entry taken in the first cycle had no frame reference and landed in
       another terminal's slot of the next frame.
     - ``map_ready`` stays low until the first frame strobe. An entry belongs to the current frame, and a
       late one is dropped, counted and closed.
     - reset_core
     - passes
   * - DR-10
     - medium
     - Without a full-adder cell, 24 multipliers put the equalizer at 16,500 to 20,000 cells. E2 came out
       near 60 % local density while E3 stayed near 15 %.
     - One tap cell and one 12x16 multiplier are synthesized first. ``TAPS`` is set at trial synthesis
       and the bands are rebalanced from the measured unit areas.
     - trial synthesis record, region report of the place stage, floorplan check in CI
     - passes: ``TAPS`` = 12 set from the trial synthesis (2,418 cells a tap); in the placement of run
       R31 the twelve tap regions are 40.0 to 60.1 % full (``reports/regions.txt``), and the floorplan
       check passes in CI
   * - DR-11
     - medium
     - SRAM inputs need 1.05 ns of hold at slow (0.85 ns on the address). A tap register 20 um away missed
       it by about 0.7 ns on some 600 pins, and the plan had budgeted the fast corner only.
     - About 0.8 ns of delay per input at slow, some 1,200 cells in a 15 um strip along each pin edge, or
       a falling-edge launch. Hold is repaired at both corners.
     - sign-off timing, floorplan check in CI
     - hold met at every SRAM input in sign-off runs R8 to R11 (``runs/signoff_r11.rst``); sign-off run R1 had missed it by 0.181 ns at fast
   * - DR-12
     - medium
     - Row B's 71 um spine, about 296 tracks raw, had to carry 225 to 370 nets, including south test pins
       and a wide AHB tap path. Its width is frozen with the outline.
     - Test pins moved to the west edge, the E1 chains end at west pins, the AHB tap path is 16 bits each
       way, and the spine nets are tabled and held to about 150.
     - floorplan check in CI, spine congestion after global route
     - floorplan check passes in CI; the spine carried 762 and 797 nets in run R1 against about 150, and taps held to their strips overflowed it (run R5); in run R8 the 309 um spine carried 786 and 779 nets and the 20 um edge channels 37 to 54 each, with no global-route overflow (``runs/global_route.rst``); in run R11 736 and 746, 501 and 522 of them the equalizer's (``runs/routed_r11.rst``)
   * - DR-13
     - medium
     - Bands of 64 um could not hold 64.36 um macros with halos, and B0 and B1 placed from the west edge
       covered the spine.
     - Rows are sized from the LEF plus halos (10 um on pin edges, 5 um elsewhere), and B1 sits east of
       the spine.
     - floorplan check in CI
     - floorplan check passes in CI
   * - DR-14
     - low
     - The insertion budget of 2.55 ns became 2.68 ns with the 5 % late derate, against 2.7 ns. A clock
       gate driving eight buffers added 0.5 ns.
     - A budget of 2.45 ns before derate, clock pins in the south spine beside the root, switch and test
       mux at 0.50 ns from Liberty, and one strong buffer per gate.
     - per-mode skew table
     - passes: core tree insertion 2.558 ns in func_a and 2.469 ns in func_b with 0.301 ns of skew, AHB tree 1.125 ns and 0.067 ns, in run R31, Release 1.0, as in R30c (skew table, ``make skew``), against 2.7 ns and 0.6 ns; the budget is set level by level in the specification's Clock tree section. Run R11 had missed it (2.724 ns, 0.674 ns of skew)
   * - SR-1
     - high
     - The decision-directed detector cannot tell quarter turns apart. With a restored phase half a turn
       off, all 32 header bits arrive inverted, and the complement of a codeword is a codeword, so a good
       burst is refused or gets the wrong constellation. About three bursts in four start in a wrong
       quadrant.
     - Terminals send ``u0 = u1 = 0``. The decoder reads the quadrant from the received ``u0`` and ``u1``
       and corrects the NCO before the first payload symbol.
     - quadrant
     - passes
   * - SR-2
     - high
     - Prefetched taps can be stale or another terminal's. The same terminal twice is prefetched before
       its write-back, an AHB read of another terminal passes the shared capture flops, and an AHB write
       between prefetch and burst start is missed and then erased by the write-back.
     - A prefetch is marked stale on a write-back to its terminal, an AHB write to it, or another read of
       the capture flops, and is read again before the load.
     - memory, terminals
     - all pass
   * - SR-3
     - high
     - A reset of one domain during a plan change leaves the core closed for good. ``hresetn`` during the
       drain loses the request, and ``rst_n`` loses the core's half of the exchange.
     - Requested and active plan are kept apart and reset only with the sector configuration. The drain
       and switch sequence is restarted after either reset whenever they differ.
     - plan_switch
     - passes, with ``rst_n`` alone and ``hresetn`` alone in a drain that the FEC holds, each followed by
       an access in the first bus cycle after the release (run plan_switch)
   * - SR-4
     - medium
     - After ``rst_n`` the closing words no longer match the entries. With A in flight and B, C and D
       queued, one closing word comes where four are expected, and a reset while idle gives a word with
       no entry.
     - A distinct reset closing word, code 6, cancels every entry taken before the reset. It is the stated
       exception to the one-word rule.
     - reset_core
     - passes
   * - SR-5
     - medium
     - The front-end state of a short empty slot is saved before its header is judged. The write side ends
       7 symbols after the header, the answer comes 8 to 13 symbols after it, and a gain adapted to noise
       replaces the good one.
     - The saved front-end half is held pending until the header result, then written or discarded. A
       burst of the same terminal that starts before that result starts from the pending value. If the
       header is then refused, the pending value is discarded, but that burst has already used it. This
       remains a known limitation.

       Run short_bursts then failed on the frozen RTL at the 3-symbol guard, where the first terminal
       stored the second's AGC gain (0x0B74 for 0x16DB). The next burst loads its gain and delay before
       the last steps of the burst before have left the loops, and the save four clocks after the last
       symbol read the loaded state. The front end now keeps a saved copy of each loop's state, which
       takes the finishing burst's last steps at that burst's loop gain while the loaded state serves the
       new burst. The write side saves the copy (an RTL change after freeze).
     - errors, terminals, short_bursts, front-end unit bench
     - all pass, with the saved copy. In run short_bursts each terminal at the 3-symbol guard stores its
       own gain, a 4-symbol empty slot leaves S and T3 as written, the next burst at the 32-symbol guard
       counts one burst in ``S[1:0]``, and a burst that starts behind a pending short burst of its
       terminal counts both. The unit bench saves exactly the same states for two bursts back to back as
       for each alone, and fails on the frozen RTL.


RTL changes after freeze
------------------------

The failing bench runs plan_during_switch and quiet_window_beats (DR-7) were the reason for RTL changes
after freeze, in four modules:

- ``burst_writer`` writes no symbol in the first clock of a drain. The burst queue takes a cut burst's
  end pointer in that clock, and the extra write had left the bank's write pointer one past the read
  pointer that the read side released.
- ``plan_sequencer`` keeps the drain request up when ``PLAN`` differs from the active plan at the end
  of the switch wait, so the core stays drained into the next switch and never reopens on a clock that
  its neighbours do not use.
- ``burst_control`` raises ``fe_strobe_wait`` when the core leaves the halted state after a drain and
  clears it at the first strobe beat taken, and ``sample_input`` takes only a strobe beat while it is
  high. The drop counter counts nothing in that time. Before the change the sample port opened in the
  clock after the request fell, and quiet_window_beats read ``CNT_SMP_DROP`` 1 after the switch to B
  and 4 after the switch back to A.

No block port, memory, clock or latency changed. The new signal runs from ``burst_control`` through
the top and ``front_end`` to ``sample_input``, and the strobe beat is taken in the same clock as
before. The routed database of run R24 was built before the first two changes, and run R29 was built
from them but before the third. Run R30 is the first flow run on all three, and its last form, R30c, is
the one signed off (run records).

Fault look at the change
~~~~~~~~~~~~~~~~~~~~~~~~

The specification and the first two changes alone, without the rest of the RTL or the bench, were
read once more for faults that they could bring in or leave. The findings (FL-1 to FL-9) and what
holds for each follow. "Answered from the RTL" means that the named lines settle the case and no run
was made for it.

.. list-table::
   :header-rows: 1
   :widths: 6 7 34 36 17

   * - ID
     - Severity
     - Finding
     - What holds
     - Status
   * - FL-1
     - medium
     - A burst whose header symbol 0 arrives in the first drain clock: its write is now gated, but the
       take might still open the burst, which would then miss the cut and stay open through the drain.
     - In ``burst_writer`` the drain (``flush``) clears ``started_count``, ``symbol_open`` and
       ``active_valid`` ahead of any take in the same clock, and the burst queue closes every entry on
       ``abort_all`` (the same ``flush``), so such a burst is cut like any other.
     - answered from the RTL; no run moves the drain across a header symbol 0 clock by clock
   * - FL-2
     - medium
     - The gate might cover only the first drain clock, so that symbols still leaving the front end in
       later drain clocks would bring the fault back.
     - ``flush`` is ``mode == CLOSING`` in ``burst_control``, high for the whole drain; after its first
       clock ``symbol_open`` and ``started_count`` are 0, so no write can start either way. The code
       comment names only the first clock, where the gate matters.
     - answered from the RTL
   * - FL-3
     - medium
     - A burst whose last symbol falls in the first drain clock loses that symbol.
     - Such a burst was cut by the drain before the change as well (Plan switch: the drain ends every
       open entry), so the change removes nothing that a decision used.
     - answered from the RTL
   * - FL-4
     - medium
     - A ``PLAN`` write that lands after the drain request has fallen (in the release, not the wait) lets
       the core reopen for a few clocks before the next drain; the quiet-window guarantee then holds only
       for writes that land inside the wait. The same reopening comes after a single switch, before
       ``STATUS[1]`` reads 0.
     - The sequencer's release state waits for the acknowledge to fall, then drains again. Since the
       ``fe_strobe_wait`` change the core takes only a strobe beat after the request falls and counts
       no other. The neighbours send no strobe before ``STATUS[1]`` reads 0, and it stays 1 through the
       chain (FL-6), so no beat is taken or counted in those clocks.
     - plan_write_in_release (extra bench) places second writes one ``hclk`` cycle apart from inside the
       wait to past the end of the sequence, 15 from each plan, and passes: ``CNT_SMP_DROP`` 0 after
       all 30 with a beat on every clock, ``STATUS[1]`` 1 throughout, each second sequence over within
       16 to 24 ``hclk`` cycles of its write. quiet_window_beats covers the single switch and passes
   * - FL-5
     - medium
     - Repeated ``PLAN`` writes keep the core drained without bound, and a value the active plan can't
       take would loop for ever.
     - ``PLAN`` and the active plan are one bit each, so every written value can become active and the
       chain ends at the first wait with no new write. The core stays drained for as long as software
       keeps writing a changed plan within each wait, which the Interface leaves to software.
     - answered from the RTL; no bound is stated in the specification
   * - FL-6
     - low
     - ``STATUS`` during a chained switch: ``STATUS[1]`` might clear between the two switches.
     - ``busy`` is high in every state but idle and whenever ``PLAN`` differs from the active plan, so it
       stays high through a chained switch and through the case of FL-4. The Verification text of
       plan_during_switch says "a second sequence follows the first"; with the change the two form one
       drained sequence.
     - answered from the RTL; plan_during_switch reads ``STATUS`` and passes
   * - FL-7
     - low
     - The second wait of a chained switch might be shorter than eight ``hclk`` cycles, or the chain might
       hang if the drain state waits for a new acknowledge edge.
     - The drain state restarts ``wait_count`` at 0 on its way to the switch, and it takes the
       acknowledge as a level, which is still high in a chain.
     - answered from the RTL; plan_during_switch passes
   * - FL-8
     - low
     - An unknown ``flush`` after ``rst_n`` would now make the bank's write enable unknown, and an unknown
       plan comparison in the sequencer takes the release branch in simulation.
     - ``mode`` and the sequencer's state are reset. The four-state check also samples the sequencer's
       ``drain_req`` in every ``hclk`` cycle and the write enable of each bank (``write_enable`` in
       ``symbol_buffer``, driven by ``buffer_write`` of ``burst_writer``) in every core cycle for 10 us
       after release, and an unknown on any of them fails it. With the reset of ``drain_req`` taken out
       (``--drop-drain-reset``), all 750 ``hclk`` samples of the request are unknown while every port
       stays known, so a check of the ports alone would pass it. The check opens two bursts, one in
       each bank, and fails unless both banks are written. Without the reset of the write side's bank
       parity (``--drop-parity-reset``) both enables stay known while no burst is open and are unknown
       from the first burst's first symbol on.
     - both covered. The check passes with 43 clocks with a write in each bank. ``--drop-parity-reset``
       fails with 86 unknown samples of each enable, the first 4944.3 ns after release, while every
       port stays known. With no map entry (``--no-map``) the same fault gives no unknown sample, and
       the run fails because no bank is written. A trial run without the reset of ``mode`` failed on
       ``dec_valid``, and both enables stayed known with the two bursts written
   * - FL-9
     - medium
     - Nothing in the twelve sign-off runs guards the change: only plan_during_switch (extra bench) and
       the AHB unit bench see it, and with the fix mutants 21 and 105 (of the draw on that RTL) no longer change a checked output
       of the twelve runs.
     - plan_b and reset_core now put a frame strobe on every beat in the switch wait and require
       ``map_ready`` to stay low, which fails with the drain request cleared in the first clock of the
       wait. Mutant 21 changes no output: the comparison it holds at 1 only repeats the other branch's
       condition (a proof of ``plan_sequencer``). plan_during_switch itself stays in the extra bench.
     - the twelve runs catch 27 of 30 and 17 of 20 in sign-off run R29; the change itself is guarded in
       the twelve runs only through the strobe check

Fault look at the quiet-window change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third change (``fe_strobe_wait``) was read once more for faults in the same way: the
specification, the interface document and the change alone, without the rest of the RTL or the bench.
The findings are FL-10 to FL-19. What holds for each was then settled from the RTL lines named, and
"answered from the RTL" again means that no run was made for it.

.. list-table::
   :header-rows: 1
   :widths: 6 7 34 36 17

   * - ID
     - Severity
     - Finding
     - What holds
     - Status
   * - FL-10
     - high
     - The change reads the strobe from ``pin_data[40]``, where the interface document puts overrange
       on ``smp_data[40]`` and the strobe on ``smp_data[41]``.
     - ``sample_input`` loads ``pin_data`` with ``{smp_data[41], smp_data[39:0]}``: overrange is left out,
       so ``pin_data[40]`` is the strobe.
     - answered from the RTL
   * - FL-11
     - medium
     - A strobe sent on the old clock after the drain request falls, but before the neighbours change
       clock, ends the wait, so the old fault comes back.
     - The core cannot tell the two clocks apart. The interface document (Plan switch) has the
       neighbours keep the old clock until ``STATUS[1]`` reads 0 and run on the new clock before they
       send the strobe, so such a strobe breaks the interface. It did not say outright that no strobe
       may come in between.
     - worded in the interface document (Plan switch): no strobe may come between the fall of the
       drain request, shown by ``STATUS[1]`` falling, and the neighbours' change of clock.
       quiet_window_beats sends none there and passes with ``CNT_SMP_DROP`` 0 after both switches. A
       strobe in that gap breaks the interface, so no run sends one
   * - FL-12
     - medium
     - ``rst_n`` released near the end of a drain has two outcomes: a core that leaves reset with the
       drain request still high drains again and then waits for a strobe, missing "beats are taken from
       the twelfth core clock at the latest"; one that leaves it after the request fell takes beats at
       once.
     - Both paths are in ``burst_control``'s mode graph (STARTUP to CLOSING, or STARTUP to OPEN). The
       interface document asks only the FEC to follow the new clock before ``rst_n`` rises (Resets
       during a plan switch), so the two rules met in this case and neither named the outcome.
     - the interface document (Resets during a plan switch) now gives both outcomes and the band
       where they meet. reset_at_switch_end (extra bench) releases ``rst_n`` half a core clock apart
       across the fall and passes: up to 71.3 ns after the ``PLAN`` write (B) and 83.2 ns (A) the port
       waits for the strobe, from 72.6 ns and 88.8 ns it takes beats from edge 12, with the fall placed
       at 106.7 to 160.0 ns. It fails on a scratch copy of the RTL that never raises ``fe_strobe_wait``
   * - FL-13
     - medium
     - If ``frame_strobe`` lagged the taken strobe beat, the beat after the strobe would meet the wait
       and be lost; if it were the raw strobe bit, the map port could open while the sample port waits.
     - ``frame_strobe`` is ``beat_valid && beat_frame`` in ``burst_writer``, the taken strobe beat in
       the same clock. The wait clears at the next edge, where ``map_open`` rises from the same signal.
     - answered from the RTL
   * - FL-14
     - medium
     - ``open_delayed`` now rises two clocks after the strobe beat, and its readers are not in the change.
     - Its only reader is the drop input of the core registers (``smp_drop && open_delayed``), so it
       gates the count and nothing else.
     - answered from the RTL
   * - FL-15
     - medium
     - The drop counter itself is not gated by the wait; a drop term of "arrived and not taken", or a
       hold-off that loads on every beat, would count beats in the wait or lose the first strobe.
     - The drop term is ``pin_valid & ~beat_valid``, registered, and the count takes it only with
       ``open_delayed``, which is low in the clock after each beat in the wait. ``holdoff`` loads only on
       a taken beat, and in the wait only a strobe beat is taken, so a strobe one clock after an ignored
       beat is taken.
     - answered from the RTL; quiet_window_beats reads the count 0 after both switches
   * - FL-16
     - low
     - A path into OPEN other than from STARTUP or HALTED would open with no wait.
     - The mode graph has one more: CLOSING to OPEN when the request falls before the drain is quiet.
       ``plan_sequencer`` lowers the request only at the end of the switch wait, which it enters on the
       acknowledge or with the core in reset, or when both resets clear it. The core can be in CLOSING
       then only if it left reset inside the wait, which is the case of FL-12.
     - answered from the RTL. The path lies in the band of FL-12 where the interface document leaves
       the outcome free, and reset_at_switch_end passes every check of First access after each reset
       at the releases within one core clock of the change point
   * - FL-17
     - low
     - No top-level run checks the start-up path without the wait: a fault that also set the wait after
       ``rst_n`` would ignore beats up to the first strobe and pass every run, since ignored beats are
       not counted either.
     - reset_first_beats (extra bench) sends two beats two clocks apart before any strobe after a
       release of ``rst_n`` and requires ``CNT_SMP_DROP`` to read 1.
     - passes on the RTL; fails with the wait also raised on leaving start-up (a scratch copy of the
       RTL), where the twelve sign-off runs and quiet_window_beats pass
   * - FL-18
     - low
     - The new flop joins a scan chain; a 1 shifted into it with no reset after the shift makes the port
       ignore beats until a strobe.
     - The chains, the scan shift simulation, the four-state reset check and the equivalence proof are
       run again on the routed database of each run. The specification's Scan section bypasses every
       reset synchronizer in ``test_mode``; traffic after a shift without a reset is outside it.
     - answered from the RTL and the own checks of the sign-off run
   * - FL-19
     - low
     - The wait is stated in the interface document's Plan switch section, not under Samples, and a
       switch whose target is set back to the active plan drains without a new clock and then waits for
       the next regular strobe, up to a frame.
     - The quiet window in Plan switch lasts to the first strobe taken, which covers that case too.
     - worded in the interface document (Samples, Plan switch and Requests that meet). plan_set_back
       (extra bench) passes in both plans: ``STATUS[0]`` never moves, and with a beat on every clock
       for 150 beats up to the next regular strobe ``map_ready`` stays low and ``CNT_SMP_DROP`` reads 0

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutant check of the sign-off command left six survivors on the RTL after the changes above. Each
is treated like a finding: a run that catches it, or a proof that it cannot change an output
(specification, Verification). The numbers are those of the check's draw on the RTL after the
Release 1.0 defects were mended (Defects of Release 1.0). The change of MU-111 is not in that draw,
and its proof stays.

.. list-table::
   :header-rows: 1
   :widths: 6 7 34 30 14 13

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - MU-11
     - low
     - ``saved_bursts`` of the timing loop never reset. It shows at ``timing_state`` in the clock after a
       reset, before its first load.
     - none needed: the write side stores ``timing_state`` only four clocks after a last symbol
     - proof ``timing_saved_bursts_reset`` (timing loop, write side, burst queue)
     - equal
   * - MU-14
     - low
     - ``s1_square`` of the interpolator never reset
     - none needed: ``s2_mu`` is 0 when the stale value reaches ``s2_horner``
     - proof ``interpolator_square_reset``
     - equal
   * - MU-20
     - low
     - the first end-of-wait comparison of ``plan_sequencer`` held at 1 for ``drain_req``
     - none needed: when the plans agree both branches lower the request at the same clock
     - proof ``plan_sequencer_wait``
     - equal
   * - MU-93
     - low
     - ``~upper_a`` inverted in ``best_keep``, so of two equal peaks in different groups the header
       decoder keeps the later one. The Interface document gave no rule for a tie.
     - The Interface document now states that the lowest index wins a tie (Header).
     - header_tie (extra bench)
     - passes; fails with the mutant
   * - MU-106
     - low
     - ``phase`` of the burst reader never reset, so the decisions move within the symbol period after
       a reset. The Interface document did not fix that clock.
     - The Interface document now fixes it against the release of ``rst_n`` (Throughput and guard).
     - decision_clock (extra bench)
     - passes; fails with the mutant
   * - MU-111
     - low
     - bit 1 of the frame tag's increment inverted, so the tags run 0, 3, 2, 1
     - none needed: the tags are a renaming, and they are only compared for equality
     - proof ``frame_tag_renaming`` (map FIFO and write side)
     - equal

Defects of Release 1.0
----------------------

Six defects of Release 1.0 were shown with legal inputs, each against a rule of the Interface
document, the specification or the requirements. Each was mended at its cause and has a bench run or
check that fails on the Release 1.0 RTL and passes on the mended one.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 14 13

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - RD-1
     - high
     - A ``MEM_CMD`` write of S granted in the clock before header symbol 0 is taken, or in that clock,
       reached neither the restored word that the front end loads nor the burst's record, so the burst
       wrote its training back over it (S read burst count 1).
     - The burst queue marks a new record touched when a host write of its terminal is granted in the
       push clock or the clock before. The Interface document gives the band by grant (Requests that
       meet).
     - ahb_write_at_header (extra bench)
     - passes; fails on Release 1.0
   * - RD-2
     - high
     - A host write granted in the clock in which the read side left DRAIN (or CLOSE) for WRITEBACK, or
       a four-lane tap write that held the tap port then, was written over by the write-back 16 to 20
       core clocks after the burst's last word.
     - No write-back request follows the touched mark while in WRITEBACK.
     - ahb_write_after_burst (extra bench)
     - passes; fails on Release 1.0
   * - RD-3
     - high
     - The same terminal's next burst at guards 3 to 7 loaded the stored word, because the earlier
       record is saved only about 21 clocks after its last look-ahead beat. The earlier burst's training
       was lost (count 1, gain 0x1010).
     - A burst of the last started terminal whose record is not saved loads the front end's own state
       and takes the earlier burst's last loop steps from the saved copies as its first symbol leaves
       the loops (``fe_load_chain``).
     - same_terminal_guard (extra bench)
     - passes; fails on Release 1.0
   * - RD-4
     - medium
     - Ten 2-symbol bursts at guard 3 filled the four-record burst queue at a bank occupancy of 42, so
       three were aborted, and an entry that waited in the map FIFO was counted late.
     - The queue holds 32 records, and closing entries add to the trail of the newest record in place
       of a record each (QR-1).
     - short_guard_queue, queue_records (extra bench)
     - passes; fails on Release 1.0
   * - RD-5
     - high
     - A header at a carrier phase off by more than a few degrees wound the loop integrator (a false step
       of -13 at 10 degrees), and 1024-QAM, 256-QAM and 64-QAM payloads failed.
     - The integrator takes payload symbols only.
     - carrier_phase (extra bench), carrier-loop latency (12 clocks)
     - passes; fails on Release 1.0
   * - RD-6
     - medium
     - ``rst_n`` cleared the SRAM controls asynchronously, racing the last core clock edge at the
       macros, so a pending macro write could be cut.
     - The SRAM wrappers' input registers have no reset, so the controls change on clock edges only.
     - ``scripts/macro_inputs_check.py``
     - passes; 27 of 63 pin classes fail on Release 1.0

Fault look at the Release 1.0 mends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mended RTL was read for faults from the requirements, the specification, the Interface document
and the changed modules, by working cases clock by clock. The findings are FL-20 to FL-24. FL-20 to
FL-22 are mended in the RTL of the current layout, and the runs that show them are in the extra bench.
FL-23 and FL-24 are not mended, and the run named for FL-23 fails and stays outside the sign-off bench
and its extra bench as a listed miss.

.. list-table::
   :header-rows: 1
   :widths: 6 7 34 30 14 13

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - FL-20
     - high
     - The SRAM wrappers' input registers have no reset, but their inputs come from request registers of
       ``state_store`` and ``tap_store`` that ``rst_n`` clears asynchronously. A clear that lands in the
       window of the last edge before the clock stops can leave ``write_q`` set with lanes and data
       from another request, and the macro then writes that mix at the first edge after the release.
     - The request registers in front of the wrappers have no asynchronous reset, and the write data is
       registered beside them. The memory enable alone takes ``rst_n``, so the last edge before the
       clock stops makes one flop choose between the whole access and none.
     - ``scripts/macro_inputs_check.py`` traces each macro input one stage up from the wrapper
       registers; ``tests/cases/macro_inputs_request_clear.sv`` and
       ``tests/cases/macro_inputs_reset_in_write.sv`` fail it in CI
     - passes; 42 of 42 pin classes fail one stage up on the RTL of run R33 (commit ``3b544ca``)
   * - FL-21
     - medium
     - With ``dec_ready`` held past a frame strobe and the queue full, the prepared entry is counted in
       ``CNT_OVERFLOW`` and the entries still in the map FIFO in ``CNT_MAP_LATE``, since the full mark
       clears at the strobe.
     - Each entry in the map FIFO and the prepared entry carry their own mark of a start passed while the
       queue was full. With QR-1 the queue is full only after a bank would overrun, so entries are
       dropped at a full bank as overflows at their start beats instead.
     - overflow_across_strobe (extra bench), restated with 40-symbol bursts that fill both banks
     - passes: 20 of 28 entries closed with code 7, ``CNT_OVERFLOW`` 20; on commit ``5d37901``, the RTL
       before QR-1, 7 of the 20 are counted in neither counter
   * - FL-22
     - medium
     - An entry offered after its start beat, behind a queue that filled after that start, is counted in
       ``CNT_OVERFLOW`` and not as late, because the full mark tests any full beat at or after the
       start.
     - The mark is set only for a beat at the entry's own start. With QR-1 the queue does not fill in
       this case at all.
     - late_behind_full_queue (extra bench)
     - passes: ``CNT_MAP_LATE`` 2, ``CNT_OVERFLOW`` 0
   * - FL-23
     - medium
     - ``rst_n`` during the four-lane ``MEM_CMD`` write of a tap word leaves the lanes already written,
       so the word reads back torn after the ERROR response.
     - The Interface document states that such a tap word can be left partly written (AHB-Lite slave).
     - reset_in_tap_write (not in the bench): 3 of 24 points torn
     - the document states it; the run fails by its own rule
   * - FL-24
     - low
     - The last payload symbol of a burst is filtered with the loop shifts of the slot after it, which
       are QPSK's when that slot is empty (about 0.2 units of stored frequency).
     - none in this layout
     - a trace of a 6-symbol 1024-QAM burst
     - open

Short bursts behind the burst queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 7 34 30 14 13

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - QR-1
     - high
     - 44 QPSK bursts of 2 payload symbols at guard 3, every entry offered at once: bursts 35 to 44 were
       closed with code 7 and counted in ``CNT_OVERFLOW`` at a peak bank occupancy of 168, because the
       16-record queue ran out long before a bank would overrun. Closing entries took a record each as
       well.
     - 32 records. A closing entry adds one to the trail of the newest record unless that record is the
       head, and the read side gives the trail out after the record's own words. A burst whose bank is
       full at its start beat is dropped there as an overflow. With QR-2, records do not run out before
       a bank would overrun (specification, Write side).
     - queue_records (extra bench): the 44 bursts, 40 header-only bursts at guard 3, and 30 bursts at
       guard 10 each followed by three overlapping entries
     - passes: 44 of 44 complete at a peak of 210; 40 of 40 at a peak of 144; 90 late and 0 overflows.
       On commit ``5d37901``, the RTL before the mend, 34 of 44 complete (``CNT_OVERFLOW`` 10, peak
       168), and 79 late and 21 overflows with three bursts lost
   * - QR-2
     - high
     - Two bursts of 236 symbols, then 90 bursts of 2 symbols at guard 3, with ``dec_ready`` held and then
       high one clock in 76: once the banks were full, each next burst started with one place free and
       was cut after one or two symbols, and kept a record while it held one or two places. 24 such
       records filled the queue, and nine later bursts were closed with code 7 and counted in
       ``CNT_OVERFLOW`` while no window's peak bank occupancy passed 172.
     - A burst cut before its header is whole gives no decision. Its symbols are taken back out of the
       bank and its record becomes a closing entry, joined to the trail of the record before it. A burst
       that starts while the newest burst's header is not whole waits in a stage of the queue until that
       header is decided, so the record given back is always the newest. Every other burst record then
       holds at least 19 places, and 32 records cover both banks as long as no more than 1,000 entries in
       a row close with code 7, a bound the Interface document states (specification, Write side).
     - slow_release (extra bench): the issue's train at one clock in 76, 1-symbol bursts at one in 60,
       and 2-symbol bursts at one in 100; assertions in ``burst_writer`` and ``burst_queue`` in every run
     - passes: 29 of 92, 27 of 92 and 17 of 92 complete, and every burst closed without its decisions
       meets a 300-clock window at a peak of 235 or more. On commit ``a5614ce``, the RTL before the
       mend, 9, 12 and 9 bursts are closed with code 7 while every window stays below 235 (peaks up to
       172, 231 and 198)
