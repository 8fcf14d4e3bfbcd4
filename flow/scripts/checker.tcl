# MARKERS OF THE DETAILED ROUTER'S CHECKER
# A marker is its whole entry of the report: type, sources, box and layer.
# Returns a dict of marker -> count.
proc checker_markers {file} {
  if {![file exists $file]} {
    error "checker: no report $file"
  }
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set markers [dict create]
  set total 0
  foreach entry [lrange [split [string map [list "violation type:" "\x01"] $text] "\x01"] 1 end] {
    if {![regexp {bbox = \([^)]*\) - \([^)]*\) on Layer \S+} $entry]} {
      error "checker: a marker of $file has no box: [string range $entry 0 200]"
    }
    dict incr markers "violation type: [string trim $entry]"
    incr total
  }
  if {$total != [regexp -all {violation type:} $text]} {
    error "checker: $file was not read whole"
  }
  return $markers
}

# Markers in file beyond those that base has
proc checker_new_markers {base file} {
  set old [checker_markers $base]
  set new {}
  dict for {marker count} [checker_markers $file] {
    set before [expr {[dict exists $old $marker] ? [dict get $old $marker] : 0}]
    for {set i $before} {$i < $count} {incr i} {
      lappend new $marker
    }
  }
  return $new
}
