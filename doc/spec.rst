Kholm-DEMOD specification
=========================

Kholm-DEMOD is the burst demodulator of one sector of the hub receiver. We harden it as one flat block,
``kholm_demod``, in IHP SG13G2. It recovers gain, symbol timing, channel and carrier for every terminal's
TDMA burst, and it hands decisions with soft metrics to the FEC decoder. Every symbol takes four core
clocks, so the datapath is time-multiplexed by four. The hub SoC carries four of these blocks, one per
sector.

What is seen at the ports and registers is specified in the Kholm-DEMOD interface document. This
specification covers how the block is built, with its clocking and floorplan. Figures marked est. are
still estimates from the plan. Every other figure names the run, bench or script that measured it.


Data flow
---------

- Samples enter at the west edge. The front end applies AGC, a cubic Farrow interpolator and Gardner
  timing recovery, and gives two 12-bit complex samples per symbol.
- The write side follows the burst map in real time. It writes every symbol of a mapped burst, and three
  symbols past its end, into one of two 256-symbol buffer banks, chosen by burst parity.
- The read side reads a bank at one symbol per four clocks into the equalizer's T/2 delay line. It lags
  the write side by the bank occupancy.
- The equalizer output passes the carrier loop's rotator and the slicer. Header symbols go to the header
  decoder as soft values, payload decisions go to the decision FIFO at the east edge.
- At the header/payload boundary the read side waits for the header decoder. The header names the
  payload constellation and the carrier quadrant. The modulation, LMS step and loop gains switch, and
  the LMS starts, at the first payload symbol without reacquisition.
- Burst control restores each terminal's taps and carrier state from the tap and state memories at burst
  start, and writes the trained values back at the end.


Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 44

   * - Item
     - Value
     - Note
   * - Level
     - ``kholm_demod``
     - flat, so flat timing is the sign-off timing
   * - ``clk_a``
     - 7.2727 ns
     - plan A, 137.5 MHz
   * - ``clk_b``
     - 9.0909 ns
     - plan B, 110 MHz, asynchronous to ``clk_a``
   * - ``hclk``
     - 13.3333 ns
     - AHB fabric, asynchronous to both
   * - ``scan_clk``
     - 40 ns
     - shift only
   * - Modes
     - ``func_a``, ``func_b``, ``shift``
     - one layout, ``func_a`` first
   * - ``TAPS``
     - 12
     - top-level parameter, 8 to 14 accepted, kept at 12 after trial synthesis, never overridden by the
       testbench


Clocks and resets
-----------------

.. code-block:: text

   clk_a ──┬──► switch flops (clk_a side)
           └──► clock_switch ──► clock_test_mux ──► core tree (datapath flops, 9 SRAM CLK pins)
   clk_b ──┬──► switch flops (clk_b side)      ▲
           └──────────┘                         └── scan_clk when test_mode = 1
   hclk ─────────────────────► clock_test_mux ──► AHB tree (AHB slave, register bank)

Clock switch
~~~~~~~~~~~~

- Each source has its own two-flop enable synchronizer, clocked on that source's falling edge. A leg
  asks to open only while the other leg's enable is low, and each leg has a latch-based gate
  (``sg13g2_lgcp_1``). The two gated legs are ORed (``sg13g2_or2_1``).
- The select is the active plan, a register of the AHB side. It enters both first stages directly and is
  held stable by the plan sequencer for the whole switch.
- Each side's flops are reset by ``rst_n`` through a release synchronizer on that source's rising edge,
  so a release reaches the falling-edge flops half a period later. Both legs are closed while ``rst_n``
  is low, and the core clock stops.
- The switch contains eight flops. They run on ``clk_a`` and ``clk_b``, which the tester does not drive,
  so they are the only flops outside the scan chains. The switch simulation and the functional testbench
  cover them.

A gate opens or closes only while its source is low, so the output carries only whole high pulses of
either source. The shortest high and low pulse is therefore a half period of ``clk_a``, 3.636 ns at 50 %
duty, against the 3.3 ns limit.

The switch time is bounded from the moment the select changes at the synchronizer inputs:

- the old leg's enable falls after at most two falling edges of the old clock, plus up to one old period
  for phase and a metastable first stage, so within ``3 * T_old``
- the new leg's request follows at once, and its enable rises after at most two falling edges of the new
  clock plus one new period, so within ``3 * T_new``
- the first full pulse of the new clock follows half a new period later

With ``T_a`` = 7.27 ns and ``T_b`` = 9.09 ns, the worst case is ``3 * T_a + 3.5 * T_b`` = 53.6 ns, or
5.9 ``clk_b`` cycles, within the limit of eight ``clk_b`` cycles (72.7 ns).

The clock-switch simulation (``scripts/clock_switch_sim.py``, 400 switches at random relative phase)
measures a shortest high and low pulse of 3.636 ns at the switch output. The longest switch takes
3.99 ``clk_b`` cycles with the default seed and at most 4.01 over seeds 2 to 4, so the analytic bound
above is not reached.

Test mux and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~

- The core test mux (``clock_test_mux``, an ``sg13g2_mux2_2`` used as a clock cell) sits right after the
  switch, so scan and functional clocks share one tree and one balance. ``hclk`` has its own test mux.
  Both are selected by ``test_mode``.
- Clock gates are the ``clock_gate`` wrapper around ``sg13g2_slgcp_1``, with the test enable on
  ``scan_en``. We gate coarsely near the top of the tree to keep insertion delay down. The gates are
  the interpolator of the front end, the update path of each equalizer lane group (four taps a group,
  three groups at ``TAPS`` = 12), the control and array clocks of the header decoder and the register-bank
  write groups.
- The SRAM wrappers are not gated. They load address and data with an enable on the macro's own clock
  net, because a gated input clock raced the macro's edge in zero-delay simulation.
- A gated register that must load a reset value keeps its gate open during reset, because its flops see
  no clock edge otherwise.

Resets
~~~~~~

- ``rst_n`` asserts asynchronously and is released by a ``reset_sync`` on the core clock. It also resets
  the clock-switch flops as described above. It reaches no register of the SRAM wrappers (Memories).
- ``hresetn`` resets the AHB slave directly, with no release synchronizer, together with the AHB side
  of the register handshake and the synchronizers of the drain acknowledge and port state. The AHB
  fabric releases it on ``hclk`` as AHB-Lite requires, so the slave takes a transfer whose address phase
  falls in the first ``hclk`` cycle after the release. The functional SDCs therefore time ``hresetn`` as
  an AHB input (6.0 ns), not as an asynchronous reset.
- The sector configuration (``PLAN``, the active plan, ``HDR_THRESH``, ``AGC_TARGET``, ``LMS_CTRL``,
  ``MOD_TABLE`` and the plan sequencer) is reset from ``rst_n OR hresetn`` through a ``reset_sync`` on
  ``hclk``. It is therefore reset only while both resets are low, and neither reset alone changes the
  clock or the core's behaviour.
- In ``test_mode`` every reset synchronizer is bypassed, so scan controls every reset directly.
- The configuration reaches the core through a toggle crossing. The AHB side flips a toggle after a
  write and holds further configuration writes for a few cycles until the core has copied the values.
  After the core leaves reset, the AHB side flips it once more, so the core starts from the current
  configuration. The core also copies once on its third clock after reset without a toggle, because the
  AHB side can miss a short core reset and then sends none.

Plan switch
~~~~~~~~~~~

The plan sequencer on ``hclk`` compares ``PLAN`` (the requested plan) with the active plan that drives
the switch select. Both are sector configuration.

#. When they differ, the sequencer raises the drain request, which crosses into the core.
#. On the old clock the core closes the map and sample ports, ends every open entry, delivers the
   decision FIFO and raises its acknowledge.
#. When the acknowledge arrives, or the core is in reset, the sequencer copies ``PLAN`` into the active
   plan. It then waits eight ``hclk`` cycles (106.7 ns), which covers the 72.7 ns switch bound with
   34 ns to spare for the select wire and for a fast ``hclk``.
#. The sequencer drops the request. The core sees it fall on the new clock, drops its acknowledge and
   reopens at the first frame strobe. If ``PLAN`` differs from the active plan again at the end of the
   wait, the request stays up and the sequencer copies ``PLAN`` at once, since the core is still
   drained. The core then never reopens on a clock that its neighbours do not use yet.
#. When the acknowledge has fallen, the sequence ends and ``STATUS[1]`` clears.

A core in reset counts as drained, so ``rst_n`` during a switch cannot leave the sequence waiting, and
``hresetn`` does not reset the sequencer at all. A core that leaves reset while the request is still up
drains again and then waits for the first strobe, as after any switch (Interface, Resets during a plan
switch). After either reset the sequence goes on wherever the
requested and active plans stand, and a drain is requested again whenever they differ. The AHB side
ignores the synchronized acknowledge and core state for three cycles after ``hresetn``, until their
synchronizers hold valid values.

Reset closing word
~~~~~~~~~~~~~~~~~~

``rst_n`` loses every burst in flight and every queued entry with it. After each release the decision
output presents one reset closing word (code 6) before anything else. It cancels every entry taken
before the reset, so the FEC can close whatever it still holds open without counting entries. This is
the one exception to the rule that each entry gives exactly one ``last`` word.


Units
-----

The cell counts come from the trial synthesis (Trial synthesis and the tap count, Unit counts), where
every unit was also synthesized alone with the flow's script and library. The plan's figures are kept
for comparison.

.. list-table::
   :header-rows: 1
   :widths: 18 30 34 10 10

   * - Unit
     - Modules
     - Job
     - Cells
     - Plan (est.)
   * - Front end
     - ``front_end``, ``sample_input``, ``agc``, ``interpolator``, ``timing_recovery``
     - input register, AGC, cubic Farrow interpolator, Gardner detector with a proportional loop
     - 7,848
     - 6,000
   * - Equalizer
     - ``equalizer``, ``equalizer_tap``, ``dot_product``, ``booth_multiplier``
     - ``TAPS`` tap cells (2,418 cells each) with registered adder tree and LMS update, each tap with
       two 16x12 Booth multipliers (732 cells each)
     - 29,997
     - 16,500 to 20,000
   * - Carrier loop and slicer
     - ``carrier_loop``, ``rotator``, ``phase_detector``, ``loop_filter``, ``nco``, ``slicer``
     - slicer scale, carrier correction, slicing and soft metrics, back-rotation of the slicer error for
       the LMS update
     - 10,159
     - 6,500
   * - Header decoder
     - ``header_decoder``
     - soft decoding of the (32,6) header by a fast Hadamard transform
     - 2,511
     - 1,500
   * - Burst control, buffers, stores and output
     - ``burst_control`` with its queue, writer, reader, map FIFO, core registers, ``symbol_buffer``,
       ``tap_store``, ``state_store``, ``decision_output`` and the SRAM wrappers
     - frame timer, burst sequencing, symbol banks, restore and write-back, modulation switch, decision
       FIFO
     - 9,034
     - 1,600
   * - AHB, registers, crossings, clock and reset
     - ``ahb_slave``, ``register_bank``, ``plan_sequencer``, ``cdc_handshake``, ``config_sync``,
       ``clock_switch``, ``clock_test_mux``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - registers, plan sequence, crossings, indirect memory access, wrappers around kit cells
     - 1,280
     - 2,100
   * - SRAM hold delay
     - inserted by hold repair in the flow
     - hold delay on the SRAM data, mask and address inputs
     - 
     - 1,200
   * - Whole block, flat, ``TAPS`` = 12
     - 
     - 
     - 69,985
     - 36,900 to 40,400

Synthesized alone, the units come to 60,829 cells, so they do not add up to the flat block. The flat
block has 69,985 cells and 7,401 flops at ``TAPS`` = 12, with 947,177 um² of standard cells. That is
1.6 times the plan's 580,000 um², mostly in the multipliers (SG13G2 has no full-adder cell) and in the
carrier loop. The plan expected about 5,000 flops. The scan chains are given under Scan.

``TAPS`` stays 12. At ``TAPS`` = 8 the block has 58,403 cells, and the plan's rule of coming nearest
32,000 placed cells would pick it. With eight taps, however, the stored taps fill only 256 of the 384
bits of the six tap macros, so T4 and T5 would hold nothing and the macro rows of the floorplan would no
longer serve the function. Eight taps also leave a single T/2 postcursor tap behind the reference tap.
The 12-tap block is 17 % larger than the 8-tap one.

Pipeline quantities
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 8 16 10 32

   * - Quantity
     - Symbol
     - Plan
     - As built
     - Measured by
   * - Taps, T/2 spaced
     - ``TAPS``
     - 12
     - 12
     - trial synthesis
   * - Reference (cursor) tap, T/2 index
     - ``r``
     - 6
     - 6
     - delay-line order of the equalizer, default taps
   * - Look-ahead, symbols
     - ``A``
     - ``ceil(r/2)`` = 3
     - 3
     - read side, three slots past the payload
   * - LMS error delay, symbols
     - ``D``
     - set by the datapath pipeline
     - 3
     - equalizer (see Equalizer)
   * - Front end, clocks from beat to symbol word
     - 
     - 
     - 17
     - front-end unit bench
   * - Datapath, clocks from ``rd_start`` to ``hdr_valid`` or ``out_valid``
     - 
     - 
     - 13
     - datapath unit bench
   * - Carrier loop, clocks
     - ``L``
     - 11, at most 14
     - 12
     - ``scripts/carrier_loop_latency.py``
   * - Header decoder answer, clocks after the 16th soft symbol
     - 
     - at most 40
     - 24
     - header decoder unit bench
   * - Header stall, symbol periods
     - ``S``
     - 8 to 13 (est.)
     - 10
     - burst-control unit bench with the built latencies
   * - Terminal change, symbol periods
     - ``C``
     - at most 8 (est.)
     - about 7
     - burst-control unit bench, backlogged bursts


Front end
---------

- The input register takes one beat per four clocks and drops a beat that comes sooner.
- The interpolator is a cubic Lagrange (Farrow) structure evaluated in Horner form, one output sample
  a clock and four a beat. A beat's samples need the following beat, so its interpolation starts when
  that beat arrives four clocks later. When it does not arrive exactly then, the last sample is
  repeated so that the latency stays fixed. The symbol word leaves 17 clocks after its beat is taken
  (front-end unit bench).
- The interpolator output keeps two fraction bits of the input scale, because rounding to whole input
  steps adds noise that 1024-QAM cannot afford at a fractional delay.
- The fractional delay is held in [-1, +1) T/2 samples, that is within half a symbol, and clamped
  there, because no sample is ever skipped or repeated. It is the terminal's own timing state. The write
  side restores it from ``S[15:2]`` (signed, 8192 is one T/2 sample) for the burst's first beat.
- A Gardner detector on both axes (``y1[n-1] * (y0[n-1] - y0[n])``, with the difference rounded to
  units of 64 LSB at the front-end scale) steers the delay through a proportional loop. Its gain starts
  at 2^-20 T/2 samples per unit of detector error and halves with each of the terminal's first three
  bursts, counted in ``S[1:0]`` and saturating at 3, so a terminal settles at 2^-23. The loop does not
  adapt on the burst's first symbol.
- The loop has no integral path, which departs from the PI filter of the plan. An integrator wound up
  across bursts, and the stored delay already carries a terminal's offset from one burst to the next.
  Terminals are assumed locked to the hub clock, so no symbol-rate drift is tracked.
- The AGC multiplies each beat by its gain (Q4.12, 1.0 = 0x1000), and the output is
  ``sat12((x * gain + 512) >>> 10)``, four times the input at unity gain, with ``x`` the interpolated
  sample in input LSB, in quarter steps. Its power estimate is ``(I0^2 + Q0^2) / 128`` of the on-time sample at the
  output, and the gain moves by ``(AGC_TARGET - power) / 2^25`` per symbol. At the default target of
  0x1000 that is 1/8192 of the relative power error per symbol.
- The timing delay with its burst count and the AGC gain are the front-end half of the state word. The
  AGC and the timing loop adapt only on beats inside a burst. Between bursts they hold.
- The write side loads the terminal's front-end half on header symbol 0 and can save it four clocks
  after the burst's last written symbol.
- At guards of 3 to 6 symbol periods the next burst loads its delay before the last timing steps of the
  burst before have left the loop, and at a guard of 3 it also loads its gain before the last gain step.
  Both loops therefore keep a saved copy of their state, which is what the write side reads. From a
  burst's load until its first symbol leaves the AGC, the steps still in the pipeline belong to the burst
  before. They take that burst's loop gain and go to the saved copy, while the loaded state serves the
  new burst untouched. Outside that window the copy follows the loop. The save comes at the latest in
  the clock of the next burst's first symbol, when the copy still holds the finishing burst's state, so
  every burst saves the same state at any accepted guard (front-end unit bench, bench run
  ``short_bursts``).


Equalizer
---------

The equalizer has ``TAPS`` = 12 identical tap cells on a T/2 delay line. With ``x[2m]`` sample 0
(on-time) and ``x[2m+1]`` sample 1 (midpoint) of symbol ``m``, the output for symbol ``n`` is

.. code-block:: text

   y(n) = sum over k = 0 .. TAPS-1 of  w[k] * x[2n + r - k]

with ``r`` = 6. Taps 0 to 5 therefore look ahead up to ``x[2n+6]``, sample 0 of symbol ``n+3``. This is
why the read side feeds three symbols past the last payload symbol, and why the slot that shifts in
symbol ``n+3`` produces output ``n``. The reference tap of an untrained terminal is tap 6 at 1.0.

- Each tap cell holds its tap register (20-bit I and Q working, the stored tap is the top 16 bits), its
  delay-line stage and two 16x12 Booth multipliers summed in carry-save form. The multipliers form the
  FIR product in the first two clocks of a slot and the LMS product in the last two.
- The products are summed by a registered tree: pairs of taps, then groups of four taps, then the final
  sum, which is limited to 16 bits. The real part leaves one clock before the imaginary part.
- The update is ``w[k] += (e(n-D) * conj(x[2(n-D) + r - k])) >> s``, with ``e`` the slicer error
  rotated back by the carrier phase and ``s`` the LMS step shift of that symbol's modulation.
  ``LMS_CTRL`` enables it. It runs on payload symbols only, so a header-only burst stores its taps
  unchanged.
- ``D`` = 3. The delay line carries ``2D`` = 6 stages past the last tap, and tap ``k`` takes its
  regressor from position ``k + 1 + 2D``, which holds ``x[2(n-D) + r - k]`` when the error of symbol
  ``n - D`` arrives.
- An update is dropped unless the three slots after its symbol's slot were all valid and none of them
  cleared the delay line, because a bubble or a clear leaves the regressor misaligned.
- The taps are loaded in one clock at burst start and read out for the write-back at the end. A load
  comes only while no symbol is in flight in the datapath.
- With fewer than 12 taps, the write-back stores 0 in the memory halves that hold no tap, so at 8 taps a
  burst turns software's words in T4 and T5 into 0. At 13 or 14 the stored width would fall to
  ``floor(192 / TAPS)`` bits per axis with a new memory layout.

Slot timing
~~~~~~~~~~~

We count the cycles of a symbol from its slot: ``rd_start`` is high in cycle 0, and a register given at
cycle ``k`` loads at the clock edge that ends cycle ``k``. The datapath unit bench confirms the output
cycle and the busy tail.

.. list-table::
   :header-rows: 1
   :widths: 14 70

   * - Cycle
     - Event
   * - 0
     - ``rd_start``, the symbol enters the delay line
   * - 1, 2
     - FIR products, real then imaginary
   * - 5, 6
     - equalizer output after the adder tree and limit, real then imaginary
   * - 6, 7
     - slicer scale product
   * - 7, 8
     - slicer-scale sum, registered before its limit
   * - 8, 9
     - rotator input register, real then imaginary part
   * - 12
     - slicer register, so ``hdr_valid`` or ``out_valid`` is high in cycle 13
   * - 14
     - LMS error (back-rotated error in level units) registered in the equalizer, in the slot three
       symbols later, as an I/Q pair that is swapped in cycle 15 for the second LMS clock
   * - 18, 19
     - tap update, I then Q, in the slot four symbols later, after that slot's FIR has read the taps in
       cycles 17 and 18

The back-rotated error has no register of its own. Its products are registered in cycle 13, and the
sum and limit sit on the path into the equalizer's error register. The datapath's ``busy`` falls 22
clocks after the last valid slot.


Carrier loop
------------

The loop runs from the rotator input register to the rotator's coefficient register. The slicer's scale
multiply sits ahead of the input register, outside the loop, so the rotator, slicer and detector work in
level units (``u`` of the Interface document). The loop clocks count from the input register holding the
complete symbol, whose imaginary part loads in cycle 9 of the slot (see Slot timing).

.. list-table::
   :header-rows: 1
   :widths: 12 70

   * - Clock
     - Stage
   * - 0
     - rotator input register
   * - 1 to 2
     - rotator products, then sum and limit
   * - 3
     - slicer, round and clamp, registered
   * - 4
     - ``1/|d|^2`` weight table of the decision
   * - 5 to 7
     - detector products ``Im(d * conj(z))`` with the weights, then sum, then limit
   * - 8 to 9
     - ``kp`` and ``ki`` shifts, then the proportional register and the integrator
   * - 10
     - NCO phase accumulate, with the quadrant correction
   * - 11
     - sine and cosine table, the quarter wave folded to one octant of 256 entries
   * - 12
     - rotator coefficient register, with the quadrant applied

``scripts/carrier_loop_latency.py`` measures 12 clocks in the datapath unit bench, from the input
register holding the first symbol after a 10-degree carrier step to the first turn of the coefficient
register, against the limit of 14. The detector sum is registered before its limit for timing, and
the loop filter and NCO strobes and the ``kp`` and ``ki`` shifts follow a clock later to match.

With 12 clocks the phase error of symbol ``n`` still steers the rotation of symbol ``n+3``, with no
clock to spare. The coefficient register loads in the same clock as the imaginary part of symbol
``n+3`` at the rotator input. One more clock would move the correction to symbol ``n+4``, which the
limit still allows.

- The PI filter adds ``frequency + (e >> kp)`` to the phase once per output symbol, with the ``kp``
  shift of that symbol's modulation (QPSK for the header). It adds ``e >> ki`` to the frequency once per
  payload symbol only, so the header's phase pull-in leaves no frequency behind. The integrator keeps
  12 bits below the 16-bit frequency that is stored.
- No multicycle path is allowed inside the loop. A loop longer than 14 clocks loses lock with 1024-QAM
  gains across a switch, so the limit is not relaxed.
- The same pipeline serves every modulation, so the loop latency never changes at a switch.
- A slot without an output symbol (a bubble, or one of the three slots that fill the delay line at
  burst start) leaves every loop state unchanged, so the NCO advances per symbol and not per clock.
- The carrier half of the state word holds the NCO's own phase and frequency step. The rotator
  multiplies by ``exp(j * phase)``, so both are the negatives of the received carrier phase and
  rotation per symbol. The half is loaded before the burst's first slot and read out for the
  write-back, with the frequency rounded to its 16 stored bits.


Slicer and decision output
--------------------------

- Levels sit at the odd integers of ``u``. The slicer takes the floor of ``u / 2``, clamps it
  to the levels of the modulation and forms the soft metric from the distance to the nearest boundary,
  in one registered stage.
- The header uses the QPSK entry of the table whatever ``rd_mod`` carries, and the slicer forms its
  8-bit soft values. The payload switches to its own entry at the first payload symbol.
- The decision output is a skid FIFO of 16 words, its output register included. The read side fetches
  a payload symbol only while the FIFO level and the symbols in flight add up to at most 14, so a slot
  stays free for a closing word and a burst can be closed even when the FEC holds ``dec_ready`` low.


Header decoder and quadrant
---------------------------

The header is a first-order Reed-Muller (32,6) codeword. The datapath passes one 8-bit soft value per
axis and header symbol, ``clamp(round(64 * u))`` with ``u`` in QPSK units, so a clean symbol gives
64 in magnitude. The decoder stores the 32 values in the order of the codeword bit ``j``, limited to
127 in magnitude so that every stage fits 12 bits, and runs an in-place 32-point fast Hadamard
transform:

.. code-block:: text

   F(k) = sum over j of  s[j] * (-1)^popcount(j & k),   k = {u5, u4, u3, u2, u1}

The peak ``|F(k)|`` names ``u[5:1]`` and its sign gives ``u0`` (a negative peak means ``u0`` = 1). A
clean header peaks at 32 * 64 = 2048. The decoder accepts when ``u5`` = 0, the code ``u[4:2]`` is at
most 4 and the peak reaches ``HDR_THRESH``.

The values enter an array of eight queues four symbols at a time. The transform takes five stages of
four clocks with four butterflies a clock (20 clocks), and a pipelined peak search follows the last
stage. ``hdr_done`` comes 24 clocks after the 16th soft value in the header decoder unit bench, against
the limit of 40.

Quadrant resolution
~~~~~~~~~~~~~~~~~~~

The decision-directed detector cannot tell carrier phases 90 degrees apart, and a restored phase can be
off by any amount. About three bursts in four would start in a wrong quadrant. Without a reference, half
a turn inverts all 32 header bits, and since the complement of a codeword is again a codeword, the
header would name the wrong code or fail.

Terminals therefore send ``u0 = u1 = 0``. A rotation of the received constellation by +90 degrees maps
``(I, Q)`` to ``(-Q, I)``, so the received bit ``2n`` is the complement of the sent bit ``2n+1`` and the
received bit ``2n+1`` is the sent bit ``2n``. Substituting into the code shows that ``u2`` to ``u5`` are
unchanged and ``(u0, u1)`` becomes ``(1 ^ u0 ^ u1, 1 ^ u1)``. The modulation code survives every
rotation, and the received ``(u0, u1)`` names the quadrant:

.. list-table::
   :header-rows: 1
   :widths: 20 30 30

   * - Received ``(u0, u1)``
     - Rotation of the received constellation
     - NCO correction
   * - (0, 0)
     - 0 degrees
     - none
   * - (1, 1)
     - +90 degrees
     - -16384 phase units
   * - (1, 0)
     - 180 degrees
     - -32768 phase units
   * - (0, 1)
     - 270 degrees
     - -49152 phase units

The read side issues no slot between header 15 and payload 0 until the header answers. The NCO is
corrected by minus the rotation in the clock after the answer, before the slot of payload output 0
starts, so that symbol enters the rotator with the corrected phase. The taps are trained on
the error rotated back by the carrier phase, so they need no correction. The phase written back at
burst end is the corrected one.


Burst control
-------------

Write side
~~~~~~~~~~

- The frame timer counts taken beats from the last strobe. Each entry is tagged with its frame when it
  is taken.
- The write side takes the next entry when the burst before has written its last look-ahead symbol. An
  entry of an ended frame, or whose start has passed, is late and is closed with code 7 in its place.
- For a burst, the write side loads the terminal's front-end half on header symbol 0, tags the beats of
  the burst and writes indices ``start`` to ``start + 16 + length + 2`` into the burst's bank.
- A bank holds 256 symbols. When the next symbol would overrun it, the burst is aborted, counted and
  later closed with code 7. Its decisions up to the point of the abort still go out. A burst whose bank
  is full at its start beat is dropped there in the same way, counted in ``CNT_OVERFLOW``. It still takes
  its turn in the bank order and reaches neither the front end nor the terminal's memories.
- A burst's header is whole once its symbol at index ``start + 18`` is in the bank. A burst aborted
  before that gives no decision, only its code-7 word. Its symbols are taken back out of the bank (the
  bank's write pointer returns to the burst's first place in the clock after the abort), and the rest
  of its symbols and its front-end save are dropped.
- The burst queue holds 32 records in order between the write side and the read side. A started burst
  takes a record. A closing entry (late, overlapping, dropped at a full bank or by a drain) adds one to
  the trail of the newest record, unless that record is the head or its trail is at 1,023. It then
  takes a record of its own. The read side gives out a record's trail of code-7 words after the
  record's own words, one a clock while the decision FIFO has room, and then takes the record out.
- A burst aborted before its header is whole gives its record back in the clock after the abort: its
  code-7 word and its trail join the trail of the record before it. When that record is the head, or
  the joined trail would pass 1,022, the burst's record stays as a closing record instead. For this the
  aborted burst's record must be the newest, so a burst that starts while the newest burst's header is
  not whole waits in a stage and takes its record at most two clocks after that header is whole or
  aborted. That is before its own first symbol, which comes at least one beat after the symbol at index
  ``start + 18`` of the burst before, and at most 15 clocks after its start. Closing entries wait while
  a burst is staged, and no burst starts then, since the next start beat is at least 19 beats away.
  Assertions in ``burst_writer`` and ``burst_queue`` check in every bench run that each started burst
  has its record before its first symbol and that a record given back is the newest.
- Records therefore never run out before a bank would overrun, whatever the burst lengths, the
  ``dec_ready`` pattern and the late entries, as long as no more than 1,000 entries in a row close with
  code 7 (Interface, Throughput and guard). The queue then holds:

  - the head;
  - at most one burst whose header is not whole, the newest burst;
  - at most one closing record besides the head, right behind it. A closing takes a record of its own,
    or an aborted burst keeps one, only when the newest record is the head or the one before it is, or
    when a trail would pass 1,022, which takes more than 1,000 entries in a row closed with code 7;
  - bursts with a whole header. Other than the head, each of these holds all of its places in its
    bank, at least 19, since the read side reads only the head's symbols and symbols are taken back
    only from a burst whose header is not whole. A bank therefore holds at most 13 of them
    (13 x 19 = 247 places, 14 x 19 = 266), 26 in the two banks.

  That is at most 29 records, and a burst starts only while a record is free and the stage is empty.
  Past the bound, each further 1,023 code-7 words behind one record take one record more.
- When the queue is full, the write side starts no burst and takes no closing. An entry whose start
  passes then, whether prepared or still in the map FIFO, is closed with code 7 once there is room and
  counted in ``CNT_OVERFLOW``, unless it overlaps the burst before or its frame has ended.

Read side
~~~~~~~~~

- The read side reads ``16 + length + 3`` slots per burst. The first slot clears the delay line, and the
  tags of a slot describe the output symbol three symbols earlier.
- After the slot of header output 15 (which reads index ``start + 18``), it issues bubbles until the header
  decoder answers. On success it corrects the NCO and resumes with the slot of payload output 0, where
  the modulation, LMS step and loop gains switch and the LMS starts. On failure it skips the payload in
  the bank and queues a code-7 word.
- At burst end it waits until no symbol is in flight, writes the taps and the carrier half back, and
  loads the next terminal.

Prefetch
~~~~~~~~

During a burst, the read side prefetches the next entry's taps and carrier half into the DOUT capture
flops of the seven macros, so a terminal change costs only the write-back and a one-clock load. The
capture flops are shared with AHB reads and, on S, with the write side. A prefetched word is marked
stale when any of these happens after the prefetch:

- the write-back of the burst in progress goes to the same terminal
- an AHB write reaches that terminal's word in that macro
- another read goes through the same capture flops (an AHB read of any terminal, or a write-side read
  of S)

A stale word is read again before the load. A burst therefore always starts from the stored words as
they are at its load.

Write-back
~~~~~~~~~~

- Taps and the carrier half are written back only when the header was accepted, the burst was not
  aborted, and no AHB write reached any word of that terminal during the burst. Otherwise the stored
  words stay as they were, so an empty slot never trains a terminal on noise.
- The front-end half is saved by the write side four clocks after its last symbol. For a short burst
  that comes before the header has been judged, because the read side still waits for the look-ahead
  symbols and the decoder's answer. The saved value is held pending until the header result, then
  written when the header was accepted and no AHB write reached the terminal, and discarded otherwise.
- When the same terminal's next burst starts before the earlier header is judged, its restore takes
  the pending value, not the stored word. When the earlier burst has not been saved yet (guards below
  about 8 symbol periods), the write side loads the state that the front end carries instead, so the
  next burst continues from the earlier one at every guard from 3 up. At guards of 3 to 6 the earlier
  burst's last loop steps are still in the pipeline then and reach only its saved copy (Front end). If
  that header is then refused, the pending value is discarded, but the burst that already started has
  used it. This is a known limitation.
- The state macro S has three requesters, the write side, the read side and AHB, served in that order.
  The tap macros serve the read side before AHB. AHB waits in both cases. Half-word writes of S use the
  bit mask.
- The write side issues its S restore in the first clock of an entry, so an entry taken eight clocks
  before its start beat still starts.

Burst timing and guard
~~~~~~~~~~~~~~~~~~~~~~

Neither side can exceed one symbol per four clocks, so the read side's extra work in a burst can only be
made up in the guard. Per burst, the read side spends:

- ``A`` = 3 extra slots for the look-ahead symbols
- ``S`` = 10 bubble slots of header stall. ``hdr_valid`` of header 15 is high 13 clocks after its slot
  starts and the decoder answers 24 clocks later, so ``hdr_done`` is high 37 clocks after that slot, in
  the second clock of a slot. The read side fetches a symbol only in the first two clocks of a slot, so
  the slot of payload output 0 starts 7 clocks after ``hdr_done``, eleven slot periods after the slot of
  header 15. An answer one clock earlier would save a whole slot.
- ``C`` = about 7 symbol periods for a terminal change between backlogged bursts, the pipeline drain
  until no symbol is in flight (``busy`` falls 22 clocks after the last valid slot), the one-clock
  write-back, the one-clock load and the wait for the slot phase
- ``H`` symbol periods of FEC hold, the stated allowance of 8

The guard ``G`` between bursts must cover them:

.. code-block:: text

   G >= A + S + C + H = 3 + 10 + 7 + 8 = 28 symbol periods

The 32 symbol periods of the Interface document therefore hold with 4 to spare even if the whole FEC
hold adds to the read side's work. The burst-control unit bench, with its datapath stand-in at 13
clocks and its header-decoder stand-in answering 24 clocks after the 16th soft value, measures a stall
of 10 slots and needs a guard of 20 symbol periods over its backlogged bursts, with or without a hold
of the allowance in every burst. The hold does not add there, because eight held words fit in the
decision FIFO while the read side goes on. The 32 therefore holds with about 12 to spare. The bench as
it stands keeps its stand-ins at the plan's bounds (datapath 16 clocks, decoder answer 40 clocks) and
then measures a stall of 15 slots and a guard need of 26.

The write side needs only the look-ahead, so guards down to 3 are legal but not sustained. At guard 32
the same bench reads a peak bank occupancy of 16 symbols with the plan's bounds and 11 with the built
latencies, below the 35 symbols the plan assumed. The estimate that a bank absorbs about 220 symbol
periods of accumulated FEC hold beyond the allowance before a burst is aborted (est.) is therefore on the
safe side. The sustained workload runs at exactly the 32-symbol guard.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 8 32 40

   * - Role
     - Count
     - Macro
     - Use
   * - Taps T0 to T5
     - 6
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - address = terminal, macro m holds taps 2m (bits 31:0, west half) and 2m+1 (bits 63:32, east half)
   * - State S
     - 1
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - address = terminal, bits 31:0 front-end half (write side), bits 63:32 carrier half (read side)
   * - Buffers B0, B1
     - 2
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - symbol banks, word ``{Q1[47:36], I1[35:24], Q0[23:12], I0[11:0]}``

The word formats of T0 to T5 and S are given in the Interface document, section Tap and state memories.

- Clock to DOUT is 5.3 ns at the slow corner (Liberty), so every DOUT bit is captured by a flop at the
  macro's pin edge before any logic.
- DIN and A_BM need 1.05 ns of hold at slow and 0.41 ns at fast, the address 0.85 and 0.34 ns. Every such
  input that a register drives gets hold delay in the strip described below. The A_BM inputs of B0 and
  B1 are tied high, because the symbol banks always write whole words.
- BIST inputs are tied off and A_DLY is tied to 1.
- AHB access to T2 to T5 uses a 16-bit path each way through the spine, two transfers per tap and four
  per 64-bit word.
- Granted requests of the tap and state stores are registered once before they reach the SRAM
  wrappers, so the data, address and lane multiplexers switch on flops and not on the read side's
  queue decode. Every access reaches its macro one clock after the grant.
- The host read lane of the tap store is registered as well. An AHB read of a tap memory therefore
  takes two more core clocks than the macro access alone, and a read of S one more.
- The wrappers register address, data and lane mask with an enable on the macro's clock, and capture
  DOUT every clock without an enable. Their input registers, the macro controls included, have no
  reset. ``rst_n`` stops the core clock, so an access made pending by the last edge before the stop is
  held and performed whole at the first edge after the release. No macro edge meets a control that the
  reset changes, and the tap and state memories keep their words through ``rst_n`` alone. After
  power-up the controls are unknown until the first core clock edge, so that edge can make one access
  of undefined kind. It comes before the core window opens, while the memories' words are still
  undefined.


Floorplan
---------

Outline
~~~~~~~

The nine macros cover 7 x 784.48 x 64.36 + 2 x 596.48 x 118.78 = 495,124 um². The floorplan script
(``flow/floorplan.tcl``) sizes the core from the synthesized cell area so that cells and macros fill
56 % of it at 1.4:1, and rounds the width up to the 0.48 um site and the height up to the 3.78 um row.
The die adds 10.08 um on each side and 11.34 um at top and bottom for the pins and their escapes. On the
trial-synthesis netlist (about 947,000 um² of cells) this gives:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16

   * - Outline
     - Width (um)
     - Height (um)
   * - Core
     - 1,899.36
     - 1,357.02
   * - Die
     - 1,919.52
     - 1,379.70

The plan's 1,640 x 1,171 um rested on 580,000 um² of cells (est.) and no longer applies. The outline
follows the netlist until it is frozen at RTL freeze, by setting ``CORE_WIDTH`` and ``CORE_HEIGHT``. The
current RTL synthesizes to about 952,000 um² of cells, which gives a core of 1,902.24 x 1,360.80 um, one
cell row taller (in E2) and 2.88 um wider. After global placement, port buffering, electrical repair and
detailed placement of that netlist the block holds about 90,400 cells, and cells and macros cover 66.3 %
of its core. The 56 % is the starting utilization of the floorplan, before repair.

Macro rows
~~~~~~~~~~

The macros have all signal pins on the bottom edge on Metal2, bits 0 to 31 in the west half and control
in the middle. We stack the die in bands so that every macro faces the logic that reads it and the
384-bit tap load stays vertical and short. Only R0 and MX orientations are used. The 64x64 macros, B1
and S stand 20 um in from the west and east core edges, and B0 and B1 flank the spine. Each pin-facing
edge keeps a 10 um halo, every other edge 5 um. The 20 um edge channels hold no cell rows: they carry
the nets between the ends of the bands past the macro rows, since with the macros flush with the core
edges global routing overflowed at the west end of Row B (run R6, ``runs/global_route.rst``). The plan
puts the macros on the core edges; this is the one departure, and it keeps S flush with the north
edge. Every row includes its halos
and is rounded up to the 3.78 um cell row grid. The floorplan script computes the bands from the macro
sizes, the core and the netlist, and the figures below are its output for this RTL on the frozen
outline (run R36b), in core coordinates (the die adds 11.34 um to y).

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 54

   * - Band
     - Height (um)
     - y (um)
     - Contents
   * - Row D
     - 79.38
     - 1,292.76 to 1,372.14
     - S 20 um from the east core edge, pins down (R0), against the north edge on the row grid, 10 um
       halo below
   * - E3
     - 90.72
     - 1,202.04 to 1,292.76
     - AHB slave, register bank, state store, north pins from x 20 um to the spine, extended into Row D
       west of S; burst control, map FIFO and header decoder reach down into the top of E2
   * - Row C
     - 136.08
     - 1,065.96 to 1,202.04
     - B0 west of the spine, B1 east of it, pins down (R0), 10 um below and 5 um above
   * - E2
     - 578.34
     - 487.62 to 1,065.96
     - front end (west, ``smp_*``), buffer write and read at Row C's pins, tap cells 0 to 3 along the
       bottom facing T0 and T1, carrier loop, slicer and output (east, ``dec_*``), clock root
   * - Row B
     - 158.76
     - 328.86 to 487.62
     - back to back, T2 and T3 pins down (R0) with T0 and T1 above them pins up (MX), 10 um halos on
       the pin edges and at least 5 um between the macros
   * - E1
     - 253.26
     - 75.60 to 328.86
     - tap cells 4 to 11 in two strips, the upper (4 to 7) fed by T2 and T3, the lower (8 to 11) by T4
       and T5
   * - Row A
     - 75.60
     - 0 to 75.60
     - T4 and T5 at the south edge, pins up (MX), 10 um halo above

The macro rows take 449.82 um, which leaves 922.32 um for the logic bands. E1 is sized from the
netlist: ``flow/macros.py`` gives each register a band by its name (the tap cells, stored tap words,
pair and group sums and lane clock gates of T2 to T5 to E1, the rest of the datapath, the front end,
the symbol buffer's ports and the decision output to E2, everything else to E3), gives each gate the
bands of the registers and macro inputs its output reaches, and makes E1 just tall enough to hold its
own cells at the core's density, rounded up to the row grid. On this RTL E1's cells are 26.3 % of the
cell area, E2's 40.1 % and E3's 33.6 %. The placer does not keep to the bands, so spare room in E1
draws E2's taps below Row B and their nets across it (runs R34b and R35, ``runs/layout_r35.rst``); the
floorplan check's ``taps/sides`` item fails when more than 5 % of a tap's registers lie across Row B
from its macro's pins. E3 is held at its floor of 90 um for the hold strip of S and the north pins,
since a taller E3 spread burst control and cost setup, and E2 takes the rest. The side pins move with
E1's height, so ``doc/pin_order.csv`` is generated again whenever it changes.
Row C leaves about 188 um at each end, where the front end (west) and the decision output (east)
continue from E2.

- The delay line runs from the buffer read port (Row C) through taps 0 to 3 in E2, down the spine to
  taps 4 to 7 and on to 8 to 11. The group sums of taps 4 to 7 and 8 to 11 run back up to the final
  adder in E2.
- Tap cell k belongs over its half of macro T(k/2), on the macro's pin side: taps 0 to 3 in E2, taps 4 to
  7 in the upper strip of E1 and 8 to 11 in the lower strip. After timing- and routability-driven global
  placement, every cell of a tap that lies outside its strip's rows is moved straight into them, and the
  detailed placer legalizes and shortens the wires. The placer's own regions could not be used
  (``runs/tap_regions.rst``), so the taps are held to their strips, not fenced to their macro halves.
- Rows are cut 5 um around every macro, and a hard blockage keeps the first 10 um in front of the pins
  free for their Metal2 escapes.

Spine
~~~~~

The 64x64 macros stand 20 um in from the west and east core edges, so every macro row leaves a central
spine between them. On the trial-synthesis outline it ran from x 794.56 to 1,124.64 um in die
coordinates with the macros flush with the edges; on the frozen outline with the edge channels it runs
from x 814.72 to 1,123.68 um and is 308.96 um wide (run R8), far wider than the 71 um of the plan,
because the core grew with the cell area. Row B's spine and the two edge channels beside it are the only
ways between E1 and E2.

The placer is kept out of a 60 um corridor at the spine's centre in rows A to C by a soft blockage (the
plan's 70 um spine less two 5 um halos). Metal2 and Metal4 run vertically at a 0.48 um pitch, so the
corridor keeps 125 tracks of each free of cells for the spine nets and the clock trunk from the south
pins. Repair buffers may still go there, and the rest of the spine is ordinary placement area. We still
hold the spine nets to about 150:

.. list-table::
   :header-rows: 1
   :widths: 50 14 20

   * - Nets
     - Count
     - Direction
   * - delay line, one complex T/2 sample (2 x 12 bits)
     - 24
     - E2 to E1
   * - group sums of taps 4 to 7 and 8 to 11, real and imaginary in turn
     - about 44
     - E1 to E2
   * - slicer error (2 x 12 bits) and step shift
     - about 28
     - E2 to E1
   * - address and control of T2 to T5
     - about 15
     - E3 and E2 to E1
   * - AHB tap path, 16 bits each way and control
     - about 36
     - both
   * - clocks, reset, scan enable
     - about 5
     - E1 to E2
   * - Total
     - about 152
     - 61 % of the corridor's tracks

Global route is read at the spine in every run before detailed routing.

Pins
~~~~

- West, on Metal3: ``smp_*`` at E2's height, and the test pins spread over E1 and E2. Scan chains 0 and
  1 start and end at west pins at E1's height, so they do not use the spine.
- East, on Metal3: ``dec_*`` at E2's height.
- North, on Metal4, from x 20 um to the spine: ``map_*``, the AHB-Lite pins, ``hclk`` and ``hresetn`` in
  the middle of the AHB group.
- South, on Metal4, in the spine: ``rst_n``, ``clk_a``, ``clk_b`` and ``scan_clk``, the closest place
  to the core clock root.


Clock tree
----------

The clock tree script places the clock switch, both test muxes and every clock gate at the sink
centroid of their tree, so that each gate adds one level near the root rather than a subtree. A strong
buffer beside them drives the ungated branch, leaf clusters stay at 8 (the Liberty fanout limit), and
trunk nets get double width and double spacing. The detailed router draws them on that rule; the route
stage then takes the rule off before its antenna repair, since the repair's incremental global route
stops with GRT-0183 while the rule is on. ``eco_fix`` finds the 56 trunks again by the same criteria
(``flow/trunks.tcl``) and routes them again from their guides under the default rule, because the ECO
stage before it leaves some of them in pieces (run R37). The SRAM clock pins join the nearest ungated leaf
buffer, because a shallow tree of their own clocked the SRAMs about 0.9 ns before the flops. The ECO
stages' legalization can put a resized register far from its leaf buffer, so the last ECO stage,
``eco_clock_slew``, moves each register or macro clock pin over 135 ps at typical to the nearest leaf
buffer with the same clock source, as many clock buffers from it and room under the fanout limit, and
routes the leaf nets again (run R39: tap 7's ``product[0]``, 313.7 um from its leaf after ``eco``, from
162.1 ps to 27.1 ps).

The clk_a and clk_b pins drive the switch through two buf_16 each, on the double rule, without a tree
of their own: the port buffer at the pin and a repeater halfway up the spine, which the clock ECO puts
in on the routed database (one buffer over the whole 760 um gave 154.25 ps of clock-pin slew at the
switch's clk_b synchronizer in run R12a, against 150 ps). In run R37 the clock ECO stopped with
GRT-0232, and the wires have the port buffer alone. The tree builder's trunk starts at the root buffer, and its branch buffers stand in the
band of the sinks they drive: a branch buffer that the builder legalized across a macro row from its
loads is moved to their centroid, so that only the trunk and branch nets above it cross a macro row.

The insertion budget is set level by level at the slow corner with the 5 % late derate, as the sign-off
timing reads it. Each level runs from the output of the level before it to its own output, so it holds
the wire in front of its cells. ``make skew`` writes the same levels for the latest sink of each tree
(``reports/skew_MODE.txt``).

.. list-table::
   :header-rows: 1
   :widths: 14 32 11 11 11 11 10

   * - Level
     - Cells
     - Budget (ns)
     - Run R10 (ns)
     - Run R11 (ns)
     - Run R12a (ns)
     - Run R12b (ns)
   * - pin
     - port buffer, the clock ECO's repeater (from R12b) and the wire to the root
     - 0.30
     - 0.191
     - 0.189
     - 0.188
     - 0.325
   * - switch
     - ``lgcp_1`` and ``or2_1`` of the clock switch
     - 0.40
     - 0.395
     - 0.471
     - 0.369
     - 0.346
   * - test mux
     - ``mux2_2``
     - 0.35
     - 0.324
     - 0.325
     - 0.298
     - 0.297
   * - root
     - buf_8 of the ungated branch, or a gate's drive and balance buffers
     - 0.20
     - 0.197
     - 0.198
     - 0.185
     - 0.185
   * - trunk
     - the tree builder's first three levels (buf_16)
     - 0.50
     - 0.821
     - 0.460
     - 0.475
     - 0.475
   * - branch
     - its lower levels, down to the leaf buffer's input
     - 0.45
     - 0.411
     - 0.833
     - 0.841
     - 0.841
   * - leaf
     - leaf buffer and its cluster's wire
     - 0.30
     - 0.541
     - 0.248
     - 0.436
     - 0.436
   * - total
     -
     - 2.50
     - 2.879
     - 2.724
     - 2.792
     - 2.905

Run R10's trunk holds the two buf_16 levels that the tree builder put on the clk_a pin's net at the root
(0.35 ns), and its leaf is the one behind a branch buffer across Row B from its loads. Run R11 drives
the switch without those levels and moves such branch buffers to their loads, so its trunk and leaf fell
by 0.36 and 0.29 ns; but the level above them then crosses Row B instead, and its branch grew by 0.42
ns, so the latest sink is 2.724 ns and the skew 0.674 ns (its earliest sink gained 0.27 ns). The switch
level grew by 0.08 ns with the longer wire from the clk_a pin. The budget leaves 0.2 ns against the 2.7
ns limit. A routed tree came out about 0.3 ns above its clock-tree estimate in run R1, so the tree
stage's own estimate must stay near 2.4 ns. Skew must stay within 0.6 ns in each functional mode, and
clock-pin slew under 150 ps at typical. Run R12a, on the new RTL and placement, reads 2.792 ns with the
same branch level (0.841 ns) and a leaf of 0.436 ns at the latest sink, a read register of the tap
store's ``g_macro[0]``, and a skew of 0.904 ns, with its earliest sinks (the interpolator's and decision
output's registers) at 1.89 ns. A tree with one branch per band between macro rows, built from a
buffer per band in the spine, met both limits on two routed trial databases (runs R13 and R15, 2.532 to
2.696 ns and 0.364 to 0.487 ns, ``runs/crossings.rst``); it is not in the flow yet, since those runs
missed setup by more. Run R12b, R12a with the clock ECO's repeaters, reads 2.905 ns in func_a: the
repeater adds 0.137 ns at the pin and the shorter wire takes 0.023 ns off the switch level. All sinks
share the tree behind the switch, so only the legs differ
between ``func_a`` and ``func_b``, and hold closes in both modes on one tree. The paths of the clock-
switch flops are crossings.


RTL freeze
----------

The RTL is frozen at commit ``5cd9daa`` with ``TAPS`` = 12. Its synthesized cell area fixed the outline at
56 % starting utilization and 1.4:1: a core of 1,918.08 x 1,372.14 um inside a die of 1,938.24 x
1,394.82 um, set in the floorplan script so that later netlists keep it. After freeze an RTL change needs a
reason from a report, a review or a failing test.


Layout status
-------------

Run R1 was routed and judged by the sign-off command in all three modes (``runs/signoff_r1.rst``); its
netlist came from the commit before the freeze. Runs R3 to R5 held the tap cells near their macros
(``runs/tap_regions.rst``). From run R6 the taps are placed freely; R6's global route overflowed at the
west end of Row B, which the edge channels of R8 cured (``runs/global_route.rst``). R8 was routed with
the ECO stage, R9 and R10 add the long-net ECO (``runs/routed_r8.rst``), and R11 the fitted wire model,
the clock-tree and reset changes and the Metal2 notch patch (``runs/routed_r11.rst``). R12 is the first
run on the RTL with the saved front-end copy, and R12a, marked as a release at the time without a sign-off
and superseded by Release 1.0, adds the last-violation
ECO to it (``runs/routed_r12.rst``). The sign-off command judged R8 to R12a (``runs/signoff_r8.rst`` to
``runs/signoff_r12.rst``). Timing is at the slow corner with propagated clocks and extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Result
     - Run R1, sign-off command
     - Run R11, sign-off command
     - Run R12a, sign-off command
   * - setup WNS at slow, func_a
     - -2.619 ns
     - -0.663 ns (102 endpoints)
     - -0.877 ns (210 endpoints)
   * - setup, func_b and shift
     - -0.855 ns, -0.300 ns
     - met
     - met
   * - hold, worst corner
     - -0.181 ns (fast)
     - -0.031 ns at fast on 6 scan inputs; removal of ``rst_n`` in shift -0.108 ns
     - met, removal of ``rst_n`` included
   * - routing, antenna, LVS
     - pass
     - pass
     - pass, DRC 0 markers
   * - clock slew at typical (limit 150 ps)
     - 1,185 ps
     - passes (125.9 ps)
     - 154.25 ps on 2 pins
   * - cells
     - 92,095
     - 93,303
     - 93,627

Run R12b is R12a through the clock ECO; its sign-off reads SIGNOFF OPEN with 27 checks passed and only
slack open: setup as in R12a, clock-pin slew 128.5 ps at worst (``runs/signoff_r12.rst``). Setup is not
closed. Row B's spine carries 752 nets (run R12) against the plan's 150, mostly the
equalizer's delay line, error broadcast and sums, because the taps' cells lie on both sides of the row;
held to their sides alone, the taps sent more nets across it (run R11b, ``runs/tap_regions.rst``). The
ECO stages reach setup in their own view but lose it once they route the nets across the row again,
which then go round the full spine (``runs/eco_long_stages.rst``), so the crossings need their strong
drivers before detailed routing.

From run R20 on, the path ECO and the setup ECO carry the setup closure, and runs R29 and R30c
passed the sign-off command. Release 1.0 is run R31, commit ``d21edf9``, whose flow inputs are R30c's: the
sign-off command gives SIGNOFF PASS on it in the plain run and in the release run, with setup
+0.046 ns at slow in func_a and hold +0.043 ns at fast in shift (``runs/signoff_r31.rst``).

The stage ``eco_skew`` (``flow/eco_skew.tcl``) follows ``eco_last``. A register under 0.05 ns of setup
slack at slow, whose own paths keep 1.0 ns at slow and whose inputs keep 0.15 ns of hold at fast, takes
its clock from a new buffer on its leaf net, as long as its clock arrival stays 0.05 ns under the
2.7 ns insertion limit. Run R33, on the RTL of commit ``d8305ec``, is the last routed layout, at
+0.033 ns of setup at slow in func_a after that stage (``runs/signoff_r33.rst``). The current RTL, with
the 32-record burst queue, routes with the band heights from the netlist (runs R36a and R36b,
``runs/layout_r36.rst``). The synthesis maps the NCO accumulation's input cone in an ABC run of its
own, since ABC recovers area on every path shorter than the design's deepest one and, mapped with the
rest, made the accumulation a chain of 36 gates (20 on its own). Run R37, the flow before that change,
misses setup by 1.551 ns at slow in func_a on the NCO accumulation (``runs/signoff_r37.rst``). Run R38,
with it, has the NCO path outside its 60 worst endpoints from global route on, and misses setup at slow in func_a
on the equalizer's error broadcast into tap 0, through buffers of drive 1 that the ECO repairs put in
and that drive 0.32 to 0.37 pF once routed (``runs/signoff_r38.rst``). Run R39 is R38's flow with the
clock-pin slew stage last; its clock-pin slew is 116.9 ps at worst, and the sign-off command reads
SIGNOFF OPEN on it, with setup (-1.848 ns at slow in func_a), the AHB read data's output delay and seven
slew and capacitance pins open (``runs/signoff_r39.rst``). The ECO stages read the extracted
parasitics, with which the timer gives a net that a repair makes no wire at all and the rest of a net
that it splits the wire of the whole (``scripts/new_net_parasitics.tcl``), so their repairs sized
buffers for wires that were not there. ``eco`` and ``eco_fix`` therefore make the placement estimate
before they read the extracted parasitics, so that each net that a repair changes is estimated again,
with a quarter more signal capacitance than ``flow/rc.tcl`` gives, which fits the extraction of run
R40's detailed route (``runs/layout_r40.rst``); their electrical and setup repairs take no buf_1 and no
delay cell, and their setup repairs remove no buffer. With them, run R40's final database misses setup
by 1.605 ns at slow in func_a on the burst queue's head select into the write side's restore word,
about 30 cells that the ECO repairs do not close, and meets it in func_b (``runs/layout_r40.rst``).
None of these layouts has a sign-off.


SRAM hold strip
---------------

A register about 20 um from an SRAM input misses the 1.05 ns hold requirement at slow by about 0.7 ns.
Every DIN, A_BM and address pin therefore gets about 0.8 ns of delay at slow from kit delay cells
(``sg13g2_dlygate4sd3_1`` and its shorter variants).

- The macros have 7 x (64 + 64 + 6) + 2 x (48 + 8) = 1,050 such inputs, since the A_BM inputs of B0 and
  B1 are tied. They need about 1,100 cells and 17,500 um² (est.).
- They sit in a strip about 15 um deep just beyond the 10 um halo of each pin edge. The pin edges are
  6,684 um long, so the strip is about 17 % filled (est.).
- The flow's hold repair after clock tree synthesis and after routing inserts the delay cells, at both
  corners. If the strip does not fit, the inputs are launched from falling-edge registers instead.


Scan
----

- Full scan with eight chains, seven on the core tree and one on the AHB tree, so no chain crosses trees
  and no lockup latch is needed.
- On the placed netlist the seven core-tree chains hold 1,037 or 1,038 flops each and the AHB chain 259
  (run R8).
- The 10 % balance applies to the seven core-tree chains. The AHB chain holds exactly the AHB tree's
  flops (259 in run R8, against 600 in the plan), so it is shorter than the others and sets no part of
  the shift time, which the longest chain sets. No chain is padded and no lockup latch is added to even
  it out.
- Chains are stitched after global placement, along a serpentine of strips that starts and ends at the
  west edge, and never end on a synchronizer's first stage.
- The flow SDC leaves ``test_mode`` and ``scan_en`` free, so shift paths get hold repair. The sign-off SDCs
  hold them by case analysis.
- In ``shift``, ``clk_a`` and ``clk_b`` stay defined for the clock-switch flops only.


Power grid
----------

- Metal1 rails follow the rows. Metal5 straps run horizontally over the core and across the SRAMs'
  Metal4 supply pins. TopMetal1 straps run vertically and are the block's supply pins.
- TopMetal2 belongs to the SoC and is not used.
- Signals use Metal2 to Metal5, and Metal1 only inside cells.

Static IR drop is limited to 3 % per rail, on VDD and on VSS. In a hierarchy the drops of the levels add,
so the limit is shared out between them. Kholm-DEMOD has one level, and its 3 % is counted from its
TopMetal1 pins. The SoC budgets its own grid down to those pins on top of that. Inside the block we share
the 3 % between the grid layers:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Part of the grid
     - Share of the 3 % (est.)
   * - TopMetal1 straps and their vias to Metal5
     - 0.5 %
   * - Metal5 straps
     - 1.0 %
   * - via stacks and Metal1 rails
     - 1.5 %


Verification
------------

The specification comes before the RTL. The self-checking top-level testbench is written from this
specification and the Interface document, independently of the RTL. It compares every decision with
the symbols it sent and checks the closing words, the counters and the memories. Each run below is one
bench run of the sign-off command
``signoff run signoff/kholm_demod.toml --only lock,design,bench,coverage,mutants``, and the result is
that on the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 62 10

   * - Run
     - What it drives and checks
     - Result
   * - workload
     - back-to-back bursts of every modulation at exactly the minimum guard in plan A, random
       ``dec_ready`` within the allowance. Prints ``FIGURE clocks_per_symbol`` (clocks between
       consecutive decisions inside a burst, at most 4.0), ``FIGURE lost_symbols`` (mapped payload
       symbols without a decision, 0) and the peak bank occupancy. Its activity gives the power figure.
     - passes
   * - plan_b
     - first, in plan A, the late entry behind a held burst described below, then the switch to B with a
       strobe on every beat in the switch wait, then the same traffic in plan B, with soft metrics and
       counters
     - passes
   * - plan_switch
     - plan switches in mid-traffic, with the drain, the quiet window and the reopening at the first
       strobe on the new clock; ``rst_n`` alone during a drain from B to A and ``hresetn`` alone during
       a drain from A to B, the FEC holding the drain open, each followed by an access in the first
       cycle after the release
     - passes
   * - reset_core
     - ``rst_n`` alone in mid-payload in both plans, an entry waiting over the release, a core-window
       access in the first cycle after it, the reset closing word. The switch from A to B between the
       two halves puts a strobe on every beat in the switch wait.
     - passes
   * - reset_ahb
     - ``hresetn`` alone in plan B during traffic and a core-window read, an access in the first cycle
       after the release, decisions going on unchanged
     - passes
   * - errors
     - refused headers, an empty slot, late and overlapping entries, an overflow behind a held FEC,
       with their closing words, counters and untouched memories
     - passes
   * - memory
     - the register map, refused sizes, every memory at several terminals, an AHB write during a burst,
       AHB reads between prefetch and burst start
     - passes
   * - terminals
     - two terminals with different gain, phase and frequency back to back under full FEC hold, one
       terminal twice in a row, then the two bursts of equal regressors described below
     - passes
   * - short_bursts
     - a 4-symbol empty slot, a burst behind a pending short burst of its terminal, and two terminals of
       different gain at the 3-symbol guard, each storing its own front-end half
     - passes
   * - quadrant
     - bursts whose restored carrier phase is off by each quarter turn, the soft metrics of clean
       symbols of every modulation against the definition of the Interface document, and the stored
       carrier frequency ``S[63:48]`` after a burst
     - passes
   * - channel
     - a multipath case generated by the project's own model, with a symbol error limit
     - passes
   * - scan
     - test mode, a shift with the clock gates open, then traffic on ``scan_clk``
     - passes

All twelve runs pass. Three of them carry cases that each target a fault which the rest of the bench
cannot see:

- Strobes in the switch wait (plan_b and reset_core). The sequencer copies ``PLAN`` into the active
  plan, waits eight ``hclk`` cycles and only then drops the drain request (Plan switch), so the core
  cannot reopen inside the wait. The bench reads ``STATUS`` from the ``PLAN`` write on. From the first
  read that shows the new active plan until seven ``hclk`` cycles after the last read that showed the
  old one, every beat carries a frame strobe. The copy came after that last read, less half a cycle for
  the read register, so each strobe reaches the core in the wait, and ``map_ready`` must stay low. Each
  switch sends two or three such strobes.
- A late entry behind a held burst (plan_b, before its switch). One burst, then a burst that the FEC
  holds, so that it waits at an odd place of the burst queue, an overlapping entry closed
  with code 7, a 4-symbol burst of terminal 22 and that terminal's next burst 12 symbol periods later.
  The next burst must start from the pending front-end half, so ``S[1:0]`` counts both bursts. The late
  entry is counted and leaves its terminal's words as they were. The case runs first after power-on, so
  the queue positions are those of a run of its own.
- Equal regressors (terminals, at the end). Two QPSK bursts of one terminal in which every symbol,
  header and look-ahead included, is the same point off the QPSK level, (+86, +54) input LSB and then
  (+54, +86), with ``AGC_TARGET`` at their power estimate of 1289. Taps 0, 2, 4, 8 and 10 start at 0 and
  see the same regressor at every update, so after each burst all five must hold the same word. ``S``
  keeps unity gain and delay 0 and counts the bursts.

The sign-off bench holds no more than twelve runs, so the runs below, of the same testbench, stand in
an extra bench of the sign-off configuration. They count for the coverage and mutant checks, but not at
a release.

.. list-table::
   :header-rows: 1
   :widths: 14 62 10

   * - Run
     - What it drives and checks
     - Result
   * - plan_during_switch
     - ``PLAN`` writes while a sequence runs, each followed by traffic in the next frame. First ``PLAN``
       goes to B and back to A while the FEC holds the drain, so the sequence ends with ``STATUS[0]``
       still 0. Then a write back to A follows a ``STATUS`` read that shows the
       active plan already on B with the sequence running, so the sequence goes on into a second
       switch with the core still drained and ends on A, within 400 ``hclk`` cycles of the first write, with ``CNT_SMP_DROP`` still 0. Last,
       ``PLAN`` goes to B, A and B in a held drain, and the sequence ends on B.
     - passes
   * - clear_with_event
     - eight ``CNT_CLEAR`` writes, each in a stream of beats dropped in three clocks of every four,
       after 150 or more drops have been counted. The count read after each clear must lie between
       the drops after the end of the transfer and those after its start.
     - passes
   * - counter_saturation
     - 65,532 dropped beats, then 3 and then 40 more. ``CNT_SMP_DROP`` reads 65,532, then 0xFFFF twice,
       and 0 after a ``CNT_CLEAR`` write.
     - passes
   * - quiet_window_beats
     - two plan switches, A to B and back, with the sample stream running. Once ``STATUS[1]`` reads 0
       the capture block follows the new clock and sends one beat two clocks after a regular one,
       before any strobe. Beats in the quiet window are ignored and not counted (Interface, Plan
       switch), so ``CNT_SMP_DROP`` must read 0 after each switch.
     - passes
   * - reset_first_beats
     - ``rst_n`` alone twice, first with no strobe since power-on and then in mid-payload, with a beat
       on every clock of the reset and one on the first rising edge after the release. Without a
       strobe, beats follow on the twelfth and fourteenth rising edges after the release. The core
       takes beats again from the twelfth edge at the latest (Interface, Samples), so the first is
       taken, the second is dropped, and ``CNT_SMP_DROP`` must read exactly 1.
     - passes
   * - reset_at_switch_end
     - ``rst_n`` low while ``PLAN`` changes, released at set times after the ``PLAN`` write, 23 times in
       each direction after one calibration switch: half a core clock apart from seven core clocks
       before the earliest fall of the drain request to three after it, then at three points beyond
       the latest fall. Every release has a beat on the first rising edge after it and on edges 12
       and 14, an entry waiting, ``dec_ready`` high and a core-window read in the first bus cycle. Each
       must give ERROR for that read, ``STATUS[2]`` within 12 core clocks and 3 ``hclk`` cycles, the
       reset closing word, the entry taken within eight clocks of the strobe, and ``CNT_SMP_DROP`` 1
       (beats from edge 12) or 0 (waited for the strobe). Every release that waited must come before
       the first that took beats, within one core clock, and that point must lie between eight core
       clocks before the earliest fall and two after the latest, with releases seen within one clock
       either side of it.
     - passes
   * - reset_core_ports
     - ``rst_n`` alone in mid-payload in plan A, with a word waiting when it falls and a beat on every
       clock of the reset. At the first core clock after the release a beat, a waiting entry and
       ``dec_ready`` high, and in the first bus cycle a read of ``HDR_THRESH``, which must answer OKAY
       with its kept value. ``dec_valid`` stays low in the reset, and after the traffic that follows
       ``CNT_BURSTS`` reads 4 and ``CNT_SMP_DROP`` 0.
     - passes
   * - reset_ahb_ports
     - ``hresetn`` alone in mid-payload in plan A while the FEC holds. At the first core clock after the
       release a regular beat of the burst, a new entry that must be taken at that edge and
       ``dec_ready`` rising, with the waiting word taken at that edge. A core-window write of
       ``MEM_ADDR`` in the first bus cycle must end with OKAY and read back. Decisions go on unchanged,
       with ``CNT_BURSTS`` 4 and ``CNT_SMP_DROP`` and ``CNT_MAP_LATE`` 0.
     - passes
   * - plan_write_in_release
     - a switch and a second ``PLAN`` write back to the old plan, 15 times from A and 15 from B. The
       second write is issued one ``hclk`` cycle later each time, from four cycles after the last
       ``STATUS`` read that showed the old active plan in a calibration switch to one cycle past the
       end of that switch. A beat goes out on every clock from 18 core clocks after
       the first write to just before the next strobe, and an entry waits. Every ``STATUS`` read must
       show ``STATUS[1]`` 1 and the ports closed until the second sequence ends, within 206 ``hclk``
       cycles of its write, on the old plan. The entry must be taken only after the strobe and
       ``CNT_SMP_DROP`` must stay 0.
     - passes
   * - plan_set_back
     - in plan A and then in plan B, a ``PLAN`` write to the other plan while the FEC holds the drain,
       then a write back to the active plan. ``STATUS[0]`` must never change, the drain must close
       every open entry, and until the next regular strobe, 150 beats later, a beat goes out on every
       clock and an entry waits. ``map_ready`` must stay low, ``STATUS`` must read the ports closed
       until the strobe and open after it, and ``CNT_SMP_DROP`` must stay 0.
     - passes
   * - decision_clock
     - three releases of ``rst_n`` in plan A, the second and third after a reset in mid-payload. The two
       resets fall on edges 1 and 2 modulo four after the release before them. With ``dec_ready`` held
       high, every payload decision must be taken on an edge whose number after the latest release is a
       multiple of four (Interface, Throughput and guard). 88 decisions are checked.
     - passes
   * - header_tie
     - two bursts whose headers correlate equally with the codewords of index 0, 8, 16 and 24 (Interface,
       Header), on untrained terminals, with a 64-QAM burst between them. Both must decode as QPSK and
       give their payload, with ``CNT_BURSTS`` at 3 and ``CNT_HDR_FAIL`` at 0.
     - passes
   * - same_terminal_guard
     - two QPSK bursts of terminal 12 at 0.9 of the nominal level, the second 150 symbols long at guards
       3 to 14, behind an accepted 150-symbol burst and behind refused 0- and 3-symbol bursts. ``S``
       must count 2 bursts at every guard, and after two accepted bursts hold a gain within one unit
       and a delay within 8 units of the pair at guard 14 (Interface, Training write-back).
     - passes. After two accepted bursts ``S`` holds gain 0x1021 and a delay of 41 to 48 at every guard
   * - same_terminal_late_beat
     - the pairs of same_terminal_guard at guards 6 to 9, with header symbol 0 of the second burst taken
       0 to 3 clocks late, as the sample port allows. ``S`` must count 2 bursts, and after two accepted
       bursts hold the gain and delay of the pair at guard 14 within the same bounds.
     - passes
   * - short_guard_queue
     - 2-symbol QPSK bursts of terminals 0 to 3, every entry offered at once after the strobe: ten at
       guard 3 (starts 50 to 239), twelve at guard 32 behind a 4000-clock hold of ``dec_ready`` and 24
       behind a 6000-clock hold. The first two sets must complete with ``CNT_OVERFLOW`` and
       ``CNT_MAP_LATE`` 0. In the third, no entry taken eight or more clocks ahead of its start may be
       late, every entry closed with code 7 must be counted in ``CNT_OVERFLOW``, and all must complete
       unless the peak bank occupancy reads 255 (a bank was full).
     - passes. 24 of 24 complete in the third set, at a peak bank occupancy of 169
   * - queue_records
     - 44 QPSK bursts of 2 payload symbols at guard 3 and 40 header-only bursts at guard 3, every entry
       offered at once, and 30 bursts of 2 payload symbols at guard 10, each followed by three entries
       that overlap it and send nothing on air. The first two trains must complete with
       ``CNT_OVERFLOW`` and ``CNT_MAP_LATE`` 0 and a peak bank occupancy below 255, and in the third
       every burst must complete and the 90 overlapping entries must be counted late. Last, 20 bursts
       behind a hold of ``dec_ready``, the last one followed by 1,100 overlapping entries, more than a
       record's trail holds, must each give their one word in order.
     - passes. Peaks of 210 and 144, 90 late entries, and 1,100 in the last train
   * - slow_release
     - two QPSK bursts of 236 payload symbols at guard 3, then 90 bursts of 2 payload symbols at guard 3
       for two terminals in turn, every entry offered at once. ``dec_ready`` is held low for about 2,990
       clocks, then high one clock in 76 until about 6,990 clocks, then high. ``CORE_STATUS`` is read
       and ``CNT_CLEAR`` written every 300 clocks. Every burst that does not give its decisions must
       meet a 300-clock window whose peak bank occupancy reads 235 or more, since a burst needs 21
       places (Interface, Throughput and guard). The same train follows with 1-symbol bursts and one
       clock in 60, and with 2-symbol bursts and one clock in 100 for 5,000 clocks.
     - passes. 29, 27 and 17 of 92 complete; no burst closed below a peak of 235
   * - ahb_write_at_header
     - a ``MEM_CMD`` write of S and then of T3 of a terminal, completing at times swept one core clock at
       a time from 14 core clocks before header symbol 0 of its QPSK burst is taken to 16 after, one
       burst per point, in plan A and plan B. The terminal's words must then equal either those that a
       burst leaves with the word written long before, or the words as written, and a write that
       completes eight or more core clocks ahead must be used. Each point's outcome is printed.
     - passes
   * - ahb_write_after_burst
     - a ``MEM_CMD`` write of each of a terminal's seven words, completing at times swept one core clock
       at a time from the last look-ahead beat of its QPSK burst to 64 core clocks after the burst's
       ``last`` word is first presented, one burst per point. Every write must read back as written.
     - passes
   * - carrier_phase
     - one terminal from its default words, each burst turned by a fixed angle: header-only bursts and
       300-symbol payloads of every modulation at 22 angles around the circle (every degree with
       ``+carrier_full=1``), without and with a carrier offset of 5 phase units per symbol. Every
       decision must be right and ``S[63:48]`` within 2 of the true step.
     - passes
   * - overflow_across_strobe
     - 28 QPSK bursts of 40 payload symbols at guard 32, with ``dec_ready`` held from the first one until
       2000 clocks past the next frame strobe, so that both banks fill. Every entry closed with code 7
       must be counted in ``CNT_OVERFLOW``, and none as late.
     - passes. 20 of 28 closed with code 7, ``CNT_OVERFLOW`` 20
   * - late_behind_full_queue
     - 22 QPSK bursts at guard 32 behind a hold of ``dec_ready``, then two entries offered only after
       both their start beats. Both must be closed with code 7 and counted in ``CNT_MAP_LATE``, and
       ``CNT_OVERFLOW`` must stay 0.
     - passes

plan_during_switch simulates 55 us, clear_with_event 17 us, counter_saturation 637 us,
quiet_window_beats 26 us, reset_first_beats 19 us, decision_clock 21 us and header_tie 21 us, against
1,523 us for the twelve. The dropped
beat is the one counted event that needs no burst, and at three drops in four clocks the counter
saturates after about 87,400 clocks, so counter_saturation is the longest of these runs. It
takes about 0.8 s of wall time. Every check of the first three runs was seen to fail once with its
expected value changed in a scratch copy of the bench, and quiet_window_beats failed on the RTL before
the fix described below.

same_terminal_guard simulates 511 us and short_guard_queue 130 us. The three sweeps are the longest
runs of the testbench, at about 2 ms for ahb_write_at_header, 4 ms for carrier_phase and 9 ms for
ahb_write_after_burst (the simulator gives these to the millisecond).

reset_at_switch_end simulates 221 us, plan_write_in_release 177 us, plan_set_back 53 us,
reset_core_ports 41 us and reset_ahb_ports 37 us. In reset_at_switch_end the releases that waited for
the strobe end 71.3 ns after the ``PLAN`` write in the switch to B and 83.2 ns in the switch to A, and
the first releases that took beats at once come at 72.6 ns and 88.8 ns. The bench places the fall of
the drain request at 106.7 to 160.0 ns after the write in both directions, so the outcome changes two
and a half to four core clocks before the earliest fall.

The five runs were run against a scratch copy of the RTL in which ``burst_control`` never raises
``fe_strobe_wait``, the fault that quiet_window_beats found before the fix. reset_at_switch_end fails
there because no release waits for the strobe in either direction. plan_write_in_release reads
``CNT_SMP_DROP`` 139 after its first trial, and plan_set_back reads 439 after its drain in plan A.
reset_core_ports and reset_ahb_ports pass on that copy, since they do not reach the path. Their
first-cycle checks, the core-window check of reset_at_switch_end and the ``STATUS`` checks of
plan_write_in_release and plan_set_back were each seen to fail once with the condition inverted in a
scratch copy of the bench.

In the function checks below, no mutant is caught by these five runs alone.

These runs have known limits:

- reset_at_switch_end cannot see the drain request, so it places the fall only within 53 ns (four
  ``hclk`` cycles) from ``STATUS`` reads. The bounds that it checks for the change point are wider than
  the Interface's by that much.
- Software keeps ``rst_n`` low until ``STATUS[0]`` shows the new plan, so no release comes earlier than
  about 60 ns after the ``PLAN`` write. The first targets of each sweep fall on that point, and the
  earliest release that waited lies only five to six core clocks before the earliest fall.
- reset_at_switch_end asserts ``rst_n`` before the ``PLAN`` write. A reset that begins in a drain and
  ends across the fall is not swept. plan_switch releases such a reset only after the sequence has
  ended.
- plan_write_in_release cannot tell which second writes landed after the fall. The release state lasts
  at least the two ``hclk`` cycles of the acknowledge synchronizer, and the writes are one cycle apart
  from inside the switch wait to past the end of the sequence, so some of them land in it. Writes that
  land in the wait or after the end give the same outcome at the ports, and the run checks them the same way.
- The beat on the first edge after a release of ``rst_n`` may be ignored or taken (Interface, Samples),
  so reset_core_ports and reset_at_switch_end only check that it adds no count.

The requirements ask for each reset alone, in mid-traffic, with an access in the first cycle after it
ends. The table gives the run that does this for each reset and port. For ``hresetn`` the first cycle
is that of ``hclk`` at the AHB port and the first core clock after the release at the other ports.

.. list-table::
   :header-rows: 1
   :widths: 10 12 22 56

   * - Reset
     - Port
     - Run
     - What is checked
   * - ``rst_n``
     - Samples
     - reset_first_beats, reset_core_ports, reset_at_switch_end
     - a beat on the first rising edge after the release, which adds no count, and beats on edges 12
       and 14, of which the second is counted (reset_first_beats in mid-payload and before any strobe,
       reset_at_switch_end at the end of a plan switch). Beats on every clock of the reset are ignored
       and not counted (reset_core_ports).
   * - ``rst_n``
     - Burst map
     - reset_core, reset_core_ports, reset_at_switch_end
     - an entry waiting from before the release, ``map_ready`` low until the strobe, and the entry taken
       within eight clocks of it
   * - ``rst_n``
     - Decisions
     - reset_core, reset_core_ports, reset_at_switch_end
     - ``dec_valid`` low in the reset, also with a word waiting when it falls, ``dec_ready`` high from
       the first clock, and the reset closing word within 16 clocks before any other word
   * - ``rst_n``
     - AHB-Lite
     - reset_core, reset_core_ports, reset_at_switch_end
     - a core-window read cut by ``rst_n`` ends with ERROR (reset_core). A core-window read in the first
       bus cycle gets ERROR and ``STATUS[2]`` reads 1 within 12 core clocks and 3 ``hclk`` cycles
       (reset_core, reset_at_switch_end). A sector register read in the first bus cycle answers OKAY
       with its kept value (reset_core_ports).
   * - ``hresetn``
     - Samples
     - reset_ahb_ports, reset_ahb
     - the stream runs through the reset, and the beat at the first core clock after the release is a
       payload symbol whose decision is checked, with ``CNT_SMP_DROP`` 0
   * - ``hresetn``
     - Burst map
     - reset_ahb_ports
     - a new entry at the first core clock after the release is taken at that edge
   * - ``hresetn``
     - Decisions
     - reset_ahb_ports, reset_ahb
     - a word held by the FEC over the release is taken at the first core clock after it, and decisions
       go on unchanged in plan A (reset_ahb_ports) and plan B (reset_ahb)
   * - ``hresetn``
     - AHB-Lite
     - reset_ahb, reset_ahb_ports
     - ``hreadyout`` high and OKAY while ``hresetn`` is low, a core-window read cut by it, a read of
       ``ID`` and a core-window read of ``MEM_ADDR`` in the first bus cycle (reset_ahb), and a
       core-window write of ``MEM_ADDR`` in the first bus cycle (reset_ahb_ports)

plan_switch also releases each reset alone after a drain that it cut, with an access in the first
cycle after the release.

reset_first_beats was run against a scratch copy of the RTL in which ``burst_control`` also raises
``fe_strobe_wait`` when it leaves the start-up state, so the sample port waits for a strobe after
``rst_n`` as it does after a plan switch. It failed there with ``CNT_SMP_DROP`` at 0 at all three
reads. The twelve sign-off runs and quiet_window_beats pass on that copy, because beats that are
ignored are not counted either. clear_with_event and counter_saturation fail on it as well, but only
because the drops they send after power-on go uncounted, and neither run checks the bound of twelve
clocks.

The clock in which a ``CNT_CLEAR`` write takes effect cannot be seen at the ports. clear_with_event
therefore shows that the clear wins over an event in its clock, but a design that counted that event
would look the same as one whose clear took effect a clock earlier. Eight trials at drifting phase
make a drop in the clock of the clear all but certain, though the bench cannot confirm it.

quiet_window_beats failed on the RTL before the fix, with ``CNT_SMP_DROP`` at 1 after the switch to B
and 4 after the switch back to A. The cause was in ``burst_control``. When the core saw the drain
request fall, its port state went from halted to open and ``fe_open`` rose in the next clock. From then
on ``sample_input`` took every beat and counted every one that came less than four clocks after the one
before, while only the map port waited for the strobe. Until ``STATUS[1]`` reads 0 the capture block
still sends on the old clock, and the new clock can sample one of its beats twice. After the neighbours
have changed clocks, their first beats need not keep four clocks from their last. The run counted the
early beat after the switch to B, and after the switch back to A one ``clk_b`` beat taken twice on
``clk_a`` and two beats after the neighbours' change. plan_switch checks ``CNT_SMP_DROP`` once, after
its last switch, and passes because no such beat falls there. A variant of it with strobes in the
switch wait of its first two switches, which moves the later switches by a few clocks, read 1 at that
check.

``burst_control`` now raises ``fe_strobe_wait`` together with ``fe_open`` when it leaves the halted
state, and clears it once a strobe beat has been taken or when the core drains again. While it is high,
``sample_input`` takes only a beat that carries the frame strobe, and the drop counter counts nothing
(Plan switch, step 4). The strobe beat is taken in the same clock as before the change, so no latency
moves. After ``rst_n`` the port opens from the start-up state without the wait, as the Interface
requires (Samples).
A core that leaves reset while the drain request is still up passes through the halted state and waits
for the strobe as well. It took no beat before the request fell even before the change, so a reset
that ends inside the switch wait misses the bound of twelve clocks. The Interface now gives that
outcome (Resets during a plan switch), and reset_at_switch_end checks it.

The burst-control unit bench (Icarus) sends a beat two clocks after another between the fall of the
request and the strobe, and checks that the port waits and that ``CNT_SMP_DROP`` stays 0. The
front-end unit bench (Verilator, since Icarus does not take its ``iff`` event controls) checks that
only the strobe beat is taken while ``fe_strobe_wait`` is high. With the change taken out of a scratch
copy of the RTL, the first reads ``CNT_SMP_DROP`` 1 and the second counts 5 beats taken where 3 are
expected.

plan_during_switch failed on the RTL before its fix with two faults, and the RTL was corrected at both
causes:

- The burst queue takes the end pointer of a burst cut by a drain from the bank's write pointer in the
  first clock of the drain. The write side still wrote a symbol in that clock, because its open flag
  clears only in the next one, so the read side released the bank one symbol short of the write
  pointer. The next burst in that bank was then read from one symbol before its header symbol 0, and
  every payload decision came one symbol late (115 symbol errors in bursts 5, 9 and 13).
  ``burst_writer`` now writes no symbol while the drain flushes the write side.
- A ``PLAN`` write during the eight-cycle switch wait let the sequencer drop the drain request between
  the two sequences. The core reopened its sample port on ``clk_b`` while the capture block stayed on
  ``clk_a``, and a beat that came early was counted (``CNT_SMP_DROP`` read 1). Beats in the quiet
  window are ignored and not counted (Interface, Plan switch), so the RTL was at fault.
  ``plan_sequencer`` now keeps the request up when ``PLAN`` differs from the active plan at the end of
  the wait and goes straight to the next switch (Plan switch).

Neither change moves a latency or a port. The AHB unit bench checks that a write during the switch
wait gives exactly one fall of the drain request over both switches, and fails on the sequencer
before the fix.

The same command measured coverage and mutants on this RTL and testbench, with the 22 runs of the
extra bench (the function checks on commit ``687edc2``):

.. list-table::
   :header-rows: 1
   :widths: 40 40 14

   * - Check
     - Result
     - Verdict
   * - line and branch coverage of the bench
     - 99.1 % of lines (1,810 of 1,827), 97.4 % of branches (826 of 848)
     - passes
   * - mutants over all modules
     - 26 of 30 caught, and 1 more (26) proved equivalent
     - passes
   * - mutants in the control logic
     - 18 of 20 caught, 95 set aside by the check's rule and drawn again
     - passes

The twelve runs alone reach 96.7 % of lines and 94.2 % of branches, and catch 26 of 30 and 15 of 20
mutants, which is what counts at a release, against bars of 26 and 14. Over all modules they therefore
meet the bar with nothing to spare. The extra bench catches three mutants in the control logic that the
twelve miss: 93 with header_tie, 105 (the header of a burst taken as whole at every symbol) with
slow_release, and 109 with decision_clock. The lines and branches that only the extra bench reaches are
mostly the write side's handling of a burst cut before its header is whole. Two branches of it are
reached by no run: the cut record kept as a closing record (``burst_queue``), which within the bound of
Throughput and guard needs the record before it to be the head, and the cut of a burst's first symbol
(``burst_writer``). Neither is reached within that bound, by argument and not by proof: a record right
behind the head is in the other bank from the head, since only a burst dropped at a full bank turns the
bank order without a record, and a full bank needs records of its own ahead; and no other burst writes
a bank between a burst's start beat and its first symbol. Both are kept as guards. The bench
took 620 s, coverage 641 s and the mutants 1,140 s at ``-j 4``, beside placement trials.

Some cases of the twelve runs each target one mutant that the other runs miss:

- Mutant 3 of this draw leaves the last end of the overlap check unmarked when a burst starts. An
  entry that overlaps the burst before it is then dropped only once its own start has passed. The case
  in errors that puts such an entry at the last look-ahead symbol of the burst before, with a burst at
  guard 3 behind it, catches it: the burst behind is then taken too late and closes with code 7, and
  ``CNT_MAP_LATE`` reads 4.
- The equal-regressor case of terminals: taps that start equal and see equal regressors stay equal
  (Equalizer), so it compares tap 0 with taps 2, 4, 8 and 10 after each burst. It catches a change in
  tap 0's first product that moves that tap's training by a few LSB and changes no checked decision.
- The late-entry case of plan_b puts an overlapping entry next to the held burst of a backlog, so that
  a lookup that reads the closing flag of the wrong record loses the pending half, and ``S[1:0]``
  counts one burst too few.

The mutant check lists 2, 11, 14 and 20 over all modules and 96 and 101 in the control logic as
survivors, because its own proof does not decide them. The frame-tag change (111) comes from an earlier
draw and is not in this one, and its proof stays:

.. list-table::
   :header-rows: 1
   :widths: 8 36 26 24

   * - Mutant
     - Change
     - Answer
     - Result
   * - 2
     - ``valid`` of record 19 held at 1 where a drain takes the end pointers of ``burst_queue``
     - argued: a record's end pointer is written at its save or at a drain before it is read, and it is
       read only for a burst record that is complete, so a pointer taken for an empty place is never
       read
     - not proved
   * - 11
     - ``saved_bursts`` of ``timing_recovery`` never reset
     - proof ``timing_saved_bursts_reset``
     - equal
   * - 14
     - ``s1_square`` of ``interpolator`` never reset
     - proof ``interpolator_square_reset``
     - equal
   * - 20
     - the first end-of-wait comparison of ``plan_sequencer`` held at 1 in the logic of ``drain_req``
     - proof ``plan_sequencer_wait``
     - equal
   * - 93
     - ``~upper_a`` inverted in ``best_keep`` of ``header_decoder``
     - run header_tie
     - fails with the mutant, passes without
   * - 96
     - ``fetched`` held at 0 in the read request of ``burst_reader``
     - argued: ``available`` is low in the clock after every fetch, so no second read follows in the
       same slot
     - not proved
   * - 101
     - ``activate`` inverted where the write side toggles the bank parity
     - argued only for beats four clocks apart and no burst dropped at a full bank: the parity then
       turns in every clock but a burst's start, an odd number of times between two starts, so each
       burst still takes the other bank. Otherwise two bursts can take one bank, which changes an output
       only when a bank fills. No run shows it.
     - not proved, a listed weakness
   * - 105
     - ``symbol_position == 18`` held at 1 in ``symbol_whole`` of ``burst_writer``
     - run slow_release
     - fails with the mutant, passes without
   * - 109
     - ``phase`` of ``burst_reader`` never reset
     - run decision_clock
     - fails with the mutant, passes without
   * - 111 (earlier draw)
     - bit 1 of the frame tag's increment inverted in ``burst_writer``
     - proof ``frame_tag_renaming``
     - equal

Mutant 93 changes which of two equal peaks from different groups of the transform the header decoder
keeps when the later one has ``u5`` at 0. The Interface document now gives the rule for a tie (Header), the
lowest index wins, and header_tie sends a header that ties index 0 with index 8. With the mutant applied
to a scratch copy of the RTL, the first tie burst decodes as code 4, and header_tie fails on its
modulation and on every decision of it. Without the mutant it passes.

Mutant 106 starts the read side's four-clock slot at whatever phase the counter held when ``rst_n``
fell. Decisions keep their content and order, so only their clock within the symbol period moves. The
Interface document now fixes that clock against the release of ``rst_n`` (Throughput and guard), and
decision_clock checks it after three releases. Two resets one clock apart in the symbol period cannot
both leave the counter in step, whatever its value at power-on and whether or not it counts during the
reset. With the mutant applied to a scratch copy, decision_clock fails with decisions at edge 2 or 3
modulo four: after the first release when the counter runs through the reset, and after a mid-payload
reset when it holds over it. Without the mutant the run passes.

The proofs stand in ``tests/proofs/`` and are run by ``python3 scripts/mutant_proofs.py``, which exits 0
only when every proof is decided equal. Each proof names the RTL files of its module or cluster and the
text changes that make the mutated copy, which the script applies to a scratch copy in the build folder.
Yosys builds a miter of the original and the mutated top from a start of zeros, with every input free
and ``rst_n`` taken at the clock edge, and ABC (``dprove``) decides it. For a lost reset, the mutated copy
loads a free value into the register at every reset, which covers any value that it held before. In
``interpolator`` and ``plan_sequencer`` every other register is reset, so this also covers a reset that
sees no clock edge. The write side and the burst queue hold registers without a reset, and for their
clusters that case is argued and not modelled. Among them, ``full_index`` and ``full_tag`` of
``burst_writer`` are read only together with ``full_seen``, which is reset and is set only in a clock
that writes both. A port of a cluster's module that the cluster leaves unconnected, or connects at
another width, stops the build of the proof.

- Mutant 11. ``saved_bursts`` reaches ``timing_state`` directly, so the module alone differs in the
  clock after a reset. The write side passes ``timing_state`` on as the burst's front-end state, and the
  burst queue stores it only four clocks after a last symbol. The proof therefore runs on the cluster of
  ``timing_recovery``, ``burst_writer`` and ``burst_queue``, wired as in ``front_end`` and
  ``burst_control`` (``tests/proofs/saved_state_cluster.sv``), with the AGC half of the state and every
  input of the timing loop free, ``load_chain`` among them. With the 32-record burst queue and its
  live-burst view, the miter has 5,168 flops and 64,300 AND nodes and is decided equal.
- Mutant 14. The proof runs on ``interpolator`` alone and is decided equal in about 60 s. The stale
  value reaches ``s2_horner`` in the first clock after a reset, while ``s2_mu`` loads 0, so the second
  Horner step never carries it on.
- Mutant 20. The proof runs on ``plan_sequencer`` alone. The mutated copy keeps both comparisons for the
  state and takes the request from a branch of its own that holds the first comparison at 1. It is
  decided equal in under 1 s.
- The frame-tag change (111). The tags of the mutant run 0, 3, 2, 1, the negatives of the true ones
  modulo four. The tag is written and compared in ``burst_writer`` and stored with each entry in
  ``map_fifo``, so the cluster is those two, wired as in ``burst_control``
  (``tests/proofs/frame_tag_cluster.sv``). The burst queue lies outside the cluster, so its lookup and
  its live-burst view are free inputs. The miter stayed
  undecided in ABC, within the 60 s limit of ``dprove`` and in a trial of about three minutes, so this
  proof uses matched induction instead (Yosys ``equiv_make``, ``equiv_simple`` and ``equiv_induct``).
  Every register and output is matched with its twin by name, except the tag registers and nets: the
  frame tag, the tags of the map FIFO's entries and of its head, the prepared entry's tag and
  ``full_tag``, the tag of the last beat taken while the burst queue was full. In their place the proof
  adds a plain view of each tag to both copies, the tag itself in the original and its negative in the
  mutated copy, and matches those. With the 32-record burst queue and its live-burst view, all 1,251
  matches, the 34 outputs among them, are proved by induction, and they hold at the start of zeros. It
  takes about 2 s.

Each proof is seen to fail on a bad input in ``tests/cases/``: the interpolator with ``s1_mu`` also
free at reset (outputs differ in frame 5), the sequencer with both comparisons held at 1, so the
request falls in the first clock of the wait (frame 3), the timing loop with ``finishing`` set by the
reset, so the loop reads the stale count (frame 27, found by the random simulation of ``dprove``), and
the frame tag counting 0, 2, 0, 2, where 8 of the 1,251 matches are not proved. With the same step of
two, the miter of ABC finds outputs that differ in frame 4. A fifth case leaves ``load_chain`` of the
timing loop unconnected in its cluster, and the proof stops at the build.

The runs and proofs for the survivors have known limits:

- decision_clock runs in plan A only, and its rule of edges at multiples of four was taken from the
  first run of the RTL, not derived from another document.
- header_tie makes one tie, index 0 against 8, 16 and 24, on untrained terminals.
- The cluster wrappers in ``tests/proofs/`` are wired by hand as in ``front_end`` and
  ``burst_control``, and do not follow a change of the signal that drives a port there.
- The failing case of the frame-tag proof shows matches that are not proved, not a counterexample.

Our own scripts cover what the sign-off command does not measure. Each is seen to fail once on a bad
input, given in the third column. The Makefile has a ``check-`` target for each of the first seven.

.. list-table::
   :header-rows: 1
   :widths: 34 24 24 14

   * - Check
     - Command
     - Seen to fail with
     - Result
   * - Clock-switch simulation (Icarus), 400 switches at random relative phase. Shortest high and low
       pulse at the switch output at least 3.3 ns, longest switch at most eight ``clk_b`` cycles.
     - ``python3 scripts/clock_switch_sim.py``
     - ``--broken``, a plain multiplexer in place of the switch
     - 3.636 ns, 3.99 cycles, passes
   * - Four-state reset check (Icarus). No unknown value on ``dec_valid``, ``dec_data``, ``map_ready``,
       ``hreadyout``, ``hresp``, ``hrdata`` or ``scan_out``, nor inside on the plan sequencer's
       ``drain_req`` or the write enable of either symbol bank, for 10 us after the resets are released.
       In that time the bench writes terminal 5's default memory words over AHB and sends one map entry
       (start 16, length 24) after each of two frame strobes, so that each bank is written by one burst.
       The run fails when either bank sees no write.
     - ``python3 scripts/reset_x_check.py``
     - ``--drop-reset``, the decision FIFO count without its reset, ``--drop-drain-reset``,
       ``drain_req`` without its reset, ``--drop-parity-reset``, the write side's bank parity without
       its reset, and ``--no-map``, no map entry sent
     - 43 clocks with a write in each bank, 49 decision words, passes
   * - Equivalence proofs of mutants 11, 14 and 20 and of the frame-tag change, original RTL against a
       mutated copy
     - ``python3 scripts/mutant_proofs.py``
     - the five cases ``tests/cases/proof_*.toml``, four of them a change that reaches an output and one
       a cluster with a port left unconnected
     - 4 of 4 equal, passes
   * - Carrier-loop latency from the datapath unit bench, at most 14 clocks
     - ``python3 scripts/carrier_loop_latency.py``
     - ``--extra-stages 4``, four more coefficient registers (16 clocks)
     - 12 clocks, passes
   * - SRAM macro controls, address, data and mask driven only by registers on the macro's clock net
       without asynchronous reset (Yosys on the RTL)
     - ``python3 scripts/macro_inputs_check.py``
     - ``tests/cases/macro_inputs_async_clear.sv``, a symbol bank wrapper with its controls cleared by
       ``rst_n``, address and data on a gated clock and a gate on ``A_REN``
     - 9 macros, 63 pin classes, passes
   * - Scan shift simulation through every chain of the placed netlist (Verilator)
     - ``python3 scripts/scan_shift_sim.py``
     - ``--broken``, two scan inputs of chain 0 swapped
     - all eight chains pass
   * - Floorplan check of the placed database and the flow settings: utilization, outline, macro rows
       and orientation, keep-outs, spine, pin sides and layers, routing layers, grid pins, scan chains,
       balance over the core-tree chains and chain ends. An item listed in ``signoff/pending`` as
       ``floorplan_`` and its name is printed OPEN, and a listed item that passes or does not exist fails
     - ``openroad -no_init -exit -python scripts/check_floorplan.py``
     - ``tests/cases/floorplan_misplaced.tcl``, T0 turned over and ``smp_valid`` on the east edge;
       ``tests/cases/floorplan_pending_unknown``, a pending row for an item the check does not have
     - 23 items pass, and the utilization at the floorplan (59.2 %, against 56 +- 2 %) is open on the
       mended RTL
   * - Per-mode skew and insertion table over every sink, flops and SRAM CLK pins, from the routed
       database
     - ``make skew``
     - 
     - 

CI runs ``make ci`` on every landing. It runs ``signoff run --only lock,design,bench,coverage,mutants``,
the own checks on the RTL with their failing cases, the flow through global placement,
``signoff run --early`` on the placed database, the floorplan check with its failing case and the scan
shift simulation with its failing case. A failing case passes only when its check prints the expected
miss. A full ``make signoff`` rebuilds the block from a clean checkout and runs the command
and the scripts above.
The design is signed off when one such run gives SIGNOFF PASS and the scripts pass. The Kholm-DEMOD
design review lists, for each finding, the run that covers it.
