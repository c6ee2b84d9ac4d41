# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] helpers.tcl]
source [file join [file dirname [info script]] power_intent.tcl]

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {$corner ni {SS TT FF}} {
  puts "views: ERROR set VIEW_CORNER to SS, TT or FF, one corner a session"
  exit 1
}
set odb_file [expr {[info exists ::env(VIEW_ODB)] ? $::env(VIEW_ODB) : "$build_dir/final/$design_name.odb"}]
set out_dir $build_dir/views
file mkdir $out_dir
set_thread_count $threads

# Read the database and this corner's Liberty. The SRAM has one typical view, read at every corner.
suppress_message STA 1212
read_db $odb_file
set block [ord::get_db_block]
foreach vt $place_vts {
  foreach ss_lib $liberty($vt) {
    set name [string map [list _SS_ _${corner}_] [file tail $ss_lib]]
    set found ""
    foreach path [list $platform_copy/$name $platform_dir/lib/NLDM/$name $platform_dir/lib/NLDM/$name.gz] {
      if {[file exists $path]} {
        set found $path
        break
      }
    }
    if {$found eq ""} {
      puts "views: ERROR no Liberty $name for corner $corner"
      exit 1
    }
    read_liberty $found
  }
}
read_liberty $macro_liberty
puts "views: read $odb_file at $corner"

# Count the routed signal nets
set routed 0
set connected 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr connected
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}

# Extract the routed database. ASAP7 has one set of extraction rules, so the three SPEF files
# are equal, but each corner gets its own to be read with its Liberty.
set rules $platform_dir/rcx_patterns.rules
set spef_file $out_dir/${design_name}_$corner.spef
if {$routed > 0} {
  if {$routed < $connected} {
    puts "views: ERROR only $routed of $connected connected signal nets are routed"
    exit 1
  }
  if {![file exists $rules]} {
    puts "views: ERROR no extraction rules at $rules"
    exit 1
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef_file
  read_spef $spef_file
  puts "views: $routed signal nets extracted, wrote $spef_file"
} else {
  file delete $spef_file
  puts "views: no routed net in $odb_file, so no SPEF is written and the model uses placement parasitics"
}

# Make run-time copies of the constraints without set_driving_cell, because write_timing_model
# would count the input driver into every arc of the model (25 ps at the clock port).
set model_sdc_dir $out_dir/model_sdc_$corner
file delete -force $model_sdc_dir
file mkdir $model_sdc_dir
set dropped 0
foreach sdc [glob constraints/*.sdc] {
  set handle [open $sdc]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      if {[string index [string trimright $line] end] eq "\\"} {
        puts "views: ERROR $sdc continues set_driving_cell over several lines"
        exit 1
      }
      incr dropped
      continue
    }
    lappend kept $line
  }
  set handle [open $model_sdc_dir/[file tail $sdc] w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
}
puts "views: $dropped set_driving_cell lines left out of the model's constraints"

# Read the functional mode with the tree built
set ::clock_tree_built 1
read_constraints $model_sdc_dir/func.sdc
if {$routed == 0} {
  estimate_parasitics -placement
}

# Write the timing model
set lib_file $out_dir/${design_name}_$corner.lib
file delete $lib_file
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $lib_file
if {![file exists $lib_file] || [file size $lib_file] == 0} {
  puts "views: ERROR $lib_file was not written"
  exit 1
}
puts "views: wrote $lib_file"

# Write each instance's typical power for the IR report, with the activity of the workload
if {$corner eq "TT"} {
  set ir_dir $out_dir/ir
  file mkdir $ir_dir

  # Read the toggle rates of the RTL's signal bits
  set activity_file $build_dir/activity/workload_activity.txt
  if {![file exists $activity_file]} {
    puts "views: ERROR no workload activity at $activity_file"
    exit 1
  }
  set rates {}
  set handle [open $activity_file]
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] ne "#" && [llength $line] == 3} {
      dict set rates [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $handle
  puts "views: read [dict size $rates] signal bits from $activity_file"

  # Annotate the register outputs. A register is named after the RTL signal it holds, as in
  # u_lane0/u_lane_ingress.decode_instrument[0]_reg, and the scan flops give it inverted on QN.
  set registers 0
  set annotated 0
  set toggles 0.0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "direction == output"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master} {
      continue
    }
    incr registers
    regsub {_reg$} [string map {/ .} [get_full_name [get_cells -of_objects $pin]]] {} key
    if {![dict exists $rates $key]} {
      continue
    }
    lassign [dict get $rates $key] activity duty
    if {[get_property $pin lib_pin_name] eq "QN"} {
      set duty [expr {1.0 - $duty}]
    }
    set_power_activity -pins $pin -activity $activity -duty $duty
    incr annotated
    set toggles [expr {$toggles + $activity}]
  }

  # Annotate the SRAMs' read data and the clock gates' enables. The timer scales a gated
  # clock's activity by the duty of its enable, so the enables set the gated trees' power.
  set cell_pins 0
  set sram_data [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"] -filter "direction == output"]
  set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
  foreach pin [concat $sram_data $gate_enables] {
    set key [string map {/ .} [get_full_name $pin]]
    if {[dict exists $rates $key]} {
      lassign [dict get $rates $key] activity duty
      set_power_activity -pins $pin -activity $activity -duty $duty
      incr cell_pins
    }
  }

  # Annotate the input ports, the clocks keeping their own activity
  set inputs 0
  foreach port [all_inputs -no_clocks] {
    set key [get_full_name $port]
    if {[dict exists $rates $key]} {
      lassign [dict get $rates $key] activity duty
      set_power_activity -input_ports $port -activity $activity -duty $duty
      incr inputs
    }
  }

  # Stop where the names no longer match. The logic between the annotated pins takes its
  # activity from them, and an unmatched register from its data input.
  if {$registers == 0 || $annotated < 0.9 * $registers} {
    puts "views: ERROR the workload gives $annotated of $registers register outputs, less than 90%"
    exit 1
  }
  puts [format "views: the workload gives %d of %d register outputs (%.1f%%, mean %.4f toggles a cycle), %d of %d SRAM outputs and clock-gate enables and %d input ports" \
    $annotated $registers [expr {100.0 * $annotated / $registers}] [expr {$toggles / $annotated}] \
    $cell_pins [expr {[llength $sram_data] + [llength $gate_enables]}] $inputs]
  report_activity_annotation > $ir_dir/activity_TT.rpt
  report_power > $ir_dir/power_TT.rpt
  report_power -instances [get_cells *] -digits 6 > $ir_dir/instance_power_TT.txt
  puts "views: wrote the power of every instance at TT to $ir_dir/instance_power_TT.txt"
}

# Write the views that do not depend on the corner, in the slow session only
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design_name.lef
  puts "views: wrote $out_dir/$design_name.lef"

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out_dir/$design_name.v
  # Write a netlist with supplies too, because the repair and clock buffers of lane 1 do not carry its instance path
  write_verilog -include_pwr_gnd -remove_cells $physical $out_dir/${design_name}_pg.v
  puts "views: wrote $out_dir/$design_name.v and ${design_name}_pg.v"

  set sdc_dir $out_dir/sdc
  file delete -force $sdc_dir
  file mkdir $sdc_dir
  foreach sdc [glob constraints/*.sdc] {
    file copy $sdc $sdc_dir
  }
  puts "views: copied the constraints of every mode to $sdc_dir"

  # Write the power intent of the netlist. Synthesis flattens u_lane1 and the flow adds
  # buffers in the region, so PD_LANE1 is listed cell by cell from the layout's group.
  if {[catch {write_power_intent $block $out_dir/$design_name.v upf/$design_name.upf $out_dir/$design_name.upf $odb_file} written]} {
    puts "views: ERROR no power intent for the netlist: $written"
    exit 1
  }
  lassign $written elements clamps enable
  puts "views: wrote $out_dir/$design_name.upf, $elements instances in $lane1_region and $clamps clamps enabled by $enable"

  # Copy the layout. The kit has no GDS for the SRAM, so each of its instances is an
  # empty cell in the stream.
  set gds_file $build_dir/final/$design_name.gds
  if {![file exists $gds_file]} {
    puts "views: ERROR no GDS at $gds_file"
    exit 1
  }
  file copy -force $gds_file $out_dir/$design_name.gds
  set handle [open $out_dir/notes.txt w]
  puts $handle "$design_name.gds is the final layout. $macro_master has no GDS in the kit, so its ten instances are empty cells, to be replaced by the memory's own layout."
  puts $handle "$design_name.upf is the power intent of $design_name.v and ${design_name}_pg.v, whose instance and net names it uses as the netlists spell them. VDD_L1 is switched outside the block."
  puts $handle "The constraints in sdc/ call at_mean_arrival, which sign-off's sdc.tcl defines. Source that file before read_sdc."
  close $handle
  puts "views: copied $gds_file to $out_dir"
}
