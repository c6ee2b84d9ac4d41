# Scan chain stitching

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] helpers.tcl]

set out_dir $build_dir/scan_stitch
file mkdir $out_dir
set_thread_count $threads

read_design $build_dir/global_place/$design_name.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin back through buffers and clock gates to its port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Sort the scan flops into the eight chain groups
set group_name [dict create aon_clk {0 1 2 3} lane1_clk {4 5 6} aon_pclk {7}]
dict for {key chains} $group_name {
  set members($key) {}
}
set errors 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set inst_group [$inst getGroup]
  set domain [expr {$inst_group ne "NULL" && [$inst_group getName] eq $lane1_region ? "lane1" : "aon"}]
  set root [clock_root [$inst findITerm CLK]]
  set key ${domain}_$root
  if {![info exists members($key)]} {
    puts "scan_stitch: ERROR [$inst getName] is in $domain on clock '$root', which has no chain"
    incr errors
    continue
  }
  set box [$inst getBBox]
  lappend members($key) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
if {$errors > 0} {
  exit 1
}

# Flops with a reset value, from synthesis: module/cell, the lane modules named after their instance
set reset_flops [dict create]
set handle [open $build_dir/synth/reset_flops.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^book_lane\$book_engine\.(u_lane[01])/(.+)$} $line -> lane cell]} {
    dict set reset_flops $lane/$cell 1
  } elseif {[regexp {^book_engine/(.+)$} $line -> cell]} {
    dict set reset_flops $cell 1
  } elseif {[string trim $line] ne ""} {
    puts "scan_stitch: ERROR unparsed line in reset_flops.txt: $line"
    exit 1
  }
}
close $handle
puts "scan_stitch: [dict size $reset_flops] flops with a reset value"
if {[dict size $reset_flops] == 0} {
  puts "scan_stitch: ERROR no flop with a reset value listed"
  exit 1
}

# Split each group into vertical slices of equal count, one chain a slice. Each chain runs
# north along the west half of its slice and back south along the east half, so that both
# ends lie near the scan ports on the south edge.
set band [expr {round(10.0 * $dbu)}]
set order {}
dict for {key chains} $group_name {
  set flops [lsort -integer -index 0 $members($key)]
  set total [llength $flops]
  set count [llength $chains]
  puts "scan_stitch: $key has $total flops for chains $chains"
  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {$slice * $total / $count}]
    set last [expr {($slice + 1) * $total / $count - 1}]
    set part [lrange $flops $first $last]
    set half [expr {[llength $part] / 2}]
    set west [lrange $part 0 [expr {$half - 1}]]
    set east [lrange $part $half end]
    set west_keyed {}
    foreach flop $west {
      lassign $flop x y inst
      set row [expr {$y / $band}]
      lappend west_keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set east_keyed {}
    foreach flop $east {
      lassign $flop x y inst
      set row [expr {$y / $band}]
      lappend east_keyed [list [expr {-$row}] [expr {$row % 2 ? $x : -$x}] $inst]
    }
    set chain {}
    foreach flop [concat [lsort -integer -index 0 [lsort -integer -index 1 $west_keyed]] \
                         [lsort -integer -index 0 [lsort -integer -index 1 $east_keyed]]] {
      lappend chain [lindex $flop 2]
    }

    # End each chain on a flop that takes a value from the reset, so that scan_out is known
    # from reset in functional modes, and never on a synchronizer's first stage
    set position [expr {[llength $chain] - 1}]
    while {$position > 0 && ([regexp {stage1_q} [[lindex $chain $position] getName]] ||
                             ![dict exists $reset_flops [string map {\\ ""} [[lindex $chain $position] getName]]])} {
      incr position -1
    }
    if {![dict exists $reset_flops [string map {\\ ""} [[lindex $chain $position] getName]]]} {
      puts "scan_stitch: ERROR chain [lindex $chains $slice] has no flop with a reset value to end on"
      exit 1
    }
    if {$position != [llength $chain] - 1} {
      set tail [lindex $chain end]
      set chain [lreplace $chain end end [lindex $chain $position]]
      set chain [lreplace $chain $position $position $tail]
    }
    dict set order [lindex $chains $slice] $chain
  }
}

# Find the net of a port, creating it if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    puts "scan_stitch: ERROR no port $name"
    exit 1
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Remove a cell whose output drives nothing, then any driver left without loads behind it
proc remove_if_unused {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![$iterm isOutputSignal]} {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads [llength [$net getITerms]]
    if {$loads == 1 && [llength [$net getBTerms]] == 0} {
      remove_if_unused [[lindex [$net getITerms] 0] getInst]
    } elseif {$loads == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Connect every chain, SI from the previous flop's QN
set scan_enable [port_net $block scan_en]
set report_lines {}
dict for {chain flops} $order {
  set previous [port_net $block scan_in\[$chain\]]
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set se [$flop findITerm SE]
    $se disconnect
    $se connect $scan_enable
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan_qn]
      [$flop findITerm QN] connect $previous
    }
  }

  # End the chain at its port, through the lane-1 clamp for chains in the region
  set out_bterm [$block findBTerm scan_out\[$chain\]]
  set out_net [$out_bterm getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [regexp {u_lane1_clamp_scan_out} [$driver getName]]} {
    set data_pin [$driver findITerm A]
    set old_net [$data_pin getNet]
    $data_pin disconnect
    $data_pin connect $previous
    set through [$driver getName]
    if {$old_net ne "NULL"} {
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          remove_if_unused [$iterm getInst]
          break
        }
      }
    }
  } else {
    if {$chain >= 4 && $chain <= 6} {
      puts "scan_stitch: ERROR scan_out\[$chain\] is not driven by a lane-1 clamp"
      exit 1
    }
    $out_bterm disconnect
    $out_bterm connect $previous
    set through "-"
    if {$driver ne ""} {
      remove_if_unused $driver
    }
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]
  lappend report_lines [format "%5d %7d %-10s %-42s %-42s %s" $chain [llength $flops] \
    [expr {$chain >= 4 && $chain <= 6 ? "PD_LANE1" : "PD_AON"}] [$first getName] [$last getName] $through]
}

# Drop the temporary ties
foreach name {scan_tie_low_aon scan_tie_low_lane1} {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set net [[$inst findITerm [lindex $tie_low 1]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      puts "scan_stitch: ERROR $name still drives [expr {[llength [$net getITerms]] - 1}] pins"
      exit 1
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# Give lane 1 a scan-enable net of its own, driven by one buffer in PD_LANE1 at the load nearest the
# centre of its loads, since the centre itself can fall on an SRAM. Placement's repair then buffers the
# lane-1 and always-on trees apart, since a buffer that drove loads in both domains would be made
# always-on and legalized out of the region, away from its loads.
set db [ord::get_db]
set lane1_group [$block findGroup $lane1_region]
set lane1_enable [odb::dbNet_create $block scan_en_lane1]
set lane1_loads 0
set lane1_sites {}
set sum_x 0
set sum_y 0
foreach iterm [$scan_enable getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || ![lane1_member $inst]} {
    continue
  }
  $iterm disconnect
  $iterm connect $lane1_enable
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
  incr lane1_loads
  lappend lane1_sites [list $x $y]
}
if {$lane1_loads == 0} {
  puts "scan_stitch: ERROR scan_en reaches no lane-1 pin"
  exit 1
}
set centre_x [expr {$sum_x / $lane1_loads}]
set centre_y [expr {$sum_y / $lane1_loads}]
set nearest ""
set nearest_distance 0
foreach site $lane1_sites {
  lassign $site x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $site
    set nearest_distance $distance
  }
}
set enable_buffer [odb::dbInst_create $block [$db findMaster $port_buffer_cell] scan_en_lane1_buffer]
[$enable_buffer findITerm A] connect $scan_enable
[$enable_buffer findITerm Y] connect $lane1_enable
$lane1_group addInst $enable_buffer
$enable_buffer setLocation {*}$nearest
$enable_buffer setPlacementStatus PLACED
set aon_loads [expr {[llength [$scan_enable getITerms]] - 1}]
puts "scan_stitch: scan_en_lane1_buffer drives $lane1_loads lane-1 pins, scan_en $aon_loads always-on pins and the buffer"

# Report the chains
set report [open $out_dir/chains.rpt w]
puts $report [format "%5s %7s %-10s %-42s %-42s %s" chain length domain first last clamp]
foreach line $report_lines {
  puts $report $line
  puts "scan_stitch: $line"
}
close $report

# Check the stitched netlist against the constraints
read_constraints $sdc_file
check_constrained $out_dir
connect_supplies $block
check_macros $block [region_rect $block $lane1_region]

write_db $out_dir/$design_name.odb
puts "scan_stitch: wrote $out_dir/$design_name.odb"
