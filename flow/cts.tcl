# Clock tree

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] helpers.tcl]
source [file join [file dirname [info script]] clock_budget.tcl]

# The clock gates' cell on the layout. The RTL's ICGx1 in RVT took 129 ps at SS to drive the
# lane-1 tree's root (run r11), and the tree builder delayed every other branch to match.
set clock_gate_master ICGx4_ASAP7_75t_L

# Clock the SRAMs ahead of the mean register arrival of their own tree by the budget's lead at
# SS. Each SRAM gets its own clock buffer; its delay and that of the wire to it, at SS with the
# placement estimate, were read from a first trial on r11's placement.
set sram_clock_lead_ps [dict get $clock_budget slow sram_lead]
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_buffer_delay_ps 40
set sram_wire_delay_ps_per_um 0.7
set sram_nets_timed 6
set clock_port clk

set out_dir $build_dir/cts
file mkdir $out_dir
set_thread_count $threads

read_design $build_dir/place/$design_name.odb
read_constraints $sdc_file
set block [ord::get_db_block]
set db [ord::get_db]

# Estimate clock wires on the layers that global routing gives the tree, instead of M5 alone
set_wire_rc -clock -layers $clock_wire_layers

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
# Its obstruction handling is off: it moved every branch point that fell on an SRAM to the west
# edge of the SRAM column (x = 75.4 um), from where leaves up to 139 um away arrived 30 ps late
# (run r29). The legalizer moves the few buffers that land on a macro instead.
set before_tree [instance_names $block]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -repair_clock_nets -dont_use_dummy_load -no_obstruction_aware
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

# The tree of a root: the lane-1 gate, or the port, above any bank gate
proc tree_of_root {root} {
  global block lane1_gate
  while {![string match port:* $root] && $root ne $lane1_gate} {
    set root [tree_root [[[$block findInst $root] findITerm CLK] getNet]]
  }
  return $root
}

proc tree_of {net} {
  return [tree_of_root [tree_root $net]]
}

proc pin_arrival {name} {
  return [get_property [sta::find_pin $name] arrival_max_rise]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# List the register clock pins once
set register_pins {}
foreach inst [$block getInsts] {
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL" && ![is_gate $inst]} {
    lappend register_pins $clock_iterm
  }
}

# Register arrivals by root, after the nets changed
proc root_arrivals {} {
  global register_pins tree_root_cache
  array unset tree_root_cache
  set arrivals {}
  foreach iterm $register_pins {
    dict lappend arrivals [tree_root [$iterm getNet]] [pin_arrival [[$iterm getInst] getName]/CLK]
  }
  return $arrivals
}

proc sum {values} {
  return [tcl::mathop::+ 0.0 {*}$values]
}

# Mean register arrival of each tree
proc tree_means {} {
  set sums {}
  set counts {}
  dict for {root values} [root_arrivals] {
    set tree [tree_of_root $root]
    dict set sums $tree [expr {([dict exists $sums $tree] ? [dict get $sums $tree] : 0.0) + [sum $values]}]
    dict incr counts $tree [llength $values]
  }
  set means {}
  dict for {tree count} $counts {
    dict set means $tree [expr {[dict get $sums $tree] / $count}]
  }
  return $means
}

# Tree nets by root: outputs of tree buffers with no bank gate above them, and the root net
proc tree_nets {} {
  global block clock_buffers lane1_gate aon_tree clock_port tree_root_cache
  array unset tree_root_cache
  set nets {}
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set root [tree_root $net]
    if {$root eq $lane1_gate || $root eq $aon_tree} {
      lappend nets [list $net $root [pin_arrival [$inst getName]/Y] [$inst getLocation]]
    }
  }
  set gate [$block findInst $lane1_gate]
  lappend nets [list [[$gate findITerm GCLK] getNet] $lane1_gate [pin_arrival $lane1_gate/GCLK] [$gate getLocation]]
  set port [$block findBTerm $clock_port]
  set port_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  if {[catch {get_property [get_ports $clock_port] arrival_max_rise} port_arrival] || ![string is double -strict $port_arrival]} {
    set port_arrival 0.0
  }
  lappend nets [list [$port getNet] $aon_tree $port_arrival [list [$port_box xMin] [$port_box yMin]]]
  return $nets
}

set lane1_gate u_lane1_clock_gate.u_cell
set aon_tree port:$clock_port
set dbu [$block getDbUnitsPerMicron]

# Hang each register that the builder tied to a branch net on the nearest leaf buffer of that
# net. Such a register arrived 15 to 24 ps ahead of all others in r22, and the one at the far
# end of the west strip's branch net read 114.5 ps of slew.
set strays 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
      set leaf 1
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {![$load isOutputSignal] && ([[$load getMTerm] getName] ne "CLK" || [is_gate [$load getInst]])} {
          set leaf 0
        }
      }
      if {$leaf} {
        lappend leaves $inst
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![is_gate $inst]} {
      lappend registers $iterm
    }
  }
  if {$driver eq "" || ![is_buffer $driver] || [llength $leaves] == 0} {
    continue
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $leaf]
      }
    }
    set leaf_net [[[lindex $nearest 1] findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $leaf_net
    incr strays
    puts [format "cts: %s moved from %s to %s, %.1f um" [[$iterm getInst] getName] [$net getName] \
      [$leaf_net getName] [expr {[lindex $nearest 0] / double($dbu)}]]
  }
}
estimate_parasitics -placement
set means [tree_means]
puts [format "cts: as built, mean register arrival %.1f ps always-on, %.1f ps lane 1" \
  [dict get $means $aon_tree] [dict get $means $lane1_gate]]

# Worst slew at the loads of a clock net other than tree buffers
proc sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [is_buffer [$iterm getInst]]} {
      continue
    }
    set slew [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# Refuse a net whose sinks would end above the lowest sink slew budget of any corner. The stage
# times SS alone, and a sink's slew at TT or FF was 0.80 to 0.86 of that at SS on the lane-1
# table gate's 65 um tap (r29b), but 0.98 to 0.99 on r22's 97 um branch net, where the wire
# dominates. So the SS figure is held to the TT and FF limit itself.
set tap_slew_limit_ps [tcl::mathfunc::min {*}[lmap corner [dict keys $clock_budget] {dict get $clock_budget $corner sink_slew}]]

# Move a gate's clock input to the net of its own tree that brings the gate's offset nearest
# zero. A gate within twice the margin and the slew limit stays. Otherwise its net as built and
# the nets whose predicted arrival lies nearest the target are each timed in turn, and one is
# kept only where it gains more than the margin. A net over the slew limit is refused and does
# not count towards those timed, up to twice their number. A gate whose own net is over the
# limit takes the best net within it, unless that leaves the gate further off than the offset
# limit, since a bank that far off costs more skew than the slew does.
set tap_nets_timed 4
set tap_wire_ps_per_um 0.3
set tap_margin_ps 2
set tap_offset_limit_ps 15
proc tap_gate {name offset_command} {
  global block dbu tap_nets_timed tap_wire_ps_per_um tap_margin_ps tap_slew_limit_ps tap_offset_limit_ps built_net
  set gate [$block findInst $name]
  set clock_iterm [$gate findITerm CLK]
  set current [$clock_iterm getNet]
  if {![info exists built_net($name)]} {
    set built_net($name) $current
  }
  set tree [tree_of $current]
  set arrival [pin_arrival $name/CLK]
  set offset [{*}$offset_command $name]
  set slew [sink_slew $current]
  set best [list $offset $current $arrival $slew]
  if {abs($offset) <= 2 * $tap_margin_ps && $slew <= $tap_slew_limit_ps} {
    return [format "%s clock input on %s, %.1f ps, offset %.1f ps, slew %.1f ps" $name [$current getName] \
      $arrival $offset $slew]
  }
  set target [expr {$arrival - $offset}]
  lassign [$gate getLocation] gate_x gate_y
  set ranked {}
  foreach candidate [tree_nets] {
    lassign $candidate net root net_arrival location
    if {$root ne $tree || $net eq $current || [string match sram_clkbuf_* [$net getName]]} {
      continue
    }
    set distance [expr {(abs([lindex $location 0] - $gate_x) + abs([lindex $location 1] - $gate_y)) / double($dbu)}]
    set predicted [expr {$net_arrival + $tap_wire_ps_per_um * $distance}]
    set error [expr {$net eq $built_net($name) ? -1.0 : abs($predicted - $target)}]
    lappend ranked [list $error $net $predicted $distance]
  }
  set accepted 0
  set tried 0
  foreach entry [lsort -real -index 0 $ranked] {
    if {$accepted == $tap_nets_timed || $tried == 2 * $tap_nets_timed} {
      break
    }
    incr tried
    lassign $entry error net predicted distance
    $clock_iterm disconnect
    $clock_iterm connect $net
    estimate_parasitics -placement
    set timed [pin_arrival $name/CLK]
    set timed_offset [{*}$offset_command $name]
    set timed_slew [sink_slew $net]
    set verdict [expr {$timed_slew > $tap_slew_limit_ps ? ", refused" : ""}]
    puts [format "cts: %s on %s, %.1f um, predicted %.1f, timed %.1f, target %.1f, offset %.1f ps, slew %.1f ps%s" \
      $name [$net getName] $distance $predicted $timed $target $timed_offset $timed_slew $verdict]
    if {$verdict ne ""} {
      continue
    }
    incr accepted
    if {abs($timed_offset) < abs([lindex $best 0]) - $tap_margin_ps
        || ([lindex $best 3] > $tap_slew_limit_ps && abs($timed_offset) <= $tap_offset_limit_ps)} {
      set best [list $timed_offset $net $timed $timed_slew]
    }
  }
  $clock_iterm disconnect
  $clock_iterm connect [lindex $best 1]
  estimate_parasitics -placement
  return [format "%s clock input on %s, %.1f ps (was %.1f on %s), offset %.1f ps (was %.1f), slew %.1f ps (was %.1f)" \
    $name [[lindex $best 1] getName] [pin_arrival $name/CLK] $arrival [$current getName] [lindex $best 0] $offset \
    [lindex $best 3] $slew]
}

proc centre {values} {
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

# A bank's offset: the centre of its registers' arrivals less that of the free registers of its
# tree. Skew is the spread, so the ranges are centred, not the means.
proc bank_offset {name} {
  global block
  set arrivals [root_arrivals]
  set tree [tree_of [[[$block findInst $name] findITerm CLK] getNet]]
  return [expr {[centre [dict get $arrivals $name]] - [centre [dict get $arrivals $tree]]}]
}

proc lane1_offset {name} {
  global lane1_gate aon_tree
  set means [tree_means]
  return [expr {[dict get $means $lane1_gate] - [dict get $means $aon_tree]}]
}

# Tap each bank gate where its bank arrives with the free registers of its tree. The builder
# balances each gate by its own estimate, with delay buffers ahead of it, and left lane 0's
# event FIFO 47 ps late in r22.
set tap_lines {}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && [$inst getName] ne $lane1_gate} {
    set line [tap_gate [$inst getName] bank_offset]
    puts "cts: $line"
    lappend tap_lines $line
  }
}

# Move the lane-1 gate's clock input to the always-on tree net from which lane 1's registers
# arrive with the always-on ones. The builder balances the gate as a plain sink and leaves lane 1
# late by the gate and its long output net (73 ps in run r18), so the gate needs an earlier tap.
set line [tap_gate $lane1_gate lane1_offset]
puts "cts: $line"
lappend tap_lines $line

# The delay buffers that the taps left without a load stay until the gates are checked again
# after the SRAM buffers, so that a gate can return to the net it was built on. In r29c the
# lane-1 table gate's net as built (21.5 ps, offset -12.0 ps) had been removed with its buffer,
# and no other net was within both the slew and the offset limit.
estimate_parasitics -placement
set means [tree_means]
puts "cts: $strays registers moved to leaf buffers"
puts [format "cts: with the taps, mean register arrival %.1f ps always-on, %.1f ps lane 1" \
  [dict get $means $aon_tree] [dict get $means $lane1_gate]]

# Give each SRAM a clock buffer of its own beside its clock pin. A tree net near the root is far
# from the SRAM, and the buffer keeps that long wire off the SRAM's 25 fF pin.
set sram_buffer_master [$db findMaster $sram_clock_buffer]
set candidates [tree_nets]
set before_buffers [instance_names $block]
set buffers {}
foreach entry $srams {
  lassign $entry inst old_net
  set tree [expr {[lane1_member $inst] ? $lane1_gate : $aon_tree}]
  # The buffer sits beyond the halo on the pin side: west of an N macro, east of an MY one
  set pin_box [[$inst findITerm $sram_clock_pin] getBBox]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$inst getOrient] eq "MY"} {
    set bx [expr {[$pin_box xMax] + round(($halo_pin_side + 0.5) * $dbu)}]
  } else {
    set bx [expr {[$pin_box xMin] - round(($halo_pin_side + 0.5) * $dbu) - [$sram_buffer_master getWidth]}]
  }
  set name "sram_clkbuf_[llength $buffers]"
  set buffer [odb::dbInst_create $block $sram_buffer_master $name]
  $buffer setLocation $bx [expr {$py - [$sram_buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block "${name}_net"]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  [$inst findITerm $sram_clock_pin] connect $sram_net
  lappend buffers [list $inst $buffer $tree $bx $py]
}
assign_new_cells $block $before_buffers
detailed_placement -max_displacement $legalize_displacement

# Rank each SRAM's tree nets by the predicted arrival, then time the best few: each round moves
# every buffer to its next net and times them all at once. The prediction misses by up to 40 ps
# on long nets, mostly from the wire to the buffer, so it only chooses which nets are timed.
# Each round's lead is read on that round's register means, since the buffers load the trunk
# nets: in r22 the means taken before the buffers were hung put lane 1's leads 9 ps too low.
array set timed {}
array set ranking {}
foreach entry $buffers {
  lassign $entry inst buffer tree bx py
  set name [$inst getName]
  set target [expr {[dict get $means $tree] - $sram_clock_lead_ps}]
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net net_root arrival location
    if {$net_root ne $tree} {
      continue
    }
    set distance [expr {(abs([lindex $location 0] - $bx) + abs([lindex $location 1] - $py)) / double($dbu)}]
    set predicted [expr {$arrival + $sram_buffer_delay_ps + $sram_wire_delay_ps_per_um * $distance}]
    lappend ranked [list [expr {abs($predicted - $target)}] $net $distance]
  }
  if {[llength $ranked] == 0} {
    puts "cts: ERROR no tree net for $name"
    exit 1
  }
  set ranking($name) [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_nets_timed - 1}]]
  set timed($name) {}
}
proc connect_buffer {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}
for {set round 0} {$round < $sram_nets_timed} {incr round} {
  foreach entry $buffers {
    lassign $entry inst buffer
    set ranked $ranking([$inst getName])
    if {$round < [llength $ranked]} {
      connect_buffer $buffer [lindex $ranked $round 1]
    }
  }
  estimate_parasitics -placement
  set round_means [tree_means]
  foreach entry $buffers {
    lassign $entry inst buffer tree
    set name [$inst getName]
    set ranked $ranking($name)
    if {$round < [llength $ranked]} {
      set lead [expr {[dict get $round_means $tree] - [pin_arrival $name/$sram_clock_pin]}]
      lappend timed($name) [list $lead {*}[lrange [lindex $ranked $round] 1 2] [[$buffer getMaster] getName]]
    }
  }
  puts "cts: SRAM clock round $round timed"
}

# Keep each SRAM's best net, then time the other buffer sizes on it, which move the arrival by
# a few ps where no net comes close enough
proc best_timed {name} {
  global timed sram_clock_lead_ps
  set best ""
  foreach option $timed($name) {
    if {$best eq "" || abs([lindex $option 0] - $sram_clock_lead_ps) < abs([lindex $best 0] - $sram_clock_lead_ps)} {
      set best $option
    }
  }
  return $best
}
foreach entry $buffers {
  lassign $entry inst buffer tree
  set name [$inst getName]
  connect_buffer $buffer [lindex [best_timed $name] 1]
}
foreach master_name [lsearch -all -inline -not -exact $clock_buffers $sram_clock_buffer] {
  foreach entry $buffers {
    lassign $entry inst buffer tree
    set best [best_timed [$inst getName]]
    connect_buffer $buffer [lindex $best 1]
    $buffer swapMaster [$db findMaster $master_name]
  }
  estimate_parasitics -placement
  set round_means [tree_means]
  foreach entry $buffers {
    lassign $entry inst buffer tree
    set name [$inst getName]
    set best [best_timed $name]
    set lead [expr {[dict get $round_means $tree] - [pin_arrival $name/$sram_clock_pin]}]
    lappend timed($name) [list $lead {*}[lrange $best 1 2] $master_name]
  }
  puts "cts: SRAM clock buffers timed as $master_name"
}
array set choice {}
foreach entry $buffers {
  lassign $entry inst buffer tree
  set name [$inst getName]
  set choice($name) [best_timed $name]
  connect_buffer $buffer [lindex $choice($name) 1]
  $buffer swapMaster [$db findMaster [lindex $choice($name) 3]]
}

# Time the choices together, then try each SRAM whose lead lies outside the settle limit on its
# next best timed options, one SRAM at a time. The rounds time each net with the other buffers
# elsewhere. In trial r29a four buffers ended on lane 1's register trunk, and their leads fell to
# 79 to 85 ps. A move loads the net it joins, so the SRAMs are tried again until every lead is
# settled or a pass changes nothing: in r45b the queue SRAM's move took lane 1's first level
# SRAM, already settled on that net, to a lead of 81.6 ps.
set sram_settle_ps 10
set sram_settle_options 2
set sram_settle_passes 3
proc sram_lead {name tree} {
  global sram_clock_pin
  return [expr {[dict get [tree_means] $tree] - [pin_arrival $name/$sram_clock_pin]}]
}

# Settle each lead once; with a slew limit, refuse an option that takes either net's sinks over it
proc settle_leads {slew_limit} {
  global buffers choice timed sram_clock_lead_ps sram_settle_ps sram_settle_options db
  set moved 0
  foreach entry $buffers {
    lassign $entry inst buffer tree
    set name [$inst getName]
    set lead [sram_lead $name $tree]
    if {abs($lead - $sram_clock_lead_ps) <= $sram_settle_ps} {
      continue
    }
    set best [list $lead {*}[lrange $choice($name) 1 end]]
    set options {}
    foreach option $timed($name) {
      if {[lindex $option 1] ne [lindex $choice($name) 1] || [lindex $option 3] ne [lindex $choice($name) 3]} {
        lappend options [list [expr {abs([lindex $option 0] - $sram_clock_lead_ps)}] {*}$option]
      }
    }
    foreach option [lrange [lsort -real -index 0 $options] 0 [expr {$sram_settle_options - 1}]] {
      lassign $option error timed_lead net distance master_name
      connect_buffer $buffer $net
      $buffer swapMaster [$db findMaster $master_name]
      estimate_parasitics -placement
      set settled [sram_lead $name $tree]
      set fits 1
      if {$slew_limit ne ""} {
        sta::find_delays
        set fits [expr {max([sink_slew $net], [sink_slew [lindex $choice($name) 1]]) <= $slew_limit}]
      }
      puts [format "cts: %s on %s as %s, lead %.1f ps (was %.1f)%s" $name [$net getName] $master_name $settled \
        [lindex $best 0] [expr {$fits ? "" : ", refused for slew"}]]
      if {$fits && abs($settled - $sram_clock_lead_ps) < abs([lindex $best 0] - $sram_clock_lead_ps)} {
        set best [list $settled $net $distance $master_name]
      }
    }
    if {[lindex $best 1] ne [lindex $choice($name) 1] || [lindex $best 3] ne [lindex $choice($name) 3]} {
      incr moved
    }
    set choice($name) $best
    connect_buffer $buffer [lindex $best 1]
    $buffer swapMaster [$db findMaster [lindex $best 3]]
    estimate_parasitics -placement
  }
  return $moved
}

estimate_parasitics -placement
for {set pass 1} {$pass <= $sram_settle_passes} {incr pass} {
  set moved [settle_leads ""]
  puts "cts: lead settle pass $pass moved $moved SRAM buffers"
  if {$moved == 0} {
    break
  }
}

# Legalize the SRAM buffers
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement
set means [tree_means]

# Tap again each gate whose clock pin the SRAM buffers took over the slew limit. The buffers and
# their wires load the nets after the taps were checked. In r29b the lane-1 table gate read 44.8
# ps at its tap and 75.0 ps once two lane-1 SRAM buffers hung 80 and 117 um wires on its net.
# Read the slews only after the legalization and a full delay update. Placed ahead of them in a
# first run of r29c, this check found no net over the limit while that gate's pin read 75.0 ps.
sta::find_delays
foreach inst [$block getInsts] {
  if {[is_gate $inst] && [get_property [sta::find_pin [$inst getName]/CLK] slew_max] > $tap_slew_limit_ps} {
    set line [tap_gate [$inst getName] [expr {[$inst getName] eq $lane1_gate ? "lane1_offset" : "bank_offset"}]]
    puts "cts: $line"
    lappend tap_lines $line
  }
}

# Move an SRAM buffer off a net whose sinks are still above the slew limit, to the timed option
# nearest the lead that keeps both nets within it and the lead within half the spread budget
set sram_lead_window_ps [expr {[dict get $clock_budget slow sram_lead_spread] / 2.0}]
foreach entry $buffers {
  lassign $entry inst buffer tree
  set name [$inst getName]
  set net [lindex $choice($name) 1]
  set slew [sink_slew $net]
  if {$slew <= $tap_slew_limit_ps} {
    continue
  }
  set best ""
  foreach option $timed($name) {
    lassign $option timed_lead option_net distance master_name
    if {$option_net eq $net} {
      continue
    }
    connect_buffer $buffer $option_net
    $buffer swapMaster [$db findMaster $master_name]
    estimate_parasitics -placement
    set lead [sram_lead $name $tree]
    set option_slew [expr {max([sink_slew $net], [sink_slew $option_net])}]
    puts [format "cts: %s on %s as %s, lead %.1f ps, slew %.1f ps (was %.1f)" $name [$option_net getName] \
      $master_name $lead $option_slew $slew]
    if {$option_slew <= $tap_slew_limit_ps && abs($lead - $sram_clock_lead_ps) <= $sram_lead_window_ps
        && ($best eq "" || abs($lead - $sram_clock_lead_ps) < abs([lindex $best 0] - $sram_clock_lead_ps))} {
      set best [list $lead $option_net $distance $master_name]
    }
  }
  if {$best eq ""} {
    puts [format "cts: %s stays on %s, no timed option keeps its sinks within %.1f ps and its lead" $name \
      [$net getName] $tap_slew_limit_ps]
    set best $choice($name)
  }
  set choice($name) $best
  connect_buffer $buffer [lindex $best 1]
  $buffer swapMaster [$db findMaster [lindex $best 3]]
  estimate_parasitics -placement
}

# Settle the leads once more, since the moves for slew load the nets they join
set moved [settle_leads $tap_slew_limit_ps]
puts "cts: lead settle after the slew moves moved $moved SRAM buffers"
if {$moved > 0} {
  detailed_placement -max_displacement $legalize_displacement
  estimate_parasitics -placement
}

# Remove the delay buffers that the taps left without a load
set removed 1
set unloaded 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
      incr unloaded
    }
  }
}
puts "cts: $unloaded buffers without a load removed"
lappend tap_lines "$strays registers moved to leaf buffers, $unloaded buffers without a load removed"
estimate_parasitics -placement
set means [tree_means]

# Find the worst clock sink slew as placed
set worst_sink {0.0 none}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getITerms] ne ""} {
    set slew [sink_slew $net]
    if {$slew > [lindex $worst_sink 0]} {
      set worst_sink [list $slew [$net getName]]
    }
  }
}

# Report the SRAM clock arrivals as placed
set lines $tap_lines
lappend lines [format "mean register arrival: always-on %.1f ps, lane 1 %.1f ps" \
  [dict get $means $aon_tree] [dict get $means $lane1_gate]]
lappend lines [format "worst clock sink slew: %.1f ps on %s, limit %.1f ps" {*}$worst_sink $tap_slew_limit_ps]
lappend lines ""
lappend lines [format "%-48s %8s %8s %8s %8s %8s  %s" SRAM regs target arrival lead distance "buffer, tree net"]
foreach entry $buffers {
  lassign $entry inst buffer tree
  set name [$inst getName]
  set mean [dict get $means $tree]
  set arrival [pin_arrival $name/$sram_clock_pin]
  lappend lines [format "%-48s %8.1f %8.1f %8.1f %8.1f %8.1f  %s %s" $name $mean [expr {$mean - $sram_clock_lead_ps}] \
    $arrival [expr {$mean - $arrival}] [lindex $choice($name) 2] [lindex $choice($name) 3] [[lindex $choice($name) 1] getName]]
}
set report [open $out_dir/sram_clock.rpt w]
puts $report "SRAM clock pins on the register tree at SS, placement estimate (ps, um)\n"
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

connect_supplies $block
write_db $out_dir/$design_name.odb
puts "cts: wrote $out_dir/$design_name.odb"
