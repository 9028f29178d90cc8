# ------------------------------------------------------------------------------
# eco.tcl
# Centroid step change on the routed base database
# ------------------------------------------------------------------------------

# The base's database and views are only read. Everything this stage writes
# goes to ECO_BUILD.

set stage_input finish
set ::clock_tree_built 1
source flow/read_design.tcl

set db        [ord::get_db]
set block     [ord::get_db_block]
set eco_build $::env(ECO_BUILD)
set netlist   $::env(ECO_NETLIST)
set reports   $eco_build/reports
set final     $eco_build/final
file mkdir $reports $final

# Words and liveness follow the logic recursively, as deep as its longest path
interp recursionlimit {} 20000

# ------------------------------------------------------------------------------
# Update path of the base, on its extracted wires
# ------------------------------------------------------------------------------

# Centroid registers, whose next state the change alters
set update_pattern {u_cluster.centroid_*/D}
set scenes         {slow fast slow_shift fast_shift}

proc report_update_path {file} {
  global update_pattern
  set pins  [get_pins $update_pattern]
  set worst [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]]
  report_checks -scenes slow -path_delay max -to $pins -group_path_count 3 \
    -fields {slew capacitance fanout} > $file
  return $worst
}

# Sign-off extracts each corner with its own spread of resistance and
# capacitance. The wires of the new logic are long enough for that spread to
# cost some tenths of a nanosecond, which nominal wires and estimates hide, so
# each scene is timed on the nominal extraction scaled to its corner.
proc scale_spef {source target factor} {
  set input   [open $source]
  set output  [open $target w]
  set section ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\*(D_NET|CONN|CAP|RES|END)\M} $line -> section]} {
      if {$section eq "D_NET"} {
        set words [split $line]
        set line  [join [lreplace $words end end [format %.6g [expr {[lindex $words end] * $factor}]]]]
      }
    } elseif {$section in {CAP RES} && [regexp {^\d} $line]} {
      set words [split $line]
      set line  [join [lreplace $words end end [format %.6g [expr {[lindex $words end] * $factor}]]]]
    }
    puts $output $line
  }
  close $input
  close $output
}

proc read_corner_spefs {nominal prefix} {
  global eco_build rc_factors scenes
  foreach corner {slow fast} {
    scale_spef $nominal $eco_build/${prefix}_$corner.spef [dict get $rc_factors $corner]
  }
  foreach scene $scenes {
    read_spef -corner $scene $eco_build/${prefix}_[lindex [split $scene _] 0].spef
  }
}

read_corner_spefs $build/final/orr.spef base
set base_update [report_update_path $reports/update_path_base.rpt]
foreach scene $scenes {
  set base_slack($scene) [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# ------------------------------------------------------------------------------
# Cell functions from the slow Liberty
# ------------------------------------------------------------------------------

# Function of each output pin: a Tcl expression over the input pins, a source
# kind (register, clock gate, macro, cell) or a constant
proc pin_function {master_name pin} {
  global functions
  set key $master_name/$pin
  if {[info exists functions($key)]} {
    return $functions($key)
  }
  set master [[ord::get_db] findMaster $master_name]
  set result {source cell}
  if {[$master isBlock]} {
    set result {source macro}
  } else {
    set cell [sta::find_liberty_cell $master_name]
    if {$cell ne "NULL" && $cell ne ""} {
      set port [$cell find_liberty_port $pin]
      set text [expr {$port eq "NULL" || $port eq "" ? "" : [$port function]}]
      if {$text eq "IQ"} {
        set result {source register}
      } elseif {$text eq "IQN"} {
        set result {source register_inverse}
      } elseif {[string match *int_* $text]} {
        set result {source clock_gate}
      } elseif {$text in {0 1}} {
        set result [list constant $text]
      } elseif {$text ne ""} {
        set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text]]
        set body [string map {! ~ * & + |} $text]
        regsub -all {[A-Za-z_][A-Za-z0-9_]*} $body {$v(&)} body
        set result [list logic $inputs "(($body) & \$mask)" $text]
      }
    }
  }
  set functions($key) $result
  return $result
}

# Masters of one function share a class, so that a freed cell of either size
# can take a cell of the other
proc function_class {master_name} {
  set master  [[ord::get_db] findMaster $master_name]
  set outputs {}
  set inputs  {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName] [pin_function $master_name [$mterm getName]]
    } else {
      lappend inputs [$mterm getName]
    }
  }
  list [lsort $inputs] $outputs
}

proc evaluate {function values} {
  global word_mask
  if {[lindex $function 0] eq "constant"} {
    return [expr {[lindex $function 1] ? $word_mask : 0}]
  }
  set mask $word_mask
  array set v $values
  expr [lindex $function 2]
}

# ------------------------------------------------------------------------------
# Words of the source signals
# ------------------------------------------------------------------------------

# Random values alone seldom make two words of the design equal or set a
# counter to a small value, so signals that differ only in such states would
# seem equal. The words therefore hold three blocks of patterns.
# The first is random. In the second each word of registers or ports takes
# one of four values that all words share in that pattern. The third holds
# small values and their complements.
set block_bits 2048
set word_bits  [expr {3 * $block_bits}]
set word_mask  [expr {(1 << $word_bits) - 1}]
set block_mask [expr {(1 << $block_bits) - 1}]

expr {srand(20261223)}

proc random_block {} {
  global block_bits
  set word 0
  for {set bit 0} {$bit < $block_bits} {incr bit 32} {
    set word [expr {($word << 32) | int(rand() * 4294967296.0)}]
  }
  return $word
}

# Bit b of the four shared values across the patterns of the second block.
# Two of the values are random, the third small and the fourth the complement
# of a small one.
for {set value 0} {$value < 4} {incr value} {
  set small [random_block]
  for {set bit 0} {$bit < 64} {incr bit} {
    set word [random_block]
    if {$value == 2} {
      set word [expr {$bit < 6 ? $word : 0}]
    } elseif {$value == 3} {
      set word [expr {$bit < 6 ? $word : $block_mask}]
    }
    set shared_bits($value,$bit) $word
  }
}

# A register or port bit belongs to the word named without its last index,
# a macro pin to its instance and pin
proc source_group {key} {
  set name [lindex $key end]
  if {[lindex $key 0] eq "macro"} {
    set name "[lindex $key 1]/[lindex $key 2]"
  }
  regsub {\$.*$} $name {} name
  if {[regexp {^(.*?)\\?\[(\d+)\\?\]$} $name -> group bit]} {
    return [list $group [expr {$bit % 64}]]
  }
  list $name 0
}

proc source_word {key} {
  global source_words group_choice shared_bits block_bits
  if {[info exists source_words($key)]} {
    return $source_words($key)
  }
  lassign [source_group $key] group bit
  if {[lindex $key 0] ni {reg port macro}} {
    set group $key
  }
  if {![info exists group_choice($group)]} {
    set small_bits [lmap index {0 1 2 3 4 5} { random_block }]
    set group_choice($group) [list [random_block] [random_block] [random_block] $small_bits]
  }
  lassign $group_choice($group) first second flip small
  set shared 0
  foreach value {0 1 2 3} {
    set chosen [expr {(($value & 1) ? $first : ~$first) & (($value & 2) ? $second : ~$second)}]
    set shared [expr {$shared | ($chosen & $shared_bits($value,$bit))}]
  }
  set low [expr {$bit < 6 ? [lindex $small $bit] : 0}]
  set low [expr {($low ^ $flip) & ((1 << $block_bits) - 1)}]
  set shared [expr {$shared & ((1 << $block_bits) - 1)}]
  set source_words($key) [expr {([random_block] << (2 * $block_bits)) | ($shared << $block_bits) | $low}]
}

proc ones {word} {
  string length [string map {0 {}} [format %llb $word]]
}

# A word with few ones or few zeros, such as a decode of a counter, can match
# an unrelated signal by chance, so it is only taken with the same structure.
proc rare {word} {
  global word_bits
  set count [ones $word]
  expr {min($count, $word_bits - $count) < $word_bits / 64}
}

# ------------------------------------------------------------------------------
# Words of the base's nets
# ------------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc source_key {kind inst pin} {
  switch $kind {
    register         { return [list reg $inst] }
    register_inverse { return [list reg $inst] }
    default          { return [list $kind $inst $pin] }
  }
}

proc base_word {net} {
  global base_words word_mask
  set name [$net getName]
  if {[info exists base_words($name)]} {
    return $base_words($name)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [set base_words($name) [source_word [list port [$bterm getName]]]]
    }
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return [set base_words($name) [source_word [list open $name]]]
  }
  set inst     [$driver getInst]
  set pin      [[$driver getMTerm] getName]
  set function [pin_function [[$inst getMaster] getName] $pin]
  if {[lindex $function 0] eq "source"} {
    set kind [lindex $function 1]
    set word [source_word [source_key $kind [$inst getName] $pin]]
    if {$kind eq "register_inverse"} {
      set word [expr {~$word & $word_mask}]
    }
    return [set base_words($name) $word]
  }
  set values {}
  if {[lindex $function 0] eq "logic"} {
    foreach input [lindex $function 1] {
      set iterm [$inst findITerm $input]
      set input_net [$iterm getNet]
      if {$input_net eq "NULL"} {
        lappend values $input [source_word [list open [$inst getName] $input]]
      } else {
        lappend values $input [base_word $input_net]
      }
    }
  }
  set base_words($name) [evaluate $function $values]
}

# Signal nets of the base by their word
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} continue
  lappend base_by_word([base_word $net]) $net
}

# ------------------------------------------------------------------------------
# New netlist
# ------------------------------------------------------------------------------

# Netlist names as the database spells them. An escaped name keeps its
# brackets escaped, a bit of a bus does not.
proc database_name {word} {
  if {[string index $word 0] eq "\\"} {
    return [string map {[ \\[ ] \\]} [string range $word 1 end]]
  }
  return $word
}

set handle [open $netlist]
set text   [read $handle]
close $handle
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text

# Cells as name, master and pins. A bus pin becomes its bits, the first one
# written being the highest.
set new_cells   {}
set new_inputs  {}
set new_outputs {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} continue
  if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low port]} {
    set bits [list $port]
    if {$high ne ""} {
      set bits {}
      for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} {
        lappend bits "$port\[$index\]"
      }
    }
    if {$direction eq "input"} {
      lappend new_inputs {*}$bits
    } else {
      lappend new_outputs {*}$bits
    }
    continue
  }
  if {[regexp {^(module|wire|endmodule)\M} $statement]} continue
  if {[regexp {^assign\M} $statement]} {
    error "eco: $netlist holds an assignment, which the reading does not take: $statement"
  }
  if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
    error "eco: statement of $netlist not read: [string range $statement 0 80]"
  }
  set pins {}
  foreach {-> pin value} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
    set value [string trim $value]
    if {$value eq ""} continue
    if {[string index $value 0] eq "\{"} {
      set words [lmap word [split [string range $value 1 end-1] ","] { string trim $word }]
      set index [llength $words]
      foreach word $words {
        incr index -1
        dict set pins "$pin\[$index\]" [database_name $word]
      }
    } else {
      dict set pins $pin [database_name $value]
    }
  }
  lappend new_cells [list [database_name $name] $master $pins]
}
unset text

# Driver of each net of the new netlist
set new_master [dict create]
set new_pins   [dict create]
foreach cell $new_cells {
  lassign $cell name master pins
  dict set new_master $name $master
  dict set new_pins   $name $pins
  set dbmaster [$db findMaster $master]
  if {$dbmaster eq "NULL"} {
    error "eco: $netlist uses $master, which the libraries lack"
  }
  dict for {pin net} $pins {
    set mterm [$dbmaster findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      set new_driver($net) [list $name $pin]
    }
  }
}
foreach port $new_inputs {
  set new_port($port) 1
}

proc is_constant {net} {
  expr {$net in {1'b0 1'b1}}
}

proc new_word {net} {
  global new_words new_driver new_port new_master new_pins word_mask
  if {[info exists new_words($net)]} {
    return $new_words($net)
  }
  if {$net eq "1'b0"} {
    return 0
  }
  if {$net eq "1'b1"} {
    return $word_mask
  }
  if {[info exists new_port($net)]} {
    return [set new_words($net) [source_word [list port $net]]]
  }
  if {![info exists new_driver($net)]} {
    return [set new_words($net) [source_word [list open $net]]]
  }
  lassign $new_driver($net) name pin
  set master   [dict get $new_master $name]
  set function [pin_function $master $pin]
  if {[lindex $function 0] eq "source"} {
    set kind [lindex $function 1]
    set word [source_word [source_key $kind $name $pin]]
    if {$kind eq "register_inverse"} {
      set word [expr {~$word & $word_mask}]
    }
    return [set new_words($net) $word]
  }
  set values {}
  if {[lindex $function 0] eq "logic"} {
    set pins [dict get $new_pins $name]
    foreach input [lindex $function 1] {
      if {[dict exists $pins $input]} {
        lappend values $input [new_word [dict get $pins $input]]
      } else {
        lappend values $input [source_word [list open $name $input]]
      }
    }
  }
  set new_words($net) [evaluate $function $values]
}

# ------------------------------------------------------------------------------
# Registers whose next state changes
# ------------------------------------------------------------------------------

proc is_register {master} {
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"
        && [lindex [pin_function $master [$mterm getName]] 1] in {register register_inverse}} {
      return 1
    }
  }
  return 0
}

proc input_pins {master} {
  set pins {}
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] ne "OUTPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc base_pin_word {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return [source_word [list open [$inst getName] $pin]]
  }
  base_word $net
}

# Every input of a register, macro and clock gate, and every output port but
# the scan outputs, which stitching rewired, is compared between both
# netlists. Only the data inputs of registers may differ.
set changed_registers {}
set added_registers   {}
set other_changes     {}
set new_register_names {}
foreach cell $new_cells {
  lassign $cell name master pins
  set register [is_register $master]
  set endpoint [expr {$register || [$db findMaster $master] ne "NULL" && [[$db findMaster $master] isBlock]}]
  foreach output [dict keys $pins] {
    if {[lindex [pin_function $master $output] 1] eq "clock_gate"} {
      set endpoint 1
    }
  }
  if {!$endpoint} continue
  if {$register} {
    lappend new_register_names $name
  }

  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {!$register} {
      error "eco: $master $name of the new netlist is not in the base"
    }
    lappend added_registers $name
    continue
  }
  foreach pin [input_pins $master] {
    if {$pin eq "CLK" || [string match *_CLK $pin] || ![dict exists $pins $pin]} continue
    if {[new_word [dict get $pins $pin]] == [base_pin_word $inst $pin]} continue
    if {$register && $pin eq "D"} {
      lappend changed_registers $name
    } else {
      lappend other_changes "$name/$pin"
    }
  }
}
foreach port $new_outputs {
  if {[string match scan_out* $port]} continue
  set bterm [$block findBTerm $port]
  if {[new_word $port] != [base_word [$bterm getNet]]} {
    lappend other_changes $port
  }
}
foreach inst [find_flops] {
  if {[$inst getName] ni $new_register_names} {
    lappend other_changes "[$inst getName] (not in the new netlist)"
  }
}
if {[llength $other_changes]} {
  error "eco: the change reaches more than the registers' data inputs: [lrange $other_changes 0 9]"
}
if {![llength $changed_registers] && ![llength $added_registers]} {
  error "eco: no register of the new netlist differs from the base"
}
puts "eco: [llength $changed_registers] registers change their next state, [llength $added_registers] are new"

# Centre of the changed registers, near which the new logic is placed
set centre_x 0
set centre_y 0
foreach name $changed_registers {
  lassign [[$block findInst $name] getLocation] x y
  set centre_x [expr {$centre_x + $x}]
  set centre_y [expr {$centre_y + $y}]
}
set centre_x [expr {$centre_x / max(1, [llength $changed_registers])}]
set centre_y [expr {$centre_y / max(1, [llength $changed_registers])}]

# ------------------------------------------------------------------------------
# Fan-in cones of the changed registers
# ------------------------------------------------------------------------------

proc is_buffer_function {function} {
  expr {[lindex $function 0] eq "logic" && [lindex $function 3] eq "A"}
}

proc base_unbuffered {net} {
  set driver [net_driver $net]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![is_buffer_function [pin_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]]} break
    set net [[$inst findITerm A] getNet]
    set driver [net_driver $net]
  }
  return $net
}

proc new_unbuffered {net} {
  global new_driver new_master new_pins
  while {[info exists new_driver($net)]} {
    lassign $new_driver($net) name pin
    if {![is_buffer_function [pin_function [dict get $new_master $name] $pin]]} break
    set net [dict get $new_pins $name A]
  }
  return $net
}

# Equal words and, where the word is rare, the same gates down to common words
proc same_structure {new_net base_net depth} {
  global new_driver new_master new_pins
  set new_net  [new_unbuffered $new_net]
  set base_net [base_unbuffered $base_net]
  set word [new_word $new_net]
  if {$word != [base_word $base_net]} {
    return 0
  }
  if {![rare $word]} {
    return 1
  }
  set driver [net_driver $base_net]
  if {$depth == 0 || $driver eq "NULL" || ![info exists new_driver($new_net)]} {
    return 0
  }
  lassign $new_driver($new_net) name pin
  set new_function  [pin_function [dict get $new_master $name] $pin]
  set inst          [$driver getInst]
  set base_function [pin_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
  if {[lindex $new_function 0] eq "constant"} {
    return [expr {$new_function eq $base_function}]
  }
  if {[lindex $new_function 0] ne "logic" || [lindex $new_function 3] ne [lindex $base_function 3]} {
    return 0
  }
  foreach input [lindex $new_function 1] {
    set base_input [[$inst findITerm $input] getNet]
    set new_input [dict get $new_pins $name $input]
    if {$base_input eq "NULL" || ![same_structure $new_input $base_input [expr {$depth - 1}]]} {
      return 0
    }
  }
  return 1
}

# Of several base nets with one signal, the one driven by a plain gate with
# room below the fanout limit and nearest to the changed registers
proc net_cost {net} {
  global centre_x centre_y
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return [list 0 0]
  }
  set master [[[$driver getInst] getMaster] getName]
  set tier [expr {[string match sg13g2_dlygate* $master] ? 2 : 0}]
  if {[llength [$net getITerms]] > 8} {
    incr tier
  }
  lassign [[$driver getInst] getLocation] x y
  list $tier [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
}

proc cheapest {nets} {
  set best {}
  foreach net $nets {
    set cost [net_cost $net]
    if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0]
        || ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
      set best      $net
      set best_cost $cost
    }
  }
  return $best
}

proc base_match {new_net} {
  global base_by_word word_mask
  set word [new_word $new_net]
  if {[info exists base_by_word($word)]} {
    set found {}
    foreach net $base_by_word($word) {
      if {![rare $word] || [same_structure $new_net $net 12]} {
        lappend found $net
      }
    }
    if {[llength $found]} {
      return [list base [cheapest $found]]
    }
  }
  set inverse [expr {~$word & $word_mask}]
  if {![rare $word] && [info exists base_by_word($inverse)]} {
    return [list inverse [cheapest $base_by_word($inverse)]]
  }
  return {}
}

# Each net of the cones gets a plan: a base net that already carries it, the
# inverse of one, or the output of a new cell or register. Cells of the new
# netlist that the cones need are listed in build order.
set cone_cells {}
set inverters  0
set work       {}
foreach name [concat $changed_registers $added_registers] {
  set pins [dict get $new_pins $name]
  foreach pin [input_pins [dict get $new_master $name]] {
    if {$pin eq "CLK" || ![dict exists $pins $pin]} continue
    if {$pin eq "D" || $name in $added_registers} {
      lappend work [dict get $pins $pin]
    }
  }
}
while {[llength $work]} {
  set net  [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[info exists plan($net)]} continue
  if {[is_constant $net]} {
    error "eco: a cone of $netlist reads the constant $net, which needs a tie cell"
  }
  set match [base_match $net]
  if {[lindex $match 0] eq "base"} {
    set plan($net) $match
    continue
  }
  if {[lindex $match 0] eq "inverse"} {
    set name    "eco_inverse_$inverters"
    set input   "eco_inverse_input_$inverters"
    incr inverters
    set plan($input) [list base [lindex $match 1]]
    set plan($net)   [list cell $name]
    dict set new_master $name sg13g2_inv_1
    dict set new_pins   $name [dict create A $input Y $net]
    set new_driver($net) [list $name Y]
    lappend cone_cells $name
    continue
  }
  if {![info exists new_driver($net)]} {
    error "eco: net $net of the cones has no driver and no base net"
  }
  set name [lindex $new_driver($net) 0]
  set plan($net) [list cell $name]
  if {$name in $added_registers} continue
  if {[is_register [dict get $new_master $name]]} {
    error "eco: register $name feeds the change but has no base net"
  }
  lappend cone_cells $name
  dict for {pin input} [dict get $new_pins $name] {
    if {$pin in [input_pins [dict get $new_master $name]]} {
      lappend work $input
    }
  }
}
set cone_cells [lsort -unique $cone_cells]
set handle [open $reports/cone_plan.txt w]
foreach net [lsort [array names plan]] {
  set entry $plan($net)
  if {[lindex $entry 0] eq "base"} {
    set entry [list base [[lindex $entry 1] getName]]
  }
  puts $handle [list $net {*}$entry]
}
close $handle
set served [expr {[array size plan] - [llength $cone_cells]}]
puts "eco: the cones need [llength $cone_cells] cells, $served nets of the base serve them"

# ------------------------------------------------------------------------------
# Base cells that the change leaves without a reader
# ------------------------------------------------------------------------------

# Pins and places of the base, to find the nets to route again and the cells
# that moved or changed size
proc pin_set {net} {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  lsort $pins
}

set undriven [dict create]
foreach net [$block getNets] {
  set base_pins([$net getName]) [pin_set $net]
  if {[net_driver $net] eq "NULL"} {
    dict set undriven [$net getName] 1
  }
}
set base_dont_touch [dict create]
foreach inst [$block getInsts] {
  set base_place([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst isDoNotTouch]} {
    dict set base_dont_touch [$inst getName] 1
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set base_dont_touch [$net getName] 1
  }
}

# Kind of a master: logic, physical (no output) or endpoint (the rest)
proc master_kind {master_name} {
  global master_kinds
  if {![info exists master_kinds($master_name)]} {
    set kind physical
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        set function [pin_function $master_name [$mterm getName]]
        set kind [expr {[lindex $function 0] in {logic constant} ? "logic" : "endpoint"}]
      }
    }
    set master_kinds($master_name) $kind
  }
  return $master_kinds($master_name)
}

proc is_logic {inst} {
  expr {[master_kind [[$inst getMaster] getName]] eq "logic"}
}

# Cells whose outputs some register, macro, clock gate or port reads, through
# logic. The cut pins are left out; extra nets count as read.
proc live_cells {cut_pins extra_nets} {
  set block [ord::get_db_block]
  set work  $extra_nets
  foreach inst [$block getInsts] {
    if {[master_kind [[$inst getMaster] getName]] ne "endpoint"} continue
    foreach iterm [$inst getITerms] {
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $pin ni $cut_pins} {
        lappend work [$iterm getNet]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      lappend work [$bterm getNet]
    }
  }
  set live [dict create]
  while {[llength $work]} {
    set net  [lindex $work end]
    set work [lrange $work 0 end-1]
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $live [$inst getName]] || ![is_logic $inst]} continue
    dict set live [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend work [$iterm getNet]
      }
    }
  }
  return $live
}

set cut_pins  [lmap name $changed_registers { string cat $name /D }]
set used_nets {}
foreach {net entry} [array get plan] {
  if {[lindex $entry 0] eq "base"} {
    lappend used_nets [lindex $entry 1]
  }
}
set live_before [live_cells {} {}]
set live_after  [live_cells $cut_pins $used_nets]
set freed {}
dict for {name -} $live_before {
  if {![dict exists $live_after $name]} {
    lappend freed [$block findInst $name]
  }
}
puts "eco: [llength $freed] base cells lose their last reader"

# ------------------------------------------------------------------------------
# Places of the new logic, and freed base cells that take it
# ------------------------------------------------------------------------------

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_point {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    return [inst_centre [$driver getInst]]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each net of a new cell pulls it to the mean of the net's other pins. A base
# net pulls from its driver, a new net from the cells and registers on it.
set movable [concat $cone_cells $added_registers]
foreach name $movable {
  set place($name) [list $centre_x $centre_y]
  foreach {pin net} [dict get $new_pins $name] {
    if {$pin eq "CLK" || ![info exists plan($net)]} continue
    lappend cell_nets($name) $net
    if {[lindex $plan($net) 0] eq "base"} {
      set fixed_points($net) [list [net_point [lindex $plan($net) 1]]]
    } else {
      lappend members($net) $name
    }
  }
}
foreach name $changed_registers {
  set net [dict get $new_pins $name D]
  lappend fixed_points($net) [inst_centre [$block findInst $name]]
}

proc settle_places {names rounds} {
  global place cell_nets fixed_points members
  for {set round 0} {$round < $rounds} {incr round} {
    foreach name $names {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach net $cell_nets($name) {
        set points [expr {[info exists fixed_points($net)] ? $fixed_points($net) : {}}]
        if {[info exists members($net)]} {
          foreach other $members($net) {
            if {$other ne $name} {
              lappend points $place($other)
            }
          }
        }
        if {![llength $points]} continue
        set net_x 0.0
        set net_y 0.0
        foreach point $points {
          set net_x [expr {$net_x + [lindex $point 0]}]
          set net_y [expr {$net_y + [lindex $point 1]}]
        }
        set sum_x [expr {$sum_x + $net_x / [llength $points]}]
        set sum_y [expr {$sum_y + $net_y / [llength $points]}]
        incr count
      }
      if {$count} {
        set place($name) [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      }
    }
  }
}
settle_places $movable 40

# A freed cell of the same function within reach takes a new cell in its
# place, so that it is neither added nor removed. Cells with the nearest
# freed twin go first.
set reuse_reach [ord::microns_to_dbu 80.0]
foreach inst $freed {
  lappend freed_by_class([function_class [[$inst getMaster] getName]]) $inst
}
set offers {}
foreach name $cone_cells {
  set class [function_class [dict get $new_master $name]]
  if {![info exists freed_by_class($class)]} continue
  lassign $place($name) x y
  foreach inst $freed_by_class($class) {
    lassign [inst_centre $inst] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance <= $reuse_reach} {
      lappend offers [list $distance $name $inst]
    }
  }
}
set taken [dict create]
foreach offer [lsort -integer -index 0 $offers] {
  lassign $offer distance name inst
  if {[info exists reused($name)] || [dict exists $taken $inst]} continue
  set reused($name) $inst
  dict set taken $inst $name
  set place($name) [inst_centre $inst]
}
set created [lmap name $movable { expr {[info exists reused($name)] ? [continue] : $name} }]
settle_places $created 20
puts "eco: [array size reused] cells of the cones take freed base cells, [llength $created] cells are new"

# ------------------------------------------------------------------------------
# Netlist edit
# ------------------------------------------------------------------------------

# Routing as the base was routed. The incremental router follows every edit
# from here on.
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $signal_layers
remove_fillers
global_route -start_incremental

# Freed cells let go of their nets, and the changed registers of their data
foreach inst $freed {
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    $iterm disconnect
  }
}
foreach name $changed_registers {
  [[$block findInst $name] findITerm D] disconnect
}

# Nets of the new logic keep the new netlist's names where these are free
proc fresh_net_name {net} {
  set block [ord::get_db_block]
  set name  [expr {[string match _* $net] ? "eco_[string trim $net _]" : $net}]
  set base  $name
  set count 0
  while {[$block findNet $name] ne "NULL"} {
    set name "${base}_[incr count]"
  }
  return $name
}

foreach net [array names plan] {
  switch [lindex $plan($net) 0] {
    base    { set built($net) [lindex $plan($net) 1] }
    cell    { set built($net) [odb::dbNet_create $block [fresh_net_name $net]] }
  }
}

# Registers of the new netlist become their scan twins, as scan.tcl swaps them
set twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set new_insts {}
foreach name $movable {
  set master [dict get $new_master $name]
  if {[info exists reused($name)]} {
    set inst $reused($name)
  } else {
    if {$name in $added_registers} {
      if {![dict exists $twins $master]} {
        error "eco: register $name is a $master, which has no scan twin"
      }
      set master    [dict get $twins $master]
      set inst_name $name
    } else {
      set inst_name [expr {[string match eco_* $name] ? $name : "eco_[string trim $name _]"}]
    }
    if {[$block findInst $inst_name] ne "NULL"} {
      error "eco: a cell named $inst_name is already in the base"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
    lassign $place($name) x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
  }
  set realized($name) $inst
  set realized_name([$inst getName]) $name
  dict for {pin net} [dict get $new_pins $name] {
    if {$pin eq "CLK"} continue
    if {![info exists built($net)]} {
      if {$pin in [input_pins [dict get $new_master $name]]} {
        error "eco: input $name/$pin has no net"
      }
      continue
    }
    [$inst findITerm $pin] connect $built($net)
  }
}
foreach name $changed_registers {
  [[$block findInst $name] findITerm D] connect $built([dict get $new_pins $name D])
}

# Freed cells that took no new cell go, with the antenna cells and nets that
# were left to them
set removed {}
foreach inst $freed {
  if {![dict exists $taken $inst]} {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]]} continue
  if {[net_driver $net] ne "NULL"} continue
  set readers [$net getITerms]
  set diodes  {}
  foreach iterm $readers {
    if {[master_kind [[[$iterm getInst] getMaster] getName]] eq "physical"} {
      lappend diodes [$iterm getInst]
    }
  }
  if {[llength $diodes] < [llength $readers]} {
    if {![dict exists $undriven [$net getName]]} {
      error "eco: net [$net getName] lost its driver"
    }
    continue
  }
  foreach diode $diodes {
    lappend removed [$diode getName]
    odb::dbInst_destroy $diode
  }
  odb::dbNet_destroy $net
}
puts "eco: [llength $new_insts] cells added, [llength $removed] removed"

# ------------------------------------------------------------------------------
# Clock leaves of the clustering engine
# ------------------------------------------------------------------------------

# The new registers join leaves behind the clustering engine's clock gate,
# found by query on its gated clock net as cts.tcl found them, each leaf at or
# below the fanout limit
proc is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}

proc sinks {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }
}

proc clock_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      lappend leaves {*}[clock_leaves [[$inst getFirstOutput] getNet]]
    } else {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match u_cluster.* [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  error "eco: [llength $gates] clock gates in u_cluster, one expected"
}
set cluster_gate [lindex $gates 0]
set gated_net    [[$cluster_gate findITerm GCLK] getNet]

# The new registers' clock in the new netlist is that gate's output too
set gate_name [$cluster_gate getName]
foreach name $added_registers {
  set clock [dict get $new_pins $name CLK]
  if {![info exists new_driver($clock)] || [lindex $new_driver($clock) 0] ne $gate_name} {
    error "eco: register $name is not clocked by $gate_name in the new netlist"
  }
}

set leaves [clock_leaves $gated_net]
set joined [dict create]
foreach name $added_registers {
  lassign $place($name) x y
  set best {}
  foreach leaf $leaves {
    set room [expr {$clock_leaf_fanout - [llength [sinks $leaf]]}]
    if {$room <= 0} continue
    lassign [net_point $leaf] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best          $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no leaf behind $gate_name has a free sink for $name"
  }
  [$realized($name) findITerm CLK] connect $best
  dict lappend joined [$best getName] $name
}
set widest [tcl::mathfunc::max {*}[lmap net $leaves { llength [sinks $net] }]]
if {$widest > $clock_leaf_fanout} {
  error "eco: a leaf behind $gate_name drives $widest sinks"
}

# ------------------------------------------------------------------------------
# Scan chain
# ------------------------------------------------------------------------------

# Chains from the scan inputs, through the buffers, inverters and delay cells
# of repair
proc next_in_chain {net} {
  set work [list $net]
  while {[llength $work]} {
    set net  [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [sinks $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
          || [string match sg13g2_dlygate* $master]} {
        lappend work [[$inst getFirstOutput] getNet]
      }
    }
  }
  return NULL
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  for {set scan_input [next_in_chain $net]} {$scan_input ne "NULL"} {set scan_input [next_in_chain $net]} {
    set flop [$scan_input getInst]
    lappend chain $flop
    set net [[$flop findITerm Q] getNet]
    if {[llength $chain] > 100000} {
      error "eco: scan chain $index does not end"
    }
  }
  return $chain
}

# The new registers go between the two neighbours of a clk chain that lie
# nearest to them, at the scan input of the second
set new_x 0
set new_y 0
foreach name $added_registers {
  lassign $place($name) x y
  set new_x [expr {$new_x + $x / [llength $added_registers]}]
  set new_y [expr {$new_y + $y / [llength $added_registers]}]
}
set best {}
for {set index 0} {$index < $core_chains} {incr index} {
  set chain [trace_chain $index]
  for {set k 1} {$k < [llength $chain]} {incr k} {
    lassign [inst_centre [lindex $chain [expr {$k - 1}]]] ax ay
    lassign [inst_centre [lindex $chain $k]] bx by
    set distance [expr {abs($ax - $new_x) + abs($ay - $new_y) + abs($bx - $new_x) + abs($by - $new_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best          [list $index $k]
      set best_distance $distance
    }
  }
}
lassign $best chain_index position
set chain    [trace_chain $chain_index]
set before   [lindex $chain [expr {$position - 1}]]
set after    [lindex $chain $position]

# Nearest first from the chain's side
set order {}
set left  $added_registers
lassign [inst_centre $before] x y
while {[llength $left]} {
  set nearest [lindex [lsort -real -index 1 [lmap name $left {
    lassign $place($name) px py
    list $name [expr {abs($px - $x) + abs($py - $y)}]
  }]] 0 0]
  lappend order $nearest
  set left [lsearch -all -inline -not -exact $left $nearest]
  lassign $place($nearest) x y
}

set scan_input [$after findITerm SCD]
set chain_net  [$scan_input getNet]
$scan_input disconnect
foreach name $order {
  [$realized($name) findITerm SCD] connect $chain_net
  set chain_net [[$realized($name) findITerm Q] getNet]
}
$scan_input connect $chain_net
puts "eco: chain $chain_index takes [llength $order] registers between [$before getName] and [$after getName]"

# Scan enables from the nets of the scan_en tree that carry the port's own
# polarity and have room below the fanout limit, nearest first
set enable_word [source_word {port scan_en}]
foreach name $added_registers {
  lassign $place($name) x y
  set best {}
  foreach net $base_by_word($enable_word) {
    if {[llength [sinks $net]] >= $clock_leaf_fanout} continue
    lassign [net_point $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best          $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no net of the scan_en tree has room for $name"
  }
  [$realized($name) findITerm SCE] connect $best
}

# Chain table as stitch_scan.tcl writes it
set report [open $eco_build/stitch_scan.rpt w]
puts $report [format "%-6s %-9s %7s  %-40s %s" chain clock length head tail]
for {set index 0} {$index <= $core_chains} {incr index} {
  set chain [trace_chain $index]
  set clock [expr {$index < $core_chains ? "clk" : "ring_clk"}]
  puts $report [format "%-6d %-9s %7d  %-40s %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report

# ------------------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------------------

# Base cells are locked while new ones are placed, sized and legalized, so
# that only new cells move. Freed cells that took new ones keep their places.
proc lock_base {flag} {
  global base_place locked_base
  if {$flag} {
    set locked_base {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [info exists base_place([$inst getName])]} {
        $inst setPlacementStatus LOCKED
        lappend locked_base $inst
      }
    }
  } else {
    foreach inst $locked_base {
      $inst setPlacementStatus PLACED
    }
  }
}

# Base cells that moved or changed size
proc base_changes {} {
  global base_place
  set moved   {}
  set resized {}
  set gone    {}
  foreach name [array names base_place] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      lappend gone $name
      continue
    }
    lassign $base_place($name) master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $name
    }
    if {[list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend moved $name
    }
  }
  list $moved $resized $gone
}
lock_base 1
detailed_placement

# Distance of each new cell from its planned place
set displacements [lmap inst $new_insts {
  lassign [inst_centre $inst] x y
  set name $realized_name([$inst getName])
  lassign $place($name) px py
  ord::dbu_to_microns [expr {abs($x - $px) + abs($y - $py)}]
}]

# ------------------------------------------------------------------------------
# Repair of the touched nets
# ------------------------------------------------------------------------------

# Nets whose pins differ from a record of pins, new nets included. The
# default record is the base.
proc touched_nets {{record base_pins}} {
  upvar #0 $record pins
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![info exists pins($name)] || $pins($name) ne [pin_set $net]} {
      lappend nets $net
    }
  }
  return $nets
}

# Repair may size and buffer only the new cells and the nets that gained
# pins. Base nets that only lost readers keep their buffers and wires.
proc hold_base {flag} {
  global base_place base_pins
  set touched [dict create]
  foreach net [touched_nets] {
    set name [$net getName]
    if {[info exists base_pins($name)]} {
      set gained [lmap pin [pin_set $net] { expr {$pin in $base_pins($name) ? [continue] : $pin} }]
      if {![llength $gained]} continue
    }
    dict set touched $name 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists base_place($name)]} {
      $inst setDoNotTouch [expr {$flag || [dict exists $::base_dont_touch $name]}]
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![$net isSpecial] && ![dict exists $touched $name]} {
      $net setDoNotTouch [expr {$flag || [dict exists $::base_dont_touch $name]}]
    }
  }
}

hold_base 1
estimate_parasitics -placement
set placed_update [report_update_path $reports/update_path_placed.rpt]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
hold_base 0
lock_base 0
check_placement

estimate_parasitics -placement
set repaired_update [report_update_path $reports/update_path_repaired.rpt]
puts [format "eco: update path slack %.3f ns placed, %.3f ns repaired" $placed_update $repaired_update]

# ------------------------------------------------------------------------------
# Routes of the touched nets
# ------------------------------------------------------------------------------

# Only nets whose pins changed lose their wires
proc clear_touched_wires {{record base_pins}} {
  set cleared 0
  foreach net [touched_nets $record] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

clear_touched_wires
tee -variable route_messages {global_route -end_incremental}
set overflow 0
regexp {(\d+) gcell edges exceed the adjusted capacity} $route_messages -> overflow

proc route_detailed {} {
  global bottom_layer top_layer eco_build route_seed
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $eco_build/detailed_route_drc.rpt \
    -or_seed              $route_seed \
    -verbose              1
  check_antennas -report_file $eco_build/detailed_route_antennas.rpt
}

# Antenna cells where the new routes need them, as global_route.tcl places
# them, then the nets that they touch are routed again
set antennas [route_detailed]
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
  global_route -start_incremental
  repair_antennas $antenna_cell -ratio_margin 10
  lock_base 1
  detailed_placement
  lock_base 0
  clear_touched_wires
  global_route -end_incremental
  set antennas [route_detailed]
}

# ------------------------------------------------------------------------------
# Repair on extracted wires at the sign-off RC corners
# ------------------------------------------------------------------------------

proc read_extracted {} {
  global extraction_rules final
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $final/orr.spef
  read_corner_spefs $final/orr.spef eco
}

proc worst_of {side} {
  global scenes
  tcl::mathfunc::min {*}[lmap scene $scenes { worst_slack $side -scene $scene }]
}

read_extracted
set routed_update [report_update_path $reports/update_path_routed.rpt]
set repair_rounds 0
while {([worst_of -max] < 0 || [worst_of -min] < 0) && $repair_rounds < 2} {
  incr repair_rounds
  array unset round_pins
  foreach net [$block getNets] {
    set round_pins([$net getName]) [pin_set $net]
  }
  global_route -start_incremental
  hold_base 1
  lock_base 1
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  hold_base 0
  lock_base 0
  clear_touched_wires round_pins
  global_route -end_incremental
  set antennas [route_detailed]
  read_extracted
}

set handle [open $eco_build/detailed_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set touched [llength [touched_nets]]
puts "eco: $touched nets touched, overflow $overflow, router violations $violations, antenna violations $antennas"

# ------------------------------------------------------------------------------
# Fillers and final views
# ------------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement

write_db      $eco_build/eco.odb
write_def     $final/orr.def
write_verilog -remove_cells $filler_cells $final/orr.v

# ------------------------------------------------------------------------------
# Extracted timing, both modes at both corners
# ------------------------------------------------------------------------------

set eco_update [report_update_path $reports/update_path_eco.rpt]
foreach scene $scenes {
  report_checks -scenes $scene -path_delay max -group_path_count 10 -sort_by_slack \
    -fields {slew capacitance fanout} > $reports/$scene.setup.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 10 -sort_by_slack > $reports/$scene.hold.rpt
}
report_clock_skew > $reports/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_design_area > $reports/area.rpt
report_cell_usage  > $reports/cells.rpt

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

# Cells against the base. Fillers are counted apart: filling the rows again
# gives other fillers where new cells stand.
proc is_filler {name} {
  string match FILLER_* $name
}

lassign [base_changes] moved resized gone
set added_cells    {}
set fillers_added  0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists base_place($name)]} continue
  if {[is_filler $name]} {
    incr fillers_added
  } else {
    lappend added_cells $name
  }
}
set removed_cells  [lmap name $gone { expr {[is_filler $name] ? [continue] : $name} }]
set resized_cells  [lmap name $resized { expr {[is_filler $name] ? [continue] : $name} }]
set fillers_gone   [expr {[llength $gone] - [llength $removed_cells]}]
set fillers_sized  [expr {[llength $resized] - [llength $resized_cells]}]

set handle [open $reports/cells_added.txt w]
puts $handle [join [lsort $added_cells] \n]
close $handle
set handle [open $reports/cells_removed.txt w]
puts $handle [join [lsort $removed_cells] \n]
close $handle
set handle [open $reports/cells_reused.txt w]
puts $handle [join [lsort [lmap name [array names reused] { $reused($name) getName }]] \n]
close $handle

set summary [open $reports/summary.rpt w]
puts $summary "extracted wires scaled to each corner's RC, propagated clocks; times in ns; base in brackets"
foreach scene $scenes {
  lassign $base_slack($scene) base_setup base_hold
  puts $summary [format "%-10s  setup wns %7.3f (%7.3f)  tns %9.3f  hold wns %7.3f (%7.3f)  tns %9.3f" $scene \
    [worst_slack -max -scene $scene] $base_setup [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] $base_hold [total_negative_slack -min -scene $scene]]
}
puts $summary [format "update path slack %.3f (%.3f); placed %.3f, repaired %.3f, routed %.3f, repair rounds after routing %d" \
  $eco_update $base_update $placed_update $repaired_update $routed_update $repair_rounds]
puts $summary "registers changed [llength $changed_registers], added [llength $added_registers]"
puts $summary [format "new cells legalized %.1f um from their planned places on average, %.1f um at most" \
  [expr {[tcl::mathop::+ {*}$displacements] / max(1, [llength $displacements])}] [tcl::mathfunc::max 0 {*}$displacements]]
puts $summary "cells of the new logic [llength $movable]: [array size reused] in freed base cells, [llength $created] new"
puts $summary "cells added [llength $added_cells], removed [llength $removed_cells], moved [llength $moved], resized [llength $resized_cells]"
puts $summary "fillers added $fillers_added, removed $fillers_gone, of another size $fillers_sized"
puts $summary "nets touched $touched, overflow $overflow, router violations $violations, antenna violations $antennas"
foreach {leaf names} $joined {
  puts $summary "clock leaf $leaf takes [join $names {, }]"
}
puts $summary "scan chain $chain_index takes [join $order {, }] between [$before getName] and [$after getName]"
close $summary
