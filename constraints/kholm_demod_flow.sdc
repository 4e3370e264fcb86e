# CLOCKS
create_clock -name clk_a -period 7.2727 [get_ports clk_a]
create_clock -name clk_b -period 9.0909 [get_ports clk_b]
create_clock -name hclk -period 13.3333 [get_ports hclk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.2182 [get_clocks clk_a]
set_clock_uncertainty -setup 0.2727 [get_clocks clk_b]
set_clock_uncertainty -setup 0.4000 [get_clocks hclk]
set_clock_uncertainty -setup 1.2000 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test_mode and scan_en stay free here, so that one layout is repaired for both plans and for shift at once.
# clk_a, clk_b and scan_clk share the core tree behind the clock switch and the test mux, and hclk and
# scan_clk share the AHB tree, so only one of each set runs at a time. The groups also drop the switch's
# own crossings between clk_a and clk_b, which the sign-off constraints bound.
set_clock_groups -logically_exclusive -group clk_a -group clk_b -group scan_clk
set_clock_groups -logically_exclusive -group hclk -group scan_clk

source constraints/kholm_demod_environment.sdc

# SAMPLES, DECISIONS AND BURST MAP
# Plan A budgets only, since they are tighter than plan B's in every case.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_a]
set_input_delay {*}$outside -max 2.9 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$outside -max 3.6 [get_ports dec_ready]
set_input_delay {*}$outside -min 0.0 [get_ports dec_ready]
set_output_delay {*}$outside -max 3.6 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {dec_valid dec_data[*]}]
set_input_delay {*}$outside -max 3.3 [get_ports {map_valid map_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {map_valid map_data[*]}]
set_output_delay {*}$outside -max 3.3 [get_ports map_ready]
set_output_delay {*}$outside -min 0.0 [get_ports map_ready]

# AHB
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 6.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 6.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# TEST
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 10.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 10.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# RESETS
# rst_n is asynchronous. In both plans it reaches only the reset synchronizers, a short path well inside
# one clk_a period, and in shift it reaches every register through test_mode's bypass, bounded at half a
# scan_clk period as the shift constraints bound it. With test_mode free here, one clk_a period on the
# bypass made the ECO stages speed up the whole reset tree, and rst_n then missed removal in shift (run
# R10), so the flow keeps the shift bound. The tester drives rst_n on scan_clk, as the shift constraints
# say, so its removal checks on the core tree are timed here at every stage: with a false hold path they
# were repaired only after the tree, and routing moved the synchronizer's clock 0.42 ns later (run R11,
# -0.108 ns at fast). In both plans rst_n has no hold check, since scan_clk and the plan clocks never run
# together. hresetn is released on hclk by the fabric and is timed with the AHB inputs.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 10.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]

# CROSSINGS
# The core and hclk meet only in the handshake, configuration and drain synchronizers, and the clock
# switch synchronizes the plan select and the other leg's enable. Each crossing is bounded by one
# period of its faster clock and has no hold check.
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_a]
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks hclk]
set_max_delay 9.0909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_b]
set_max_delay 9.0909 -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {clk_a clk_b}]
set_false_path -hold -from [get_clocks {clk_a clk_b}] -to [get_clocks hclk]
