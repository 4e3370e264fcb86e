# Kholm-DEMOD

Kholm-DEMOD is the adaptive-modulation burst demodulator of one sector of a point-to-multipoint hub
receiver, hardened as one flat block (`kholm_demod`) in IHP SG13G2. It takes two 10-bit I/Q samples per
symbol, recovers gain, symbol timing, channel (12-tap T/2 LMS equalizer) and carrier for each terminal's
TDMA burst, decodes the QPSK header that names the payload constellation (QPSK to 1024-QAM), and hands
26-bit decisions with soft metrics to the FEC decoder at one symbol per four clocks. Nine SRAM macros hold
the symbol banks and each terminal's taps and loop state. The core clock is 137.5 MHz (plan A) or 110 MHz
(plan B) behind a glitch-free switch, with an AHB-Lite slave on its own 75 MHz clock.

![Layout of kholm_demod](doc/layout.png)

The picture shows the final database of run R39 (the flow of commit `89677a4` on the RTL of commit `687edc2`;
`runs/signoff_r39.rst`).
It is drawn by `scripts/layout_picture.py`: macros blue with their pin edge dark,
registers coloured by unit (equalizer green, carrier loop and slicer blue, front end orange, header
decoder violet, burst control red, AHB side olive), other gates grey. The white strips beside the macro
rows at the west and east edges are the 20 um routing channels.

## Targets and results

The RTL of this commit mends the defects of Release 1.0 (design review, RD-1 to RD-6), the fault-look
findings FL-20 to FL-22 and the short-burst queue limits QR-1 and QR-2. **This RTL is not signed off.**
The last signed-off layout is Release 1.0, commit `d21edf9` (run R31). Run R39 lays this RTL out with
the flow of commit `89677a4`, and `make signoff` reads **SIGNOFF OPEN** on it: 27 checks pass, clocks among
them, and slack and electrical fail on items of `signoff/pending`. Setup misses by 1.848 ns at slow in
func_a and by 0.084 ns in func_b on the equalizer's error broadcast, the AHB read data misses its output
budget by 0.537 ns in func_a and 0.263 ns in func_b, and two pins break the slew limit and five the
capacitance limit (`runs/signoff_r39.rst`, open items). The best routed database of this RTL by setup is
still that of run R37 (flow of commit `499ce3a`), with setup -1.551 ns in func_a and the other 27
checks passed (`runs/signoff_r37.rst`). Rows that name R39 give that layout's figures, rows that name
R38 or R37 the figures of those layouts, rows that name R31 Release 1.0's, and rows that name commit
`687edc2` or this RTL were measured on this RTL.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, plan A | 7.2727 ns at slow, 1.08 V, 125 C, 5 % OCV | R39: **missed**, setup -1.848 ns at slow in func_a on the equalizer's error broadcast into tap 0's products, 535 of 21,949 endpoints (TNS -357.5 ns); `hrdata` -0.537 ns against its output delay in func_a (11 of 62 outputs) and -0.263 ns in func_b; plan B register paths -0.084 ns (5 endpoints). R38: -1.849 ns on the same paths. R37: missed, -1.551 ns in func_a on the NCO accumulation, `hrdata` -0.338 ns, plan B +0.213 ns, shift +2.647 ns. R33: met, +0.033 ns in func_a | sign-off run R39; slack check on R38; sign-off runs R37 and R33 |
| Hold, every corner | 0 ns or more | R39: met, +0.044 ns at worst, as R38. R37: met, +0.048 ns at worst (fast, shift, from `map_data[22]`) | sign-off run R39; slack check on R38; sign-off run R37 |
| Throughput | at most 4.0 clocks per symbol | 4.000 | bench run `workload` on this RTL (function checks on commit `687edc2`) |
| Lost payload symbols | 0 | 0 | bench run `workload` on this RTL |
| Carrier loop, rotator input to corrected rotation | at most 14 clocks | 12 | `scripts/carrier_loop_latency.py` on this RTL |
| Switch output pulse, high and low | at least 3.3 ns | R39: 3.563 ns (low, at the core tree's first buffer `clkbuf_0_net49788` at slow), 400 switches at random phase on the routed switch with SDF delays (3.622 ns at the switch output), as R38. R37: 3.571 ns | `scripts/clock_switch_timed_sim.py` among the own checks on R39, R38 and R37 (`doc/clock_switch.rst` for the method, run R19) |
| Longest clock switch | at most 8 `clk_b` cycles | R39: 4.535 at slow, 4.210 at fast, as R38. R37: 4.315 and 4.184 | `scripts/clock_switch_timed_sim.py` among the own checks on R39, R38 and R37 |
| Clock insertion delay | at most 2.7 ns | R39: **missed**, 2.724 ns on the core tree in func_a (latest sink in the burst queue, 0.976 ns in its branch level), 2.658 ns in func_b, 1.269 ns on the AHB tree. R38: 2.724 and 2.657 ns. R37: met, 2.622 and 2.588 ns | runs R39, R38 and R37, `make skew` |
| Clock skew per functional mode | at most 0.6 ns | R39: 0.425 ns on the core tree in func_a and in func_b, 0.101 ns on the AHB tree. R38: 0.423 ns. R37: 0.316 and 0.072 ns | runs R39, R38 and R37, `make skew` |
| Clock slew | at most 150 ps at typical | R39: met, 116.9 ps at worst, at the switch's clk_a synchronizer (`u_clock_switch.meta_a`), whose clock wire has no repeater; 0 of 10,439 pins over in every mode. R38: missed, 162.12 ps at tap 7's `product[0]` register, which the ECO stage had put 313.7 um from its leaf buffer. R37: 141.7 ps | sign-off command's clocks check on R39 and R38; sign-off run R37 |
| Outline | rectangle 1.4:1, 56 % starting utilization | die 1,938.24 x 1,394.82 um (2,703,496 um2), core 1,918.08 x 1,372.14 um; 56.2 % at the floorplan on the frozen netlist, 65.9 % on this RTL with the synthesis of this commit (open, `signoff/pending`); R39: 83.1 % routed with the macros (79.1 % of the core less the macros) | runs R31 and R39 |
| Routing layers | signals Metal1 to Metal5, TopMetal2 unused | R39: Metal2 to Metal5; routing, antenna, LVS and DRC (the kit's deck, 862 rules) pass. R37: the same checks pass | sign-off runs R39 and R37 |
| Static IR drop | at most 3 % per rail | R39: 0.150 % at worst (1.80 mV on VDD) at 131.9 mW on the workload run. R37: 0.150 % (1.80 mV on VSS) at 132.6 mW | sign-off runs R39 and R37 |
| Bench | every run passes | this RTL: 18 of 18 sign-off items (the twelve runs), and the 22 runs of the extra bench pass; R39: gate-level simulation 24 of 24 | sign-off run R39; function checks on commit `687edc2` |
| Coverage | 90 % of lines and branches | 99.07 % lines, 97.41 % branches; 96.7 % and 94.2 % by the twelve runs | sign-off run R39 |
| Mutants | 85 % of 30, 70 % of 20 in control | 26 of 30 and 15 of 20 by the twelve runs; 26 of 30 and 18 of 20 with the extra bench. Survivors 11, 14 and 20 are proved unable to change an output (`scripts/mutant_proofs.py`); 2, 96 and 101 are argued, not proved (specification, Verification) | sign-off run R39; function checks on commit `687edc2` |
| Cells | 64,000 planned (at most 1.5 times synthesized) | this RTL: 88,941 synthesized, 114,884 in R39's final database (flow report). R33: 78,156 synthesized, 101,122 in the final database | `flow/synth.tcl` of this commit; runs R39 and R33 |

## Status

**This RTL** keeps the mends of the six defects of Release 1.0 and adds, since run R33:

- The burst queue holds 32 records, and a closing entry (late, overlapping, dropped at a full bank or by
  a drain) adds to the trail of code-7 words of the newest record in place of a record of its own. A
  burst whose bank is full at its start beat is dropped there as an overflow (design review, QR-1). A
  burst cut by a full bank before its header is whole gives no decision: its symbols are taken back out
  of the bank and its record becomes a closing entry, so only bursts that hold at least 19 places of a
  bank keep a record (QR-2). Records therefore do not run out before a bank would overrun, whatever the
  burst lengths and the `dec_ready` pattern, as long as no more than 1,000 entries in a row close with
  code 7 (specification, Write side, gives the count; Interface, Throughput and guard, the bound).
  Bench run `queue_records` shows the 44 bursts of 2 symbols at guard 3 complete at a peak bank
  occupancy of 210, where the RTL before closed 10 of them with code 7, and `slow_release` shows no
  burst closed without its decisions while every 300-clock window's peak stays below 235, where the RTL
  before closed 9 such bursts behind 24 records of cut bursts. The Interface document states the bank
  rule of Release 1.0 again.
- No register in front of the tap and state wrappers has an asynchronous clear, and the memory
  enable's register alone takes the core reset, so the access that the first edge after a release of
  `rst_n` makes comes whole from one request or is not made (FL-20). The macro input check traces each
  macro input one register stage further up and fails on the RTL of R33 (42 of 42 pin classes).
- Each waiting entry carries its own mark of a start passed while the queue was full (FL-21, FL-22).
- The synthesis maps register arrays to flops before its memory passes, so the register comparison of
  rtl pairs the header decoder's registers (the cause of R33's open rtl item; rtl passes 7 of 7 on
  R36a's routed database).
- The write side's load of the front-end state takes a lookup and compare registered a clock earlier,
  which cuts the path that `eco_skew` mends in R33.

The twelve runs and the 22 runs of the extra bench pass on this RTL, as do coverage and mutants
(commit `687edc2`), the carrier-loop latency (12 clocks), the four-state reset run, the zero-delay switch
simulation, the mutant proofs (4 of 4) and the macro input check. Bench run `reset_in_tap_write`, kept
outside both benches, fails as before (FL-23).

**Layout of this RTL.** Run R39 (`runs/signoff_r39.rst`) is the flow of commit `89677a4` on this RTL, every
stage from an empty build folder at 8 threads; up to `eco_fix` it repeats run R38
(`runs/signoff_r38.rst`). The synthesis maps the NCO accumulation's input cone in an ABC run of its
own, ahead of the rest, and the fine pass of Yosys's `synth` no longer runs its own ABC mapping, which
turned carry trees back into ripple chains: the accumulation maps 20 gates deep in place of 45, and the
NCO path is not among the 60 worst endpoints at global route, on the extracted routed database or in
the final database. Setup reads -0.675 ns after placement, -0.545 ns after the tree and -1.607 ns at
global route (R36b: -0.991, -0.529 and -2.590 ns); detailed routing ends with 0 violations and 0
antenna violations. The ECO stage repairs on the extracted routed database (-1.675 ns); `eco_fix`
routes the clock trunks again and repairs slew, capacitance, setup and hold once more; and
`eco_clock_slew`, the last ECO stage (`flow/eco_stages.txt`), moves each register or macro clock pin
over 135 ps at typical to the nearest leaf buffer of its clock with room, since the ECO stage's
legalization can put a resized register far from its leaf buffer (on R38 tap 7's `product[0]`, 313.7 um
away, at 162.12 ps). The buffers of drive 1 that the first two stages' electrical repairs put in drive
0.32 to 0.37 pF once routed, so the final database misses setup by 1.848 ns at slow in func_a on the
equalizer's error broadcast into tap 0's products. `make signoff` reads **SIGNOFF OPEN** on R39: 27
checks pass, among them clocks (116.9 ps of clock-pin slew at worst), drc, lvs, gatesim and rtl, and
slack and electrical fail on items of `signoff/pending`. The core tree's insertion reads 2.724 ns in
func_a, over the 2.7 ns limit (`make skew`).

**Run R40** (`runs/layout_r40.rst`) builds this RTL again from an empty build folder at 8 threads, with
the flow of R39 up to `route`, whose figures it repeats, and the ECO stages of commit `69880b8`. It
finds the cause of R38's and R39's weak buffers: on the extracted parasitics alone the ECO repairs saw
no wire on the nets they made. The ECO stages now estimate those nets, with a quarter more signal
capacitance than `flow/rc.tcl`, whose estimate on R40's detailed route reads 4.244 pF of wire on the
worst paths where extraction reads 5.500 pF. After the ECO stage the extracted database reads -1.614 ns
(TNS -83.1 ns), where R38's read -2.506 ns (TNS -1,486.0 ns). The final database reads setup -1.605 ns
at slow in func_a on 197 endpoints (TNS -144.9 ns) and met in func_b, from the burst queue's head select
into the write side's restore word, about 30 cells that took 7.5 ns after the ECO stage where the period
leaves 6.7 ns. `hrdata` misses by 0.439 ns in func_a and 0.086 ns in func_b. Four pins break the slew
limit (2.717 ns) and two the capacitance limit (326.6 fF), one net the antenna rule (ratio 222.41),
clocks and routing pass (clock-pin slew 108.56 ps), and the core tree's insertion reads 2.754 ns in
func_a (sign-off command with `--only` on the slack, electrical, clocks, antenna, routing and parasitics
checks; `make skew`). So R40 is better than R39 in setup and the AHB read data and worse in slew,
insertion and the antenna rule; the hand-off views stay R39's.

**Run R37** (`runs/signoff_r37.rst`), the flow of commit `499ce3a` on this RTL, is the best routed
database of this RTL. The sign-off command reads **SIGNOFF FAIL** on it: slack (-1.551 ns at slow in
func_a on the NCO accumulation, `hrdata` -0.338 ns) and electrical (321.8 fF on one placement buffer)
fail, and the other 27 checks pass, among them drc (0 markers), lvs (11 of 11), gatesim (24 of 24), rtl
(7 of 7), routing, antenna, parasitics, clocks, power and ir.

**Run R33** is the layout of the RTL of commit `d8305ec` through `eco_skew` (`runs/signoff_r33.rst`).
The sign-off command read **SIGNOFF OPEN** on it with 28 checks passed, only rtl's register comparison
open; that item's mend is in the synthesis of this RTL.

**Release 1.0** is commit `d21edf9`, built as run R31 (`runs/signoff_r31.rst`). Its design is that of
run R30c: every stage from synthesis on the RTL with the plan-switch and quiet-window corrections, a
clock tree with one branch per band, the path ECO, the setup ECO in two passes and last `make eco_last`,
which repairs slew and capacitance misses beside their driver's pin and sizes gates on the last failing
paths (`runs/eco_setup.rst`). Every stage runs at 8 threads. On R31, `make signoff` read **SIGNOFF PASS**
with 29 checks passed, and `signoff run signoff/kholm_demod.toml --release` on the same build read
**SIGNOFF PASS** with 30 checks passed, nothing open. Setup and hold are met in func_a, func_b and shift
at every corner, setup by +0.046 ns at slow in func_a and hold by +0.043 ns at fast in shift. Every own
check passes, and `signoff/pending` is empty. The build folder of R31 was built from an empty folder on
commit `27d08d6`, whose flow inputs equal `d21edf9`'s, and `make signoff` on a clean checkout of
`d21edf9` found every stage unchanged, so it reran the own checks and the sign-off command only. Its
final database has the SHA-256 checksum `ea7b7f204fadb6dbb862ccdf39b23ff74f7d9cb8fc16d24e25a7d02675699d96`.

**Plan-switch fixes.** The faults that `plan_during_switch` and `quiet_window_beats` showed are fixed in
the RTL: `burst_writer` writes no symbol in the first clock of a drain, `plan_sequencer` keeps the drain
request up into a second switch, and after a drain `burst_control` holds the sample port to the first
strobe beat, so beats in the quiet window are neither taken nor counted (design review, RTL changes
after freeze). Both runs are in the extra bench and pass, as does `reset_first_beats`.

Open items:

- This RTL is not signed off; the last signed-off layout is Release 1.0 (commit `d21edf9`, run R31).
  Three layouts of this RTL with different ECO stages have missed setup: R37 (-1.551 ns, the best
  figure), R38 and R39 (-1.848 ns) and R40 (-1.605 ns, `runs/layout_r40.rst`). On R40 the misses are
  the burst queue's head select into the write side's restore word and the queue's touched bits, about
  30 cells that took 7.5 ns at slow after the ECO stage where the period leaves 6.7 ns, with nets of
  400 to 700 um. They are the worst register paths from placement on (-0.67 ns there); the ECO stages
  have not closed them, and the next attempt is a change before placement (the head select in the
  RTL, or the queue's placement). Trial R41 (branch `trial-place-buf1`, not adopted), without buf_1
  in the buffering before routing, reads a third less TNS at global route but 0.52 ns more WNS
  (-2.130 ns against -1.607 ns) and was not routed (`runs/layout_r40.rst`). On R40's machine (2.0 GHz cores) a build from an empty folder and
  `make signoff` together take about eleven and a half hours.
  On the worst paths of R40's detailed route, extraction finds 30 % more wire capacitance than the
  placement estimate that placement and the clock tree stage repair on, so their repairs size for less
  wire than the route lays. `flow/rc.tcl` is not fitted again, since that change acts on every stage
  and only a new layout can judge it.
  On R39 (`runs/signoff_r39.rst`), each miss stands in `signoff/pending` with its figure:
  - Setup at slow misses by 1.848 ns in func_a on 535 endpoints (TNS -357.5 ns) and by 0.084 ns in
    func_b on 5. The worst paths run from the equalizer's `error_second` into tap 0's product
    registers through `fanout51621`, a buf_1 of `eco_fix`'s fanout repair that drives 0.319 pF after
    the reroute (1.56 ns). After the ECO stage the same broadcast ran through `max_cap51571`, a buf_1
    of its capacitance repair, on 0.368 pF. With the extracted parasitics alone, the timer of those
    stages saw a net that a repair makes with no wire at all (`scripts/new_net_parasitics.tcl`), so the
    repairs sized buffers for wires that were not there. Barring buf_1 and buf_2 from those repairs
    (trial R38t) made it worse, -2.005 ns: repair_design took a delay cell, which the flow leaves free
    for hold repair, and it drove 0.312 pF once routed. The flow of this commit makes the placement
    estimate for the nets that the ECO repairs change, and bars buf_1 and the delay cells from their
    electrical and setup repairs; on R40 the error broadcast is no longer among the misses.
  - The AHB read data misses its output delay by 0.537 ns in func_a (from `u_cdc_handshake.rdata_hold`)
    and 0.263 ns in func_b (from `u_ahb_slave.address_q`).
  - Two pins break the slew limit (2.672 ns against 2.507 ns at `_116370_/B1`) and five the capacitance
    limit (324.6 fF at `place35630`, 319.2 fF at `fanout51621`, against 300 fF), in every mode.
  - The core tree's insertion delay is 2.724 ns at slow in func_a, over the limit of 2.7 ns (`make skew`;
    func_b 2.658 ns). The clk_a and clk_b wires to the switch have no repeater, and their
    synchronizers have the worst clock-pin slew, 116.9 ps; the trunks run on the default rule after
    `eco_fix`.
  - The clock-pin slew stage moves a pin to another leaf buffer of the same clock source and level,
    and checks neither that leaf's clock arrival nor the paths of the moved register; the sign-off
    command's slack and clocks checks judge them afterwards. On R39 one pin moved.
  - The carrier loop's registers sit east of the equalizer and burst control's over the whole of E2
    and into the rows under Row B (`doc/layout.png`).

  The integration notes and the clock-switch document give Release 1.0's figures, and the skew
  document (`doc/clock_skew.rst`) R33's, since no layout of this RTL is signed off. The side pins move with E1's height, which follows the netlist, so
  `doc/pin_order.csv` is generated again with each change of E1; R39's pins equal it.
- The record count holds up to 1,000 entries in a row closed with code 7 (Interface, Throughput and
  guard). Past that, which needs a read side held by `dec_ready` for thousands of clocks, each further
  1,023 closing words behind one record take one more record.
- Mutants 2, 96 and 101 of this RTL's draw survive and are argued, not proved, unable to change an
  output. Mutant 101 (the bank parity) can change which bursts are aborted once a bank fills when beats
  come more than four clocks apart or a burst is dropped at a full bank, and no run shows it.
- A reset during a four-lane tap write leaves the word partly written. The Interface document states
  it, and bench run `reset_in_tap_write` fails on it (FL-23). The last payload symbol of a burst is
  filtered with the next slot's loop shifts (FL-24, low).
- An entry dropped only because its restore word is not back yet is counted late.
- No run reaches two guard branches of the cut before a whole header: the cut record kept as a closing
  record, and the cut of a burst's first symbol. The specification (Verification) argues that neither
  is reached within the bound of Throughput and guard. `slow_release` judges by `CORE_STATUS[15:8]`,
  which is the peak of both banks, so a burst aborted in a bank with room passes when the other bank
  reached 235 in an overlapping window.
- The floorplan utilization of this RTL is 65.9 % on the outline of RTL freeze, against 56 +- 2 %
  (`signoff/pending`, printed OPEN by the floorplan check).
- carrier_phase holds the stored step to within 2 of the true one. With the offset, 256-QAM and
  1024-QAM store -3 against -5, at the edge of that band, because their slow loops do not finish
  acquiring in 300 symbols.
- After power-up the SRAM controls are unknown until the first core clock edge, which can make one
  access before the core window opens, while the memories are still undefined.
- Routed setup in func_a is 1.8 ns below the clock-tree stage's figure (0.000 ns after the tree,
  -1.845 ns after routing in R30). The placement and global-route estimates do not see the detours
  across Row B, so eight ECO stages, 2.4 h of the 3.5 h flow in run R31, carry the closure.
- `eco_nets`, `eco_clock`, `eco_paths`, `eco_setup`, `eco_setup2`, `eco_last` and `eco_skew` stay in
  the Makefile's chain and pass their input database through, since `flow/eco_stages.txt` does not
  name them. Their scripts lie in `flow/unused/`, which no stage reads while the list leaves them out,
  and they run as they are at commit `af75ec8` (run R33, the last run of them). The long-net ECO puts a
  macro driver's buffer at the macro's origin, and `eco_last` repairs the result. `eco_skew` mends the
  last setup misses of R33 with a later clock on nine registers, a path that this RTL cuts. The trunks
  are found again by the clock tree script's criteria, copied into `flow/trunks.tcl`, and only
  `eco_fix` routes them again; the lock, legalize and reroute block is repeated in several ECO scripts.
- The block holds 6,430 tie cells and about 8,400 placement buffers in 93,921 cells
  (`runs/cell_count.rst`, run R10).
- The worst path of R33 runs from `prep_terminal` of the write side through the live-terminal compare
  and the queue lookup to `fe_load_state` (about 40 gates, +0.033 ns at slow in func_a), whose capture
  clock a buf_1 of `eco_skew` delays. In Release 1.0 it was the interpolator's Horner multiply (30
  gates, +0.046 ns), whose capture clock arrives 0.23 ns before its launch clock.
- The release build folder was filled on `27d08d6` and judged on `d21edf9` with every stage unchanged,
  not built again from an empty folder of `d21edf9` itself (`runs/signoff_r31.rst`).
- The bench runs for the review findings and the survivors have listed limits (specification,
  Verification): reset_at_switch_end places the fall of the drain request only within four `hclk`
  cycles and does not start a reset inside a drain, the port runs of each reset and decision_clock run
  in plan A only, and header_tie makes one tie.
- The mutant proofs' cluster wrappers are wired by hand, and for the write side and burst queue a reset
  that sees no clock edge is argued, not modelled.
- The four-state reset check prints AHB ERROR responses without failing on them.
- `scripts/bench_run.py` is not run in CI. In a checkout without the locked limits beside it, the
  sign-off command's lock check reads N/A.

RTL freeze is at commit `5cd9daa` (`TAPS` = 12), with the outline fixed in `flow/floorplan.tcl`. After
freeze an RTL change needs a reason from a report, a review or a failing test.

## Departures from the plan

- The RTL changed after freeze. Bench run `short_bursts` failed at the 3-symbol guard that the
  specification allows: the first of two terminals stored the second terminal's AGC gain, because the
  next burst loads its gain and delay before the last steps of the burst before have left the loops. The
  front end now keeps a saved copy of its AGC and timing state, which takes those last steps and is what
  the write side saves (design review, SR-5). The stated latencies are unchanged. Runs R12 and R12a are
  the first flow runs on it.
- The RTL changed after freeze a second time. Bench run `plan_during_switch` showed that after a
  plan-switch drain the next burst in the cut burst's bank was decoded one symbol late, and that a `PLAN`
  write during the switch wait let the core reopen between two switches. `burst_writer` now writes no
  symbol in the first drain clock and `plan_sequencer` keeps the drain request up into the next switch
  (design review, RTL changes after freeze, with the fault look FL-1 to FL-9). No latency or port changed.
  Run R29 is the first flow run on it.
- The RTL changed after Release 1.0 to mend six defects that legal inputs showed (design review,
  RD-1 to RD-6): host writes at the start and end of a burst that the write-back lost, the training of
  a terminal's earlier burst lost at guards of 3 to 7 symbol periods, a four-record burst queue that
  aborted short bursts with room in the banks, a carrier integrator wound up by the header's phase
  pull-in, and SRAM controls cleared asynchronously by `rst_n`. The burst queue now holds 32 records
  with trails of closing words, the SRAM request registers have no asynchronous clear, and waiting
  entries carry their own overflow marks (QR-1, FL-20 to FL-22). No port or latency changed.
- `TAPS` stays 12 although 8 would come nearer the estimated 32,000 cells: the six tap macros hold 384 bits
  per terminal, and eight taps would leave two of them empty (`runs/trial_synthesis.rst`).
- `hresetn` resets the AHB slave without a release synchronizer, so the fabric must release it on `hclk`
  (`doc/integration.rst`).
- The timing loop is proportional with a stored per-terminal delay instead of a PI filter, because the
  integrator wound up across bursts; terminals are assumed locked to the hub clock.
- The AHB tree's scan chain holds that tree's 259 flops against about 1,037 on each core-tree chain; the
  10 % balance applies to the seven core-tree chains, as the specification states.
- The tap cells are held to their strips' rows, not fenced over their macro halves: the placer's own
  regions diverged or did not finish (`runs/tap_regions.rst`). In run R1, without either, about 800 nets
  crossed the spine at Row B instead of the planned 150 (`runs/global_route.rst`).

- The 64x64 macros, B1 and S stand 20 um in from the west and east core edges instead of on them: flush,
  they left the nets between the west ends of E1 and E2 no way across Row B, and global routing
  overflowed there (run R6, `runs/global_route.rst`). The channels hold no cell rows.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks (lock, design, bench, coverage, mutants), the own checks with their failing cases, the flow through global placement and sign-off's early check on the placed database; independent checks run side by side (`CHECK_THREADS` for the sign-off command's cores) |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make eco_nets`, `make eco_fix`, `make eco_clock`, `make eco_paths`, `make eco_setup`, `make eco_setup2`, `make eco_last`, `make eco_skew`, `make eco_clock_slew`, `make final`, `make gds` | The flow, stage by stage; every stage saves its database in `build/kholm_demod` and reruns only when the content of its inputs changes. `flow/eco_stages.txt` names the ECO stages after `eco` that run; the others pass their input database through, and their scripts in `flow/unused/` are no input of the build. `make BUILD=build/NAME ...` builds in another folder |
| `make views` | Hand-off views: GDS, LEF, Liberty for each mode at each corner (nine files), netlist, SPEF per corner, SDC per mode; `make check-views` reads each back with the tool that uses it |
| `make skew` | Per-mode clock skew and insertion table over every sink of the routed database |
| `make signoff` | Every stage from a clean checkout, the own checks and the skew table, then `signoff run signoff/kholm_demod.toml --record` on that build (`SIGNOFF_OUT=folder` for a run beside another, `SIGNOFF_THREADS` for its cores) |
| `make check-switch`, `check-switch-timed`, `check-reset-x`, `check-mutant-proofs`, `check-loop-latency`, `check-macro-inputs`, `check-scan`, `check-floorplan`, `check-views` | The own checks one by one (`check-switch-timed` simulates the built switch with SDF delays of the final database at slow and fast) |

`build/` is expected to be a link to a folder outside the checkout (for example under `/var/cache`).
The flow runs at 8 threads (`FLOW_THREADS` in the Makefile), and the release build uses that count for every stage; results repeat exactly only at a fixed count.

The project needs the machine's sign-off command `signoff` (it judges the design; only SIGNOFF PASS is
signed off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module,
Python 3 with NumPy, and the IHP SG13G2 PDK under `$PDK_ROOT` with the OpenROAD flow platform files under
`$FLOW_HOME`.

## Where things are

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; kit cells only inside the clock, synchronizer and SRAM wrappers |
| `tb/` | Self-checking top-level testbench: twelve runs in the sign-off bench, 21 more in its extra bench, which counts for the mutant and coverage checks only |
| `model/` | Python reference model and the generator of `tests/cases/channel_*.hex` |
| `constraints/` | SDC for `func_a`, `func_b`, `shift` and the flow |
| `flow/` | OpenROAD and Yosys stages, floorplan, macro and pin placement, grid, scan stitching, clock tree, routing, ECO, views; `flow/unused/` holds the scripts of the ECO stages that this layout does not run |
| `scripts/` | Own checks: clock-switch simulation (zero-delay and timed), four-state reset run, equivalence proofs of surviving mutants, carrier-loop latency, SRAM macro inputs, scan shift, floorplan and scan rules, views read-back; the layout picture, pin order, skew document, cell count and wire RC comparison |
| `tests/` | Unit benches, the benches of the own checks, the mutant proofs (`tests/proofs/`), CI runner and test inputs (`tests/cases/`) |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, integration notes, design review, pin order, clock-switch results, clock skew and insertion table |
| `runs/` | Run table and the record of each run that decided something |
