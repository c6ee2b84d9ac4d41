# Clock tree

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] helpers.tcl]

# The clock gates' cell on the layout. The RTL's ICGx1 in RVT took 129 ps at SS to drive the
# lane-1 tree's root (run r11), and the tree builder delayed every other branch to match.
set clock_gate_master ICGx4_ASAP7_75t_L

# How far ahead of the mean register arrival of their own tree the SRAM clock pins are
# clocked at SS. The SRAMs need 50 ps of hold on every input at every corner, plus the 10%
# derate and the hold uncertainty; the tree's delays at FF are about 0.55 of those at SS.
# Each SRAM gets its own clock buffer; its delay and that of the wire to it, at SS with the
# placement estimate, were read from a first trial on r11's placement.
set sram_clock_lead_ps 120
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_buffer_delay_ps 40
set sram_wire_delay_ps_per_um 0.7
set clock_port clk

set out_dir $build_dir/cts
file mkdir $out_dir
set_thread_count $threads

read_design $build_dir/place/$design_name.odb
read_constraints $sdc_file
set block [ord::get_db_block]
set db [ord::get_db]

# Estimate clock wires on M5, where the tree is routed, instead of the platform's average
set_wire_rc -clock -layer M5

# A stronger, low-Vt cell for each clock gate. Its pins and function are those of the RTL's cell.
set gate_master [$db findMaster $clock_gate_master]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts: $gates clock gates as $clock_gate_master"

# Take the SRAM clock pins off the clock nets, so that the builder makes no macro tree and
# inserts no delay chains to balance one. They are hung on the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set iterm [$inst findITerm $sram_clock_pin]
    lappend srams [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $srams] SRAM clock pins taken off their nets"

# Build the trees. The builder balances the latency across the clock gates, so that the gated
# working array, state table and event FIFO arrive with the free registers. It picks its dummy
# loads from Liberty, and the kit's CKINVDC inverters there have no LEF, so they are left out.
set before_tree [instance_names $block]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -repair_clock_nets -dont_use_dummy_load
assign_new_cells $block $before_tree
detailed_placement -max_displacement $legalize_displacement
puts "cts: [expr {[llength [$block getInsts]] - [dict size $before_tree]}] clock buffers"

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The first cell above a clock net that is not a buffer (a clock gate), or port:NAME at a port
proc tree_root {net} {
  global tree_root_cache
  set name [$net getName]
  if {[info exists tree_root_cache($name)]} {
    return $tree_root_cache($name)
  }
  set root "port:$name"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set root [$inst getName]
      } else {
        set root [tree_root [$input getNet]]
      }
    }
  }
  set tree_root_cache($name) $root
  return $root
}

# The tree of a clock net: the lane-1 gate, or the port, above any bank gate
proc tree_of {net} {
  global block lane1_gate
  set root [tree_root $net]
  while {![string match port:* $root] && $root ne $lane1_gate} {
    set root [tree_root [[[$block findInst $root] findITerm CLK] getNet]]
  }
  return $root
}

proc pin_arrival {inst pin} {
  return [get_property [sta::find_pin [$inst getName]/$pin] arrival_max_rise]
}

set lane1_gate u_lane1_clock_gate.u_cell
set aon_tree port:$clock_port

# Mean register arrival of each tree
array set arrival_sum {}
array set arrival_count {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set clock_iterm [$inst findITerm CLK]
  if {[string match ICG* $master_name] || $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    continue
  }
  set tree [tree_of [$clock_iterm getNet]]
  if {![info exists arrival_sum($tree)]} {
    set arrival_sum($tree) 0.0
    set arrival_count($tree) 0
  }
  set arrival_sum($tree) [expr {$arrival_sum($tree) + [pin_arrival $inst CLK]}]
  incr arrival_count($tree)
}

# Candidate nets: outputs of tree buffers with no bank gate above them
set candidates {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set root [tree_root $net]
  if {$root eq $lane1_gate || $root eq $aon_tree} {
    lappend candidates [list $net $root [pin_arrival $inst Y] [$inst getLocation]]
  }
}
# and the lane-1 gate's own output, the root of the lane-1 tree
set gate [$block findInst $lane1_gate]
lappend candidates [list [[$gate findITerm GCLK] getNet] $lane1_gate [pin_arrival $gate GCLK] [$gate getLocation]]

# Give each SRAM a clock buffer of its own beside its clock pin, and drive that buffer from the
# nearest tree net from which the SRAM's arrival, predicted from the buffer's delay and the
# wire's length, lies in a window about the target. A tree net near the root is far from the
# SRAM; the buffer keeps that long wire off the SRAM's 25 fF pin.
set sram_buffer_master [$db findMaster $sram_clock_buffer]
set dbu [$block getDbUnitsPerMicron]
set before_buffers [instance_names $block]
set lines {}
lappend lines [format "%-48s %8s %8s %8s %8s  %s" SRAM "regs" target "tree net" distance "tree net"]
foreach entry $srams {
  lassign $entry inst old_net
  set tree [expr {[lane1_member $inst] ? $lane1_gate : $aon_tree}]
  set mean [expr {$arrival_sum($tree) / $arrival_count($tree)}]
  set target [expr {$mean - $sram_clock_lead_ps}]
  # The buffer sits beyond the halo on the pin side: west of an N macro, east of an MY one
  set pin_box [[$inst findITerm $sram_clock_pin] getBBox]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$inst getOrient] eq "MY"} {
    set bx [expr {[$pin_box xMax] + round(($halo_pin_side + 0.5) * $dbu)}]
  } else {
    set bx [expr {[$pin_box xMin] - round(($halo_pin_side + 0.5) * $dbu) - [$sram_buffer_master getWidth]}]
  }
  set best ""
  foreach window {15 30 60} {
    set best_distance 1e18
    foreach candidate $candidates {
      lassign $candidate net net_root arrival location
      if {$net_root ne $tree} {
        continue
      }
      set distance [expr {abs([lindex $location 0] - $bx) + abs([lindex $location 1] - $py)}]
      set predicted [expr {$arrival + $sram_buffer_delay_ps + $sram_wire_delay_ps_per_um * $distance / $dbu}]
      if {$predicted > $target + 5 || $predicted < $target - $window} {
        continue
      }
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $candidate
      }
    }
    if {$best ne ""} {
      break
    }
  }
  # With no net in the window, the one that comes closest to the target
  set note ""
  if {$best eq ""} {
    set best_error 1e18
    foreach candidate $candidates {
      lassign $candidate net net_root arrival location
      if {$net_root ne $tree} {
        continue
      }
      set distance [expr {abs([lindex $location 0] - $bx) + abs([lindex $location 1] - $py)}]
      set predicted [expr {$arrival + $sram_buffer_delay_ps + $sram_wire_delay_ps_per_um * $distance / $dbu}]
      if {abs($predicted - $target) < $best_error} {
        set best_error [expr {abs($predicted - $target)}]
        set best_distance $distance
        set best $candidate
      }
    }
    set note " (closest, no net in the window)"
  }
  if {$best eq ""} {
    puts "cts: ERROR no tree net for [$inst getName]"
    exit 1
  }
  lassign $best net net_root arrival location
  set name "sram_clkbuf_[llength $lines]"
  set buffer [odb::dbInst_create $block $sram_buffer_master $name]
  $buffer setLocation $bx [expr {$py - [$sram_buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block "${name}_net"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sram_net
  [$inst findITerm $sram_clock_pin] connect $sram_net
  lappend lines [format "%-48s %8.1f %8.1f %8.1f %8.1f  %s%s" [$inst getName] $mean $target $arrival \
    [expr {$best_distance / double($dbu)}] [$net getName] $note]
}
assign_new_cells $block $before_buffers
detailed_placement -max_displacement $legalize_displacement

# Report the SRAM clock arrivals as placed
estimate_parasitics -placement
lappend lines ""
lappend lines [format "%-48s %8s %8s" SRAM "arrival" "lead"]
foreach entry $srams {
  set inst [lindex $entry 0]
  set tree [expr {[lane1_member $inst] ? $lane1_gate : $aon_tree}]
  set mean [expr {$arrival_sum($tree) / $arrival_count($tree)}]
  set arrival [pin_arrival $inst $sram_clock_pin]
  lappend lines [format "%-48s %8.1f %8.1f" [$inst getName] $arrival [expr {$mean - $arrival}]]
}
set report [open $out_dir/sram_clock.rpt w]
puts $report "SRAM clock pins on the register tree at SS, placement estimate (ps, um)\n"
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

connect_supplies $block
write_db $out_dir/$design_name.odb
puts "cts: wrote $out_dir/$design_name.odb"
