# ----------------------------------------------------------------
# handoff_lef_check.tcl
# Slice abstract read back against the routed DEF
# ----------------------------------------------------------------

# HANDOFF_LEF names the abstract, HANDOFF_LEFS the views that the
# DEF's cells need, LEVEL_ROOT the folder of the routed levels.
# Prints PASS or FAIL lines and exits 1 on a FAIL.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach file $::env(HANDOFF_LEFS) {
  read_lef $file
}
read_lef $::env(HANDOFF_LEF)
set def_file $::env(LEVEL_ROOT)/nlc_slice/final/nlc_slice.def
read_def $def_file

set failures {}
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster nlc_slice]
if {$master eq "NULL"} {
  puts "FAIL no macro nlc_slice in $::env(HANDOFF_LEF)"
  exit 1
}

# box_text BOX
proc box_text {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Whether box A lies inside box B
proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}

# ================================================================
# Size
# ================================================================

set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend failures "size [$master getWidth] x [$master getHeight], die [$die dx] x [$die dy]"
}

# ================================================================
# Pins
# ================================================================

set def_pins [llength [$block getBTerms]]
set lef_pins [llength [$master getMTerms]]
if {$def_pins != $lef_pins} {
  lappend failures "$lef_pins pins in the abstract, $def_pins in the DEF"
}

set moved 0
set supply_straps 0
foreach bterm [$block getBTerms] {
  set name  [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend failures "pin $name missing from the abstract"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    lappend failures "pin $name: [$mterm getIoType] [$mterm getSigType] in the abstract"
  }

  set def_shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend def_shapes [list [[$box getTechLayer] getName] {*}[box_text $box]]
    }
  }
  set lef_shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend lef_shapes [list [[$box getTechLayer] getName] {*}[box_text $box]]
    }
  }

  if {[$bterm getSigType] in {POWER GROUND}} {
    # The chip connects the M9 straps alone. Every strap is a DEF pin
    # shape, and every M9 shape of the DEF lies on a strap.
    foreach shape $lef_shapes {
      if {[lindex $shape 0] ne "M9" || $shape ni $def_shapes} {
        lappend failures "$name: abstract shape $shape is no M9 pin shape of the DEF"
      }
    }
    foreach shape $def_shapes {
      if {[lindex $shape 0] ne "M9"} continue
      set covered 0
      foreach strap $lef_shapes {
        if {[inside [lrange $shape 1 end] [lrange $strap 1 end]]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend failures "$name: DEF shape $shape on no strap of the abstract"
      }
    }
    incr supply_straps [llength $lef_shapes]
  } elseif {[lsort $def_shapes] ne [lsort $lef_shapes]} {
    incr moved
    if {$moved <= 5} {
      lappend failures "$name: abstract $lef_shapes, DEF $def_shapes"
    }
  }
}
if {$moved > 5} {
  lappend failures "[expr {$moved - 5}] more signal pins differ"
}

# ================================================================
# Obstructions
# ================================================================

# M1 to M7 are blocked over the whole die, and M8 holds exactly the
# supply straps of the DEF.
set def_straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
      lappend def_straps [box_text $wire]
    }
  }
}
set blocked {}
set lef_straps {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer eq "M8"} {
    lappend lef_straps [box_text $box]
  } elseif {[box_text $box] eq [box_text $die]} {
    lappend blocked $layer
  } else {
    lappend failures "obstruction on $layer short of the die: [box_text $box]"
  }
}
if {[lsort $blocked] ne {M1 M2 M3 M4 M5 M6 M7}} {
  lappend failures "die blocked on [lsort $blocked], not M1 to M7"
}
if {[lsort $lef_straps] ne [lsort $def_straps]} {
  lappend failures "[llength $lef_straps] M8 obstructions, [llength $def_straps] M8 straps in the DEF"
}

# ================================================================
# Result
# ================================================================

puts [format "pins %d in both, %d supply straps on M9, %d straps on M8, die blocked on %s" \
  $lef_pins $supply_straps [llength $lef_straps] [lsort $blocked]]
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS abstract matches $def_file"
