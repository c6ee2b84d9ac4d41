# Detailed route

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] helpers.tcl]

set out_dir $build_dir/detail_route
file mkdir $out_dir
# The router has its own pinned thread count, ROUTE_THREADS from the Makefile
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $threads}]

read_db $build_dir/global_route/$design_name.odb
set block [ord::get_db_block]

# Route on the global router's guides, on the global route's layers (detailed_route's own
# layer options are refused, DRT-0509)
set_routing_layers -signal $detail_route_bottom_layer-$detail_route_top_layer -clock $clock_layers
# ROUTE_END_ITER, from the Makefile, stops the search and repair after that iteration (counted
# from 0); empty runs the router's own schedule to the end.
set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : ""}]
set route_options [list -output_drc $out_dir/violations.rpt -verbose 1]
if {$end_iter ne ""} {
  lappend route_options -droute_end_iter $end_iter
  puts "detail_route: search and repair stops after iteration $end_iter"
}
detailed_route {*}$route_options
set violations [detailed_route_num_drvs]
puts "detail_route: $violations violations left, see $out_dir/violations.rpt"

# Report the violations left. The router's log gives the wire length by layer; dbWire's getLength
# returns a pointer in Tcl, which stopped r15's stage after its database was written, and make then
# deleted the database.
set report [open $out_dir/detail_route.rpt w]
puts $report "Detailed route\n"
puts $report [format "%-36s %12d" "violations" $violations]
close $report

# Write the routed database last, with any violations left, so that fill, GDS and the whole sign-off
# run follow; sign-off's routing check then fails on them.
write_db $out_dir/$design_name.odb
if {$violations > 0} {
  puts "detail_route: WARNING $violations violations left in $out_dir/$design_name.odb"
} else {
  puts "detail_route: wrote $out_dir/$design_name.odb"
}
