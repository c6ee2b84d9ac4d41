# Book engine, scan shift

set here [file dirname [info script]]
set clk_period 10000
set pclk_period 10000
set tester_clocks 1
source [file join $here clocks.sdc]

# Select the scan path of every flop and open every clock gate, as the tester does while shifting.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $here scan_ports.sdc]
source [file join $here crossings.sdc]
