# Fill, final database, netlist and GDS

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] helpers.tcl]

set out_dir $build_dir/final
file mkdir $out_dir
set_thread_count $threads

# The last ECO round's database, from the Makefile
if {![info exists ::env(ECO_LAST)] || $::env(ECO_LAST) eq ""} {
  puts "final: ERROR set ECO_LAST to the last ECO round's folder"
  exit 1
}
read_db $build_dir/$::env(ECO_LAST)/$design_name.odb
set block [ord::get_db_block]

# Fill the empty sites and put the fill on its domain's rail
filler_placement $fill_cells
set fill 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    incr fill
  }
}
puts "final: $fill fill cells"
connect_supplies $block

# Check
check_placement -verbose -report_file_name $out_dir/check_placement.rpt
puts "final: placement legal"

# Write the database, the DEF and the netlist without fill
write_db $out_dir/$design_name.odb
write_def $out_dir/$design_name.def
write_verilog -remove_cells $fill_cells $out_dir/$design_name.v
puts "final: wrote $out_dir/$design_name.odb, .def and .v"

# Stream the GDS from the DEF and the kit's cell GDS
set lef_files [list $tech_lef]
foreach vt $place_vts {
  lappend lef_files $cell_lef($vt)
}
lappend lef_files {*}$macro_lefs
set command [list python3 [file join [file dirname [info script]] .. scripts write_gds.py] \
  --def $out_dir/$design_name.def --top $design_name --out $out_dir/$design_name.gds \
  --tech $platform_dir/KLayout/asap7.lyt --allow-empty $gds_allow_empty]
foreach lef $lef_files {
  lappend command --lef $lef
}
foreach gds $cell_gds {
  lappend command --gds $gds
}
if {[catch {exec {*}$command >@ stdout 2>@ stderr}]} {
  puts "final: ERROR the GDS was not written"
  exit 1
}
puts "final: wrote $out_dir/$design_name.gds"
