# Repair after detailed route

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] helpers.tcl]

# ECO round: ECO_DIR names the round's folder in the build folder, ECO_SOURCE the routed database
# that it repairs and ECO_SOURCE_REPORT the file whose "violations N" line gives that database's
# router violations. The first round repairs the detailed route; each later round repairs the
# round before it, whose extraction then times the nets that the earlier round changed.
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "eco"}]
set out_dir $build_dir/$eco_dir
file mkdir $out_dir
set source_odb [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "$build_dir/detail_route/$design_name.odb"}]
set source_report [expr {[info exists ::env(ECO_SOURCE_REPORT)] ? $::env(ECO_SOURCE_REPORT) : \
  "$build_dir/detail_route/detail_route.rpt"}]
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : ""}]
if {$pass ni {report preswap apply slow extract fast route swap summary}} {
  puts "eco: ERROR set ECO_PASS to report, preswap, apply, slow, extract, fast, route, swap or summary"
  exit 1
}

proc fail {message} {
  puts "eco: ERROR $message"
  exit 1
}

# Margins of the repairs, which time each net that they change by its placement estimate. In
# r38 the changed nets' route read 71.6 ps of setup worse than that estimate (-97.2 against
# -25.6 ps) and left 60 slew pins at SS where the estimate left 21. With the extracted wire RC
# below (r43), setup after the route read within 0.8 ps of the estimate, but the net of
# wire13477 (27 loads), which the SS pass had estimated under 288 ps of slew, routed to 327.4 ps
# at SS and 347.5 ps at FF, so the slew margin is 15%. Both passes repair slew: in r43 the FF pass
# repaired only hold, and 23 pins stayed over the limit at FF, 19 of them on nets that no ECO pass
# had changed (18 on the scan enable's net of load_slew8927, 72 loads, up to 334.2 ps).
# These margins serve the first round. A later round repairs a database that is routed and
# extracted throughout, so it repairs only what misses there: setup and slew with no margin, and
# hold to 6 ps, the 4 to 6 ps by which flat timing at a top has read a block's hold worse than the
# block alone. With the first round's margins, r45's second round changed 365 nets for 4 setup
# endpoints at -6.2 ps, and its route read -52.8 ps: a new buffer, wire13556, took 87 of the 88 loads
# of wire12256, and its routed net reached u_lane0/_46877_ 62 ps later than before.
if {$eco_dir eq "eco"} {
  set eco_setup_margin_ps 20
  set eco_slew_margin_percent 15
  set eco_hold_margin_ps $hold_margin_ps
} else {
  set eco_setup_margin_ps 0
  set eco_slew_margin_percent 0
  set eco_hold_margin_ps 6
}
# Signal wire resistance (kohm per um) and capacitance (fF per um) of the changed nets' estimate,
# from r40's extraction; see repair_pass
set eco_wire_resistance 4.30e-2
set eco_wire_capacitance 1.978e-1

# Database that each pass reads
set swapped_odb $out_dir/swapped.odb
set pass_odb(slow) $out_dir/repair_slow.odb
set pass_odb(fast) $out_dir/repair_fast.odb
set routed_odb $out_dir/routed.odb
set final_odb $out_dir/$design_name.odb

# Read a database at one corner and time it with its own extraction. Every signal net with pins
# must be routed, apart from the nets that the SS pass unrouted for the router. The FF pass times
# those without wire, which makes their hold look worse, not better.
proc read_corner {odb_file corner tag {unrouted_allowed {}} {spef_in ""}} {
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
  if {$spef_in ne ""} {
    if {![file exists $spef_in] || [file size $spef_in] == 0} {
      fail "$spef_in is missing or empty"
    }
    set spef_file $spef_in
  } else {
    if {![file exists $extraction_rules]} {
      fail "no extraction rules at $extraction_rules"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $extraction_rules
    set spef_file $out_dir/${tag}_$corner.spef
    write_spef $spef_file
  }
  read_spef -corner $corner $spef_file

  # Read the constraints with the extracted parasitics, and the parasitics again after them, as the
  # sign-off run does. The port budgets count from the mean clock arrival at the registers, which
  # the SDC measures when it is read; read before the parasitics, the port paths were timed against
  # another register's clock, and r35's sign-off found hold misses at FF on input ports that this
  # stage had not seen (-1.3 ps in func, -5.3 ps on scan_in[1] in the scan modes).
  set ::clock_tree_built 1
  read_constraints $sdc_file
  read_spef -corner $corner $spef_file
  puts "eco: read $odb_file at $corner with [file tail $spef_file], $unrouted signal nets without wires"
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

# Router violations of the database that the round repairs
proc source_violations {} {
  global source_report
  if {![file exists $source_report]} {
    fail "no route report $source_report"
  }
  set handle [open $source_report]
  set text [read $handle]
  close $handle
  if {![regexp -line {^violations\s+(\d+)$} $text -> violations]} {
    fail "no violation count in $source_report"
  }
  return $violations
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

# A master of the same cell in another threshold voltage. The kit's three flavours of a cell
# differ only in their threshold-voltage marker layers: outline, pins and metal are the same,
# so such a swap keeps the cell's wires valid (r38's 1,312 swaps before its route and 503 after
# it left no router violation, and sign-off judged no DRC fault).
proc vt_only_swap {old_name new_name} {
  set pattern {_ASAP7_75t_(L|R|SL)$}
  return [expr {$old_name ne $new_name && [regexp $pattern $old_name] && [regexp $pattern $new_name]
    && [regsub $pattern $old_name {}] eq [regsub $pattern $new_name {}]}]
}

# Legalize the repair and unroute every net whose pins changed or moved
proc place_and_unroute {block cells_before pins_before corner} {
  global legalize_displacement out_dir

  # Lock every cell that repair left alone or only swapped to another threshold voltage, so
  # that the legalizer moves only new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
      continue
    }
    set old_master [lindex [dict get $cells_before $name] 0]
    set new_master [[$inst getMaster] getName]
    if {$old_master eq $new_master || [vt_only_swap $old_master $new_master]} {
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

  # Unroute every net whose pins changed or moved. A cell swapped only to another threshold
  # voltage in its place keeps its nets' wires: in r38, the SS pass's 293 resized cells were
  # unrouted with their nets, and each such net was then timed by its estimate.
  set moved {}
  set added 0
  set resized 0
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name]} {
      incr added
      dict set moved $name 1
    } elseif {$now ne [dict get $cells_before $name]} {
      set before [dict get $cells_before $name]
      if {[vt_only_swap [lindex $before 0] [lindex $now 0]] && [lrange $now 1 2] eq [lrange $before 1 2]} {
        incr swapped
        continue
      }
      if {[lindex $now 0] ne [lindex $before 0]} {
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
  puts "eco: $corner repair added $added cells, removed $removed, resized $resized, swapped $swapped to another threshold voltage in place; [dict size $changed] nets changed, $destroyed wires destroyed"
  return [list added $added removed $removed resized $resized swapped $swapped nets [dict size $changed]]
}

# The resizer's own figures at the end of a pass: extracted parasitics on the untouched nets and
# global-route estimates on the changed ones, before legalization
proc report_repaired {corner} {
  global out_dir
  set scene [sta::find_scene $corner]
  set line [format "eco: %s pass, before legalization: WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps, %d slew, %d capacitance" \
    $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $line
  set handle [open $out_dir/repaired_$corner.txt w]
  puts $handle $line
  close $handle
}

# Buffer each net on which a pin stays over the slew limit after repair_design. The resizer
# judges its moves by the placement estimate, so a net whose route detours keeps its slew: in r45's
# second round the two-pin net u_lane0/_37744_, 63 um from driver to load, had 35.9 fF of routed
# wire and read 371.9 ps at u_lane0/_77556_/B, and repair_design changed nothing. One buffer of
# eco_slew_buffer goes on the straight line halfway from the driver to the pins over the limit
# and takes those pins, so that each half has about a quarter of the net's RC product. Clock nets
# are left to the tree. Returns the number of buffers.
set eco_slew_buffer BUFx6f_ASAP7_75t_R
proc buffer_slew_misses {corner} {
  global out_dir eco_dir eco_slew_buffer
  set report $out_dir/slew_misses_$corner.rpt
  tee -quiet -file $report {report_check_types -max_slew -violators -digits 2}
  set handle [open $report]
  set lines [split [read -nonewline $handle] "\n"]
  close $handle
  set loads {}
  set nets {}
  foreach line $lines {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin_name]} {
      fail "unparsed line in $report: $line"
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      fail "no single pin $pin_name of $report"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      fail "no net at $pin_name"
    }
    set net_name [get_full_name $net]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    dict set nets $net_name $net
    # A driver over the limit gives up every load of its net
    if {[get_property $pin direction] eq "output"} {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        dict lappend loads $net_name $load
      }
    } else {
      dict lappend loads $net_name $pin
    }
  }
  set count 0
  dict for {net_name pins} $loads {
    set pins [lsort -unique $pins]
    set driver ""
    foreach iterm [[sta::sta_to_db_net [dict get $nets $net_name]] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      fail "net $net_name has no driver pin for its slew buffer"
    }
    set box [[$driver getInst] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set n [llength $pins]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {($driver_x + $sum_x / $n) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / $n) / 2.0 / $dbu}]
    # Named here: left to the resizer, the name crashed OpenROAD in makeNewInstName
    insert_buffer -buffer_cell $eco_slew_buffer -net [dict get $nets $net_name] -load_pins $pins \
      -location [list $x $y] -buffer_name ${eco_dir}_slew_buffer_$count -net_name ${eco_dir}_slew_net_$count
    puts [format "eco: slew buffer on %s for %d pins at (%.2f, %.2f) um" $net_name $n $x $y]
    incr count
  }
  return $count
}

# Repair at one corner and route the changed nets globally
# A database that a session with an extraction writes reads back into the router with its wires
# changed: the router's own check found about 60,000 violations in a 30 by 30 um box of r34's route
# after read_db, extract_parasitics and write_db, against 69 on the route as it was written, and
# the same on r37's SS pass (r37). So no pass that writes a database extracts: each repair pass
# reads the parasitics that a session of their own extracted from its input database.
proc repair_pass {odb_in corner odb_out spef_in} {
  global design_name out_dir eco_dir eco_setup_margin_ps eco_slew_margin_percent eco_wire_resistance eco_wire_capacitance \
    eco_hold_margin_ps signal_layers clock_layers route_congestion_iterations

  set unrouted_allowed [expr {$corner eq "fast" ? [read_net_list $out_dir/nets_slow.txt] : {}}]
  set unrouted [read_corner $odb_in $corner $corner $unrouted_allowed $spef_in]
  set block [ord::get_db_block]
  remove_fillers

  # Route changed nets with the global route's layers and reserves
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} {M2 0.5 M3 0.45 M4 0.10 M5 0.0 M6 0.0 M7 0.0} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set cells_before [cell_state $block]
  set pins_before [net_pins $block]

  # Time each net that a repair changes by its placement estimate, and every other net by
  # its extraction. With no source named, the resizer timed the nets that it had changed without
  # wire (EST-0027): r32's setup repair ended at -25.3 ps by its own figure, and r35's extraction
  # after the route read -135.7 ps. The routed database's guides serve no estimate: the resizer
  # stopped on them with signal 11, RSZ-0074 (a guide that reaches only some pins of a net) and
  # GRT-0703 in r36's trials, so the global router stays out of the repairs.
  est::set_parasitics_src placement

  # Estimate the changed nets with this design's extracted wire resistance and capacitance per
  # micron of routed wire, vias included, in place of the kit's correlation figures (32.3 ohm
  # and 0.173 fF). Read from r40's extraction at SS: 44.19 Mohm and 203.4 pF over 1,027,399 um.
  # Every net of r40's database estimated with the kit's figures read -18.4 ps of setup at SS,
  # and with these -78.5 ps, against -94.9 ps by the extraction (r42).
  set_wire_rc -signal -resistance $eco_wire_resistance -capacitance $eco_wire_capacitance

  # Repair slew, capacitance and fanout at each corner, and setup at SS, with the margins above
  # for the changed nets' estimates. The SDC holds scan_en at 0 and repair_design skips a
  # constant net, so the case is lifted for it, as in placement: r44's first FF pass left all 18
  # pins of the scan enable's net of load_slew8927 over the limit with the case held.
  unset_case_analysis [get_ports scan_en]
  repair_design -max_utilization 88 -slew_margin $eco_slew_margin_percent
  if {$eco_dir ne "eco"} {
    buffer_slew_misses $corner
  }
  set_case_analysis 0 [get_ports scan_en]
  if {$corner eq "slow"} {
    repair_timing -setup -setup_margin $eco_setup_margin_ps -max_utilization 88 -repair_tns 20
  }

  # Repair hold with the round's margin. The scan_en case is lifted, so that the shift paths get
  # buffers as in hold repair after the tree.
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $eco_hold_margin_ps -max_utilization 88
  set_case_analysis 0 [get_ports scan_en]
  assign_new_cells $block $cells_before
  report_repaired $corner

  set counts [place_and_unroute $block $cells_before $pins_before $corner]

  # Route every net globally again, failing on overflow, so that each changed net has guides. The
  # detailed route keeps the wires of the nets that have them.
  if {[catch {global_route -congestion_iterations $route_congestion_iterations \
      -congestion_report_file $out_dir/congestion_$corner.rpt} message]} {
    fail "global route: $message"
  }

  # List any other net that lost its wires. The incremental route of r32 rerouted some untouched
  # nets around the changed ones and dropped their detailed wires (25 in r32's SS pass). The FF
  # pass leaves out the nets that the SS pass listed.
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
  puts "eco: [llength $ripped] more nets without wires"

  # Every net without wires must have guides for the detailed route
  set unguided {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2
        && [llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided] > 0} {
    fail "[llength $unguided] nets without wires have no route guides, first [lindex $unguided 0]"
  }
  write_db $odb_out
  set handle [open $out_dir/counts_$corner.txt w]
  dict for {key value} $counts {
    puts $handle "$key $value"
  }
  close $handle
  puts "eco: wrote $odb_out"
}

# Route the repaired database in detail, once a session. Where the router stops on a pin without
# an access point (DRT-1231) on a net that still has wires, the pass adds that net to
# nets_retry.txt and exits with 2, and the Makefile runs it again in a new session, which
# destroys the wires of every net on that list before it routes. A second detailed_route in the
# same session keeps the router's state from the first: in r38 it started from the first
# attempt's 4,146 violations and reached 8,285 at 30% of its first iteration.
proc route_changed_nets {} {
  global pass_odb routed_odb out_dir threads detail_route_bottom_layer detail_route_top_layer clock_layers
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
    set violations [source_violations]
    write_db $routed_odb
    set handle [open $out_dir/counts_route.txt w]
    puts $handle "nets [dict size $rerouted]\nmode kept\nretried 0\nattempts 0\nviolations $violations"
    close $handle
    puts "eco: no net without wires, the detailed route is kept, wrote $routed_odb"
    return
  }

  # ECO_ROUTE, from the Makefile: "changed" routes the nets without wires and keeps every other
  # net's wires; "full" destroys every signal wire and routes the whole database from its guides.
  # With the other nets' wires kept, r32's first iteration reached 1.78 million violations at 30%,
  # as did r35's with the untouched nets' guides cleared and r37's with every net's guides from a
  # new global route; on r31's route with no change the router stopped with DRT-1231 on a pin that
  # no pass had touched. Those databases had been written after an extraction. On r38's, written
  # without one, the route of 1,968 changed nets ended with no violation after 30 iterations.
  set mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : ""}]
  if {$mode ni {changed full}} {
    fail "set ECO_ROUTE to changed or full"
  }
  set destroyed 0
  if {$mode eq "full"} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "eco: wires of the $destroyed other signal nets destroyed, every net is routed from its guides"
  } else {
    puts "eco: the $unrouted nets without wires are routed, every other net keeps its wires"
  }

  # The nets that DRT-1231 named in this stage's earlier sessions
  set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
  set retry_file $out_dir/nets_retry.txt
  set retried {}
  if {$attempt > 1} {
    if {![file exists $retry_file]} {
      fail "attempt $attempt without $retry_file"
    }
    set retried [read_net_list $retry_file]
  }
  set fresh 0
  foreach name [dict keys $retried] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "$retry_file names $name, which is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr fresh
    }
  }
  puts "eco: route attempt $attempt, wires of $fresh nets named by DRT-1231 before destroyed"

  set log_file $out_dir/detailed_route_$attempt.log
  set failed [catch {tee -file $log_file [list detailed_route -output_drc $out_dir/violations.rpt -verbose 1]} message]
  if {$failed} {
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
    set named 0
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
      # A net that was without wires when this session routed gains nothing from another session
      if {[dict exists $retried [$net getName]] || [dict exists $rerouted [$net getName]]} {
        puts "eco: DRT-1231 on $pin, whose net [$net getName] was routed from no wires"
        continue
      }
      dict set retried [$net getName] 1
      incr named
    }
    if {$named == 0} {
      fail "DRT-1231 on [expr {[llength $pins] / 2}] pins whose nets were routed from no wires"
    }
    set handle [open $retry_file w]
    puts $handle [join [lsort [dict keys $retried]] "\n"]
    close $handle
    puts "eco: DRT-1231 on attempt $attempt, $named more nets for the next attempt in $retry_file"
    exit 2
  }
  set violations [detailed_route_num_drvs]
  write_db $routed_odb

  set handle [open $out_dir/counts_route.txt w]
  puts $handle "nets [dict size $rerouted]"
  puts $handle "mode $mode"
  puts $handle "retried [dict size $retried]"
  puts $handle "attempts $attempt"
  puts $handle "violations $violations"
  close $handle
  set handle [open $out_dir/nets_retried.txt w]
  puts $handle [join [lsort [dict keys $retried]] "\n"]
  close $handle
  puts "eco: routed in $attempt attempts, $violations violations left, wrote $routed_odb"
}

# Swap threshold voltages for setup at SS, before the repairs on the detailed route and again on
# the ECO's route. A swap keeps the cell's outline, pins and wires, so the route stands and the
# resizer reads each net's extracted parasitics as they are; the FF figures after the ECO show
# what the swaps cost hold. The resizer chooses the swaps in one session and a second session
# applies them to the database as it was read. With the extraction loaded and no global route,
# the first swap stopped on signal 11 in the global router's callback (GlobalRouter::addDirtyNet),
# with the placement source named as well (r37b); with the global router loaded from the guides
# first, the swaps ran but the router dropped the detailed wires of 3,497 nets of the swapped
# cells (r37a). So this session loads the global router and writes only the list of swaps.
proc swap_pass {odb_in tag} {
  global out_dir setup_margin_ps signal_layers clock_layers
  read_corner $odb_in slow $tag
  write_figures slow $tag 0
  set block [ord::get_db_block]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
  global_route -end_incremental
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -setup_margin $setup_margin_ps -sequence vt_swap -repair_tns 100 -skip_last_gasp
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      fail "the swap pass added $name"
    }
    set master [[$inst getMaster] getName]
    if {[dict get $masters $name] ne $master} {
      lappend swaps "$name $master"
    }
  }
  if {[llength [$block getInsts]] != [dict size $masters]} {
    fail "the swap pass changed the cell count"
  }
  write_figures slow swapped_$tag 0
  set handle [open $out_dir/swaps_$tag.txt w]
  puts $handle [join $swaps "\n"]
  close $handle
  puts "eco: [llength $swaps] cells to swap to another threshold voltage, listed in $out_dir/swaps_$tag.txt"
}

# Apply a list of swaps to a database in a session without timing, and check that every signal
# net keeps its wires
proc apply_swaps {odb_in tag odb_out} {
  global out_dir
  read_db $odb_in
  set block [ord::get_db_block]
  set file_name $out_dir/swaps_$tag.txt
  if {![file exists $file_name]} {
    fail "$file_name is missing"
  }
  set handle [open $file_name]
  set lines [split [read -nonewline $handle] "\n"]
  close $handle
  set swapped 0
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(\S+) (\S+)$} $line -> name master_name]} {
      fail "unparsed line in $file_name: $line"
    }
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      fail "no cell $name or master $master_name for the swap"
    }
    set old [$inst getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
      fail "$master_name has another outline than [$old getName]"
    }
    if {![$inst swapMaster $master]} {
      fail "swapMaster refused $name to $master_name"
    }
    incr swapped
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      fail "signal net [$net getName] has no wires after the swaps"
    }
  }
  write_db $odb_out
  set handle [open $out_dir/counts_swap_$tag.txt w]
  puts $handle "swapped $swapped"
  close $handle
  puts "eco: $swapped cells swapped to another threshold voltage, every signal net keeps its wires, wrote $odb_out"
}

# read_figures: the key and value lines of a pass
source [file join [file dirname [info script]] figures.tcl]

proc write_summary {} {
  global out_dir eco_dir source_odb
  set timing_keys {wns tns hold slew capacitance fanout unrouted}
  foreach state {before after} {
    foreach corner {slow fast} {
      set figures($state,$corner) [read_figures $out_dir/figures_${state}_$corner.txt $timing_keys]
    }
  }
  foreach corner {slow fast} {
    set counts($corner) [read_figures $out_dir/counts_$corner.txt {added removed resized swapped nets ripped}]
  }
  set route [read_figures $out_dir/counts_route.txt {nets mode retried attempts violations}]
  set routed [read_figures $out_dir/figures_routed_slow.txt $timing_keys]
  set preswap [read_figures $out_dir/counts_swap_before.txt {swapped}]
  set swapped [read_figures $out_dir/figures_swapped_before_slow.txt $timing_keys]
  set swap [read_figures $out_dir/counts_swap_routed.txt {swapped}]
  set violations_before [source_violations]

  set lines {}
  lappend lines "ECO after detailed route, $eco_dir, repairing [file tail [file dirname $source_odb]]/[file tail $source_odb]"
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
    lappend lines [format "%-40s %12d" "cells swapped (Vt) in place, $label" [dict get $counts($corner) swapped]]
    lappend lines [format "%-40s %12d" "nets changed, $label" [dict get $counts($corner) nets]]
    lappend lines [format "%-40s %12d" "nets ripped by the global route, $label" [dict get $counts($corner) ripped]]
  }
  lappend lines [format "%-40s %12d" "cells added" [expr {[dict get $counts(slow) added] + [dict get $counts(fast) added]}]]
  lappend lines [format "%-40s %12d" "nets changed by the repairs" [dict get $route nets]]
  lappend lines [format "%-40s %12d" "untouched nets retried after DRT-1231" [dict get $route retried]]
  lappend lines [format "%-40s %12d" "cells swapped before the repairs" [dict get $preswap swapped]]
  lappend lines [format "%-40s %12.1f" "WNS at SS after those swaps (ps)" [dict get $swapped wns]]
  lappend lines [format "%-40s %12s" "detailed route of the ECO" [dict get $route mode]]
  lappend lines [format "%-40s %12.1f" "WNS at SS after the route (ps)" [dict get $routed wns]]
  lappend lines [format "%-40s %12.1f" "TNS at SS after the route (ps)" [dict get $routed tns]]
  lappend lines [format "%-40s %12d" "cells swapped after the route" [dict get $swap swapped]]
  lappend lines [format "%-40s %12d" "detailed route attempts" [dict get $route attempts]]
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
  preswap {
    set_thread_count $threads
    swap_pass $source_odb before
  }
  apply {
    set state [expr {[info exists ::env(ECO_STATE)] ? $::env(ECO_STATE) : ""}]
    if {$state eq "before"} {
      apply_swaps $source_odb before $swapped_odb
    } elseif {$state eq "routed"} {
      apply_swaps $routed_odb routed $final_odb
    } else {
      fail "set ECO_STATE to before or routed"
    }
  }
  slow {
    # The swaps change no wire and no net, so the extraction of the detailed route serves
    set_thread_count $threads
    repair_pass $swapped_odb slow $pass_odb(slow) $out_dir/before_slow.spef
  }
  extract {
    # Extract the SS pass's database at FF, in a session that writes no database
    set_thread_count $threads
    read_corner $pass_odb(slow) fast repaired [read_net_list $out_dir/nets_slow.txt]
  }
  fast {
    set_thread_count $threads
    repair_pass $pass_odb(slow) fast $pass_odb(fast) $out_dir/repaired_fast.spef
  }
  route {
    route_changed_nets
  }
  swap {
    set_thread_count $threads
    swap_pass $routed_odb routed
  }
  summary {
    write_summary
  }
}
