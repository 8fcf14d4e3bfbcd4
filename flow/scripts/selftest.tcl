source $::env(FLOW_DIR)/scripts/util.tcl

set scratch $::env(SELFTEST_DIR)
file mkdir $scratch
set failures 0
set passes 0

proc expect_error {name script} {
  global failures passes
  if {[catch {uplevel #0 $script} message]} {
    puts "selftest $name: stopped as expected ([lindex [split $message \n] 0])"
    incr passes
  } else {
    puts "selftest $name: NOT STOPPED"
    incr failures
  }
}

proc expect_pass {name script} {
  global failures passes
  if {[catch {uplevel #0 $script} message]} {
    puts "selftest $name: FAILED on the clean design ($message)"
    incr failures
  } else {
    puts "selftest $name: clean design passes"
    incr passes
  }
}

load_checkpoint $build_dir/4_place.odb

# SDC THAT MATCHES NOTHING
expect_pass "constraints" {read_constraints}
set broken [open $scratch/unmatched.sdc w]
puts $broken [exec cat [sdc_file]]
puts $broken "set_false_path -to \[get_ports no_such_port\]"
close $broken
expect_error "unmatched constraint" {read_constraints $scratch/unmatched.sdc}

# UNCONSTRAINED ENDPOINT
expect_pass "endpoints" {check_unconstrained $scratch/unconstrained_clean.rpt}
# A new output port on a flop's net has no budget in the SDC.
set flop [lindex [insts_of_master SDFH*] 0]
set spare [odb::dbBTerm_create [[$flop findITerm QN] getNet] selftest_spare]
$spare setIoType OUTPUT
expect_error "unconstrained endpoint" {check_unconstrained $scratch/unconstrained.rpt}

# ILLEGAL MACROS
expect_pass "macros" {check_macros}
set macros [macro_insts]
set first [lindex $macros 0]
set second [lindex $macros 1]
set saved [$second getLocation]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
expect_error "overlapping macro" {check_macros}
$second setLocation {*}$saved
$second setPlacementStatus FIRM

# UNCONNECTED SUPPLY PIN
expect_pass "supply pins" {check_supply_pins}
foreach iterm [$first getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
    break
  }
}
expect_error "unconnected supply pin" {check_supply_pins}

# B0 START'S CHECKER JUDGEMENT (synthetic reports in the router's format)
source $::env(FLOW_DIR)/scripts/checker.tcl
proc selftest_report {file entries} {
  set channel [open $file w]
  foreach {type sources box} $entries {
    puts $channel "violation type: $type\n\tsrcs: $sources\n\tbbox = $box on Layer M3"
  }
  close $channel
}
set base_entries {
  "Metal Spacing" "net:a" "(1.0000, 2.0000) - (1.0180, 2.0080)"
  "Metal Spacing" "net:b net:c" "(3.0000, 2.0000) - (3.0180, 2.0080)"
}
selftest_report $scratch/checker_base.rpt $base_entries
selftest_report $scratch/checker_same.rpt [concat $base_entries {
  "Lef58EolKeepOut" "net:d" "(5.0000, 2.0000) - (5.0180, 2.0080)"
}]
selftest_report $scratch/checker_two.rpt [concat $base_entries {
  "Metal Spacing" "net:d net:e" "(5.0000, 2.0000) - (5.0180, 2.0080)"
}]
selftest_report $scratch/checker_block.rpt [concat $base_entries {
  "Metal Spacing" "inst:u_block net:d" "(5.0000, 2.0000) - (5.0180, 2.0080)"
}]
expect_pass "b0 checker markers" {
  if {[checker_judge_new $scratch/checker_base.rpt $scratch/checker_same.rpt $scratch/checker_same.txt] != 1} {
    error "the new same-net marker was not counted"
  }
}
expect_error "new marker between two nets" {
  checker_judge_new $scratch/checker_base.rpt $scratch/checker_two.rpt $scratch/checker_two.txt
}
expect_error "new marker between a net and a block" {
  checker_judge_new $scratch/checker_base.rpt $scratch/checker_block.rpt $scratch/checker_block.txt
}
set broken [open $scratch/checker_unread.rpt w]
puts $broken "violation type: Metal Spacing\n\tsrcs: net:a\n\tbbox = unreadable"
close $broken
expect_error "unreadable checker report" {
  checker_judge_new $scratch/checker_base.rpt $scratch/checker_unread.rpt $scratch/checker_unread.txt
}

puts "selftest: $passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
