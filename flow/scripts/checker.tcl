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

# A marker whose sources are one net and nothing else: a rule of that net
# against its own shapes (end of line, spacing between its own segments and
# via enclosures). A marker between two nets, or a net and a block or
# instance, names both.
proc checker_same_net {marker} {
  if {![regexp {\n\s*srcs:([^\n]*)} $marker -> sources]} {
    error "checker: a marker has no sources: [string range $marker 0 200]"
  }
  set words [regexp -all -inline {\S+} $sources]
  return [expr {[llength $words] == 1 && [string match net:* [lindex $words 0]]}]
}

# B0 START: A MARKER THAT THE BASE REPORT DOES NOT HAVE
# fails, unless it names one net alone (checker_same_net). The checker flags
# such same-net geometry at stacked vias and short segments that the router's
# own last pass leaves as clean: A0's top in run G5 carried 89 such markers
# (70 on M3) beside 24 between two nets, and its GDS passed the sign-off DRC
# deck, which judges the merged shapes. New same-net markers are written to
# same_net_file and left to the B0 level's sign-off DRC; a new marker between
# two nets, or a net and a block or instance, stops the start. Returns the
# count of new same-net markers.
proc checker_judge_new {base file same_net_file} {
  set same_net {}
  set others {}
  foreach marker [checker_new_markers $base $file] {
    if {[checker_same_net $marker]} {
      lappend same_net $marker
    } else {
      lappend others $marker
    }
  }
  set channel [open $same_net_file w]
  puts -nonewline $channel [join $same_net \n]
  close $channel
  if {[llength $others] > 0} {
    error "b0 start: the checker finds [llength $others] markers between nets or blocks that A0 did not have\
      ($file):\n[join [lrange $others 0 4] \n]"
  }
  return [llength $same_net]
}
