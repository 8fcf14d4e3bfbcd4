# ECO ON A ROUTED DATABASE
# Shared by the repair stage after routing and by the B0 ECO. A change is
# made between eco_begin and eco_route: eco_begin records every instance's
# place and master and every net's pins and opens an incremental global
# route; eco_place legalizes only the new and resized cells; eco_route
# destroys the wires of the nets whose pins changed or moved, routes them
# globally and in detail, and keeps every other net's wires.
#
# The detailed router keeps the wires of a net that it is not given to
# route, but it still works through every tile of the die and runs its
# pin access again for every pin (run F4's repair round: 49 minutes for the
# first iteration on twelve threads). Most of that time went into the
# partitions' obstruction shapes, which the coarse abstracts take out (see
# coarsen.tcl).

proc eco_instance_state {inst} {
  return [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_begin {} {
  set ::eco_before_insts [dict create]
  foreach inst [[block] getInsts] {
    dict set ::eco_before_insts [$inst getName] [eco_instance_state $inst]
  }
  set ::eco_before_nets [dict create]
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set ::eco_before_nets [$net getName] [eco_net_pins $net]
    }
  }
  global_route -start_incremental
}

# Instances added, resized and removed since eco_begin
proc eco_changes {} {
  set added {}
  set resized {}
  set moved {}
  set present [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $::eco_before_insts $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $::eco_before_insts $name] location master orient
    lassign [eco_instance_state $inst] now_location now_master now_orient
    if {$master ne $now_master} {
      lappend resized $name
    } elseif {$location ne $now_location || $orient ne $now_orient} {
      lappend moved $name
    }
  }
  set removed {}
  dict for {name state} $::eco_before_insts {
    if {![dict exists $present $name]} {
      lappend removed $name
    }
  }
  return [dict create added $added resized $resized moved $moved removed $removed]
}

# Every cell that the change did not add or resize stays LOCKED while the
# new and resized ones are legalized, so that only they move.
proc eco_place {} {
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_before_insts $name] &&
        [lindex [dict get $::eco_before_insts $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed, or sit on an instance that was added, resized or moved
proc eco_touched_nets {} {
  set touched [dict create]
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::eco_before_nets $name] || [dict get $::eco_before_nets $name] ne [eco_net_pins $net]} {
      dict set touched $name $net
    }
  }
  set changes [eco_changes]
  foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
    foreach iterm [[[block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

# Routes the touched nets again, in one of two modes: the level's
# level_eco_route, or ECO_ROUTE in the environment.
#
# touched: only the touched nets lose their wires; the detailed router is
# given guides for them alone and keeps every other net's wires. Where it
# ends with violations, the nets that its markers name are taken up as well
# (wires destroyed, routed globally and in detail again together with the
# touched nets), up to level_eco_neighbour_rounds times (two unless the
# level says otherwise); where violations still stand, every net is routed
# again as below, and the result says so. A level whose kept guides do not
# route (the B0 store: run G3) defines level_eco_fallback, which drops every
# signal wire and guide and routes every net globally again first. In the
# store's SRAM pin channels the router could not move the untouched
# neighbours of new hold buffers (run G1: 6, then 498, 2,534 and 3,281
# violations in four steps).
#
# all: every signal net loses its wires and keeps its guides, and the
# detailed router routes the whole level again from the guides. On the
# store this takes about as long as one incremental step (run G1: the route
# stage's detailed routing 1,225 s on four threads, its ECO steps 1,115 to
# 3,503 s).
#
# The detailed router can stop on a pin that it finds no access to
# (DRT-1231) on a net that the change did not touch. A router that stops so
# has already taken the wires of every other net out of the database (run
# G1: the store kept 34 of 20,556), so the step stops too: the blocked nets
# go to ECO_BLOCKED_FILE, and the step is run again from its input with them
# in ECO_EXTRA_NETS (repair.sh), their wires destroyed from the start.
# Returns {nets routed, router violations, nets added for DRT-1231, how}.
proc eco_route {touched drc_file iterations} {
  set mode touched
  if {[info exists ::level_eco_route]} {
    set mode $::level_eco_route
  }
  if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) ne ""} {
    set mode $::env(ECO_ROUTE)
  }
  if {$mode ni {touched all}} {
    error "eco_route: mode must be touched or all, not $mode"
  }
  set extra {}
  if {[info exists ::env(ECO_EXTRA_NETS)] && [file exists $::env(ECO_EXTRA_NETS)]} {
    foreach name [split [string trim [read_text $::env(ECO_EXTRA_NETS)]] "\n"] {
      set net [[block] findNet $name]
      if {$net ne "NULL" && ![dict exists $touched $name]} {
        dict set touched $name $net
        lappend extra $name
      }
    }
  }
  set pending $touched
  set routed_set $touched
  set neighbour_rounds 0
  set neighbour_limit [expr {[info exists ::level_eco_neighbour_rounds] ? $::level_eco_neighbour_rounds : 2}]
  set how {}
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    if {$attempt > 1} {
      global_route -start_incremental
    }
    # The incremental global route routes only the nets that it saw change.
    # A net whose pins moved with a resized cell is not among them (run E1b:
    # three such nets were left with neither guides nor wires), so each
    # touched net has one of its pins taken off and put back, which marks it.
    # A later attempt marks every pin of the nets that it routes again.
    # In the mode all, a net of two or more pins without guides is marked too.
    if {$mode eq "all"} {
      foreach net [[block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [llength [$net getGuides]] == 0 &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![dict exists $pending [$net getName]]} {
          dict set pending [$net getName] $net
          dict set routed_set [$net getName] $net
        }
      }
    }
    dict for {name net} $pending {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set iterms [$net getITerms]
      if {$attempt == 1} {
        set iterms [lrange $iterms 0 0]
      }
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set options [expr {[info exists ::level_congestion_iterations] ? [list -allow_congestion -congestion_iterations $::level_congestion_iterations] : {}}]
    global_route -end_incremental {*}$options
    set unguided {}
    set kept_guides {}
    if {$mode eq "all"} {
      # Every net keeps its guides and loses its wires.
      foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend unguided [$net getName]
        }
      }
    } else {
      # The router is given no guide for a net that keeps its wires. The
      # guides go back after it: the incremental global route of a later ECO
      # passes over a net that has none, even when its pins change (run M1: a
      # port buffer swapped for a larger one in a database whose untouched
      # nets had lost their guides was left with neither guides nor wires).
      foreach net [[block] getNets] {
        if {![dict exists $pending [$net getName]]} {
          foreach guide [$net getGuides] {
            lappend kept_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
              [$guide isJumper] [$guide isConnectedToTerm]]
            odb::dbGuide_destroy $guide
          }
        } elseif {[llength [$net getGuides]] == 0} {
          lappend unguided [$net getName]
        }
      }
    }
    if {[llength $unguided] > 0} {
      puts "eco: attempt $attempt ($mode): [llength $unguided] nets without global route guides: [lrange $unguided 0 9]"
    }
    puts "eco: attempt $attempt: detailed routing, mode $mode, [dict size $pending] nets given"
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_file -droute_end_iter $iterations -verbose 1} message]
    set text [utl::teeStringEnd]
    foreach kept $kept_guides {
      lassign $kept net layer via_layer box congested jumper connected
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $connected
    }
    set blocked {}
    # [ERROR DRT-1231] Pin _22197_/B does not have access point
    foreach {line pin} [regexp -all -inline -line -nocase {DRT-1231\]\s+Pin\s+(\S+)} "$text\n$message"] {
      lappend blocked $pin
    }
    if {$failed && [llength $blocked] == 0} {
      error "detailed routing of the ECO failed: $message"
    }
    if {$failed} {
      set names {}
      foreach pin $blocked {
        set net [eco_net_of_pin $pin]
        if {$net ne "NULL"} {
          lappend names [$net getName]
        }
      }
      if {[info exists ::env(ECO_BLOCKED_FILE)]} {
        set channel [open $::env(ECO_BLOCKED_FILE) a]
        puts $channel [join [lsort -unique $names] "\n"]
        close $channel
      }
      error "ECO-BLOCKED: the detailed router found no access to [llength $blocked] pins: [lrange $blocked 0 9]"
    }
    # A touched net can come out of the detailed router with no wire and no
    # message (run M1: the two nets of a buffer that was swapped for a larger
    # one at the top); it is routed again in the next attempt.
    set unrouted [eco_unrouted $routed_set]
    set violations [regexp -all {violation type} [read_text $drc_file]]
    if {[llength $unrouted] == 0 && $violations == 0} {
      break
    }
    if {$attempt == 5 || ($mode eq "all" && [llength $unrouted] == 0)} {
      break
    }
    if {[llength $unrouted] > 0} {
      puts "eco: attempt $attempt left [llength $unrouted] nets without wire: [lrange $unrouted 0 9]"
      set pending [dict create]
      foreach name $unrouted {
        dict set pending $name [dict get $routed_set $name]
      }
      continue
    }
    if {$neighbour_rounds < $neighbour_limit} {
      # The nets that the markers name are taken up with the nets routed so far.
      incr neighbour_rounds
      set neighbours [eco_marker_nets $drc_file]
      set added 0
      foreach name $neighbours {
        if {![dict exists $routed_set $name]} {
          dict set routed_set $name [[block] findNet $name]
          incr added
        }
      }
      set pending $routed_set
      lappend how "$violations violations after attempt $attempt: $added neighbour nets taken up"
      puts "eco: attempt $attempt ended with $violations violations; $added nets named by the markers are routed again with the [expr {[dict size $routed_set] - $added}] routed so far"
      continue
    }
    if {[llength [info procs ::level_eco_fallback]] > 0} {
      lappend how "$violations violations after attempt $attempt: every net routed again from a new global route"
      puts "eco: attempt $attempt ended with $violations violations; every net is routed again from a new global route"
      ::level_eco_fallback
    } else {
      lappend how "$violations violations after attempt $attempt: every net routed again"
      puts "eco: attempt $attempt ended with $violations violations; every net is routed again from its guides"
    }
    set mode all
    set pending [dict create]
  }
  set unwired [eco_unrouted [eco_all_signal_nets]]
  if {[llength $unwired] > 0} {
    error "[llength $unwired] nets have no wire after the ECO's routing: [lrange $unwired 0 9]"
  }
  set violations [regexp -all {violation type} [read_text $drc_file]]
  set routed [expr {$mode eq "all" ? [dict size [eco_all_signal_nets]] : [dict size $routed_set]}]
  lappend how "mode $mode"
  return [list $routed $violations $extra [join $how "; "]]
}

# Signal nets named in a detailed-route marker report ("srcs: net:NAME ...")
proc eco_marker_nets {drc_file} {
  set names {}
  foreach {all name} [regexp -all -inline {net:(\S+)} [read_text $drc_file]] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

proc eco_all_signal_nets {} {
  set nets [dict create]
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

proc eco_unrouted {touched} {
  set unrouted {}
  dict for {name net} $touched {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
  }
  return $unrouted
}

proc eco_net_of_pin {pin} {
  set parts [split $pin /]
  if {[llength $parts] >= 2} {
    set inst [[block] findInst [join [lrange $parts 0 end-1] /]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [lindex $parts end]]
      if {$iterm ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  set bterm [[block] findBTerm $pin]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  return NULL
}

proc read_text {file} {
  if {![file exists $file]} {
    return ""
  }
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return $text
}
