# ----------------------------------------------------------------
# tracks.tcl
# Track and port queries for pin placement
# ----------------------------------------------------------------

# Centres of a layer's preferred-direction tracks between low and
# high, less those that a strap pair of the grid list covers, with a
# clearance. The list holds layer, width, spacing, pitch and offset,
# the offset being that of the first strap's centre from the core's
# lower left corner, as the grid builder takes it.
proc free_tracks {layer_name low high {straps {}} {clearance 0.100}} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set dbu   [$block getDbUnitsPerMicron]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set centres [$grid getGridY]
  } else {
    set centres [$grid getGridX]
  }

  set core [$block getCoreArea]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set origin [ord::dbu_to_microns [$core yMin]]
    set edge   [ord::dbu_to_microns [$core yMax]]
  } else {
    set origin [ord::dbu_to_microns [$core xMin]]
    set edge   [ord::dbu_to_microns [$core xMax]]
  }
  set blocked {}
  foreach {strap width spacing pitch offset} $straps {
    if {$strap ne $layer_name} continue
    set span [expr {2 * $width + $spacing + 2 * $clearance}]
    for {set start [expr {$origin + $offset - $width / 2}]} {$start < $edge} {set start [expr {$start + $pitch}]} {
      lappend blocked [expr {$start - $clearance}] [expr {$start - $clearance + $span}]
    }
  }

  set found {}
  foreach centre $centres {
    set position [expr {double($centre) / $dbu}]
    if {$position < $low || $position > $high} continue
    set clear 1
    foreach {from to} $blocked {
      if {$position >= $from && $position <= $to} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend found $position
    }
  }
  return $found
}

# Bits of the block's ports on one field: {name direction index ...}.
# A port matches the field, with or without _in or _out after it.
proc field_bits {field} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${field}(_in|_out)?(\\\[(\\d+)\\\])?\$" $name -> direction - index]} {
      if {$index eq ""} {
        set index 0
      }
      lappend bits $name $direction $index
    }
  }
  return $bits
}
