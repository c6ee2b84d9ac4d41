# Book engine, scan capture

set here [file dirname [info script]]
set clk_period 10000
set pclk_period 10000
set tester_clocks 1
source [file join $here clocks.sdc]

# Hold test mode. scan_en is left free, so that its moves between the last shift pulse and the capture
# pulse and back are timed to every SE pin and clock-gate test enable (scan_ports.sdc gives its budget);
# the functional D paths and the shift paths are then both timed at the tester period.
set_case_analysis 1 [get_ports scan_mode]

source [file join $here scan_ports.sdc]
source [file join $here crossings.sdc]
