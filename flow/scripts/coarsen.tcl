# COARSE OBSTRUCTIONS IN A PARTITION'S ABSTRACT
# The abstract keeps each of the partition's own shapes, which the top's
# global router needs to see the free tracks over the partition's upper
# layers. On the layers that the partition fills (M1 to M4 here) the shapes
# serve nothing: the top does not route there, yet every shape is loaded
# into the top's detailed router, whose workers over the partitions then
# spend most of the route (run F5: a lane's abstract held 482k M1, 95k M2,
# 61k M3 and 22k M4 shapes; the top's first two detailed-routing iterations
# took 49 and 55 minutes on twelve threads, and an ECO on 95 nets went at
# the same pace). On each such layer the shapes are replaced by one
# rectangle over the whole partition but a band along its pin edge, where
# the shapes that reach into the band stay, so that the top's router finds
# the same access to the pins. The cover is stricter than the shapes it
# replaces: no top wire may cross the partition on those layers.
#
# in, out: LEF files; layers: the layers to cover; band: depth in microns
# of the strip along the pin edge that keeps its shapes. Returns a summary
# line. Stops where the signal pins do not lie along one edge.
proc coarsen_obstructions {in out layers band} {
  set lines [split [string trimright [read_text_file $in] "\n"] "\n"]
  set width {}
  set height {}
  set pin_box {}
  set section none
  set use SIGNAL
  set pin_rects {}
  foreach line $lines {
    set words [regexp -all -inline {[^\s;]+} $line]
    set key [lindex $words 0]
    if {$key eq "SIZE" && $section eq "none"} {
      set width [lindex $words 1]
      set height [lindex $words 3]
    } elseif {$key eq "PIN" && $section eq "none"} {
      set section pin
      set use SIGNAL
      set pin_rects {}
    } elseif {$section eq "pin" && $key eq "USE"} {
      set use [lindex $words 1]
    } elseif {$section eq "pin" && $key eq "RECT"} {
      lappend pin_rects [lrange $words 1 4]
    } elseif {$section eq "pin" && $key eq "END" && [llength $words] == 2} {
      # A pin's port also holds the partition's own wire that goes on from
      # its stub (see merge_pin_obstructions); only the shapes on the edge
      # count here.
      if {$use ni {POWER GROUND}} {
        foreach rect $pin_rects {
          lassign $rect x0 y0 x1 y1
          if {$x0 <= 0.001 || $y0 <= 0.001 || $x1 >= $width - 0.001 || $y1 >= $height - 0.001} {
            set pin_box [box_union $pin_box $rect]
          }
        }
      }
      set section none
    }
  }
  if {$width eq {} || $pin_box eq {}} {
    error "coarsen_obstructions: $in has no SIZE or no signal pin"
  }
  lassign $pin_box px0 py0 px1 py1
  # The strip along the edge that every signal pin touches
  set tolerance 0.001
  if {$py0 <= $tolerance} {
    set strip [list 0 0 $width [expr {min($height, $py1 + $band)}]]
    set cover [list 0 [lindex $strip 3] $width $height]
  } elseif {$py1 >= $height - $tolerance} {
    set strip [list 0 [expr {max(0.0, $py0 - $band)}] $width $height]
    set cover [list 0 0 $width [lindex $strip 1]]
  } elseif {$px0 <= $tolerance} {
    set strip [list 0 0 [expr {min($width, $px1 + $band)}] $height]
    set cover [list [lindex $strip 2] 0 $width $height]
  } elseif {$px1 >= $width - $tolerance} {
    set strip [list [expr {max(0.0, $px0 - $band)}] 0 $width $height]
    set cover [list 0 0 [lindex $strip 0] $height]
  } else {
    error "coarsen_obstructions: the signal pins of $in do not lie along one edge ($pin_box)"
  }
  lassign $strip sx0 sy0 sx1 sy1

  set result {}
  set section none
  set layer {}
  set kept 0
  set dropped 0
  foreach line $lines {
    set words [regexp -all -inline {[^\s;]+} $line]
    set key [lindex $words 0]
    if {$section eq "none" && $key eq "OBS"} {
      set section obs
    } elseif {$section eq "obs" && $key eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$section eq "obs" && $key eq "RECT" && $layer in $layers} {
      lassign [lrange $words 1 4] x0 y0 x1 y1
      if {$x0 > $sx1 || $x1 < $sx0 || $y0 > $sy1 || $y1 < $sy0} {
        incr dropped
        continue
      }
      incr kept
    } elseif {$section eq "obs" && $key eq "END"} {
      foreach cover_layer $layers {
        lappend result "    LAYER $cover_layer ;"
        lappend result [format "     RECT  %s %s %s %s ;" {*}$cover]
      }
      set section done
    }
    lappend result $line
  }
  if {$section ne "done"} {
    error "coarsen_obstructions: $in has no OBS section"
  }
  set file [open $out w]
  puts $file [join $result "\n"]
  close $file
  return "[join $layers {, }] covered but a [format %.3f [expr {$sx1 - $sx0 < $width ? $sx1 - $sx0 : $sy1 - $sy0}]] um strip along the pins: $dropped shapes replaced, $kept kept in the strip"
}

proc read_text_file {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return $text
}

proc box_union {box rect} {
  if {$box eq {}} {
    return $rect
  }
  lassign $box a0 b0 a1 b1
  lassign $rect x0 y0 x1 y1
  return [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
}
