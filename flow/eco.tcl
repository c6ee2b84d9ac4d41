# Repair after detailed route

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] helpers.tcl]

set out_dir $build_dir/eco
file mkdir $out_dir
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : ""}]
if {$pass ni {report slow fast route summary}} {
  puts "eco: ERROR set ECO_PASS to report, slow, fast, route or summary"
  exit 1
}

proc fail {message} {
  puts "eco: ERROR $message"
  exit 1
}

# Database that each pass reads
set source_odb $build_dir/detail_route/$design_name.odb
set pass_odb(slow) $out_dir/repair_slow.odb
set pass_odb(fast) $out_dir/repair_fast.odb
set final_odb $out_dir/$design_name.odb

# Read a database at one corner and time it with its own extraction. Every signal net with pins
# must be routed, apart from the nets that the SS pass unrouted for the router. The FF pass times
# those without wire, which makes their hold look worse, not better.
proc read_corner {odb_file corner tag {unrouted_allowed {}}} {
  global liberty liberty_fast place_vts macro_liberty dont_use_cells extraction_rules sdc_file out_dir
  suppress_message STA 1212
  define_corners $corner
  read_db $odb_file
  foreach vt $place_vts {
    set files [expr {$corner eq "slow" ? $liberty($vt) : $liberty_fast($vt)}]
    foreach lib $files {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $macro_liberty
  set_dont_use [lsearch -all -inline -not -regexp $dont_use_cells {^(TAPCELL|FILLER|DECAP)}]
  set ::clock_tree_built 1
  read_constraints $sdc_file

  set block [ord::get_db_block]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      if {![dict exists $unrouted_allowed [$net getName]]} {
        fail "signal net [$net getName] has no wires in $odb_file"
      }
      incr unrouted
    }
  }
  if {![file exists $extraction_rules]} {
    fail "no extraction rules at $extraction_rules"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  set spef_file $out_dir/${tag}_$corner.spef
  write_spef $spef_file
  read_spef -corner $corner $spef_file
  puts "eco: read $odb_file at $corner, extracted, $unrouted signal nets without wires"
  return $unrouted
}

# Count fanout violations only where a limit is set. Neither the constraints nor the kit's Liberty
# set one, and the timer's own count then crashed (signal 11 in CheckFanouts).
proc fanout_violations {} {
  global liberty liberty_fast place_vts
  set files [glob constraints/*.sdc]
  foreach vt $place_vts {
    lappend files {*}$liberty($vt) {*}$liberty_fast($vt)
  }
  foreach file_name $files {
    set handle [open $file_name]
    set text [read $handle]
    close $handle
    if {[regexp {set_max_fanout|max_fanout\s*:} $text]} {
      return [sta::max_fanout_violation_count]
    }
  }
  return no_limit
}

proc read_net_list {file_name} {
  if {![file exists $file_name]} {
    fail "$file_name is missing"
  }
  set names {}
  set handle [open $file_name]
  foreach name [split [read -nonewline $handle] "\n"] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $handle
  return $names
}

# Figures of the loaded corner, one per line, for the summary
proc write_figures {corner tag unrouted} {
  global out_dir
  set scene [sta::find_scene $corner]
  set figures [dict create \
    wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [fanout_violations] \
    unrouted $unrouted]
  set handle [open $out_dir/figures_${tag}_$corner.txt w]
  dict for {key value} $figures {
    puts $handle "$key $value"
  }
  close $handle
  puts "eco: $tag at $corner: $figures"
  tee -quiet -file $out_dir/paths_${tag}_$corner.rpt {report_checks -path_delay min_max -group_path_count 5 \
    -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1}
}

# Cells by name, with master and location, and nets by their pins
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Legalize the repair and unroute every net whose pins changed or moved
proc place_and_unroute {block cells_before pins_before corner} {
  global legalize_displacement out_dir

  # Lock every cell that repair left alone, so that the legalizer moves only new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
      continue
    }
    if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $legalize_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $out_dir/check_placement_$corner.rpt
  connect_supplies $block

  # Unroute every net whose pins changed or moved
  set moved {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name]} {
      incr added
      dict set moved $name 1
    } elseif {$now ne [dict get $cells_before $name]} {
      if {[lindex $now 0] ne [lindex [dict get $cells_before $name] 0]} {
        incr resized
      }
      dict set moved $name 1
    }
  }
  set changed {}
  dict for {net_name pins} [net_pins $block] {
    if {![dict exists $pins_before $net_name] || [dict get $pins_before $net_name] ne $pins} {
      dict set changed $net_name 1
      continue
    }
    foreach pin $pins {
      if {[dict exists $moved [lindex [split $pin /] 0]] || [dict exists $moved [file dirname $pin]]} {
        dict set changed $net_name 1
        break
      }
    }
  }
  set destroyed 0
  foreach net_name [dict keys $changed] {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  set removed [expr {[dict size $cells_before] - ([llength [$block getInsts]] - $added)}]
  set handle [open $out_dir/nets_$corner.txt w]
  puts $handle [join [lsort [dict keys $changed]] "\n"]
  close $handle
  puts "eco: $corner repair added $added cells, removed $removed, resized $resized; [dict size $changed] nets changed, $destroyed wires destroyed"
  return [list added $added removed $removed resized $resized nets [dict size $changed]]
}

# Repair at one corner and route the changed nets globally
proc repair_pass {odb_in corner odb_out} {
  global design_name out_dir setup_margin_ps hold_margin_ps signal_layers clock_layers

  set unrouted_allowed [expr {$corner eq "fast" ? [read_net_list $out_dir/nets_slow.txt] : {}}]
  set unrouted [read_corner $odb_in $corner $corner $unrouted_allowed]
  set block [ord::get_db_block]
  if {$corner eq "slow"} {
    write_figures slow before $unrouted
  }
  remove_fillers

  # Start the incremental route with the global route's layers and reserves
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} {M2 0.5 M3 0.45 M4 0.10 M5 0.0 M6 0.0 M7 0.0} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set cells_before [cell_state $block]
  set pins_before [net_pins $block]

  # Repair slew, capacitance and fanout, then setup, at SS
  if {$corner eq "slow"} {
    repair_design -max_utilization 88
    repair_timing -setup -setup_margin $setup_margin_ps -max_utilization 88 -repair_tns 20
  }

  # Repair hold with the flow's margin. The scan_en case is lifted, so that the shift paths get
  # buffers as in hold repair after the tree.
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin_ps -max_utilization 88
  set_case_analysis 0 [get_ports scan_en]
  assign_new_cells $block $cells_before

  set counts [place_and_unroute $block $cells_before $pins_before $corner]
  global_route -end_incremental -congestion_report_file $out_dir/congestion_$corner.rpt

  # List the nets that the incremental route ripped up too. It reroutes some untouched nets
  # around the changed ones and drops their detailed wires (25 in r32's SS pass). The FF pass
  # leaves out the nets that the SS pass listed.
  set changed [read_net_list $out_dir/nets_$corner.txt]
  set ripped {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set name [$net getName]
    if {[$net getWire] eq "NULL" && ![dict exists $changed $name] && ![dict exists $unrouted_allowed $name]} {
      lappend ripped $name
    }
  }
  if {[llength $ripped] > 0} {
    set handle [open $out_dir/nets_$corner.txt a]
    puts $handle [join [lsort $ripped] "\n"]
    close $handle
  }
  dict set counts ripped [llength $ripped]
  puts "eco: the incremental route left [llength $ripped] more nets without wires"
  write_db $odb_out
  set handle [open $out_dir/counts_$corner.txt w]
  dict for {key value} $counts {
    puts $handle "$key $value"
  }
  close $handle
  puts "eco: wrote $odb_out"
}

# Route the repaired database in detail. Where the router stops on a pin without an access point
# (DRT-1231) on a net that still has wires, that net's wires are destroyed and the route runs
# again; on a net without wires the stage fails.
proc route_changed_nets {} {
  global pass_odb final_odb out_dir threads detail_route_bottom_layer detail_route_top_layer clock_layers
  set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $threads}]
  read_db $pass_odb(fast)
  set block [ord::get_db_block]
  set_routing_layers -signal $detail_route_bottom_layer-$detail_route_top_layer -clock $clock_layers

  # Collect the nets that the repair passes unrouted
  set rerouted {}
  foreach corner {slow fast} {
    foreach name [dict keys [read_net_list $out_dir/nets_$corner.txt]] {
      if {[$block findNet $name] ne "NULL"} {
        dict set rerouted $name 1
      }
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr unrouted
    }
  }
  puts "eco: [dict size $rerouted] nets changed by repair, $unrouted signal nets without wires"

  # Where no pass left a net without wires, the detailed route stands as it is
  if {$unrouted == 0} {
    set report_file $out_dir/../detail_route/detail_route.rpt
    if {![file exists $report_file]} {
      fail "no detailed route report"
    }
    set handle [open $report_file]
    set text [read $handle]
    close $handle
    if {![regexp -line {^violations\s+(\d+)$} $text -> violations]} {
      fail "no violation count in the detailed route report"
    }
    write_db $final_odb
    set handle [open $out_dir/counts_route.txt w]
    puts $handle "nets [dict size $rerouted]\nretried 0\nattempts 0\nviolations $violations"
    close $handle
    puts "eco: no net without wires, the detailed route is kept, wrote $final_odb"
    return
  }

  # Route every signal net again from its guides. The router does not route the changed nets
  # alone on this design: with the other nets' wires kept, its first iteration reached 1.78
  # million violations at 30% in r32, and again in r35 with the guides of the untouched nets
  # cleared, and on r31's route with no change it stopped with DRT-1231 on a pin that no pass
  # had touched. The guides of the untouched nets are the first global route's, and those of
  # the changed nets the incremental route's.
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: wires of the $destroyed other signal nets destroyed, every net is routed from its guides"

  set retried {}
  set max_attempts 4
  for {set attempt 1} {$attempt <= $max_attempts} {incr attempt} {
    set log_file $out_dir/detailed_route_$attempt.log
    set failed [catch {tee -file $log_file [list detailed_route -output_drc $out_dir/violations.rpt -verbose 1]} message]
    if {!$failed} {
      break
    }
    set text $message
    if {[file exists $log_file]} {
      set handle [open $log_file]
      append text "\n" [read $handle]
      close $handle
    }
    set pins [regexp -all -inline -line {DRT-1231\].*?Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0} {
      fail "detailed route stopped (attempt $attempt): $message"
    }
    set fresh 0
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      set net [expr {$iterm ne "NULL" ? [$iterm getNet] : "NULL"}]
      if {$net eq "NULL"} {
        set bterm [$block findBTerm $pin]
        set net [expr {$bterm ne "NULL" ? [$bterm getNet] : "NULL"}]
      }
      if {$net eq "NULL"} {
        fail "DRT-1231 names $pin, which is on no net of the database"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        dict set retried [$net getName] 1
        incr fresh
      }
    }
    if {$fresh == 0} {
      fail "DRT-1231 again on [expr {[llength $pins] / 2}] pins whose nets are unrouted already"
    }
    puts "eco: DRT-1231 on attempt $attempt, wires of $fresh more nets destroyed"
  }
  if {$attempt > $max_attempts} {
    fail "detailed route stopped with DRT-1231 $max_attempts times"
  }
  set violations [detailed_route_num_drvs]
  write_db $final_odb

  set handle [open $out_dir/counts_route.txt w]
  puts $handle "nets [dict size $rerouted]"
  puts $handle "retried [dict size $retried]"
  puts $handle "attempts $attempt"
  puts $handle "violations $violations"
  close $handle
  set handle [open $out_dir/nets_retried.txt w]
  puts $handle [join [lsort [dict keys $retried]] "\n"]
  close $handle
  puts "eco: routed in $attempt attempts, $violations violations left, wrote $final_odb"
}

# Read the key and value lines of a pass, failing on a missing file, line or key
proc read_figures {file_name keys} {
  if {![file exists $file_name]} {
    fail "$file_name is missing"
  }
  set figures {}
  set handle [open $file_name]
  foreach line [split [read -nonewline $handle] "\n"] {
    if {![regexp {^(\w+) (\S+)$} $line -> key value]} {
      fail "unparsed line in $file_name: $line"
    }
    dict set figures $key $value
  }
  close $handle
  foreach key $keys {
    if {![dict exists $figures $key]} {
      fail "$file_name has no $key"
    }
  }
  return $figures
}

proc write_summary {} {
  global out_dir
  set timing_keys {wns tns hold slew capacitance fanout unrouted}
  foreach state {before after} {
    foreach corner {slow fast} {
      set figures($state,$corner) [read_figures $out_dir/figures_${state}_$corner.txt $timing_keys]
    }
  }
  foreach corner {slow fast} {
    set counts($corner) [read_figures $out_dir/counts_$corner.txt {added removed resized nets ripped}]
  }
  set route [read_figures $out_dir/counts_route.txt {nets retried attempts violations}]
  if {![file exists $out_dir/../detail_route/detail_route.rpt]} {
    fail "no detailed route report"
  }
  set handle [open $out_dir/../detail_route/detail_route.rpt]
  set text [read $handle]
  close $handle
  if {![regexp -line {^violations\s+(\d+)$} $text -> violations_before]} {
    fail "no violation count in the detailed route report"
  }

  set lines {}
  lappend lines "ECO after detailed route"
  lappend lines ""
  lappend lines [format "%-40s %12s %12s" "" before after]
  foreach {corner label} {slow SS fast FF} {
    foreach {key name unit} {wns "WNS" "(ps)" tns "TNS" "(ps)" hold "worst hold" "(ps)" \
        slew "slew violations" "" capacitance "capacitance violations" "" fanout "fanout violations" "" \
        unrouted "signal nets without wires" ""} {
      set before [dict get $figures(before,$corner) $key]
      set after [dict get $figures(after,$corner) $key]
      if {[string is double -strict $before] && ![string is integer -strict $before]} {
        set before [format %.1f $before]
        set after [format %.1f $after]
      }
      lappend lines [format "%-40s %12s %12s" "$name at $label $unit" [string map {no_limit "no limit"} $before] \
        [string map {no_limit "no limit"} $after]]
    }
  }
  lappend lines [format "%-40s %12s %12s" "router violations" $violations_before [dict get $route violations]]
  lappend lines ""
  foreach {corner label} {slow "SS pass" fast "FF pass"} {
    lappend lines [format "%-40s %12d" "cells added, $label" [dict get $counts($corner) added]]
    lappend lines [format "%-40s %12d" "cells removed, $label" [dict get $counts($corner) removed]]
    lappend lines [format "%-40s %12d" "cells resized, $label" [dict get $counts($corner) resized]]
    lappend lines [format "%-40s %12d" "nets changed, $label" [dict get $counts($corner) nets]]
    lappend lines [format "%-40s %12d" "nets ripped by the global route, $label" [dict get $counts($corner) ripped]]
  }
  lappend lines [format "%-40s %12d" "cells added" [expr {[dict get $counts(slow) added] + [dict get $counts(fast) added]}]]
  lappend lines [format "%-40s %12d" "nets changed by the repairs" [dict get $route nets]]
  lappend lines [format "%-40s %12d" "untouched nets retried after DRT-1231" [dict get $route retried]]
  lappend lines [format "%-40s %12d" "routes of the whole database" [dict get $route attempts]]
  set handle [open $out_dir/eco.rpt w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}

switch $pass {
  report {
    set corner [expr {[info exists ::env(ECO_CORNER)] ? $::env(ECO_CORNER) : ""}]
    set state [expr {[info exists ::env(ECO_STATE)] ? $::env(ECO_STATE) : ""}]
    if {$corner ni {slow fast} || $state ni {before after}} {
      fail "set ECO_CORNER to slow or fast and ECO_STATE to before or after"
    }
    set_thread_count $threads
    set odb_file [expr {$state eq "before" ? $source_odb : $final_odb}]
    write_figures $corner $state [read_corner $odb_file $corner $state]
  }
  slow {
    set_thread_count $threads
    repair_pass $source_odb slow $pass_odb(slow)
  }
  fast {
    set_thread_count $threads
    repair_pass $pass_odb(slow) fast $pass_odb(fast)
  }
  route {
    route_changed_nets
  }
  summary {
    write_summary
  }
}
