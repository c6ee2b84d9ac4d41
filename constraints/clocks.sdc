# Book engine clocks and port loading

# Create the clocks. In the scan modes the tester drives pclk with clk's waveform, so pclk is
# generated from clk there and the two are timed as one family.
create_clock -name clk -period $clk_period [get_ports clk]
if {[info exists tester_clocks] && $tester_clocks} {
    create_generated_clock -name pclk -source [get_ports clk] -divide_by 1 [get_ports pclk]
} else {
    create_clock -name pclk -period $pclk_period [get_ports pclk]
}
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by twice as much, since their Liberty is a typical view at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]
