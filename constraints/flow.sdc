# Book engine, implementation flow

set here [file dirname [info script]]
set clk_period 1250
set pclk_period 10000
source [file join $here clocks.sdc]

# Hold the scan controls inactive, since the tester drives them only in the scan modes.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $here functional_ports.sdc]

# Time the scan ports with no outside delay on the clock of their chain. The sign-off modes cut them in
# functional mode and give them a quarter of the tester period in the scan modes, so this is the one file
# in which the flow sees the hold of scan_in at the first flop of each chain.
set scan_clk_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_pclk_ports [get_ports {scan_in[7] scan_out[7]}]
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports -filter "direction == input" $scan_clk_ports]
set_output_delay {*}[at_mean_arrival clk] 0 [get_ports -filter "direction == output" $scan_clk_ports]
set_input_delay {*}[at_mean_arrival pclk] 0 [get_ports -filter "direction == input" $scan_pclk_ports]
set_output_delay {*}[at_mean_arrival pclk] 0 [get_ports -filter "direction == output" $scan_pclk_ports]

# Time scan_en at no outside delay on both clocks, for the steps that lift its case: placement's repair
# buffers its tree and hold repair sees its paths to every SE pin and clock-gate test enable, which the
# scan_capture mode times against a quarter of the tester period.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival pclk] 0 -add_delay [get_ports scan_en]

source [file join $here crossings.sdc]
