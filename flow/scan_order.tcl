# ----------------------------------------------------------------
# scan_order.tcl
# Scan chains re-stitched by clock leaf
# ----------------------------------------------------------------

# A chain keeps its flops, its ports and so its shift length. Only the
# order inside it changes.

set block [ord::get_db_block]

# ================================================================
# Chain trace
# ================================================================

# Output pin on a net, or "" where a port or nothing drives it
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_inverting {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

# Walks a shift net back through buffers and inverters. Returns the
# kind of source (flop, port or the master that stops the walk), the
# source, and the cells passed, nearest first.
proc scan_source {net} {
  set cells {}
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port $bterm $cells]
        }
      }
      return [list "no driver" [$net getName] $cells]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SI] ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst $cells]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return [list $master $inst $cells]
    }
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list "unconnected [$inst getName]/A" $inst $cells]
    }
  }
}

# Every chain of the level by its index: its flops from scan_in to
# scan_out, the cells on each flop's SI link, and the cells between
# the last flop and scan_out. A scan flop outside every chain, a fork,
# a loop or a chain that ends at another port is an error.
proc scan_trace {block} {
  set next  {}
  set heads {}
  set count 0
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} continue
    incr count
    set net [$si getNet]
    if {$net eq "NULL"} {
      error "scan order: [$inst getName]/SI is not connected"
    }
    lassign [scan_source $net] kind source cells
    switch $kind {
      flop {
        if {[dict exists $next $source]} {
          error "scan order: [$source getName] feeds [[lindex [dict get $next $source] 0] getName]/SI and [$inst getName]/SI"
        }
        dict set next $source [list $inst $cells]
      }
      port {
        if {![regexp {^scan_in\[(\d+)\]$} [$source getName] -> index]} {
          error "scan order: [$inst getName]/SI comes from port [$source getName]"
        }
        if {[dict exists $heads $index]} {
          error "scan order: [$source getName] feeds more than one scan flop"
        }
        dict set heads $index [list $inst $cells]
      }
      default {
        error "scan order: [$inst getName]/SI comes from $kind"
      }
    }
  }

  set chains {}
  set seen   {}
  foreach index [lsort -integer [dict keys $heads]] {
    lassign [dict get $heads $index] flop cells
    set flops {}
    set links {}
    while {1} {
      if {[dict exists $seen $flop]} {
        error "scan order: chain $index returns to [$flop getName]"
      }
      dict set seen $flop 1
      lappend flops $flop
      lappend links $cells
      if {![dict exists $next $flop]} break
      lassign [dict get $next $flop] flop cells
    }

    set scan_out [$block findBTerm scan_out\[$index\]]
    if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} {
      error "scan order: chain $index has no connected scan_out\[$index\]"
    }
    lassign [scan_source [$scan_out getNet]] kind source cells
    if {$kind ne "flop" || $source ne [lindex $flops end]} {
      error "scan order: chain $index ends at [[lindex $flops end] getName], which does not reach scan_out\[$index\]"
    }
    dict set chains $index [dict create flops $flops links $links tail $cells]
  }

  if {[dict size $seen] != $count} {
    error "scan order: [expr {$count - [dict size $seen]}] of $count scan flops are in no chain from a scan_in port"
  }
  return $chains
}

# Leaf of a flop: the instance, or the port, that drives its CLK net
proc scan_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan order: [$flop getName]/CLK is not connected"
  }
  set driver [scan_driver $net]
  if {$driver ne ""} {
    return [[$driver getInst] getName]
  }
  if {[llength [$net getBTerms]]} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  error "scan order: nothing drives the clock of [$flop getName]"
}

proc scan_crossings {flops leaf_of} {
  set crossings 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[dict get $leaf_of [lindex $flops $index]] ne [dict get $leaf_of [lindex $flops $index-1]]} {
      incr crossings
    }
  }
  return $crossings
}

proc scan_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc scan_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set chains [scan_trace $block]
if {[dict size $chains] == 0} {
  error "scan order: no chain starts at a scan_in port"
}

set leaf_of {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set leaf_of $inst [scan_leaf $inst]
  }
}

# ================================================================
# Order and stitching
# ================================================================

set loose_cells {}
set summary     {}

dict for {index chain} $chains {
  set flops [dict get $chain flops]
  set links [dict get $chain links]
  set tail  [dict get $chain tail]

  # Links that are bypassed below must not invert, so that the chain
  # keeps its polarity. Each port keeps its own buffer.
  foreach flop $flops cells $links {
    set inversions 0
    foreach cell $cells {
      incr inversions [scan_inverting $cell]
    }
    if {$inversions % 2} {
      error "scan order: the link into [$flop getName]/SI inverts $inversions times"
    }
  }
  set head_cells [lindex $links 0]
  if {[llength $head_cells] && [scan_inverting [lindex $head_cells end]]} {
    error "scan order: scan_in\[$index\] enters through the inverter [[lindex $head_cells end] getName]"
  }
  if {[llength $tail] && [scan_inverting [lindex $tail 0]]} {
    error "scan order: scan_out\[$index\] leaves through the inverter [[lindex $tail 0] getName]"
  }

  # Synchronizer stages
  set second ""
  set third  ""
  foreach flop $flops {
    set name [$flop getName]
    if {[string match *u_reset_sync.first_stage* $name]} {
      error "scan order: chain $index holds the reset synchronizer's first stage $name"
    }
    if {[string match *u_reset_sync.second_stage* $name]} {
      set second $flop
    }
    if {[string match *u_reset_sync.third_stage* $name]} {
      set third $flop
    }
  }
  if {$second ne "" && $third eq ""} {
    error "scan order: chain $index holds the reset synchronizer's second stage but not its third"
  }

  # Entry and exit points
  if {[llength $head_cells]} {
    set entry [[lindex $head_cells end] getLocation]
    set head_net [scan_output_net [lindex $head_cells end]]
  } else {
    set port [$block findBTerm scan_in\[$index\]]
    set box  [$port getBBox]
    set entry [list [$box xMin] [$box yMin]]
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
  }
  if {[llength $tail]} {
    set exit_point [[lindex $tail 0] getLocation]
  } else {
    set box [[$block findBTerm scan_out\[$index\]] getBBox]
    set exit_point [list [$box xMin] [$box yMin]]
  }

  # Nodes of the order: a flop, or the synchronizer's second and
  # third stage as one, entered at the second and left at the third.
  # A third stage whose second stage is elsewhere leads the chain, as
  # at stitching.
  set lead   {}
  set groups {}
  foreach flop $flops {
    if {$flop eq $third} continue
    if {$flop eq $second} {
      set node [list $second $third]
    } else {
      set node [list $flop]
    }
    dict lappend groups [dict get $leaf_of $flop] $node
  }
  if {$third ne "" && $second eq ""} {
    set lead [list $third]
    set entry [$third getLocation]
  }

  # Leaves visited by nearest neighbour from the entry, then improved
  # by reversals of stretches, with the exit held last
  set centres {}
  dict for {leaf nodes} $groups {
    set x 0.0
    set y 0.0
    foreach node $nodes {
      lassign [[lindex $node 0] getLocation] node_x node_y
      set x [expr {$x + $node_x}]
      set y [expr {$y + $node_y}]
    }
    dict set centres $leaf [list [expr {$x / [llength $nodes]}] [expr {$y / [llength $nodes]}]]
  }
  set tour  {}
  set left  [dict keys $groups]
  set point $entry
  while {[llength $left]} {
    set best ""
    foreach leaf $left {
      set distance [scan_distance $point [dict get $centres $leaf]]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    lappend tour $best
    set left  [lsearch -all -inline -exact -not $left $best]
    set point [dict get $centres $best]
  }

  set points [list $entry]
  foreach leaf $tour {
    lappend points [dict get $centres $leaf]
  }
  lappend points $exit_point
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < [llength $points] - 2} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $points] - 1} {incr j} {
        set before [expr {[scan_distance [lindex $points $i-1] [lindex $points $i]] + [scan_distance [lindex $points $j] [lindex $points $j+1]]}]
        set after  [expr {[scan_distance [lindex $points $i-1] [lindex $points $j]] + [scan_distance [lindex $points $i] [lindex $points $j+1]]}]
        if {$after < $before - 1} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set tour   [lreplace $tour [expr {$i - 1}] [expr {$j - 1}] {*}[lreverse [lrange $tour [expr {$i - 1}] [expr {$j - 1}]]]]
          set improved 1
        }
      }
    }
  }

  # Flops of each leaf by nearest neighbour
  set order $lead
  set point $entry
  foreach leaf $tour {
    set left [dict get $groups $leaf]
    while {[llength $left]} {
      set best ""
      foreach node $left {
        set distance [scan_distance $point [[lindex $node 0] getLocation]]
        if {$best eq "" || $distance < $best_distance} {
          set best $node
          set best_distance $distance
        }
      }
      lappend order {*}$best
      set left  [lsearch -all -inline -exact -not $left $best]
      set point [[lindex $best end] getLocation]
    }
  }
  if {[lsort $order] ne [lsort $flops]} {
    error "scan order: chain $index lost or gained flops in its new order"
  }

  # Crossings that a grouped order cannot avoid
  set allowed [expr {[dict size $groups] - 1}]
  if {$second ne "" && [dict get $leaf_of $second] ne [dict get $leaf_of $third]} {
    incr allowed
  }
  if {[llength $lead]} {
    incr allowed
  }
  set crossings_before [scan_crossings $flops $leaf_of]
  set crossings_after  [scan_crossings $order $leaf_of]
  if {$crossings_after > $allowed} {
    error "scan order: chain $index crosses leaves $crossings_after times, over $allowed"
  }

  # Stitching. A link whose source stays keeps its cells; any other SI
  # goes straight onto the QN net before it, as at stitching.
  set source_of {}
  set link_of   {}
  for {set i 0} {$i < [llength $flops]} {incr i} {
    dict set source_of [lindex $flops $i] [expr {$i ? [lindex $flops $i-1] : ""}]
    dict set link_of   [lindex $flops $i] [lindex $links $i]
  }
  for {set i 0} {$i < [llength $order]} {incr i} {
    set flop   [lindex $order $i]
    set source [expr {$i ? [lindex $order $i-1] : ""}]
    if {[dict get $source_of $flop] eq $source} continue
    set cells [dict get $link_of $flop]
    if {$flop eq [lindex $flops 0]} {
      set cells [lrange $cells 0 end-1]
    }
    lappend loose_cells {*}$cells
    if {$source eq ""} {
      set net $head_net
    } else {
      set net [[$source findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "scan order: [$source getName]/QN is not connected"
      }
    }
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
  }

  # The pin that scan_out hangs on moves to the new last flop.
  if {[lindex $order end] ne [lindex $flops end]} {
    set net [[[lindex $order end] findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan order: [[lindex $order end] getName]/QN is not connected"
    }
    if {[llength $tail]} {
      set pin [[lindex $tail 0] findITerm A]
      $pin disconnect
      $pin connect $net
      lappend loose_cells {*}[lrange $tail 1 end]
    } else {
      set scan_out [$block findBTerm scan_out\[$index\]]
      $scan_out disconnect
      $scan_out connect $net
    }
  }

  dict set summary $index [list [llength $flops] [dict size $groups] $crossings_before $crossings_after $order]
}

# ================================================================
# Bypassed buffers
# ================================================================

# Buffers and inverters of the old links that now drive nothing
set removed 0
set loose_cells [lsort -unique $loose_cells]
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst $loose_cells {
    set net [scan_output_net $inst]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      lappend kept $inst
      continue
    }
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
    set changed 1
  }
  set loose_cells $kept
}

# ================================================================
# Check
# ================================================================

# The chains traced again: the same ports, flops and order as
# stitched above
set stitched [scan_trace $block]
if {[lsort -integer [dict keys $stitched]] ne [lsort -integer [dict keys $chains]]} {
  error "scan order: chains [dict keys $stitched] after stitching, [dict keys $chains] before"
}
dict for {index line} $summary {
  lassign $line flops leaves before after order
  if {[dict get $stitched $index flops] ne $order} {
    error "scan order: chain $index does not trace in the order stitched"
  }
  puts "scan chain $index: $flops flops, $leaves leaves, leaf crossings $before before, $after after"
}
puts "scan order: $removed bypassed buffers removed"
