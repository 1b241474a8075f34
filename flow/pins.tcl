# ----------------------------------------------------------------
# pins.tcl
# Edge pins by bus slot, and the south edge
# ----------------------------------------------------------------

source flow/stage.tcl
open_stage 2_2_macros

set block     [ord::get_db_block]
set die       [$block getDieArea]
set die_left  [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set placed    {}

# ================================================================
# East and west edges
# ================================================================

# Each group's fields are laid out as slots, and every port bit on
# the field lands on its slot's track at the edge that its plan names.
foreach {group layer low high fields} $edge_groups {
  set slots {}
  set count 0
  set bits  {}
  foreach field $fields {
    set width 0
    foreach {name direction index} [field_bits $field] {
      set offset 0
      if {[dict exists $field_offsets $field$direction]} {
        set offset [dict get $field_offsets $field$direction]
      }
      set width [expr {max($width, $index + $offset + 1)}]
      lappend bits $name [expr {$count + $index + $offset}]
    }
    incr count $width
  }
  if {$count == 0} continue

  set tracks [free_tracks $layer $low $high $grid_straps]
  if {[llength $tracks] < $count} {
    error "pins: group $group needs $count tracks on $layer, [llength $tracks] are free"
  }

  foreach {name slot} $bits {
    set bterm [$block findBTerm $name]
    set edge  [expr {[$bterm getIoType] eq "INPUT" ? "west" : "east"}]
    if {[string match rb* $name]} {
      # The readback chain runs westward.
      set edge [expr {$edge eq "west" ? "east" : "west"}]
    }
    if {$group ni [dict get $edge_plan $edge]} {
      error "pins: $name belongs to group $group, which the $edge edge does not carry"
    }
    set y [lindex $tracks [expr {int(($slot + 0.5) * [llength $tracks] / $count)}]]
    set x [expr {$edge eq "west" ? $die_left : $die_right}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    lappend placed $name
  }
}

# ================================================================
# South edge
# ================================================================

# Scan chain k serves the k-th of equal strips from the west, and its
# ends sit under the strip: scan_in at a quarter of its width and
# scan_out at three quarters. The clock pin is central, with reset
# and scan enable beside it, and the link word spreads over the
# middle half of the edge.
set south_tracks [free_tracks M5 [expr {$die_left + 0.5}] [expr {$die_right - 0.5}] $grid_straps]
set south_layer  M5
set taken        {}

# Nearest free south track to x
proc south_track {x} {
  set best ""
  foreach track $::south_tracks {
    if {[dict exists $::taken $track]} continue
    if {$best eq "" || abs($track - $x) < abs($best - $x)} {
      set best $track
    }
  }
  dict set ::taken $best 1
  return $best
}

set width  [expr {$die_right - $die_left}]
set centre [expr {$die_left + $width / 2}]

set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set strip  [expr {$width / $chains}]
for {set k 0} {$k < $chains} {incr k} {
  set start [expr {$die_left + $k * $strip}]
  lappend south scan_in\[$k\]  [south_track [expr {$start + 0.25 * $strip}]]
  lappend south scan_out\[$k\] [south_track [expr {$start + 0.75 * $strip}]]
}

foreach name {clk rst_n scan_en} {
  lappend south $name [south_track $centre]
}

set link {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(dl_|lane_id)} $name]} {
    lappend link $name
  }
}
set link [lsort -dictionary $link]
set step [expr {0.5 * $width / [llength $link]}]
foreach name $link {
  lappend south $name [south_track [expr {$die_left + 0.25 * $width + ([lsearch $link $name] + 0.5) * $step}]]
}

foreach {name x} $south {
  place_pin -pin_name $name -layer $south_layer -location [list $x 0.0] -force_to_die_boundary
  lappend placed $name
}

# ================================================================
# Every port placed
# ================================================================

foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed && [$bterm getSigType] ni {POWER GROUND}} {
    error "pins: no place for port [$bterm getName]"
  }
}

save_stage 2_3_pins
