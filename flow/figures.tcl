# Reading of the ECO passes' figure files, for flow/eco.tcl and flow/final.tcl. The sourcing script
# defines fail.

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
