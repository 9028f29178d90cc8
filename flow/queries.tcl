# ------------------------------------------------------------------------------
# queries.tcl
# Lookups of macros, ports and flip-flops by query
# ------------------------------------------------------------------------------

# The one macro whose master and instance name match the patterns
proc find_macro {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]
        && [string match $master_pattern [$master getName]]
        && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "find_macro: [llength $found] macros of $master_pattern match $name_pattern"
  }
  return [lindex $found 0]
}

# Block terminals of the ports that match the patterns, buses in index order
proc find_ports {patterns} {
  set block [ord::get_db_block]
  set terms {}
  foreach pattern $patterns {
    set glob  [string map {[ \\[ ] \\]} $pattern]
    set names {}
    foreach bterm [$block getBTerms] {
      if {[string match $glob [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    if {![llength $names]} {
      error "find_ports: no port matches $pattern"
    }
    foreach name [lsort -dictionary $names] {
      lappend terms [$block findBTerm $name]
    }
  }
  return $terms
}

# Flip-flops of the standard cells, by their clock pin
proc find_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} continue
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Clock pins of the SRAMs, as timing pin names
proc find_macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}

# A port's net and, behind a lone input buffer, that buffer's output net
proc port_trunk {port} {
  set net   [[[ord::get_db_block] findBTerm $port] getNet]
  set trunk [list [$net getName]]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match *buf* [[$inst getMaster] getName]]} {
      lappend trunk [[[$inst getFirstOutput] getNet] getName]
    }
  }
  get_nets $trunk
}
