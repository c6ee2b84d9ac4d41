# IR drop of each rail

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] helpers.tcl]

set odb_file [expr {[info exists ::env(VIEW_ODB)] ? $::env(VIEW_ODB) : "$build_dir/final/$design_name.odb"}]
set out_dir $build_dir/views/ir
set power_file $out_dir/instance_power_TT.txt
set sources_file $out_dir/power_sources.toml
set signoff_sources signoff/power_sources.toml
foreach input [list $odb_file $power_file $sources_file $signoff_sources] {
  if {![file exists $input]} {
    puts "ir: ERROR no $input"
    exit 1
  }
}
set_thread_count $threads

# Rails, their voltage and their return. The supply is the UPF's 0.7 V, the voltage of the
# typical Liberty at which the power is taken.
set supply_volts 0.7
set rails [list $supply_aon $supply_volts $supply_lane1 $supply_volts $supply_ground 0.0]
set workload_scale 1.25
set sram_watts 3.5e-3
# Give each feed point a 2 um square, the spacing of the points along a strap, so that the
# squares of one bump together cover its strap under the pad.
set point_size 2.0

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "ir: read $odb_file"

# Read a Liberty that holds only the kit's units. set_layer_rc needs units, and with no cell
# Liberty the solver takes every instance's power from the list below and not also from the
# timer, which would count it twice.
set units_lib $out_dir/units.lib
set handle [open $units_lib w]
puts $handle "library (${design_name}_ir_units) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : \"1mA\";
  leakage_power_unit : \"1pW\";
  pulling_resistance_unit : \"1kohm\";
  time_unit : \"1ps\";
  voltage_unit : \"1V\";
  nom_voltage : $supply_volts;
}"
close $handle
read_liberty $units_lib

# Set the wire and via resistance. The platform gives M8 and M9 none, which stops the solver
# (PSM-0021), so they take the extraction rules' values at their minimum width.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.44656e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.89465e-3 -capacitance 1e-10
set_debug_level PSM resistance 1

proc lookup {dictionary key default} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}]
}

# Read each instance's typical power, and scale it to the workload of the report. The
# timer prints names without the database's escapes (clkbuf_4_15__f_u_lane1\/...).
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set handle [open $power_file]
set total_typical 0.0
set total_scaled 0.0
set matched 0
set srams 0
set unmatched {}
set rail_watts {}
while {[gets $handle line] >= 0} {
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]]} {
    continue
  }
  set watts [lindex $line 3]
  set name [string map {\\ {}} [lindex $line 4]]
  if {![dict exists $instances $name]} {
    if {$watts > 0} {
      lappend unmatched $name
    }
    continue
  }
  set inst [dict get $instances $name]
  set total_typical [expr {$total_typical + $watts}]
  if {[[$inst getMaster] getName] eq $macro_master} {
    set watts $sram_watts
    incr srams
  }
  set watts [expr {$watts * $workload_scale}]
  set total_scaled [expr {$total_scaled + $watts}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      set rail [[$iterm getNet] getName]
      dict set rail_watts $rail [expr {[lookup $rail_watts $rail 0.0] + $watts}]
    }
  }
  incr matched
}
close $handle
if {[llength $unmatched] > 0} {
  puts "ir: ERROR [llength $unmatched] instances with power are not in the database, first [lindex $unmatched 0]"
  exit 1
}
if {$matched == 0 || $srams != 10} {
  puts "ir: ERROR $matched instances and $srams SRAMs read from $power_file"
  exit 1
}

# Compare the sum with the design's total in the power report
set handle [open $out_dir/power_TT.rpt]
set power_text [read $handle]
close $handle
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> design_typical]} {
  puts "ir: ERROR no total in $out_dir/power_TT.rpt"
  exit 1
}
if {abs($total_typical - $design_typical) > 0.005 * $design_typical} {
  puts "ir: ERROR the instances add up to $total_typical W, the design report gives $design_typical W"
  exit 1
}
puts [format "ir: %d instances, %.2f mW at TT with the workload's activity, %.2f mW with each SRAM at %.1f mW and scaled by %.2f" \
  $matched [expr {$total_typical * 1e3}] [expr {$total_scaled * 1e3}] [expr {$sram_watts * 1e3}] $workload_scale]

# Read the feed points of each net
proc read_sources {file_name} {
  set handle [open $file_name]
  set points {}
  set bumps {}
  set net ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^sources\.(\S+) = \[} $line -> net]} {
      dict set points $net {}
      dict set bumps $net {}
    } elseif {[regexp {^\]} $line]} {
      set net ""
    } elseif {$net ne "" && [regexp {# bump at \(([-0-9.]+), ([-0-9.]+)\)} $line -> x y]} {
      dict lappend bumps $net [list $x $y]
    } elseif {$net ne "" && [regexp {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $line -> layer x y]} {
      dict lappend points $net [list $layer $x $y]
    } elseif {$net ne "" && [string trim $line] ne ""} {
      puts "ir: ERROR unread line in $file_name: $line"
      exit 1
    }
  }
  close $handle
  return [list $points $bumps]
}
lassign [read_sources $sources_file] points bumps
lassign [read_sources $signoff_sources] signoff_points signoff_bumps

# Write one source file a net and solve it
set lane1 [region_rect $block $lane1_region]
lassign $lane1 lane1_x0 lane1_y0 lane1_x1 lane1_y1

proc area_of {x y} {
  global lane1_x0 lane1_y0 lane1_x1 lane1_y1 dbu
  set x [expr {$x * $dbu}]
  set y [expr {$y * $dbu}]
  if {$x >= $lane1_x0 && $x <= $lane1_x1 && $y >= $lane1_y0 && $y <= $lane1_y1} {
    return "PD_LANE1"
  }
  if {$y < $lane1_y0} {
    return "PD_AON south stripe"
  }
  return [expr {$x < $lane1_x0 ? "PD_AON west side strip" : "PD_AON east side strip"}]
}

foreach {net volts} $rails {
  if {![dict exists $points $net] || [llength [dict get $points $net]] == 0} {
    puts "ir: ERROR no feed points for $net in $sources_file"
    exit 1
  }
  set_pdnsim_net_voltage -net $net -voltage $volts
}

set results {}
foreach {net volts} $rails {
  set vsrc $out_dir/$net.vsrc
  set handle [open $vsrc w]
  foreach point [dict get $points $net] {
    lassign $point layer x y
    if {$layer ne "M9"} {
      puts "ir: ERROR feed point of $net on $layer, the solver feeds only the net's top layer"
      exit 1
    }
    puts $handle "$x,$y,$point_size,$volts"
  }
  close $handle
  set same [expr {[lsort [dict get $points $net]] eq [lsort [dict get $signoff_points $net]] ? "equal to" : "not equal to"}]
  puts "ir: $net fed at [llength [dict get $points $net]] points under [llength [dict get $bumps $net]] bumps, $same $signoff_sources"

  set voltage_file $out_dir/$net.voltage.csv
  file delete $voltage_file
  tee -variable report [list analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltage_file \
    -enable_em -em_outfile $out_dir/$net.current.csv]
  foreach {key pattern} {
    solver_power {Total power\s*:\s*(\S+) W}
    solver_drop {Worstcase IR drop\s*:\s*(\S+) V}
    average {Average IR drop\s*:\s*(\S+) V}
  } {
    if {![regexp $pattern $report -> value] || ![string is double -strict $value]} {
      puts "ir: ERROR no '$key' in the solver's report for $net"
      exit 1
    }
    set $key $value
  }
  set power [lookup $rail_watts $net 0.0]
  if {abs($solver_power - $power) > 0.01 * $power} {
    puts "ir: ERROR the solver counts $solver_power W on $net, the instances on it $power W"
    exit 1
  }

  # Find the worst instance pin of the net, overall and in each domain. The solver prints
  # three digits, so the pins' voltages give the figures.
  set handle [open $voltage_file]
  gets $handle header
  set pin_drops {}
  set worst {}
  set domain_worst {}
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst term layer x y pin_volts
    if {![string is double -strict $pin_volts]} {
      puts "ir: ERROR unread line in $voltage_file: $line"
      exit 1
    }
    set pin_drop [expr {$volts == 0.0 ? $pin_volts : $volts - $pin_volts}]
    if {$pin_drop > [lookup $pin_drops $inst -1.0]} {
      dict set pin_drops $inst $pin_drop
    }
    set entry [list $pin_drop $inst $x $y]
    if {$worst eq "" || $pin_drop > [lindex $worst 0]} {
      set worst $entry
    }
    set domain [expr {[area_of $x $y] eq "PD_LANE1" ? "PD_LANE1" : "PD_AON"}]
    if {$pin_drop > [lindex [lookup $domain_worst $domain {-1.0}] 0]} {
      dict set domain_worst $domain $entry
    }
  }
  close $handle
  if {[dict size $pin_drops] == 0} {
    puts "ir: ERROR $voltage_file lists no instance pin"
    exit 1
  }
  set drop [lindex $worst 0]
  if {$drop < 0.99 * $solver_drop - 1e-6} {
    puts [format "ir: note, the worst node of %s drops %.1f mV, more than its worst pin (%.2f mV)" $net [expr {$solver_drop * 1e3}] [expr {$drop * 1e3}]]
  }
  dict set results $net [dict create power $power drop $drop solver_drop $solver_drop average $average \
    worst $worst domains $domain_worst pins $pin_drops same $same]
  lassign $worst drop inst x y
  puts [format "ir: %s %.2f mW, worst drop %.2f mV (%.2f%% of %.2f V) at (%.2f, %.2f) in %s, instance %s" \
    $net [expr {$power * 1e3}] [expr {$drop * 1e3}] [expr {100 * $drop / $supply_volts}] $supply_volts $x $y [area_of $x $y] $inst]
}

# Add the ground's rise at each cell to its supply's drop
set ground_pins [dict get $results $supply_ground pins]
foreach {net volts} $rails {
  if {$volts == 0.0} {
    continue
  }
  set combined {}
  set locations {}
  dict for {inst pin_drop} [dict get $results $net pins] {
    set total [expr {$pin_drop + [lookup $ground_pins $inst 0.0]}]
    if {$combined eq "" || $total > [lindex $combined 0]} {
      set combined [list $total $inst]
    }
  }
  dict set results $net combined $combined
}

# Write the report
set handle [open $out_dir/ir_report.txt w]
puts $handle "Static IR drop of $odb_file"
puts $handle [format "Power: %.2f mW at TT with the activity of the bench's workload run on the RTL (SRAMs by their Liberty)," [expr {$total_typical * 1e3}]]
puts $handle [format "%.2f mW with each SRAM at %.1f mW, %.2f mW scaled by %.2f for the report." \
  [expr {$total_scaled / $workload_scale * 1e3}] [expr {$sram_watts * 1e3}] [expr {$total_scaled * 1e3}] $workload_scale]
puts $handle "Supply: $supply_volts V, the UPF's supply state and the typical Liberty's voltage."
puts $handle "Feed points: $sources_file, each a $point_size um square on M9."
puts $handle ""
puts $handle [format "%-7s %9s %9s %8s %9s %9s  %-24s %s" net power_mW drop_mV drop_pct x_um y_um area instance]
foreach {net volts} $rails {
  lassign [dict get $results $net worst] drop inst x y
  puts $handle [format "%-7s %9.2f %9.3f %8.3f %9.2f %9.2f  %-24s %s" \
    $net [expr {[dict get $results $net power] * 1e3}] [expr {$drop * 1e3}] [expr {100 * $drop / $supply_volts}] $x $y [area_of $x $y] $inst]
}
puts $handle ""
puts $handle "Worst pin of each net in each domain"
puts $handle [format "%-7s %-9s %9s %9s %9s  %s" net domain drop_mV x_um y_um instance]
foreach {net volts} $rails {
  dict for {domain worst} [dict get $results $net domains] {
    lassign $worst pin_drop inst x y
    puts $handle [format "%-7s %-9s %9.3f %9.2f %9.2f  %s" $net $domain [expr {$pin_drop * 1e3}] $x $y $inst]
  }
}
puts $handle ""
puts $handle "Worst supply drop plus ground rise at one instance"
foreach {net volts} $rails {
  if {$volts != 0.0} {
    lassign [dict get $results $net combined] total inst
    puts $handle [format "%-7s %9.3f mV (%.3f%%)  %s" $net [expr {$total * 1e3}] [expr {100 * $total / $supply_volts}] $inst]
  }
}
puts $handle ""
puts $handle "Feed points"
foreach {net volts} $rails {
  set centres {}
  foreach bump [dict get $bumps $net] {
    lappend centres "([join $bump {, }])"
  }
  puts $handle "$net: [llength [dict get $points $net]] points under [llength $centres] bumps, [dict get $results $net same] $signoff_sources"
  puts $handle "  bumps at [join $centres {, }]"
}
close $handle
puts "ir: wrote $out_dir/ir_report.txt"
