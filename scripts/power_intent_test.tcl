# Test of the power intent's read-back

# Usage: DB=scan_stitch.odb BUILD_DIR=build openroad -exit scripts/power_intent_test.tcl
# The database needs the PD_LANE1 group and the clamps. The generated UPF passes the read-back,
# and each damaged copy of it, as well as the RTL-level UPF, fails.
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/helpers.tcl
source $flow_dir/power_intent.tcl
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  puts "power_intent_test: ERROR set DB to a database with the group $lane1_region"
  exit 1
}
set db_file $::env(DB)
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set work $build_dir/upf_test
file delete -force $work
file mkdir $work/views

# Write the netlist as the views do, and its power intent
read_db $db_file
set block [ord::get_db_block]
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[physical_master $master]} {
      lappend physical [$master getName]
    }
  }
}
set netlist $work/views/$design_name.v
write_verilog -remove_cells $physical $netlist
set generated $work/views/$design_name.upf
if {[catch {write_power_intent $block $netlist upf/$design_name.upf $generated $db_file} written]} {
  puts "power_intent_test: ERROR the generator stopped: $written"
  exit 1
}
lassign $written elements clamps enable
puts "power_intent_test: wrote $generated, [file size $generated] bytes, $elements elements, $clamps clamps, enable $enable"

# Pick the cells that the damaged copies change: a group member that the flow added outside
# u_lane1/ where there is one, a member under u_lane1/, and an always-on cell that is no clamp
set parsed [read_netlist $netlist]
set spellings [lindex [netlist_spellings $block $parsed] 0]
set added ""
set named ""
set always_on ""
dict for {inst spelling} $spellings {
  set name [$inst getName]
  if {[lane1_member $inst]} {
    if {$added eq "" && ![regexp $lane1_pattern $name]} {
      set added $spelling
    }
    if {$named eq "" && [regexp $lane1_pattern $name]} {
      set named $spelling
    }
  } elseif {$always_on eq "" && ![regexp $clamp_pattern [plain_name $name]]} {
    set always_on $spelling
  }
}
if {$added eq ""} {
  set added $named
}
puts "power_intent_test: damaging with {$added}, {$named} and {$always_on}"

set handle [open $generated]
set text [read $handle]
close $handle

proc replace_once {text old new} {
  set index [string first $old $text]
  if {$index < 0} {
    error "no [string trim $old] in the generated UPF"
  }
  return [string replace $text $index [expr {$index + [string length $old] - 1}] $new]
}

# Make the cases: name, database, UPF text, and the message that the read-back must give
set cases {}
lappend cases [list generated $db_file $text "upf passed"]
set handle [open upf/$design_name.upf]
lappend cases [list rtl_level $db_file [read $handle] "element {u_lane1} is not an instance of the netlist"]
close $handle
lappend cases [list member_removed $db_file [replace_once $text "\n    [upf_word $added]\n" "\n"] \
  "group member {$added} is not an element of PD_LANE1"]
lappend cases [list always_on_added $db_file [replace_once $text "-elements \{\n" "-elements \{\n    [upf_word $always_on]\n"] \
  "element {$always_on} is not in the group $lane1_region"]
lappend cases [list escape_dropped $db_file [replace_once $text "\n    [upf_word $named]\n" "\n    [plain_name $named]\n"] \
  "element {[plain_name $named]} is not an instance of the netlist"]
set clamp [lindex [lsort [dict keys [dict get [isolation_structure $block $parsed $spellings] clamps]]] 0]
set pair "        \{[upf_word $clamp] "
set kept {}
foreach line [split $text "\n"] {
  if {[string first $pair $line] != 0} {
    lappend kept $line
  }
}
lappend cases [list clamp_removed $db_file [join $kept "\n"] "clamp {$clamp} is not an isolation cell of the strategy"]
lappend cases [list other_cell_named $db_file [replace_once $text $pair "        \{[upf_word $always_on] "] \
  "isolation cell {$always_on} ([dict get $parsed masters $always_on]) is not a clamp"]

# Move that clamp into the group of a copy of the database, which the generated UPF must fail on
dict for {inst spelling} $spellings {
  if {$spelling eq $clamp} {
    [$block findGroup $lane1_region] addInst $inst
  }
}
write_db $work/clamp_in_group.odb
lappend cases [list clamp_in_group $work/clamp_in_group.odb $text "clamp {$clamp} is in $lane1_region"]

# Run the read-back on each case in a session of its own
set passed 0
set failed 0
foreach case $cases {
  lassign $case name database upf expected
  set dir $work/$name
  file mkdir $dir
  set handle [open $dir/$design_name.upf w]
  puts -nonewline $handle $upf
  close $handle
  file link -symbolic $dir/$design_name.v [file normalize $netlist]
  set ::env(READBACK) upf
  set ::env(VIEW_ODB) $database
  set ::env(VIEW_DIR) $dir
  set status 0
  if {[catch {exec $openroad -no_init -no_splash -exit $flow_dir/views_readback.tcl 2>@1} output options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
  }
  set handle [open $dir/readback.log w]
  puts $handle $output
  close $handle
  set want [expr {$name eq "generated" ? 0 : 1}]
  set found [expr {[string first $expected $output] >= 0}]
  if {$status == $want && $found} {
    puts "PASS  $name: read-back exit $status with \"$expected\""
    incr passed
  } else {
    puts "FAIL  $name: read-back exit $status, wanted $want with \"$expected\" (see $dir/readback.log)"
    incr failed
  }
  foreach line [split $output "\n"] {
    if {[string match "readback: ERROR*" $line] || [string match "readback: PD_LANE1*" $line] || [string match "readback: iso_lane1*" $line]} {
      puts "      $line"
    }
  }
}
puts "power_intent_test: $passed passed, $failed failed"
exit [expr {$failed > 0}]
