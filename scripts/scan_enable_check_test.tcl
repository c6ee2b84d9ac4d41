# Test of the scan-enable check

# Usage: DB=scan_stitch.odb openroad -exit scripts/scan_enable_check_test.tcl
# The stitched database passes in scan_capture, and fails once scan_en is held by case analysis
# and once a lane-1 enable pin is moved onto the always-on net.
set ::env(SCAN_ENABLE_CHECK_LIBRARY) 1
source [file join [file dirname [info script]] scan_enable_check.tcl]
set_thread_count $threads
read_design $::env(DB)
read_constraints constraints/scan_capture.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set failures 0

# Check the database as stitched
puts "scan_enable_check_test: database as stitched"
if {[judge $block scan_capture] == 0} {
  puts "PASS  stitched database accepted"
} else {
  puts "FAIL  stitched database refused"
  incr failures
}

# Hold scan_en at 0, as the scan_capture mode did before it was timed
puts "scan_enable_check_test: scan_en held at 0"
set_case_analysis 0 [get_ports scan_en]
if {[judge $block "scan_en held"] > 0} {
  puts "PASS  scan_en under case analysis refused"
} else {
  puts "FAIL  scan_en under case analysis accepted"
  incr failures
}
unset_case_analysis [get_ports scan_en]

# Move one lane-1 enable pin onto the always-on scan_en net
puts "scan_enable_check_test: one lane-1 pin on the always-on net"
set moved ""
foreach iterm [enable_pins $block] {
  set net [$iterm getNet]
  if {[lane1_member [$iterm getInst]] && $net ne "NULL" && [$net getName] ne "scan_en"} {
    $iterm disconnect
    $iterm connect [[$block findBTerm scan_en] getNet]
    set moved [[$iterm getInst] getName]
    break
  }
}
if {$moved eq ""} {
  puts "FAIL  no lane-1 enable pin to move"
  exit 1
}
if {[judge $block "$moved moved"] > 0} {
  puts "PASS  mixed-domain scan-enable net refused"
} else {
  puts "FAIL  mixed-domain scan-enable net accepted"
  incr failures
}
puts [expr {$failures == 0 ? "scan_enable_check_test: PASS" : "scan_enable_check_test: FAIL"}]
exit [expr {$failures > 0}]
