# ----------------------------------------------------------------
# slice_pins.tcl
# Slice pins facing the partition pins that they feed
# ----------------------------------------------------------------

source flow/stage.tcl
open_stage 2_2_macros

set block     [ord::get_db_block]
set die       [$block getDieArea]
set die_left  [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set placed    {}

# Centre y and layer of a partition pin
proc partition_pin {instance pin} {
  set iterm [[[ord::get_db_block] findInst $instance] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "slice_pins: $instance has no pin $pin"
  }
  set box   [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  list [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [$layer getName]
}

# ================================================================
# West edge
# ================================================================

# Each symbol input faces the window pin of the same name.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match sym_* $name]} continue
  lassign [partition_pin u_window $name] y layer
  place_pin -pin_name $name -layer $layer -location [list $die_left $y] -force_to_die_boundary
  lappend placed $name
}

# ================================================================
# East edge
# ================================================================

# llr_data faces lane 3's llr_out, whose bits it registers in the
# east strip.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^llr_data\[(\d+)\]$} $name -> index]} continue
  lassign [partition_pin u_lane3 llr_out\[$index\]] y layer
  place_pin -pin_name $name -layer $layer -location [list $die_right $y] -force_to_die_boundary
  lappend placed $name
}

# The other east pins by band, spread over the band's free tracks
set bands [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $placed || [$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(llr_valid|llr_mark|dec_)} $name]} {
    dict lappend bands link $name
  } elseif {[string match sym_* $name]} {
    continue
  } else {
    dict lappend bands test $name
  }
}

foreach {band layer low high} $east_bands {
  if {![dict exists $bands $band]} continue
  set names  [lsort -dictionary [dict get $bands $band]]
  set tracks [free_tracks $layer $low $high]
  if {[llength $tracks] < [llength $names]} {
    error "slice_pins: band $band has [llength $tracks] tracks for [llength $names] pins"
  }
  # The clock takes the middle track of its band.
  if {"clk" in $names} {
    set names [lsearch -all -inline -not -exact $names clk]
    set middle [expr {[llength $names] / 2}]
    set names [linsert $names $middle clk]
  }
  set count [llength $names]
  foreach name $names {
    set slot [lsearch -exact $names $name]
    set y [lindex $tracks [expr {int(($slot + 0.5) * [llength $tracks] / $count)}]]
    place_pin -pin_name $name -layer $layer -location [list $die_right $y] -force_to_die_boundary
    lappend placed $name
  }
}

# ================================================================
# Every port placed
# ================================================================

foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed && [$bterm getSigType] ni {POWER GROUND}} {
    error "slice_pins: no place for port [$bterm getName]"
  }
}

save_stage 2_3_pins
