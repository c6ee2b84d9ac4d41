# Floorplan

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] helpers.tcl]

set out_dir $build_dir/floorplan
file mkdir $out_dir
set_thread_count $threads

# Read the netlist
read_libraries
read_verilog $build_dir/synth/$design_name.v
link_design $design_name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the buffers that technology mapping added; placement repair buffers again where needed
set instances_before [llength [$block getInsts]]
remove_buffers
set removed_buffers [expr {$instances_before - [llength [$block getInsts]]}]
puts "floorplan: removed $removed_buffers synthesis buffers"

# Sum cell area per domain, each flop counted at the size of its scan twin
set db [ord::get_db]
set cell_area(lane1) 0.0
set cell_area(aon) 0.0
set macros(lane1) {}
set macros(aon) {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set domain [expr {[regexp $lane1_pattern [$inst getName]] ? "lane1" : "aon"}]
  if {[$master isBlock]} {
    lappend macros($domain) $inst
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set cell_area($domain) [expr {$cell_area($domain) + $width * $height}]
}
foreach domain {lane1 aon} {
  set macro_area($domain) [expr {[llength $macros($domain)] * $macro_width * $macro_height}]
}

# Allow for the tap cells, one per tap distance along each row
set tap [$db findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set tap_share [expr {$tap_area / ($tap_distance * $row_height)}]
foreach domain {lane1 aon} {
  set need($domain) [expr {$cell_area($domain) / $utilization / (1.0 - $tap_share / $utilization)}]
}

# Solve the core width for 3:2. Each domain gets its own area: lane 1 in the region
# (core width less the two side strips), always-on logic in the south stripe and the strips.
proc outline_error {core_width} {
  upvar need need macro_area macro_area
  global side_strip_width core_margin height_over_width
  set region_height [expr {($need(lane1) + $macro_area(lane1)) / ($core_width - 2 * $side_strip_width)}]
  set south_height [expr {($need(aon) + $macro_area(aon) - 2 * $side_strip_width * $region_height) / $core_width}]
  set die_height [expr {$region_height + $south_height + 2 * $core_margin}]
  return [expr {$die_height - $height_over_width * ($core_width + 2 * $core_margin)}]
}
# Bisect for the width
set low 20.0
set high 2000.0
for {set step 0} {$step < 60} {incr step} {
  set middle [expr {($low + $high) / 2}]
  if {[outline_error $middle] > 0} {
    set low $middle
  } else {
    set high $middle
  }
}
set core_width [snap $low [expr {2 * $site_width * 10}]]
set region_height [expr {($need(lane1) + $macro_area(lane1)) / ($core_width - 2 * $side_strip_width)}]
set south_height [expr {($need(aon) + $macro_area(aon) - 2 * $side_strip_width * $region_height) / $core_width}]

# Round both stripes to whole row pairs, so that the region starts on a row with VSS at its foot
set pair [expr {2 * $row_height}]
set minimum_stripe [expr {$macro_height + 2 * $halo_vertical + 4 * $pair}]
foreach name {region_height south_height} {
  set value [expr {max([set $name], $minimum_stripe)}]
  set $name [expr {ceil($value / $pair - 1e-6) * $pair}]
}
set derived_outline [list $core_width $south_height $region_height]

# Use the outline fixed at RTL freeze
set core_width $frozen_core_width
set south_height $frozen_south_height
set region_height $frozen_region_height
set core_height [expr {$region_height + $south_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x $core_margin
set core_y $core_margin
set boundary_y [expr {$core_y + $south_height}]
puts [format "floorplan: die %.3f x %.3f um, boundary at y %.3f" $die_width $die_height $boundary_y]

# Create the lane-1 region before the rows, so that rows stop at its edges. Its south edge
# lies half a row below the first region row, because the grid drops the vias of a rail
# that sits exactly on the region edge.
set region_box [list [expr {$core_x + $side_strip_width}] [expr {$boundary_y - $row_height / 2}] \
  [expr {$core_x + $core_width - $side_strip_width}] [expr {$core_y + $core_height}]]
create_voltage_domain $lane1_region -area $region_box
set region [$block findRegion $lane1_region]
$region setRegionType EXCLUSIVE
set group [$block findGroup $lane1_region]

# Keep six sites between region rows and always-on rows, so that VDD and VDD_L1 rails never meet
set domain_gap 0.324
initialize_floorplan -site $site_name -gap $domain_gap \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Put every lane-1 cell in the region's group
set lane1_count 0
foreach inst [$block getInsts] {
  if {[regexp $lane1_pattern [$inst getName]]} {
    $group addInst $inst
    incr lane1_count
  }
}
puts "floorplan: $lane1_count instances in $lane1_region"

# Find the macros by master and path
set level_macros {}
set queue_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_lane([01])/.*u_level_sram_([0-9]+)[./]u_macro$} $name -> lane index]} {
    set level_sram($lane,$index) $inst
    lappend level_macros $inst
  } elseif {[regexp {^u_lane([01])/.*u_queue_sram[./]u_macro$} $name -> lane]} {
    set queue_sram($lane) $inst
    lappend queue_macros $inst
  } else {
    puts "floorplan: ERROR macro $name is neither a level nor a queue SRAM"
    exit 1
  }
}
set level_count [expr {[llength $level_macros] / 2}]
foreach lane {0 1} {
  if {![info exists queue_sram($lane)]} {
    puts "floorplan: ERROR no queue SRAM found in lane $lane"
    exit 1
  }
  for {set index 0} {$index < $level_count} {incr index} {
    if {![info exists level_sram($lane,$index)]} {
      puts "floorplan: ERROR level SRAM $index missing in lane $lane"
      exit 1
    }
  }
}
puts "floorplan: [llength $queue_macros] queue and [llength $level_macros] level SRAMs"

# Size the channels from the insert engine: channel A holds entries 0 to 15, channel B the rest,
# each at the target utilization over the macro height with scan flops counted
set module_area [read_module_area $build_dir/synth/module_area.txt]
set insert_flops 0
set handle [open $build_dir/synth/module_area.txt]
while {[gets $handle line] >= 0} {
  lassign $line path module cells flops area
  if {$path eq "u_lane1/u_insert_engine"} {
    set insert_flops $flops
  }
}
close $handle
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_L]
set plain_flop [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan_growth [expr {([$scan_flop getWidth] - [$plain_flop getWidth]) * [$scan_flop getHeight] / double($dbu * $dbu)}]
set insert_area [expr {[dict get $module_area u_lane1/u_insert_engine] + $scan_growth * $insert_flops}]
set levels $::env(LEVELS)
set channel_a_share [expr {min(16, $levels) / double($levels)}]
set channel_width(A) [snap [expr {$channel_a_share * $insert_area / $utilization / $macro_height}] $site_width]
set channel_width(B) [snap [expr {(1.0 - $channel_a_share) * $insert_area / $utilization / $macro_height}] $site_width]

# Split the rest between the west and east logic by their modules
set west_area 0.0
set east_area 0.0
dict for {path area} $module_area {
  if {![regexp {^u_lane1/([^/]+)$} $path -> instance]} {
    continue
  }
  if {[regexp {ingress|resync} $instance]} {
    set west_area [expr {$west_area + $area}]
  } elseif {![regexp {insert|level_store} $instance]} {
    set east_area [expr {$east_area + $area}]
  }
}

# Keep at least a side strip and two um of logic in each of the west and east columns. Where the
# outline cannot hold both channels at full width, both shrink by the same factor and the rest of
# the array goes to the bands above and below the macro row.
set macro_row_width [expr {($level_count + 1) * $macro_width + ($level_count + 1) * $halo_pin_side + $halo_back_side}]
set minimum_logic_width [expr {2 * ($side_strip_width + 2.16)}]
set channel_room [expr {$core_width - $macro_row_width - $minimum_logic_width}]
set channel_note "sized at the target utilization over the macro height"
if {$channel_width(A) + $channel_width(B) > $channel_room} {
  set factor [expr {$channel_room / ($channel_width(A) + $channel_width(B))}]
  foreach name {A B} {
    set channel_width($name) [expr {floor($channel_width($name) * $factor / $site_width) * $site_width}]
  }
  set channel_note [format "limited by the outline to %.0f%% of that, the rest of the array goes to the bands" [expr {100 * $factor}]]
}
if {$channel_width(B) < 2.0} {
  puts "floorplan: ERROR core width $core_width leaves no room for the channels"
  exit 1
}
set logic_width [expr {$core_width - $macro_row_width - $channel_width(A) - $channel_width(B)}]
set west_width [snap [expr {$logic_width * $west_area / ($west_area + $east_area)}] $site_width]
set west_width [expr {min(max($west_width, $minimum_logic_width / 2), $logic_width - $minimum_logic_width / 2)}]

# Place the macro row of each stripe: queue N, level 0 MY back to back, channel A,
# level 1 N and level 2 MY back to back, channel B, level 3 N, then any fifth SRAM MY.
# Each origin is rounded up to the site grid, so that back-to-back macros never overlap.
proc column_positions {core_x west_width level_count} {
  global macro_width halo_pin_side channel_width site_width
  set step [list queue N [expr {$west_width + $halo_pin_side}] 0 MY 0 1 N [expr {$halo_pin_side + $channel_width(A) + $halo_pin_side}] \
    2 MY 0 3 N [expr {$halo_pin_side + $channel_width(B) + $halo_pin_side}]]
  for {set index 4} {$index < $level_count} {incr index} {
    lappend step $index MY 0
  }
  set columns {}
  set edge 0.0
  foreach {index orientation gap} $step {
    set offset [expr {ceil(($edge + $gap) / $site_width - 1e-6) * $site_width}]
    lappend columns [list $index $orientation [expr {$core_x + $offset}]]
    set edge [expr {$offset + $macro_width}]
  }
  return $columns
}
set columns [column_positions $core_x $west_width $level_count]
# Keep macro origins on the site columns and on the M4 track pitch, so that the pins sit on tracks
set track_pitch 0.048
# Centre each macro row in its stripe, so that wires can pass above and below it
set core_top [expr {$core_y + $core_height}]
set lane1_macro_y [snap [expr {($boundary_y + $core_top - $macro_height) / 2}] $track_pitch]
set lane0_macro_y [snap [expr {($core_y + $boundary_y - $macro_height) / 2}] $track_pitch]
foreach lane {0 1} {
  set y [expr {$lane == 1 ? $lane1_macro_y : $lane0_macro_y}]
  foreach column $columns {
    lassign $column index orientation x
    set inst [expr {$index eq "queue" ? $queue_sram($lane) : $level_sram($lane,$index)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}
foreach inst [concat $queue_macros $level_macros] {
  set box [$inst getBBox]
  puts [format "floorplan: %-48s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Insert taps, which also cut the rows around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_pin_side -halo_width_y $halo_vertical

# Move taps and endcaps inside the region into its group
set tap_count(lane1) 0
set tap_count(aon) 0
set region_rect [list [expr {round([lindex $region_box 0] * $dbu)}] [expr {round([lindex $region_box 1] * $dbu)}] \
  [expr {round([lindex $region_box 2] * $dbu)}] [expr {round([lindex $region_box 3] * $dbu)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} {
    continue
  }
  if {[inside_rect $inst $region_rect]} {
    $group addInst $inst
    incr tap_count(lane1)
  } else {
    incr tap_count(aon)
  }
}

# Place the pins by edge. Global placement places them again by the placed logic.
place_ports $block $core_y $core_height $boundary_y $die_width floorplan

# Report the derivation
set region_area [expr {($core_width - 2 * $side_strip_width) * $region_height}]
set aon_area [expr {$core_width * $core_height - $region_area}]
set report [open $out_dir/floorplan.rpt w]
set lines {}
lappend lines "Floorplan derivation"
lappend lines ""
lappend lines [format "%-40s %10.3f" "target utilization per domain" $utilization]
lappend lines [format "%-40s %10.1f" "lane-1 cell area, scan flops (um2)" $cell_area(lane1)]
lappend lines [format "%-40s %10.1f" "always-on cell area, scan flops (um2)" $cell_area(aon)]
lappend lines [format "%-40s %10d" "synthesis buffers removed" $removed_buffers]
lappend lines [format "%-40s %10.1f" "lane-1 macro footprints (um2)" $macro_area(lane1)]
lappend lines [format "%-40s %10.1f" "always-on macro footprints (um2)" $macro_area(aon)]
lappend lines [format "%-40s %10.3f" "side strip width (um)" $side_strip_width]
lappend lines [format "%-40s %10.3f x %.3f x %.3f" "derived core, south, region (um)" {*}$derived_outline]
lappend lines [format "%-40s %10.3f x %.3f" "die at freeze (um)" $die_width $die_height]
lappend lines [format "%-40s %10.3f x %.3f" "core (um)" $core_width $core_height]
lappend lines [format "%-40s %10.3f" "height over width" [expr {$die_height / $die_width}]]
lappend lines [format "%-40s %10.3f" "south stripe height (um)" $south_height]
lappend lines [format "%-40s %10.3f" "region height (um)" $region_height]
lappend lines [format "%-40s %s" "region $lane1_region (um)" $region_box]
lappend lines [format "%-40s %10.3f" "channel A width (um)" $channel_width(A)]
lappend lines [format "%-40s %10.3f" "channel B width (um)" $channel_width(B)]
lappend lines [format "%-40s %s" "channel width" $channel_note]
lappend lines [format "%-40s %10.3f" "west logic width (um)" $west_width]
foreach domain {lane1 aon} area [list $region_area $aon_area] {
  set tap_total [expr {$tap_count($domain) * $tap_area}]
  set free [expr {$area - $macro_area($domain)}]
  lappend lines [format "%-40s %10.1f" "$domain domain area (um2)" $area]
  lappend lines [format "%-40s %10.1f" "$domain area less macros (um2)" $free]
  lappend lines [format "%-40s %10d" "$domain taps" $tap_count($domain)]
  lappend lines [format "%-40s %10.3f" "$domain utilization with taps" [expr {($cell_area($domain) + $tap_total) / $free}]]
}
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

# Check and save
check_macros $block $region_rect
write_db $out_dir/$design_name.odb
puts "floorplan: wrote $out_dir/$design_name.odb"
