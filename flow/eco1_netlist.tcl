# ----------------------------------------------------------------
# eco1_netlist.tcl
# Warm-up tail added to the released window netlist
# ----------------------------------------------------------------

source flow/stage.tcl
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_sdc $sdc_file

set block [ord::get_db_block]

# The one instance whose name matches, or an error. The database
# keeps a backslash before each bracket of a name, which the match
# leaves out.
proc find_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco1: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

# ================================================================
# Released objects
# ================================================================

# The count's top bit is set from the edge after the 2,048th valid
# group. Registers hold their true value and drive QN, so the nets
# found here are the complements of warm_count[11] and of
# rst_sampled, the latter being in_reset itself.
set count_top    [find_instance {u_lms.warm_count\[11\]*}]
set reset_flop   [find_instance {rst_sampled*}]
set operand_gate [find_instance {u_lms.u_operand_gate.*}]

set count_open   [[$count_top findITerm QN] getNet]
set in_reset     [[$reset_flop findITerm QN] getNet]
set clock        [[$count_top findITerm CLK] getNet]
set scan_enable  [[$count_top findITerm SE] getNet]
set accept       [[$operand_gate findITerm ENA] getNet]

# The flop after the count's top bit in its scan chain
set successor ""
foreach iterm [$count_open getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set successor $iterm
  }
}
if {$successor eq ""} {
  error "eco1: warm_count\[11\] ends no scan link"
}

puts "eco1: count [$count_top getName], reset [$reset_flop getName]"
puts "eco1: accept net [$accept getName], clock net [$clock getName], scan enable net [$scan_enable getName]"
puts "eco1: chain link [[$successor getInst] getName]/SI"

# ================================================================
# New cells
# ================================================================

set new_cells {}

# Adds an instance with its pins on the given nets
proc add_cell {master name connections} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco1: cannot create $name"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::new_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco1: cannot create net $name"
  }
  return $net
}

# Each gate is named after the net that it drives, with its function
# appended, since a netlist may not give a cell and a net one name.

# Tail register, five scan flops beside the count
for {set bit 0} {$bit < 5} {incr bit} {
  set tail_open($bit) [add_net eco1_tail_open_$bit]
  set tail_next($bit) [add_net eco1_tail_next_$bit]
}
for {set bit 0} {$bit < 5} {incr bit} {
  add_cell SDFHx1_ASAP7_75t_L "u_lms.warm_tail\\\[$bit\\\]\$_SDFFE_PP0P_" \
    [list CLK $clock D $tail_next($bit) QN $tail_open($bit) SE $scan_enable]
}

# Full tail
set tail_partial [add_net eco1_tail_partial]
set tail_full    [add_net eco1_tail_full]
add_cell OR5x1_ASAP7_75t_L eco1_tail_partial_or \
  [list A $tail_open(0) B $tail_open(1) C $tail_open(2) D $tail_open(3) E $tail_open(4) Y $tail_partial]
add_cell INVx1_ASAP7_75t_L eco1_tail_full_inv [list A $tail_partial Y $tail_full]

# Count enable, low while the tail runs
set count_full [add_net eco1_count_full]
set tail_hold  [add_net eco1_tail_hold]
add_cell INVx1_ASAP7_75t_L eco1_count_full_inv [list A $count_open Y $count_full]
add_cell NAND2x1_ASAP7_75t_L eco1_tail_hold_nand [list A $count_full B $tail_partial Y $tail_hold]

# Carries, low where every lower bit is set and the tail runs
set carry_open(0) $tail_hold
for {set bit 1} {$bit < 5} {incr bit} {
  set carry_open($bit) [add_net eco1_carry_open_$bit]
  set below [expr {$bit - 1}]
  add_cell OR2x2_ASAP7_75t_L eco1_carry_open_${bit}_or \
    [list A $carry_open($below) B $tail_open($below) Y $carry_open($bit)]
}

# Next state, cleared in reset
for {set bit 0} {$bit < 5} {incr bit} {
  set keep($bit) [add_net eco1_tail_keep_$bit]
  add_cell XNOR2x1_ASAP7_75t_L eco1_tail_keep_${bit}_xnor \
    [list A $tail_open($bit) B $carry_open($bit) Y $keep($bit)]
  add_cell NOR2x1_ASAP7_75t_L eco1_tail_next_${bit}_nor \
    [list A $in_reset B $keep($bit) Y $tail_next($bit)]
}

# ================================================================
# Acceptance
# ================================================================

# Every load of the released accept net moves to the gated one.
set accept_gated [add_net eco1_accept]
set loads {}
foreach iterm [$accept getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $accept_gated
}
add_cell AND2x2_ASAP7_75t_L eco1_accept_and [list A $accept B $tail_full Y $accept_gated]
puts "eco1: [llength $loads] loads of [$accept getName] moved behind eco1_accept_and"

# ================================================================
# Scan
# ================================================================

# The tail joins the chain right after the count's top bit.
set link [$successor getInst]
$successor disconnect
[[lindex $new_cells 0] findITerm SI] connect $count_open
for {set bit 1} {$bit < 5} {incr bit} {
  [[lindex $new_cells $bit] findITerm SI] connect $tail_open([expr {$bit - 1}])
}
$successor connect $tail_open(4)

# ================================================================
# Hold on the tail's clock leaf
# ================================================================

# The tail flops load the count's clock leaf, which then reaches its
# registers about 2 ps later. Three scan inputs on that leaf are
# launched from elsewhere, two of them from scan_in ports whose budget
# stands at the mean clock arrival, and the timing stage found them
# below the 10 ps hold margin at FF. Each gets one buffer.
set delayed_pins {
  {u_sampler.history\[5\]*}   SI
  {u_lms.warm_count\[4\]*}    SI
  {u_lms.warm_count\[11\]*}   SI
}
set index 0
foreach {pattern pin} $delayed_pins {
  set iterm [[find_instance $pattern] findITerm $pin]
  set released_net [$iterm getNet]
  set delayed [add_net eco1_hold_$index]
  $iterm disconnect
  $iterm connect $delayed
  add_cell BUFx2_ASAP7_75t_L eco1_hold_${index}_buf [list A $released_net Y $delayed]
  puts "eco1: [[$iterm getInst] getName]/$pin behind eco1_hold_${index}_buf"
  incr index
}

puts "eco1: [llength $new_cells] cells added"
save_stage 5_4_eco1_netlist
