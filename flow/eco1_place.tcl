# ----------------------------------------------------------------
# eco1_place.tcl
# Legal placement of the warm-up tail cells
# ----------------------------------------------------------------

source flow/stage.tcl
set ::clock_tree_built 1
open_stage 5_4_eco1_netlist

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ================================================================
# Cells to place
# ================================================================

set new_cells {}
set released  {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    lappend new_cells $inst
  } else {
    lappend released $inst
  }
}
if {[llength $new_cells] == 0} {
  error "eco1: no unplaced cell"
}

# Each new cell starts at the mean of the placed cells that share a
# net with it. Three passes let a cell follow new neighbours too.
set placed {}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[lsearch -exact $new_cells $neighbour] >= 0 && [lsearch -exact $placed $neighbour] < 0} continue
        set box [$neighbour getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} continue
    set target($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    if {[lsearch -exact $placed $inst] < 0} {
      lappend placed $inst
    }
  }
}
foreach inst $new_cells {
  if {![info exists target($inst)]} {
    error "eco1: [$inst getName] shares no net with a placed cell"
  }
}

# ================================================================
# Free sites
# ================================================================

# Fillers within a few microns of each target give way; the rest of
# the fill stays where it is.
set reach [expr {int(1.5 * $dbu)}]
set cleared 0
foreach inst $released {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  foreach new $new_cells {
    lassign $target($new) x y
    if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach &&
        [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
      odb::dbInst_destroy $inst
      incr cleared
      break
    }
  }
}
puts "eco1: $cleared fillers removed around the targets"

# ================================================================
# Legalization
# ================================================================

# Released cells are held firm, so the placer moves new cells only.
set kept {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} continue
  lappend kept [list $inst [$inst getPlacementStatus] [$inst getOrigin]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
foreach inst $new_cells {
  lassign $target($inst) x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

detailed_placement

set moved 0
foreach entry $kept {
  lassign $entry inst status origin
  $inst setPlacementStatus $status
  if {[$inst getOrigin] ne $origin} {
    incr moved
    puts "eco1: released cell [$inst getName] moved"
  }
}
if {$moved} {
  error "eco1: $moved released cells moved"
}

set distance 0.0
foreach inst $new_cells {
  lassign $target($inst) x y
  lassign [$inst getOrigin] placed_x placed_y
  set step [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
  set distance [expr {max($distance, $step)}]
}
puts [format "eco1: %d cells placed, at most %.2f um from their targets" [llength $new_cells] $distance]

# ================================================================
# Fill
# ================================================================

filler_placement $filler_cells
global_connect
check_placement

save_stage 5_5_eco1_place
