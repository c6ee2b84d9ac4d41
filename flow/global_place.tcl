# Global placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] helpers.tcl]

set out_dir $build_dir/global_place
file mkdir $out_dir
set_thread_count $threads

read_design $build_dir/pdn/$design_name.odb
read_constraints $sdc_file
set block [ord::get_db_block]

# Lay out each lane's working array in level order, entries 0 to 15 in channel A and the rest
# in channel B. Entry 0, whose best level feeds the events toward the egress arbiter, starts at
# the end of channel A nearest the region boundary, and channel B runs back the other way, so
# that entries 15 and 16 face each other across the SRAM pair. Each entry takes its own slice of
# rows, with its 64 bit flops and its empty flag spread over the channel width. The flops stay fixed through global placement, so that each entry's
# compare and select logic gathers around its own flops instead of spreading along the bit columns.
set levels $::env(LEVELS)
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_dbu [expr {round($row_height * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
set halo_dbu [expr {round($halo_pin_side * $dbu)}]
set array_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_lane([01])/.*u_level_sram_([0-9]+)[./]u_macro$} [$inst getName] -> lane index]} {
    set level_box($lane,$index) [$inst getBBox]
  }
}
foreach lane {0 1} {
  set channel_box(A) [list [expr {[$level_box($lane,0) xMax] + $halo_dbu}] [expr {[$level_box($lane,1) xMin] - $halo_dbu}]]
  set channel_box(B) [list [expr {[$level_box($lane,2) xMax] + $halo_dbu}] [expr {[$level_box($lane,3) xMin] - $halo_dbu}]]
  set top [$level_box($lane,0) yMax]
  set bottom [$level_box($lane,0) yMin]
  set entries(A) [expr {min(16, $levels)}]
  set entries(B) [expr {$levels - $entries(A)}]
  for {set entry 0} {$entry < $levels} {incr entry} {
    set channel [expr {$entry < 16 ? "A" : "B"}]
    set slot [expr {$channel eq "A" ? $entry : $entry - 16}]
    lassign $channel_box($channel) x0 x1
    set slice [expr {($top - $bottom) / double($entries($channel))}]
    set from_boundary_end [expr {$channel eq "A"}]
    set from_north [expr {$lane == 0 ? $from_boundary_end : !$from_boundary_end}]
    set slice_top [expr {$from_north ? $top - $slot * $slice : $bottom + ($slot + 1) * $slice}]
    set rows [expr {max(1, int($slice / $row_dbu))}]
    set names {}
    for {set bit 0} {$bit < 64} {incr bit} {
      if {$entry == 0} {
        lappend names [format {u_lane%d/best_level\[%d\]_reg} $lane $bit]
      } else {
        lappend names [format {u_lane%d/u_insert_engine.level\[%d\]_reg} $lane [expr {64 * $entry + $bit}]]
      }
    }
    lappend names [format {u_lane%d/u_insert_engine.occupied\[%d\]_reg} $lane $entry]
    set columns [expr {int(ceil([llength $names] / double($rows)))}]
    set pitch [expr {($x1 - $x0) / double($columns)}]
    foreach name $names position [lsearch -all $names *] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        puts "global_place: ERROR working-array flop $name not found"
        exit 1
      }
      set width [[$inst getMaster] getWidth]
      set row [expr {$position / $columns}]
      set column [expr {$position % $columns}]
      set x [expr {$x0 + round(($column + 0.5) * $pitch) - $width / 2}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_dbu) * $site_dbu}]
      set y [expr {int($slice_top) - ($row + 1) * $row_dbu}]
      set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_dbu) * $row_dbu}]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend array_flops $inst
    }
  }
}
puts "global_place: [llength $array_flops] working-array flops laid out in level order"

# Thin out the channels named in channel_max_density for the placer only: a soft blockage with
# a density limit becomes evenly spread dummy cells in global placement, and the legalizer and
# the later stages ignore soft blockages. The blockages are removed once placed.
set channel_blockages {}
foreach {lane channel density} $channel_max_density {
  if {$channel eq "A"} {
    set x0 [expr {[$level_box($lane,0) xMax] + $halo_dbu}]
    set x1 [expr {[$level_box($lane,1) xMin] - $halo_dbu}]
  } else {
    set x0 [expr {[$level_box($lane,2) xMax] + $halo_dbu}]
    set x1 [expr {[$level_box($lane,3) xMin] - $halo_dbu}]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$level_box($lane,0) yMin] $x1 [$level_box($lane,0) yMax]]
  $blockage setSoft
  $blockage setMaxDensity $density
  lappend channel_blockages $blockage
  puts "global_place: lane $lane channel $channel held to $density% of its sites"
}

# Hold the always-on side strips beside lane 1 to a fifth of their sites for the placer, like the
# channels above: the plan keeps them for lane 1's port buffers and clamps. Left open, they took
# 2,731 lane-0 cells in the west strip and about 1,000 in the east one (run r13), whose wires
# crowded lane 1's north-west corner beside the queue SRAM's pins.
set strip_max_density 20
lassign [region_rect $block $lane1_region] rx0 ry0 rx1 ry1
foreach {sx0 sx1} [list [$core xMin] $rx0 $rx1 [$core xMax]] {
  set blockage [odb::dbBlockage_create $block $sx0 $ry0 $sx1 $ry1]
  $blockage setSoft
  $blockage setMaxDensity $strip_max_density
  lappend channel_blockages $blockage
}
puts "global_place: side strips beside lane 1 held to $strip_max_density% of their sites"

# Place at the target density. The placer's timing-driven and routability modes take no part
# with a region in the design (the log shows no step of either), so placement is driven by wire
# length alone; -timing_driven stays for the day it does.
global_placement -timing_driven -density $place_density \
  -skip_io
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# Place the pins again, now by the placed logic. The placement above skips the pins (-skip_io),
# and the floorplan placed them with no cell placed, which put both lanes' ingress pins beside the
# region boundary while each lane's ingress logic lies at the far end of its stripe (run r15).
set core_y [expr {$core_margin}]
set core_height [expr {$frozen_south_height + $frozen_region_height}]
set boundary_y [expr {$core_y + $frozen_south_height}]
set die_width [expr {$frozen_core_width + 2 * $core_margin}]
place_ports $block $core_y $core_height $boundary_y $die_width global_place
puts "global_place: pins placed again by the placed logic"

# Release the array flops, so that the legalizer can settle them among the taps
foreach inst $array_flops {
  $inst setPlacementStatus PLACED
}

# Keep the lane-1 clamps and clock gate in the always-on area at the region edge: clamps of
# port signals in the side strip next to their pin, the rest and the clock gate just south
# of the boundary. The legalizer settles them later.
set region [region_rect $block $lane1_region]
lassign $region x0 y0 x1 y1
set band_y [expr {$y0 - round(2.0 * $dbu)}]
set strip_west [expr {([$core xMin] + $x0) / 2}]
set strip_east [expr {($x1 + [$core xMax]) / 2}]
set edge_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_lane1_(clamp|clock_gate)} $name]} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set port ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        set port $bterm
      }
    }
  }
  set pin_y -1
  if {$port ne ""} {
    lassign [$port getFirstPinLocation] found pin_x pin_y
  }
  if {$pin_y > $y0} {
    set x [expr {$pin_x < ($x0 + $x1) / 2 ? $strip_west - $width / 2 : $strip_east - $width / 2}]
    set y [expr {min(max($pin_y, $y0), $y1 - $dbu)}]
  } elseif {[string match u_lane1_clock_gate* $name]} {
    set x [expr {($x0 + $x1) / 2}]
    set y $band_y
  } else {
    set x [expr {min(max($x, $x0), $x1 - $width)}]
    set y $band_y
  }
  $inst setLocation $x $y
  incr edge_cells
}
puts "global_place: $edge_cells clamp and clock gate cells moved to the region edge"

# Count cells on the wrong side of the region edge
set outside 0
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set inst_group [$inst getGroup]
  set lane1 [expr {$inst_group ne "NULL" && [$inst_group getName] eq $lane1_region}]
  set inside [inside_rect $inst $region]
  if {$lane1 && !$inside} {
    incr outside
  } elseif {!$lane1 && $inside} {
    incr intruders
  }
}
puts "global_place: $outside lane-1 cells outside $lane1_region, $intruders always-on cells inside it"

# Legalize, so that the fence, the row cuts at the macros and the rule checks hold from here on
detailed_placement -max_displacement {100 60}
check_placement
puts "global_place: legal"

estimate_parasitics -placement
tee -quiet -file $out_dir/timing.rpt {report_worst_slack -max -digits 1}
tee -quiet -append -file $out_dir/timing.rpt {report_tns -max -digits 1}
tee -quiet -append -file $out_dir/timing.rpt {report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 1}
write_db $out_dir/$design_name.odb
puts "global_place: wrote $out_dir/$design_name.odb"
