# Kholm-DEMOD

Kholm-DEMOD is the adaptive-modulation burst demodulator of one sector of a point-to-multipoint hub
receiver, hardened as one flat block (`kholm_demod`) in IHP SG13G2. It takes two 10-bit I/Q samples per
symbol, recovers gain, symbol timing, channel (12-tap T/2 LMS equalizer) and carrier for each terminal's
TDMA burst, decodes the QPSK header that names the payload constellation (QPSK to 1024-QAM), and hands
26-bit decisions with soft metrics to the FEC decoder at one symbol per four clocks. Nine SRAM macros hold
the symbol banks and each terminal's taps and loop state. The core clock is 137.5 MHz (plan A) or 110 MHz
(plan B) behind a glitch-free switch, with an AHB-Lite slave on its own 75 MHz clock.

![Layout of kholm_demod](doc/layout.png)

The picture shows the routed final database of run R1, drawn by `scripts/layout_picture.py` from its database:
macros blue with their pin edge dark, registers coloured by unit (equalizer green, carrier loop and slicer
blue, front end orange, header decoder violet, burst control red, AHB side olive), other gates grey.

**The block is not signed off.** The sign-off command has been run once on a routed database, run R1,
in all three modes: SIGNOFF FAIL (`runs/signoff_r1.rst`, figures in `runs/signoff.csv`). The open items
stand in `signoff/pending` with their figures.

## Targets and results

Routed figures are from run R1, judged by the sign-off command (`runs/signoff_r1.rst`). R1's netlist was
synthesized from `9841bf9`, the commit before the RTL freeze, with the stages of `3b6f2e4`. The current
stages have not yet produced a routed database: run R6 (frozen RTL, current flow) met hold and reached
-0.208 ns after the clock tree, but its global route ended with 141 overflows at the west end of Row B
and stopped before detailed routing (`runs/global_route.rst`); run R5, with the tap cells held to their
strips, did not converge at global route at all (`runs/tap_regions.rst`). The ECO stage, tried on
R1's routed database, took its setup from -2.619 ns to -0.484 ns (TNS -658 to -5.06 ns) and fast hold from
-0.181 to -0.054 ns after rerouting and extraction, flow timing (`runs/eco_trial.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, plan A | 7.2727 ns at slow, 1.08 V, 125 C, 5 % OCV | setup -2.619 ns in func_a (1,028 endpoints), -0.855 ns in func_b, -0.300 ns in shift after routing; R6 -0.208 ns (TNS -6.13 ns) after the clock tree | sign-off run R1; run R6 |
| Hold, every corner | 0 ns or more | -0.024 ns slow, -0.076 ns typical, -0.181 ns fast after routing | sign-off run R1 |
| Throughput | at most 4.0 clocks per symbol | 4.000 | bench run `workload` |
| Lost payload symbols | 0 | 0 | bench run `workload` |
| Carrier loop, rotator input to corrected rotation | at most 14 clocks | 12 | `scripts/carrier_loop_latency.py` |
| Switch output pulse, high and low | at least 3.3 ns | 3.636 ns, 400 switches at random phase | `scripts/clock_switch_sim.py` |
| Longest clock switch | at most 8 `clk_b` cycles | 4.0 | `scripts/clock_switch_sim.py` |
| Clock insertion delay | at most 2.7 ns | 3.26 ns on the core tree (median 2.51 ns), 1.14 ns on the AHB tree; the sign-off command's clock check passes insertion and skew | run R1, `make skew`; sign-off run R1 |
| Clock skew per functional mode | at most 0.6 ns | 1.03 ns on the core tree in `func_a` and `func_b`, 0.12 ns on the AHB tree | run R1, `make skew` |
| Clock slew | at most 150 ps at typical | 1,185 ps on the clock switch's falling-edge flops (7 pins) | sign-off run R1 |
| Outline | rectangle 1.4:1, 56 % starting utilization | core 1,918.08 x 1,372.14 um, 55.9 % at the floorplan, 68.2 % routed | runs P4, R1 |
| Routing layers | signals Metal1 to Metal5, TopMetal2 unused | Metal2 to Metal5; routing, antenna, DRC and LVS checks pass | sign-off run R1 |
| Static IR drop | at most 3 % per rail | not judged: the power run stopped on bracket-named scan gates (fixed in the flow); 1.1 % (est., placement) | sign-off run R1 |
| Bench | every run passes | 11 of 11 (17 of 17 sign-off items) | sign-off run R1 |
| Coverage | 90 % of lines and branches | 98.6 % lines, 96.6 % branches | `signoff run ... --only coverage` |
| Mutants | 85 % of 30, 70 % of 20 in control | 26 of 30, 16 of 20 | `signoff run ... --only mutants` |
| Cells | 64,000 planned (at most 1.5 times synthesized) | 72,930 synthesized (R1); 92,752 after the tree (R6) | sign-off run R1; run R6 |

RTL freeze is at commit `5cd9daa` (`TAPS` = 12), with the outline fixed in `flow/floorplan.tcl`. After
freeze an RTL change needs a reason from a report, a review or a failing test.

## Departures from the plan

- `TAPS` stays 12 although 8 would come nearer the estimated 32,000 cells: the six tap macros hold 384 bits
  per terminal, and eight taps would leave two of them empty (`runs/trial_synthesis.rst`).
- `hresetn` resets the AHB slave without a release synchronizer, so the fabric must release it on `hclk`
  (`doc/integration.rst`).
- The timing loop is proportional with a stored per-terminal delay instead of a PI filter, because the
  integrator wound up across bursts; terminals are assumed locked to the hub clock.
- The AHB tree's scan chain holds 259 flops against about 1,037 on each core-tree chain; the 10 % balance
  holds for the seven core-tree chains.
- The tap cells are held to their strips' rows, not fenced over their macro halves: the placer's own
  regions diverged or did not finish (`runs/tap_regions.rst`). In run R1, without either, about 800 nets
  crossed the spine at Row B instead of the planned 150 (`runs/global_route.rst`).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks (lock, design, bench, coverage, mutants), the own checks with their failing cases, the flow through global placement and sign-off's early check on the placed database |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | The flow, stage by stage; every stage saves its database in `build/kholm_demod` and reruns only when the content of its inputs changes. `make BUILD=build/NAME ...` builds in another folder |
| `make views` | Hand-off views: LEF, Liberty per corner, netlist, SPEF, SDC |
| `make skew` | Per-mode clock skew and insertion table over every sink of the routed database |
| `make signoff` | Every stage from a clean checkout, the own checks and the skew table, then `signoff run signoff/kholm_demod.toml --record` on that build |
| `make check-switch`, `check-reset-x`, `check-loop-latency`, `check-scan`, `check-floorplan` | The own checks one by one |

`build/` is expected to be a link to a folder outside the checkout (for example under `/var/cache`).
The flow uses 8 threads by default (`FLOW_THREADS`); results repeat exactly only at a fixed count.

The project needs the machine's sign-off command `signoff` (it judges the design; only SIGNOFF PASS is
signed off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module,
Python 3 with NumPy, and the IHP SG13G2 PDK under `$PDK_ROOT` with the OpenROAD flow platform files under
`$FLOW_HOME`.

## Where things are

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; kit cells only inside the clock, synchronizer and SRAM wrappers |
| `tb/` | Self-checking top-level testbench with eleven runs |
| `model/` | Python reference model and the generator of `tests/cases/channel_*.hex` |
| `constraints/` | SDC for `func_a`, `func_b`, `shift` and the flow |
| `flow/` | OpenROAD and Yosys stages, floorplan, macro and pin placement, grid, scan stitching, clock tree, routing, views |
| `scripts/` | Own checks: clock-switch simulation, four-state reset run, carrier-loop latency, scan shift, floorplan and scan rules; the layout picture |
| `tests/` | Unit benches, the benches of the own checks, CI runner and test inputs (`tests/cases/`) |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, integration notes, design review, pin order |
| `runs/` | Run table and the record of each run that decided something |
