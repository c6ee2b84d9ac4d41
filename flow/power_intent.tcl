# Power intent of the flat netlist

set clamp_pattern {^u_lane1_clamp_[a-z0-9_]+\.g_bit\[[0-9]+\]\.u_cell$}
set clamp_master_pattern {^AND2x[0-9]+_ASAP7_75t_(R|L|SL)$}
set enable_buffer_pattern {^(BUFx|HB[0-9]x)}
set physical_pattern {^(TAPCELL|FILLER|DECAP)}

# Name without its escapes
proc plain_name {name} {
  if {[string index $name 0] eq "\\"} {
    return [string trimright [string range $name 1 end]]
  }
  return [string map {\\ {}} $name]
}

# Read the instances of a netlist that write_verilog wrote: for each, its master and the text
# of its pin connections, keyed by the name exactly as the netlist spells it. An escaped name
# keeps its backslash and one closing space.
proc read_netlist {file_name} {
  set masters [dict create]
  set pins [dict create]
  set plain [dict create]
  set keywords {module endmodule input output inout wire assign supply0 supply1}
  set handle [open $file_name]
  set name ""
  while {[gets $handle line] >= 0} {
    if {$name eq ""} {
      if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$} $line -> master name text]
          || $master in $keywords} {
        set name ""
        continue
      }
      if {[string index $name 0] eq "\\"} {
        append name " "
      }
      if {[dict exists $plain [plain_name $name]]} {
        close $handle
        error "$file_name names the instance [plain_name $name] twice"
      }
      dict set masters $name $master
      dict set plain [plain_name $name] $name
    } else {
      set text $line
    }
    dict append pins $name $text
    if {[string match "*);" [string trimright $text]]} {
      set name ""
    }
  }
  close $handle
  if {[dict size $masters] == 0} {
    error "$file_name has no instance"
  }
  return [dict create masters $masters pins $pins plain $plain]
}

# Net on a netlist pin, as spelt there
proc netlist_pin_net {netlist name pin} {
  foreach {-> found net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(((?:\\\S+ )?[^()]*)\)} [dict get $netlist pins $name]] {
    if {$found eq $pin} {
      if {[regexp {^(\\\S+ )\s*(.*)$} $net -> escaped rest]} {
        return $escaped[string trim $rest]
      }
      return [string trim $net]
    }
  }
  return ""
}

proc physical_master {master} {
  return [regexp $::physical_pattern [$master getName]]
}

# Spell every database instance of the netlist as the netlist does. Taps, fill and decap are
# not written to the netlist, so they are left out.
proc netlist_spellings {block netlist} {
  set spellings [dict create]
  set missing {}
  foreach inst [$block getInsts] {
    if {[physical_master [$inst getMaster]]} {
      continue
    }
    set plain [plain_name [$inst getName]]
    if {![dict exists $netlist plain $plain]} {
      lappend missing [$inst getName]
      continue
    }
    dict set spellings $inst [dict get $netlist plain $plain]
  }
  return [list $spellings $missing]
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the clamps, the lane-1 output pin that each isolates and the enable net that they share,
# the root of the buffer tree at their B pins. Gives the clamps by spelling with their port,
# the enable net, the clamps' masters and the faults found.
proc isolation_structure {block netlist spellings} {
  set clamps [dict create]
  set masters {}
  set roots [dict create]
  set faults {}
  foreach inst [$block getInsts] {
    if {![regexp $::clamp_pattern [plain_name [$inst getName]]]} {
      continue
    }
    if {![dict exists $spellings $inst]} {
      lappend faults "clamp [$inst getName] is not in the netlist"
      continue
    }
    set name [dict get $spellings $inst]
    set master [[$inst getMaster] getName]
    if {![regexp $::clamp_master_pattern $master]} {
      lappend faults "clamp {$name} is a $master, not an AND2"
      continue
    }
    if {[lane1_member $inst]} {
      lappend faults "clamp {$name} is in $::lane1_region"
    }
    lappend masters $master

    # Name the lane-1 cell pin that drives the data input
    set driver [net_driver [[$inst findITerm A] getNet]]
    set port ""
    if {$driver eq ""} {
      lappend faults "clamp {$name} has no cell driving its input A"
    } elseif {![lane1_member [$driver getInst]]} {
      lappend faults "clamp {$name} takes its input from [[$driver getInst] getName], which is not in $::lane1_region"
    } else {
      set port "[dict get $spellings [$driver getInst]]/[[$driver getMTerm] getName]"
    }
    dict set clamps $name $port

    # Walk back from B through the buffers
    set net [[$inst findITerm B] getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set cell [$driver getInst]
      if {[lane1_member $cell]} {
        lappend faults "clamp {$name} takes its enable through [$cell getName], which is in $::lane1_region"
        break
      }
      if {![regexp $::enable_buffer_pattern [[$cell getMaster] getName]]} {
        break
      }
      set net [[$cell findITerm A] getNet]
    }
    if {$net eq "NULL" || $driver eq ""} {
      lappend faults "clamp {$name} has no driven enable"
      continue
    }
    dict lappend roots $net $name
  }
  if {[dict size $clamps] == 0} {
    lappend faults "the database has no clamp"
  }

  # Spell the enable net as the netlist does, from a pin on it
  set enable ""
  if {[dict size $roots] > 1} {
    foreach net [dict keys $roots] {
      lappend faults "[llength [dict get $roots $net]] clamps take their enable from [$net getName]"
    }
  } elseif {[dict size $roots] == 1} {
    set net [lindex [dict keys $roots] 0]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $spellings $inst]} {
        set enable [netlist_pin_net $netlist [dict get $spellings $inst] [[$iterm getMTerm] getName]]
        break
      }
    }
    if {$enable eq ""} {
      lappend faults "the enable net [$net getName] is on no pin of the netlist"
    }
  }
  return [dict create clamps $clamps enable $enable masters [lsort -unique $masters] faults $faults]
}

# Read the commands of a UPF file, each as a list of its words. A command is tested for its
# end only where its braces balance, because a long element list would make the test quadratic.
proc upf_commands {file_name} {
  set handle [open $file_name]
  set buffer ""
  set depth 0
  set commands {}
  while {[gets $handle line] >= 0} {
    append buffer $line "\n"
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0 || ![info complete $buffer]} {
      continue
    }
    set text [string trim $buffer]
    set buffer ""
    if {$text ne "" && [string index $text 0] ne "#"} {
      lappend commands [string map {"\\\n" " "} $text]
    }
  }
  close $handle
  if {[string trim $buffer] ne ""} {
    error "$file_name ends inside a command"
  }
  return $commands
}

# Options of a UPF command
proc upf_options {command} {
  set options [dict create]
  set words [lrange $command 1 end]
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {[string index $word 0] ne "-"} {
      dict set options "" $word
      continue
    }
    set next [lindex $words [expr {$i + 1}]]
    if {$i + 1 < [llength $words] && [string index $next 0] ne "-"} {
      dict set options $word $next
      incr i
    } else {
      dict set options $word 1
    }
  }
  return $options
}

# Quote a netlist name for UPF
proc upf_word {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*(/[A-Za-z0-9_]+)?$} $name]} {
    return $name
  }
  return "{$name}"
}

# Write the power intent of the netlist from the database and the RTL-level intent. The
# supplies, states and level-shifter rule are copied as they are. PD_LANE1 lists every
# instance of the layout's PD_LANE1 group, and the isolation strategy names the clamps.
proc write_power_intent {block netlist_file template_file upf_file odb_file} {
  set netlist [read_netlist $netlist_file]
  lassign [netlist_spellings $block $netlist] spellings missing
  if {[llength $missing] > 0} {
    error "[llength $missing] database instances are not in $netlist_file, [lindex $missing 0] first"
  }
  set structure [isolation_structure $block $netlist $spellings]
  if {[llength [dict get $structure faults]] > 0} {
    error "the isolation does not fit the netlist: [join [lrange [dict get $structure faults] 0 4] {; }]"
  }
  set elements {}
  dict for {inst spelling} $spellings {
    if {[lane1_member $inst]} {
      lappend elements $spelling
    }
  }
  set elements [lsort $elements]
  if {[llength $elements] == 0} {
    error "the group $::lane1_region has no instance in $netlist_file"
  }

  # Copy the RTL-level intent, replacing the lane-1 domain, the isolation strategy and its cells
  set handle [open $template_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set output [list "# Book engine power intent for the netlist" \
    "# Generated by flow/power_intent.tcl, from flow/views.tcl, out of $odb_file, its netlist" \
    "# [file tail $netlist_file] and $template_file. Do not edit: change the RTL-level intent or the flow instead." ""]
  set pending {}
  set buffer ""
  set replaced {}
  set title 1
  foreach line $lines {
    if {$buffer eq ""} {
      if {$title && [string index $line 0] eq "#"} {
        continue
      }
      set title 0
      if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
        lappend pending $line
        continue
      }
    }
    append buffer $line "\n"
    if {![info complete $buffer]} {
      continue
    }
    set command [string map {"\\\n" " "} [string trim $buffer]]
    set name [lindex $command 0]
    set options [upf_options $command]
    set target [expr {[dict exists $options ""] ? [dict get $options ""] : ""}]
    set text ""
    if {$name eq "create_power_domain" && $target eq $::lane1_region} {
      set text "# Every instance of the layout's $::lane1_region group, as the netlist names it\n"
      append text "create_power_domain $::lane1_region -elements \{\n"
      foreach element $elements {
        append text "    [upf_word $element]\n"
      }
      append text "\}"
    } elseif {$name eq "set_isolation" && [dict exists $options -domain] && [dict get $options -domain] eq $::lane1_region} {
      set text "# Isolate every lane-1 output to 0 with the AND clamps of the RTL, which sit in PD_AON. The clamps\n"
      append text "# already exist in the netlist, so -instance names each one with the lane-1 output pin that it\n"
      append text "# isolates, and no tool inserts another. The isolation signal is the root net of the clamps'\n"
      append text "# enable tree, low while lane 1 is isolated.\n"
      append text "set_isolation $target"
      foreach option {-domain -applies_to -clamp_value} {
        if {[dict exists $options $option]} {
          append text " $option [list [dict get $options $option]]"
        }
      }
      append text " \\\n    -isolation_signal [upf_word [dict get $structure enable]] -isolation_sense low"
      foreach {option value} $options {
        if {$option ni {"" -domain -applies_to -clamp_value -isolation_signal -isolation_sense -instance}} {
          append text " $option [list $value]"
        }
      }
      append text " \\\n    -instance \{\n"
      foreach clamp [lsort [dict keys [dict get $structure clamps]]] {
        append text "        \{[upf_word $clamp] [upf_word [dict get $structure clamps $clamp]]\}\n"
      }
      append text "    \}"
    } elseif {$name eq "use_interface_cell"} {
      set text "$name $target"
      foreach {option value} $options {
        if {$option eq "-lib_cells"} {
          append text " -lib_cells \{[dict get $structure masters]\}"
        } elseif {$option ne ""} {
          append text " $option [list $value]"
        }
      }
    }
    if {$text ne ""} {
      # Drop the template's comment on a replaced command
      while {[llength $pending] > 0 && [string index [string trim [lindex $pending end]] 0] eq "#"} {
        set pending [lrange $pending 0 end-1]
      }
      lappend replaced $name
    }
    lappend output {*}$pending
    set pending {}
    lappend output [expr {$text ne "" ? $text : [string trimright $buffer "\n"]}]
    set buffer ""
  }
  lappend output {*}$pending
  foreach name {create_power_domain set_isolation use_interface_cell} {
    if {$name ni $replaced} {
      error "$template_file has no $name to replace"
    }
  }
  set handle [open $upf_file w]
  puts -nonewline $handle [string trimright [join $output "\n"] "\n"]\n
  close $handle
  return [list [llength $elements] [dict size [dict get $structure clamps]] [dict get $structure enable]]
}

# Compare a UPF with the database and its netlist. Gives the differences found, none where
# the UPF binds to the netlist as the layout has it, and the counts compared.
proc check_power_intent {block netlist_file upf_file} {
  set differences {}
  set netlist [read_netlist $netlist_file]
  lassign [netlist_spellings $block $netlist] spellings missing
  foreach name $missing {
    lappend differences "database instance $name is not in the netlist"
  }
  set instances [dict create]
  dict for {inst spelling} $spellings {
    dict set instances $spelling $inst
  }
  set commands [upf_commands $upf_file]

  # Compare PD_LANE1's elements with the group, both ways
  set lane1_elements ""
  set aon_elements ""
  foreach command $commands {
    if {[lindex $command 0] eq "create_power_domain"} {
      set options [upf_options $command]
      set elements [expr {[dict exists $options -elements] ? [dict get $options -elements] : ""}]
      switch -- [expr {[dict exists $options ""] ? [dict get $options ""] : ""}] {
        PD_LANE1 {set lane1_elements $elements}
        PD_AON {set aon_elements $elements}
      }
    }
  }
  if {$aon_elements ne "."} {
    lappend differences "PD_AON has the elements {$aon_elements}, not {.}"
  }
  set listed [dict create]
  foreach element $lane1_elements {
    if {[dict exists $listed $element]} {
      lappend differences "element {$element} is listed twice"
      continue
    }
    dict set listed $element 1
    if {![dict exists $netlist masters $element]} {
      lappend differences "element {$element} is not an instance of the netlist"
    } elseif {![dict exists $instances $element]} {
      lappend differences "element {$element} is not an instance of the database"
    } elseif {![lane1_member [dict get $instances $element]]} {
      lappend differences "element {$element} is not in the group $::lane1_region"
    }
  }
  set members 0
  dict for {inst spelling} $spellings {
    if {[lane1_member $inst]} {
      incr members
      if {![dict exists $listed $spelling]} {
        lappend differences "group member {$spelling} is not an element of PD_LANE1"
      }
    }
  }

  # Compare the isolation cells and their enable with the clamps of the database
  set structure [isolation_structure $block $netlist $spellings]
  lappend differences {*}[dict get $structure faults]
  set strategy ""
  foreach command $commands {
    if {[lindex $command 0] eq "set_isolation"} {
      set options [upf_options $command]
      if {[dict exists $options -domain] && [dict get $options -domain] eq "PD_LANE1"} {
        set strategy $options
      }
    }
  }
  set named [dict create]
  if {$strategy eq ""} {
    lappend differences "no isolation strategy on PD_LANE1"
  } else {
    foreach {option value} {-applies_to outputs -clamp_value 0 -location parent -isolation_sense low} {
      if {![dict exists $strategy $option] || [dict get $strategy $option] ne $value} {
        lappend differences "the isolation strategy does not have $option $value"
      }
    }
    set signal [expr {[dict exists $strategy -isolation_signal] ? [dict get $strategy -isolation_signal] : ""}]
    if {$signal ne [dict get $structure enable]} {
      lappend differences "the isolation signal is {$signal}, not the clamps' enable net {[dict get $structure enable]}"
    }
    set pairs [expr {[dict exists $strategy -instance] ? [dict get $strategy -instance] : ""}]
    foreach pair $pairs {
      lassign $pair cell port
      dict set named $cell 1
      if {![dict exists $netlist masters $cell]} {
        lappend differences "isolation cell {$cell} is not an instance of the netlist"
      } elseif {![dict exists $instances $cell]} {
        lappend differences "isolation cell {$cell} is not an instance of the database"
      } elseif {![dict exists $structure clamps $cell]} {
        lappend differences "isolation cell {$cell} ([dict get $netlist masters $cell]) is not a clamp"
      } elseif {[lane1_member [dict get $instances $cell]]} {
        lappend differences "isolation cell {$cell} is in $::lane1_region, not PD_AON"
      } elseif {$port ne [dict get $structure clamps $cell]} {
        lappend differences "isolation cell {$cell} names the port {$port}, not the lane-1 pin {[dict get $structure clamps $cell]} at its input"
      }
    }
    foreach cell [dict keys [dict get $structure clamps]] {
      if {![dict exists $named $cell]} {
        lappend differences "clamp {$cell} is not an isolation cell of the strategy"
      }
    }
  }
  foreach command $commands {
    if {[lindex $command 0] eq "use_interface_cell"} {
      set options [upf_options $command]
      foreach master [dict get $structure masters] {
        if {![dict exists $options -lib_cells] || $master ni [dict get $options -lib_cells]} {
          lappend differences "use_interface_cell does not list the clamp cell $master"
        }
      }
    }
  }
  set summary [list [dict size $listed] $members [dict size $named] [dict size [dict get $structure clamps]] [dict get $structure enable]]
  return [list $differences $summary]
}
