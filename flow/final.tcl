# Fill, final database, netlist and GDS

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] helpers.tcl]

set out_dir $build_dir/final
file mkdir $out_dir
set_thread_count $threads

proc fail {message} {
  puts "final: ERROR $message"
  exit 1
}

# read_figures: the key and value lines of an ECO report
source [file join [file dirname [info script]] figures.tcl]

# Figures of one ECO report, each a number
proc round_figures {file_name} {
  set figures [read_figures $file_name {wns tns hold slew capacitance unrouted}]
  foreach key {wns tns hold slew capacitance unrouted} {
    if {![string is double -strict [dict get $figures $key]]} {
      fail "$file_name gives $key as [dict get $figures $key]"
    }
  }
  return $figures
}

# The ECO rounds' folders, from the Makefile. Each round's route also moves nets next to the ones
# it changed, and nothing repairs what the last round's route breaks, so the final database is the
# round that misses the fewest sign-off figures by its own extraction at SS and FF after its route:
# setup at SS, hold at SS and FF, slew pins and capacitance pins at both corners. Ties go to the
# least setup TNS at SS, then to the fewest slew pins, then to the later round.
if {![info exists ::env(ECO_DIRS)] || [llength $::env(ECO_DIRS)] == 0} {
  fail "set ECO_DIRS to the ECO rounds' folders"
}
set choice ""
set lines {}
lappend lines [format "%-6s %10s %12s %10s %10s %8s %8s %6s %7s %s" round "WNS SS" "TNS SS" "hold SS" "hold FF" \
  "slew SS" "slew FF" "cap" misses note]
foreach dir $::env(ECO_DIRS) {
  set ss [round_figures $build_dir/$dir/figures_after_slow.txt]
  set ff [round_figures $build_dir/$dir/figures_after_fast.txt]
  if {[dict get $ss unrouted] != 0 || [dict get $ff unrouted] != 0} {
    fail "$dir left signal nets without wires"
  }
  if {![file exists $build_dir/$dir/$design_name.odb]} {
    fail "$build_dir/$dir/$design_name.odb is missing"
  }
  set slew [expr {[dict get $ss slew] + [dict get $ff slew]}]
  set misses [expr {([dict get $ss wns] < 0) + ([dict get $ss hold] < 0 || [dict get $ff hold] < 0) \
    + ([dict get $ss slew] > 0) + ([dict get $ff slew] > 0) \
    + ([dict get $ss capacitance] + [dict get $ff capacitance] > 0)}]
  set key [list $misses [expr {-[dict get $ss tns]}] $slew]
  if {$choice eq "" || [lindex $key 0] < [lindex $best 0] || ([lindex $key 0] == [lindex $best 0]
      && ([lindex $key 1] < [lindex $best 1] || ([lindex $key 1] == [lindex $best 1] && [lindex $key 2] <= [lindex $best 2])))} {
    set choice $dir
    set best $key
  }
  lappend row($dir) [format "%-6s %10.1f %12.1f %10.1f %10.1f %8d %8d %6d %7d" $dir [dict get $ss wns] [dict get $ss tns] \
    [dict get $ss hold] [dict get $ff hold] [dict get $ss slew] [dict get $ff slew] \
    [expr {[dict get $ss capacitance] + [dict get $ff capacitance]}] $misses]
}
foreach dir $::env(ECO_DIRS) {
  lappend lines "[lindex $row($dir) 0] [expr {$dir eq $choice ? {chosen} : {}}]"
}
set handle [open $out_dir/eco_choice.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
puts "final: the database of ECO round $choice"
read_db $build_dir/$choice/$design_name.odb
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
