# Placement repair and detailed placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] helpers.tcl]

set out_dir $build_dir/place
file mkdir $out_dir
set_thread_count $threads

read_design $build_dir/scan_stitch/$design_name.odb
read_constraints $sdc_file
check_constrained $out_dir
set block [ord::get_db_block]
set region [region_rect $block $lane1_region]

# Repair slew, capacitance and fanout at SS, flavours other than SLVT first. The SDC holds
# scan_en at 0, and repair skips a constant net, so the case is lifted for this step to
# have its 11,000 loads buffered like any other net.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set known [instance_names $block]
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells

# Put a buffer at every signal port, which sign-off's electrical check asks for: r15's whole run
# found 256 ports that met logic directly. buffer_ports skips inputs under case analysis, so
# scan_mode's case is lifted for it as scan_en's is above.
unset_case_analysis [get_ports scan_mode]
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set_case_analysis 0 [get_ports scan_mode]
set port_buffers [expr {[llength [$block getInsts]] - [dict size $known]}]
puts "place: $port_buffers port buffers"
repair_design
assign_new_cells $block $known
detailed_placement -max_displacement $legalize_displacement
set_case_analysis 0 [get_ports scan_en]
puts "place: design repaired"

# Repair setup at SS, now with SLVT allowed
unset_dont_use $slvt_cells
set_dont_use [lsearch -all -inline -not -regexp $dont_use_cells {^(TAPCELL|FILLER|DECAP)}]
estimate_parasitics -placement
set known [instance_names $block]
# The utilization limit counts the SRAMs, which take 40% of the core, so 88% lets standard
# cells reach about 80% of the free area.
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_utilization 88
assign_new_cells $block $known

# Legalize
detailed_placement -max_displacement $legalize_displacement

# Repair setup again on the legal placement by sizing and Vt swaps only. New buffers and clones
# would have to be legalized again, which moved cells by tens of um and undid the first round.
estimate_parasitics -placement
set known [instance_names $block]
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_utilization 88 \
  -skip_buffering -skip_gate_cloning
assign_new_cells $block $known
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
check_placement -verbose -report_file_name $out_dir/check_placement.rpt
connect_supplies $block
check_macros $block $region
puts "place: placement legal"

# Save
write_db $out_dir/$design_name.odb
write_def $out_dir/$design_name.def
puts "place: wrote $out_dir/$design_name.odb and .def"

# Count cells and flavours, no fill, taps or decap
set placed 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr placed
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set utilization_by_domain [domain_utilization $block]

estimate_parasitics -placement
set lines {}
lappend lines "Placement"
lappend lines ""
lappend lines [format "%-36s %10.1f" "WNS at SS, $sdc_file (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
lappend lines [format "%-36s %10.1f" "TNS at SS, $sdc_file (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
lappend lines [format "%-36s %10d" "placed cells" $placed]
lappend lines [format "%-36s %10.3f" "SLVT share of cells" [expr {double($slvt) / $placed}]]
dict for {domain values} $utilization_by_domain {
  lassign $values count area free share
  lappend lines [format "%-36s %10d" "$domain cells" $count]
  lappend lines [format "%-36s %10.3f" "$domain utilization" $share]
}
set report [open $out_dir/place.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

# Estimate congestion by global routing, for the report only
global_route -verbose -allow_congestion -congestion_iterations 10 -congestion_report_file $out_dir/congestion.rpt
puts "place: global route estimate done, usage in the log above"
