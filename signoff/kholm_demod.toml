include = "signoff/kholm_demod.limits.toml"
design = "design.json"
patience = 6

[vars]
build = "build/kholm_demod"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# MODES

[[mode]]
name = "func_a"
sdc = ["constraints/kholm_demod_func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/kholm_demod_func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kholm_demod_shift.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# EXTRA BENCH
# Runs of the main testbench beyond the twelve that the sign-off bench holds. They count for the
# coverage and mutant checks and not at a release (specification, Verification).
[[extra_bench]]
top = "kholm_demod_tb"
files = ["tb/demod_bench_pkg.sv", "tb/kholm_demod_tb.sv"]
plusargs = ["+test=plan_during_switch", "+test=clear_with_event", "+test=counter_saturation", "+test=quiet_window_beats", "+test=reset_first_beats", "+test=reset_at_switch_end", "+test=reset_core_ports", "+test=reset_ahb_ports", "+test=plan_write_in_release", "+test=plan_set_back", "+test=decision_clock", "+test=header_tie", "+test=same_terminal_guard", "+test=same_terminal_late_beat", "+test=short_guard_queue", "+test=queue_records", "+test=ahb_write_at_header", "+test=ahb_write_after_burst", "+test=carrier_phase", "+test=overflow_across_strobe", "+test=late_behind_full_queue", "+test=slow_release"]
timescale = "1ns/1ps"
defines = ["FUNCTIONAL"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["htrans[0]", "smp_data[40]"]
reason = "a transfer is recognised by htrans[1] alone, so NONSEQ and SEQ are treated alike and htrans[0] is not read (doc/interface.rst, AHB-Lite slave); the overrange flag smp_data[40] is not used by the core (doc/interface.rst, Samples)"

# CROSSINGS
# Found by the crossings check in func_a and func_b (doc/spec.rst, Clocks and resets); the shift mode
# only shifts the chains.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.u_plan_sequencer.drain_req", "u_ahb_slave.u_register_bank.cfg_toggle", "u_burst_control.drain_ack", "u_burst_control.map_open", "u_cdc_handshake.acknowledge_c", "u_cdc_handshake.request_h"]
reason = "single-bit levels and toggles of the plan-change sequence, the configuration toggle and the AHB request and acknowledge handshake, each into a two-flop sync_2ff"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core_reset_sync.release_n"]
reason = "rst_n asserts asynchronously and is released by reset_sync on each clock that it resets; the core's released reset reaches the AHB side only through the two-flop core-ready synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.u_register_bank.g_mod_table[*].entry", "u_ahb_slave.u_register_bank.cfg_lms_enable", "u_ahb_slave.u_register_bank.cfg_hdr_thresh", "u_ahb_slave.u_register_bank.cfg_agc_target"]
to = ["u_config_sync.*"]
reason = "sector configuration held on the AHB side and copied to the core only on a change of the synchronized configuration toggle (config_sync), or once after the core reset while the AHB side holds it"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.addr_hold", "u_cdc_handshake.write_hold", "u_cdc_handshake.wdata_hold"]
reason = "AHB address, direction and write data held from the request until the acknowledge returns; the core takes them only on the synchronized request (cdc_handshake)"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.rdata_hold"]
to = ["hrdata"]
reason = "core read data held from the acknowledge until the next request; hrdata selects it only in the AHB state that follows the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_clock_switch.enable_a", "u_clock_switch.enable_b", "u_ahb_slave.u_plan_sequencer.plan_active"]
to = ["u_clock_switch.meta_a", "u_clock_switch.meta_b"]
reason = "glitch-free clock switch: each leg's request is the select combined with the other leg's enable, into a two-flop synchronizer on that leg's falling edge; judged by scripts/clock_switch_sim.py (400 switches at random phase) and the bench runs plan_b and plan_switch"

# PORTS
# hresetn is released on hclk by the AHB fabric, so it carries the AHB budget in the functional modes.
[[timing.port]]
name = ["hresetn"]
modes = ["func_a", "func_b"]
input_ns = [0.0, 6.0]
