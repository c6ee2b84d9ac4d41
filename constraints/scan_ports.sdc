# Book engine port budgets, scan modes

# Measure both clocks at the registers
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Time every clk port against a quarter of the tester period
set clk_inputs [get_ports -filter "direction == input" {ingress* egress_* recovery* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports -filter "direction == output" {ingress* egress_* recovery* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 2500 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 2500 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# Time the APB ports and the pclk chain alike
set pclk_inputs [get_ports -filter "direction == input" {apb_* scan_in[7]}]
set pclk_outputs [get_ports -filter "direction == output" {apb_* scan_out[7]}]
set_input_delay {*}$pclk_outside -max 2500 $pclk_inputs
set_input_delay {*}$pclk_outside -min 0 $pclk_inputs
set_output_delay {*}$pclk_outside -max 2500 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0 $pclk_outputs

# Time scan_en against a quarter of the tester period on both clocks, since it reaches the scan flops and
# clock gates of each. It is free only in scan_capture; scan_shift holds it at 1.
set_input_delay {*}$clk_outside -max 2500 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$pclk_outside -max 2500 -add_delay [get_ports scan_en]
set_input_delay {*}$pclk_outside -min 0 -add_delay [get_ports scan_en]

# Time scan_en on each clock only to that clock's registers. The tester moves it once between pulses
# of both clocks, so its budget on one clock says nothing of the other's registers, and these paths
# are cut ahead of the one-period bounds between clk and pclk in crossings.sdc.
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
