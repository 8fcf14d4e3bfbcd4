read_db $::env(ODB)

# PORT ALIASES
# A net that keeps a port's name after the port has moved to another net is
# written under the port's name, which merges the two in Verilog. With
# RENAME_ALIASES set, such nets are renamed first to show the database's own
# connectivity.
if {[info exists ::env(RENAME_ALIASES)] && $::env(RENAME_ALIASES) ne ""} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set alias [$block findNet [$bterm getName]]
    if {$alias ne "NULL" && $alias ne [$bterm getNet]} {
      puts "renamed [$alias getName], the port is on [[$bterm getNet] getName]"
      $alias rename "[$bterm getName]_unported"
    }
  }
}

write_verilog $::env(NETLIST)
