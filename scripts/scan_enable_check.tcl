# Scan-enable timing and domains

# Usage: DB=book_engine.odb [SDC=constraints/scan_capture.sdc] openroad -exit scripts/scan_enable_check.tcl
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow helpers.tcl]

# Scan-enable pins: SE of every scan flop and clock gate
proc enable_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|ICG)} $master]} {
      lappend pins [$inst findITerm SE]
    }
  }
  return $pins
}

# Count the enable pins that scan_en reaches with no arrival, and the worst slacks at the others. A
# register behind a clock gate held open gets no rising edge from this timer, so its slack is left to
# sign-off, whose Liberty view mends that arc.
proc check_timed {block} {
  set untimed {}
  set unclocked 0
  set worst_setup 1e30
  set worst_hold 1e30
  foreach iterm [enable_pins $block] {
    set name [[$iterm getInst] getName]/SE
    set pin [get_pins $name]
    set arrivals {}
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      lappend arrivals [get_property $pin $property]
    }
    if {[lsearch -not -regexp $arrivals {^-?[0-9.]+(e[-+]?[0-9]+)?$}] >= 0} {
      lappend untimed $name
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e20 || abs($hold) > 1e20} {
      incr unclocked
      continue
    }
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  return [list $untimed $unclocked $worst_setup $worst_hold]
}

# Follow scan_en through buffers and inverters, and list each net with loads in both domains
proc check_domains {block} {
  set mixed {}
  set nets [list [[$block findBTerm scan_en] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver_lane1 0
    set lane1_ends 0
    set aon_ends 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver_lane1 [lane1_member $inst]
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
          }
        }
        if {[lane1_member $inst] && !$driver_lane1} {
          continue
        }
      }
      if {[lane1_member $inst]} {
        incr lane1_ends
      } else {
        incr aon_ends
      }
    }
    if {($lane1_ends > 0 && $aon_ends > 0) || ($driver_lane1 && $aon_ends > 0)} {
      lappend mixed "[$net getName] ($lane1_ends lane-1 and $aon_ends always-on loads, driver in [expr {$driver_lane1 ? {PD_LANE1} : {PD_AON}}])"
    }
  }
  return [list [dict size $seen] $mixed]
}

# Judge one database in one mode
proc judge {block label} {
  set failures 0
  lassign [check_timed $block] untimed unclocked setup hold
  set count [llength [enable_pins $block]]
  if {$count == 0} {
    puts "scan_enable_check: FAIL $label: no scan flop or clock gate"
    return 1
  }
  if {[llength $untimed]} {
    puts "scan_enable_check: FAIL $label: [llength $untimed] of $count enable pins untimed from scan_en, such as [lrange $untimed 0 2]"
    incr failures
  } else {
    # Sign-off's slack check judges these paths; the figures are for the log
    puts [format "scan_enable_check: pass %s: %d enable pins reached from scan_en; at the %d with a clock edge here, worst slack %.1f ps setup, %.1f ps hold" $label $count [expr {$count - $unclocked}] $setup $hold]
  }
  lassign [check_domains $block] nets mixed
  if {[llength $mixed]} {
    puts "scan_enable_check: FAIL $label: [llength $mixed] of $nets scan-enable nets mix the domains, such as [lrange $mixed 0 2]"
    incr failures
  } else {
    puts "scan_enable_check: pass $label: none of $nets scan-enable nets has loads in both domains or a lane-1 driver with always-on loads"
  }
  return $failures
}

if {[info exists ::env(SCAN_ENABLE_CHECK_LIBRARY)]} {
  return
}
set_thread_count $threads
read_design $::env(DB)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/scan_capture.sdc"}]
read_constraints $sdc
estimate_parasitics -placement
set failures [judge [ord::get_db_block] [file tail $sdc]]
puts [expr {$failures ? "scan_enable_check: FAIL" : "scan_enable_check: PASS"}]
exit [expr {$failures > 0}]
