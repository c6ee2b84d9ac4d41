# Clock tree report at one corner

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow helpers.tcl]
source [file join [file dirname [info script]] .. flow clock_budget.tcl]

set stage $::env(STAGE)
set corner $::env(CORNER)
set out_dir $build_dir/$stage
set odb_file $out_dir/$design_name.odb
set_thread_count $threads

proc fail {message} {
  puts "clock_report: ERROR $message"
  exit 1
}

# Pick the corner's libraries
set libraries {}
switch $corner {
  slow {foreach vt $place_vts {lappend libraries {*}$liberty($vt)}}
  typical {foreach vt $place_vts {lappend libraries {*}[string map {_SS_ _TT_} $liberty($vt)]}}
  fast {foreach vt $place_vts {lappend libraries {*}$liberty_fast($vt)}}
  default {fail "unknown corner $corner, expected slow, typical or fast"}
}
lappend libraries $macro_liberty

# Take the corner's budget, with any figure replaced from the command line (CLOCK_BUDGET="name ps ...")
if {![info exists clock_budget] || ![dict exists $clock_budget $corner]} {
  fail "no clock budget for $corner"
}
set budget [dict get $clock_budget $corner]
if {[info exists ::env(CLOCK_BUDGET)] && $::env(CLOCK_BUDGET) ne ""} {
  if {[llength $::env(CLOCK_BUDGET)] % 2 != 0} {
    fail "CLOCK_BUDGET must hold pairs of name and value: $::env(CLOCK_BUDGET)"
  }
  foreach {name value} $::env(CLOCK_BUDGET) {
    if {![dict exists $budget $name] || ![string is double -strict $value]} {
      fail "CLOCK_BUDGET has an unknown figure or a value that is not a number: $name $value"
    }
    dict set budget $name $value
    puts "clock_report: budget $name set to $value ps from the command line"
  }
}
foreach name {domain_skew boundary_skew sram_lead sram_lead_spread sink_slew tree_slew} {
  if {![dict exists $budget $name] || ![string is double -strict [dict get $budget $name]]} {
    fail "the budget for $corner has no figure $name"
  }
}

# Check the inputs
foreach file_name [list $odb_file $sdc_file {*}$libraries] {
  if {![file exists $file_name] || [file size $file_name] == 0} {
    fail "$file_name is missing or empty"
  }
}

# Read one corner, with the clocks propagated
suppress_message STA 1212
read_db $odb_file
foreach lib $libraries {
  read_liberty $lib
}
set ::clock_tree_built 1
read_constraints $sdc_file
set block [ord::get_db_block]

# Extract a routed database, estimate a placed one
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $out_dir/clock_$corner.spef
  read_spef $out_dir/clock_$corner.spef
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layers $clock_wire_layers
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "clock_report: $stage at $corner, $parasitics parasitics"

# Register clock pins
set register_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set register_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
}

# Find pins by exact name, since register names hold brackets
proc pin_value {pin_name property} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    fail "the timer has no pin $pin_name"
  }
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    fail "$pin_name has no $property"
  }
  return $value
}

proc statistics {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low [expr {$total / [llength $values]}] $high [expr {$high - $low}]]
}

set lines {}
lappend lines "Clock tree at $corner ($stage, $parasitics parasitics)"
lappend lines ""
lappend lines "Insertion delay is the late arrival of the rising edge at the register clock pins; skew is its spread."
lappend lines ""
lappend lines [format "%-18s %9s %7s %7s %7s %7s %7s %7s" clock registers "min" mean "max" skew buffers gates]
set slew_lines {}
set sram_lines {}
set checks {}
set domain_means {}
set domain_ranges {}
set sram_pins {}
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    fail "clock $clock_name has [llength $sources] sources"
  }
  set port [$block findBTerm [get_full_name $sources]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "clock $clock_name has no source port with a net"
  }
  set net [$port getNet]

  # Walk the tree from the source through buffers, inverters and clock gates
  set queue [list $net]
  set seen {}
  set kinds {buffer {} gate {} register {} sram {} other {}}
  set tree_pins {}
  set groups {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        set kind buffer
      } elseif {[regexp {^ICG} [$master getName]]} {
        set kind gate
      } elseif {[$master isBlock]} {
        set kind sram
      } elseif {[dict exists $register_pins $pin_name]} {
        set kind register
      } else {
        set kind other
      }
      dict lappend kinds $kind $pin_name
      if {$kind in {buffer gate}} {
        lappend tree_pins $pin_name
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend tree_pins "[$inst getName]/[[$output getMTerm] getName]"
            lappend queue [$output getNet]
          }
        }
      }
      if {$kind eq "register"} {
        set domain [expr {[lane1_member $inst] ? "lane 1" : "PD_AON"}]
        dict lappend groups $domain $pin_name
      }
      if {$kind eq "sram"} {
        dict set sram_pins $pin_name [list $clock_name [expr {[lane1_member $inst] ? "lane 1" : "PD_AON"}]]
      }
    }
  }
  set buffers [llength [dict get $kinds buffer]]
  set gates [llength [dict get $kinds gate]]
  if {$buffers == 0} {
    fail "clock $clock_name has no buffers, so no tree is built"
  }
  if {[llength [dict get $kinds register]] == 0} {
    fail "clock $clock_name reaches no register"
  }

  # Insertion delay and skew of the clock and of each domain that it clocks
  set rows [list $clock_name [dict get $kinds register]]
  dict for {domain pins} $groups {
    lappend rows "$clock_name $domain" $pins
  }
  foreach {row pins} $rows {
    set arrivals {}
    foreach pin_name $pins {
      lappend arrivals [pin_value $pin_name arrival_max_rise]
    }
    lassign [statistics $arrivals] low mean high skew
    lappend lines [format "%-18s %9d %7.1f %7.1f %7.1f %7.1f %7s %7s" $row [llength $pins] $low $mean $high $skew \
      [expr {$row eq $clock_name ? $buffers : ""}] [expr {$row eq $clock_name ? $gates : ""}]]
    if {$row ne $clock_name} {
      dict set domain_means $row $mean
      dict set domain_ranges $row [list $low $high]
      lappend checks [list "register skew, $row" $skew domain_skew]
    }
  }

  # Skew between a lane-1 register and an always-on one, the larger of either way round
  if {[dict size $groups] > 1} {
    lassign [dict get $domain_ranges "$clock_name lane 1"] lane1_low lane1_high
    lassign [dict get $domain_ranges "$clock_name PD_AON"] aon_low aon_high
    set boundary [expr {max($lane1_high - $aon_low, $aon_high - $lane1_low)}]
    lappend checks [list "register skew, $clock_name lane 1 against PD_AON" $boundary boundary_skew]
    lappend checks [list "mean arrival, $clock_name lane 1 less PD_AON" \
      [expr {[dict get $domain_means "$clock_name lane 1"] - [dict get $domain_means "$clock_name PD_AON"]}] report]
  }

  # Worst slew at the sinks' clock pins and at the tree's own pins
  set sink_pins [concat [dict get $kinds register] [dict get $kinds gate] [dict get $kinds sram]]
  foreach {kind pins} [list sink $sink_pins tree $tree_pins] {
    set worst ""
    foreach pin_name $pins {
      set slew [pin_value $pin_name slew_max]
      if {$worst eq "" || $slew > [lindex $worst 0]} {
        set worst [list $slew $pin_name]
      }
    }
    lappend slew_lines [format "%-18s %-6s %7d %7.1f  %s" $clock_name $kind [llength $pins] {*}$worst]
    lappend checks [list "worst $kind clock slew, $clock_name" [lindex $worst 0] ${kind}_slew]
  }
  if {[llength [dict get $kinds other]] > 0} {
    fail "clock $clock_name reaches pins that are no register, gate, buffer or SRAM: [lrange [dict get $kinds other] 0 4]"
  }
  puts "clock_report: $clock_name traced, $buffers buffers, $gates gates, [llength [dict get $kinds register]] registers"
}

# SRAM leads on the mean register arrival of their own domain
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
if {$macros == 0 || [dict size $sram_pins] != $macros} {
  fail "the clock trees reach [dict size $sram_pins] of $macros SRAM clock pins"
}
set leads {}
set lead_low [expr {[dict get $budget sram_lead] - [dict get $budget sram_lead_spread] / 2.0}]
set lead_high [expr {[dict get $budget sram_lead] + [dict get $budget sram_lead_spread] / 2.0}]
set outside 0
dict for {pin_name entry} [lsort -stride 2 -index 0 $sram_pins] {
  lassign $entry clock_name domain
  set arrival [pin_value $pin_name arrival_max_rise]
  set lead [expr {[dict get $domain_means "$clock_name $domain"] - $arrival}]
  lappend leads $lead
  set inside [expr {$lead >= $lead_low && $lead <= $lead_high}]
  if {!$inside} {
    incr outside
  }
  lappend sram_lines [format "%-56s %-7s %7.1f %7.1f  %s" $pin_name $domain $arrival $lead [expr {$inside ? "" : "outside"}]]
}
lassign [statistics $leads] lead_min lead_mean lead_max lead_spread
lappend checks [list "SRAM lead spread" $lead_spread sram_lead_spread]
lappend checks [list "SRAMs with a lead outside [format %.1f $lead_low] to [format %.1f $lead_high] ps" $outside count]

lappend lines ""
lappend lines [format "%-18s %-6s %7s %7s  %s" clock pins count "slew" "worst pin"]
lappend lines {*}$slew_lines
lappend lines ""
lappend lines [format "%-56s %-7s %7s %7s" "SRAM clock pin" domain arrival lead]
lappend lines {*}$sram_lines
lappend lines [format "%-56s %-7s %7s %7.1f" "lead min, mean, max" "" [format %.1f $lead_min] $lead_mean]
lappend lines [format "%-56s %-7s %7s %7.1f" "" "" "" $lead_max]

# Hold each figure to the budget
set over 0
lappend lines ""
lappend lines [format "%-52s %8s %8s  %s" "budget at $corner (ps)" value budget result]
foreach check $checks {
  lassign $check label value name
  if {$name eq "report"} {
    lappend lines [format "%-52s %8.1f" $label $value]
    continue
  }
  set limit [expr {$name eq "count" ? 0 : [dict get $budget $name]}]
  set result [expr {$value <= $limit ? "met" : "over"}]
  if {$result eq "over"} {
    incr over
  }
  lappend lines [format "%-52s %8.1f %8.1f  %s" $label $value $limit $result]
}

# Write the report
set report_file $out_dir/clock_$corner.rpt
set handle [open $report_file w]
puts $handle [join $lines "\n"]
close $handle
if {[file size $report_file] == 0} {
  fail "$report_file is empty"
}
puts [join $lines "\n"]
puts "clock_report: wrote $report_file"
# On the final database, a miss that signoff/pending lists under clock_tree is open, as a pending
# miss is in sign-off and in the cell report; at every other stage, and without that row, it fails.
if {$over > 0} {
  set pending_file [expr {[info exists ::env(CLOCK_PENDING)] ? $::env(CLOCK_PENDING) : "signoff/pending"}]
  set listed 0
  if {$stage eq "final" && [file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
      if {[lindex [split [string trim $line]] 0] eq "clock_tree"} {
        set listed 1
      }
    }
    close $handle
  }
  if {!$listed} {
    fail "$over figures over the clock budget at $corner"
  }
  puts "clock_report: OPEN $over figures over the clock budget at $corner, listed as clock_tree in $pending_file"
  exit 0
}
puts "clock_report: every figure within the clock budget at $corner"
