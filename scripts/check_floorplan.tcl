# ----------------------------------------------------------------
# check_floorplan.tcl
# Placed level against the floorplan and scan plan
# ----------------------------------------------------------------

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

# ================================================================
# Plan
# ================================================================

# Design specification, sections 7 to 9, and Interfaces, sections
# 1 and 5. The south channel is the slice's.
#
#   level         width  height  utilization  srams  signal layers
set plan {
  nlc_lane     { 78.0    110.16  54           3      {M2 M6}}
  nlc_window   { 30.576  110.16  58           0      {M2 M6}}
  nlc_slice    {404.592  122.43  {}           0      {M2 M7}}
}
set plan_south 12.0

lassign [dict get $plan $level] plan_width plan_height plan_utilization plan_srams plan_layers

# ================================================================
# Views, settings and the placed level
# ================================================================

# The platform file's views, read before the design: its wire RC
# needs a linked design in OpenROAD.
set views [interp create]
$views eval {
  proc read_lef     {file} {lappend ::lefs $file}
  proc read_liberty {file} {lappend ::libs $file}
  proc unknown      {args} {}
  source flow/platform.tcl
}
foreach file [$views eval {set ::lefs}] {
  read_lef $file
}
foreach file [$views eval {set ::libs}] {
  read_liberty $file
}
interp delete $views

# The settings read the partitions' views one corner at a time.
proc read_liberty_corner {pattern} {
  read_liberty [string map {%C SS %c ss} $pattern]
}

source flow/$level.tcl

# The DEF, since the database may be another tool's.
read_def $build_dir/3_place.def

set block [ord::get_db_block]
set die   [$block getDieArea]
set site  [[lindex [$block getRows] 0] getSite]
set site_width  [ord::dbu_to_microns [$site getWidth]]
set site_height [ord::dbu_to_microns [$site getHeight]]

# ================================================================
# Procedures
# ================================================================

set failures [dict create]

# One failure of a target
proc fail {target text} {
  dict lappend ::failures $target $text
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

proc near {a b {tolerance 0.0005}} {
  expr {abs($a - $b) <= $tolerance}
}

# Bounds of boxes {x0 y0 x1 y1 ...}, in um
proc bounds {boxes} {
  if {[llength $boxes] == 0} {
    error "check_floorplan: no boxes to bound"
  }
  list [um [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]] \
       [um [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]] \
       [um [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]] \
       [um [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
}

# Repeater kind of a master: buffer, inverter or empty
set repeaters [dict create]
proc repeater {master} {
  set name [$master getName]
  if {![dict exists $::repeaters $name]} {
    set kind ""
    set cell [get_lib_cells -quiet $name]
    if {$cell ne "" && ![$master isBlock]} {
      if {[$cell is_buffer]} {
        set kind buffer
      } elseif {[$cell is_inverter]} {
        set kind inverter
      }
    }
    dict set ::repeaters $name $kind
  }
  dict get $::repeaters $name
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Loads of a net through buffers and inverters:
# {pin iterm inverted ...} and {port bterm inverted ...}
proc loads {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [repeater [$inst getMaster]]
    if {$kind eq ""} {
      lappend found pin $iterm $inverted
      continue
    }
    set out [output_iterm $inst]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
      lappend found {*}[loads [$out getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found port $bterm $inverted
    }
  }
  return $found
}

# Edge of the die that a port's pins touch
proc port_edge {bterm} {
  set edges {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      lappend edges unplaced
      continue
    }
    foreach box [$bpin getBoxes] {
      set edge off
      if {[$box xMin] <= [$::die xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$::die xMax]} {
        set edge east
      } elseif {[$box yMin] <= [$::die yMin]} {
        set edge south
      } elseif {[$box yMax] >= [$::die yMax]} {
        set edge north
      }
      lappend edges $edge
    }
  }
  if {[llength $edges] == 0} {
    return unplaced
  }
  return [lsort -unique $edges]
}

# Centre y of a port's first pin, in um
proc port_y {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  um [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Keep-out round a macro, as the rows that the flow cut round it
# show: no row or cell inside the halo, and on each side with rows
# the nearest row within one site or row of it.
proc check_keepout {target inst halo_x halo_y} {
  set name  [$inst getName]
  set box   [$inst getBBox]
  set hx    [ord::microns_to_dbu $halo_x]
  set hy    [ord::microns_to_dbu $halo_y]
  set x0    [expr {[$box xMin] - $hx}]
  set y0    [expr {[$box yMin] - $hy}]
  set x1    [expr {[$box xMax] + $hx}]
  set y1    [expr {[$box yMax] + $hy}]
  set sides [dict create]
  set rows  0
  set cells 0
  foreach row [[ord::get_db_block] getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
      incr rows
    }
    set beside [expr {[$r yMin] < [$box yMax] && [$r yMax] > [$box yMin]}]
    set below  [expr {[$r xMin] < [$box xMax] && [$r xMax] > [$box xMin]}]
    if {$beside && [$r xMax] <= [$box xMin]} {
      dict lappend sides west [expr {[$box xMin] - [$r xMax]}]
    }
    if {$beside && [$r xMin] >= [$box xMax]} {
      dict lappend sides east [expr {[$r xMin] - [$box xMax]}]
    }
    if {$below && [$r yMax] <= [$box yMin]} {
      dict lappend sides south [expr {[$box yMin] - [$r yMax]}]
    }
    if {$below && [$r yMin] >= [$box yMax]} {
      dict lappend sides north [expr {[$r yMin] - [$box yMax]}]
    }
  }
  foreach other [[ord::get_db_block] getInsts] {
    if {[[$other getMaster] isBlock] || [$other getPlacementStatus] eq "NONE"} continue
    set o [$other getBBox]
    if {[$o xMin] < $x1 && [$o xMax] > $x0 && [$o yMin] < $y1 && [$o yMax] > $y0} {
      incr cells
    }
  }
  if {$rows || $cells} {
    fail $target "$rows rows and $cells cells inside the keep-out of $name"
  }
  if {[dict size $sides] == 0} {
    fail $target "no row beside $name to show its keep-out"
  }
  set shown {}
  dict for {side gaps} $sides {
    set gap [um [tcl::mathfunc::min {*}$gaps]]
    if {$side in {west east}} {
      set halo $halo_x
      set step $::site_width
    } else {
      set halo $halo_y
      set step $::site_height
    }
    if {$gap >= $halo + $step - 0.0005} {
      fail $target [format "keep-out of %s on the %s is %.3f um, the flow sets %.3f" $name $side $gap $halo]
    }
    lappend shown [format "%s %.3f" $side $gap]
  }
  return [join $shown ", "]
}

# ================================================================
# Outline
# ================================================================

# The settings against the plan, then the placed level against the
# settings. The flow keeps the core one row in from the south edge
# and at most 2.16 um from the north edge.
set north_margin 2.160

if {![near $die_width $plan_width] || ![near $die_height $plan_height]} {
  fail outline "settings give a die of $die_width x $die_height um, the plan $plan_width x $plan_height"
}
if {$core_bottom < 0 || $core_bottom > $site_height + 0.0005} {
  fail outline "settings put the core's south edge at $core_bottom um, more than one row from the die's"
}
if {$core_top > $die_height || $die_height - $core_top > $north_margin + 0.0005} {
  fail outline "settings put the core's north edge at $core_top um, more than $north_margin um inside a die of $die_height"
}

lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_x0 die_y0 die_x1 die_y1
if {![near $die_x0 0] || ![near $die_y0 0]} {
  fail outline "die origin at ($die_x0, $die_y0), not (0, 0)"
}
if {![near [expr {$die_x1 - $die_x0}] $die_width] || ![near [expr {$die_y1 - $die_y0}] $die_height]} {
  fail outline [format "die is %.3f x %.3f um, the settings %.3f x %.3f" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $die_width $die_height]
}

# Core from the rows, since a DEF holds no core area
lassign [bounds [lmap row [$block getRows] {
  set r [$row getBBox]
  list [$r xMin] [$r yMin] [$r xMax] [$r yMax]
}]] core_x0 core_y0 core_x1 core_y1
if {![near $core_x0 0] || ![near $core_y0 $core_bottom]} {
  fail outline "core origin at ($core_x0, $core_y0), the settings (0, $core_bottom)"
}
if {$core_x1 > $die_width + 0.0005 || $die_width - $core_x1 >= $site_width} {
  fail outline [format "core's east edge at %.3f um, not within one site of the die's %.3f" $core_x1 $die_width]
}
if {![near $core_y1 $core_top]} {
  fail outline [format "core's north edge at %.3f um, the settings %.3f" $core_y1 $core_top]
}

puts [format "outline      die %.3f x %.3f at (%.3f, %.3f), core %.3f x %.3f at (%.3f, %.3f); plan %.1f x %.1f" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $die_x0 $die_y0 \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_x0 $core_y0 $plan_width $plan_height]

# ================================================================
# Utilization at the floorplan stage
# ================================================================

# Cell area over the core less the macros, from the floorplan
# stage's DEF.
set def_file $build_dir/2_1_floorplan.def
set stated   -1
set parsed   0
set area     0.0
set macros   0.0
set rows     {}
set section  ""
set file [open $def_file]
while {[gets $file line] >= 0} {
  if {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> x y nx ny sx sy]} {
    lappend rows [list $x $y [expr {$x + max($nx * $sx, [$site getWidth])}] [expr {$y + max($ny * $sy, [$site getHeight])}]]
  } elseif {[regexp {^COMPONENTS (\d+) ;} $line -> stated]} {
    set section components
  } elseif {[regexp {^END COMPONENTS} $line]} {
    set section ""
  } elseif {$section eq "components" && [regexp {^\s*- (\S+) (\S+)} $line -> name master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      fail utilization "floorplan DEF names master $master_name, which no view holds"
      continue
    }
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $size}]
    } else {
      set area [expr {$area + $size}]
    }
    incr parsed
  }
}
close $file

if {$stated < 0 || $parsed != $stated || [llength $rows] == 0} {
  fail utilization "floorplan DEF: $parsed of $stated components read, [llength $rows] rows"
  set measured -1
} else {
  lassign [bounds $rows] fx0 fy0 fx1 fy1
  set free [expr {($fx1 - $fx0) * ($fy1 - $fy0) - $macros}]
  set measured [expr {100.0 * $area / $free}]
}

# The outline is sized for the starting utilization, and the plan holds
# each partition within half a point of its target.
set utilization_tolerance 0.5
if {$plan_utilization eq ""} {
  puts [format "utilization  %.1f%% at the floorplan; the plan sets no target for %s" $measured $level]
} else {
  if {$measured < 0 || abs($measured - $plan_utilization) > $utilization_tolerance} {
    fail utilization [format "%.1f%% at the floorplan, the plan %s%% within %.1f points" $measured $plan_utilization $utilization_tolerance]
  }
  puts [format "utilization  %.1f%% at the floorplan; plan %s%%" $measured $plan_utilization]
}

# ================================================================
# SRAMs
# ================================================================

set sram_master fakeram7_128x64
set srams       {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lsort -index 0 $srams]

if {[llength $srams] != $plan_srams} {
  fail srams "[llength $srams] $sram_master, the plan has $plan_srams"
}
if {[llength $sram_row] / 3 != $plan_srams} {
  fail srams "settings place [expr {[llength $sram_row] / 3}] SRAMs, the plan has $plan_srams"
}

set sram_report {}
if {[llength $srams]} {
  lassign $macro_halo halo_x halo_y
  set core_north [ord::microns_to_dbu $core_y1]
  set row_south  [[lindex [lindex $srams 0] 1] getBBox]
  set row_south  [$row_south yMin]
  set boxes      [lmap sram $srams {[lindex $sram 1] getBBox}]

  foreach sram $srams {edge offset orientation} $sram_row {
    lassign $sram name inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail srams "$name is not fixed"
    }
    if {[$box yMin] != $row_south} {
      fail srams "$name is out of the row"
    }
    if {[$box yMax] != $core_north} {
      fail srams [format "$name stops at %.3f um, not at the core's north edge %.3f" [um [$box yMax]] $core_y1]
    }
    if {$orientation ne "" && [$inst getOrient] ne $orientation} {
      fail srams "$name is [$inst getOrient], the flow intends $orientation"
    }

    # Every signal pin on one edge, facing a channel wider than the
    # keep-out on both its sides.
    set pin_edges {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      set distances [list \
        west  [expr {[$pin xMin] - [$box xMin]}] \
        east  [expr {[$box xMax] - [$pin xMax]}] \
        south [expr {[$pin yMin] - [$box yMin]}] \
        north [expr {[$box yMax] - [$pin yMax]}]]
      set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
      dict set pin_edges $nearest 1
    }
    set pin_edges [dict keys $pin_edges]
    if {[llength $pin_edges] != 1} {
      fail srams "$name has pins on [join $pin_edges {, }]"
      continue
    }
    set pin_edge [lindex $pin_edges 0]
    switch $pin_edge {
      west  {set channel [expr {[$box xMin] - [ord::microns_to_dbu $core_x0]}]}
      east  {set channel [expr {[ord::microns_to_dbu $core_x1] - [$box xMax]}]}
      south {set channel [expr {[$box yMin] - [ord::microns_to_dbu $core_y0]}]}
      north {set channel [expr {$core_north - [$box yMax]}]}
    }
    foreach other $boxes {
      if {$other eq $box} continue
      set level_with [expr {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]}]
      set above      [expr {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]}]
      if {$pin_edge eq "west" && $level_with && [$other xMax] <= [$box xMin]} {
        set channel [expr {min($channel, [$box xMin] - [$other xMax])}]
      } elseif {$pin_edge eq "east" && $level_with && [$other xMin] >= [$box xMax]} {
        set channel [expr {min($channel, [$other xMin] - [$box xMax])}]
      } elseif {$pin_edge eq "south" && $above && [$other yMax] <= [$box yMin]} {
        set channel [expr {min($channel, [$box yMin] - [$other yMax])}]
      }
    }
    set channel [um $channel]
    set halo [expr {$pin_edge in {west east} ? $halo_x : $halo_y}]
    if {$pin_edge eq "north" || $channel <= 2 * $halo} {
      fail srams [format "$name has its pins on the %s, facing %.3f um, no channel past the keep-out" $pin_edge $channel]
    }
    set keepout [check_keepout srams $inst $halo_x $halo_y]
    lappend sram_report [format "%s %s pins %s channel %.2f (keep-out %s)" \
      [string map {\\ ""} [lindex [split $name .] 1]] [$inst getOrient] $pin_edge $channel $keepout]
  }
}
puts "srams        [llength $srams] $sram_master[expr {[llength $sram_report] ? ": [join $sram_report {; }]" : ""}]"

# ================================================================
# Pin sides
# ================================================================

# Interfaces, section 1 for the slice and section 5 for the
# partitions: edge by prefix and direction.
#
#   pattern                          input   output
if {$level eq "nlc_slice"} {
  set sides {
    {^sym_}                          west    west
    {.}                              east    east
  }
} else {
  set sides {
    {^(win|soft|par|llr)_}           west    east
    {^rb_}                           east    west
    {^sym_}                          west    west
    {^(dl_|lane_id|clk$|rst_n$|scan_)} south south
  }
}

set ports   0
set placed_pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set base [regsub {\[\d+\]$} $name ""]
  incr ports
  set want ""
  foreach {pattern input output} $sides {
    if {[regexp $pattern $base]} {
      set want [expr {[$bterm getIoType] eq "OUTPUT" ? $output : $input}]
      break
    }
  }
  set edge [port_edge $bterm]
  dict set placed_pins $name $edge
  if {$want eq ""} {
    fail pins "$name has no edge in the plan"
  } elseif {$edge ne $want} {
    fail pins "$name is on [join $edge {, }], not $want"
  }
}

# The slice clock enters in the south channel rows.
if {$level eq "nlc_slice"} {
  set clock [$block findBTerm clk]
  if {$clock eq "NULL"} {
    fail pins "no clk port"
  } elseif {[port_y $clock] > $plan_south} {
    fail pins [format "clk at y %.3f um, above the south channel" [port_y $clock]]
  }
}

# A lane's _out pin stands level with the _in pin that it feeds in
# the next lane, on the other edge. The next lane's llr_in is
# llr_out[191:48] (Interfaces, section 5.2).
set pairs 0
set dropped 0
if {$level eq "nlc_lane"} {
  set shifts {llr 48}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(\w+)_out(\[(\d+)\])?$} $name -> field - index]} continue
    set edge [dict get $placed_pins $name]
    if {$edge ni {east west}} continue
    set shift [expr {[dict exists $shifts $field] ? [dict get $shifts $field] : 0}]
    if {$index eq ""} {
      set partner ${field}_in
    } elseif {$index - $shift < 0} {
      incr dropped
      continue
    } else {
      set partner ${field}_in\[[expr {$index - $shift}]\]
    }
    set other [$block findBTerm $partner]
    if {$other eq "NULL"} {
      fail pins "$name feeds $partner, which the lane lacks"
      continue
    }
    incr pairs
    if {[dict get $placed_pins $partner] eq $edge} {
      fail pins "$name and $partner share the $edge edge"
    } elseif {![near [port_y $bterm] [port_y $other]]} {
      fail pins [format "%s at y %.3f um, %s at %.3f" $name [port_y $bterm] $partner [port_y $other]]
    }
  }
  if {$pairs == 0} {
    fail pins "no feedthrough pair found"
  }
}

set counts [dict create]
dict for {name edge} $placed_pins {
  dict incr counts [join $edge /]
}
puts "pins         $ports ports: [join [lmap {edge count} $counts {list $count $edge}] {, }][expr {$pairs ? "; $pairs feedthrough pairs level ($dropped llr_out bits unused by the next lane)" : ""}]"

# ================================================================
# Channels
# ================================================================

# Slice columns, west to east, on the south channel
#
#   instance  master      x
set plan_columns {
  u_window  nlc_window    2.016
  u_lane0   nlc_lane     44.592
  u_lane1   nlc_lane    134.592
  u_lane2   nlc_lane    224.592
  u_lane3   nlc_lane    314.592
}
set plan_channel 12.0

# The flow's rounding, as its settings give it: partition x to
# 48 nm, partition y down to 192 nm inside the core.
set x_grid 0.048
set y_grid 0.192

if {$level eq "nlc_slice"} {
  # Settings against the plan
  foreach {name master x} $plan_columns {
    if {![dict exists $partition_columns $name]} {
      fail channels "settings give $name no column"
      continue
    }
    set column [dict get $partition_columns $name]
    if {abs($column - $x) >= $x_grid} {
      fail channels "settings put $name at x $column um, the plan at $x"
    }
  }
  set highest [expr {min($plan_south, $core_top - $plan_height + $plan_south)}]
  set rounded [expr {floor($highest / $y_grid + 0.0001) * $y_grid}]
  if {![near $partition_y $rounded]} {
    fail channels [format "settings put the partitions at y %.3f um, the plan's %.1f rounded down inside the core is %.3f" \
      $partition_y $plan_south $rounded]
  }

  # Placed columns against the settings and the plan
  set previous_east [um [$die xMin]]
  set widths   {}
  set keepouts {}
  set index    -1
  foreach {name master x} $plan_columns {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail channels "no partition $name"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      fail channels "$name is a [[$inst getMaster] getName], not $master"
    }
    if {[$inst getOrient] ne "R0"} {
      fail channels "$name is [$inst getOrient], the plan mirrors no copy"
    }
    set box [$inst getBBox]
    set width  [um [$box getDX]]
    set height [um [$box getDY]]
    lassign [dict get $plan $master] plan_w plan_h
    if {![near $width $plan_w] || ![near $height $plan_h]} {
      fail channels "$name is $width x $height um, the plan $plan_w x $plan_h"
    }
    if {[dict exists $partition_columns $name] && (![near [um [$box xMin]] [dict get $partition_columns $name]] || ![near [um [$box yMin]] $partition_y])} {
      fail channels [format "%s at (%.3f, %.3f), the settings (%s, %s)" $name [um [$box xMin]] [um [$box yMin]] [dict get $partition_columns $name] $partition_y]
    }
    set gap [expr {[um [$box xMin]] - $previous_east}]
    if {$index < 0} {
      lappend widths [format "west %.3f" $gap]
      if {abs($gap - $x) >= $x_grid} {
        fail channels [format "west margin is %.3f um, the plan %.1f" $gap $x]
      }
    } else {
      lappend widths [format "c%d %.3f" $index $gap]
      if {abs($gap - $plan_channel) >= $x_grid || ($index < 4 && $gap > $plan_channel + 0.001)} {
        fail channels [format "c%d is %.3f um wide, the plan %.1f" $index $gap $plan_channel]
      }
    }
    set previous_east [um [$box xMax]]
    incr index
    lappend keepouts "$name [check_keepout channels $inst {*}$macro_halo]"
  }
  set gap [expr {[um [$die xMax]] - $previous_east}]
  lappend widths [format "c%d %.3f" $index $gap]
  if {abs($gap - $plan_channel) >= $x_grid} {
    fail channels [format "c%d is %.3f um wide, the plan %.1f" $index $gap $plan_channel]
  }
  set partitions 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr partitions
    }
  }
  if {$partitions != [llength $plan_columns] / 3} {
    fail channels "$partitions partitions, the plan has [expr {[llength $plan_columns] / 3}]"
  }
  puts "channels     [join $widths {, }] um; south [format %.3f $partition_y] um"
  puts "             keep-out [join $keepouts {; }]"
}

# ================================================================
# Scan
# ================================================================

set max_chain 1000

# Chain counts from the package
set package [open rtl/common/nlc_pkg.sv]
set source_text [read $package]
close $package
set constants [dict create]
foreach {- name value} [regexp -all -inline {localparam\s+int\s+(\w+_CHAINS)\s*=\s*([^;]+);} $source_text] {
  set value [regsub -all {\m([A-Z_]+)\M} $value {[dict get $constants \1]}]
  dict set constants $name [expr [subst $value]]
}
set chain_constant [dict get {nlc_lane LANE_CHAINS nlc_window WINDOW_CHAINS nlc_slice SLICE_CHAINS} $level]
if {![dict exists $constants $chain_constant]} {
  fail scan "no $chain_constant in the package"
  set planned_chains -1
} else {
  set planned_chains [dict get $constants $chain_constant]
}

# Flops: every edge-triggered register but the macros
set flops {}
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    lappend flops $inst
  }
}
set scan_flops [dict create]
set first_stages {}
foreach inst $flops {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    dict set scan_flops $inst ""
    continue
  }
  # The reset synchronizer's first stage samples the slice's
  # asynchronous rst_n; a partition's reset is synchronous.
  set data [$inst findITerm D]
  set sampled ""
  if {$data ne "NULL" && [$data getNet] ne "NULL"} {
    set sampled [lmap bterm [[$data getNet] getBTerms] {$bterm getName}]
  }
  if {$level eq "nlc_slice" && "rst_n" in $sampled} {
    lappend first_stages [$inst getName]
  } else {
    fail scan "[$inst getName] is a plain [[$inst getMaster] getName]"
  }
}

# Scan ports
set chain_ports {}
set out_ports   0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chain_ports $index
  } elseif {[regexp {^scan_out\[(\d+)\]$} [$bterm getName]]} {
    incr out_ports
  }
}
set chain_ports [lsort -integer $chain_ports]
if {[llength $chain_ports] != $planned_chains || $out_ports != $planned_chains} {
  fail scan "[llength $chain_ports] scan_in and $out_ports scan_out ports, the package has $planned_chains chains"
}

# Each chain from its scan_in port, through scan flops or one
# partition chain, to the scan_out port of the same index
set longest       0
set own_chains    0
set passed_chains 0
set passed_pins   [dict create]
foreach index $chain_ports {
  set net   [[$block findBTerm scan_in\[$index\]] getNet]
  set count 0
  set via   {}
  while {1} {
    if {$net eq "NULL"} {
      fail scan "chain $index is open after $count flops"
      break
    }
    set next {}
    foreach {kind object inverted} [loads $net] {
      if {$kind eq "port"} {
        if {[string match scan_out* [$object getName]]} {
          lappend next port $object
        }
        continue
      }
      set inst [$object getInst]
      set pin  [[$object getMTerm] getName]
      if {$pin eq "SI" && [dict exists $scan_flops $inst]} {
        lappend next flop $object
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin]} {
        lappend next partition $object
      }
    }
    if {[llength $next] != 2} {
      fail scan "chain $index forks or stops after $count flops at net [$net getName]"
      break
    }
    lassign $next kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$index\]"} {
        fail scan "chain $index ends at [$object getName]"
      }
      break
    }
    set inst [$object getInst]
    if {$kind eq "flop"} {
      if {[dict get $scan_flops $inst] ne ""} {
        fail scan "chain $index meets [$inst getName] of chain [dict get $scan_flops $inst]"
        break
      }
      dict set scan_flops $inst $index
      incr count
      set net [[output_iterm $inst] getNet]
    } else {
      set pin [[$object getMTerm] getName]
      if {[dict exists $passed_pins [$inst getName]/$pin]} {
        fail scan "chain $index meets [$inst getName]/$pin twice"
        break
      }
      dict set passed_pins [$inst getName]/$pin $index
      lappend via [$inst getName]
      set out [$inst findITerm [string map {scan_in scan_out} $pin]]
      set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
    }
  }
  if {[llength $via] && $count} {
    fail scan "chain $index mixes $count own flops with a chain of [join $via {, }]"
  }
  if {[llength $via] > 1} {
    fail scan "chain $index passes [join $via {, }]"
  }
  if {[llength $via]} {
    incr passed_chains
  } else {
    incr own_chains
  }
  if {$count > $max_chain} {
    fail scan "chain $index holds $count flops, over $max_chain"
  }
  set longest [expr {max($longest, $count)}]
}

set unchained 0
dict for {inst index} $scan_flops {
  if {$index eq ""} {
    incr unchained
  }
}
if {$unchained} {
  fail scan "$unchained scan flops on no chain"
}

# A partition brings every chain of its own to the slice ports.
set partition_chains 0
if {$level eq "nlc_slice"} {
  foreach constant {LANE_CHAINS WINDOW_CHAINS TOP_CHAINS} {
    if {![dict exists $constants $constant]} {
      fail scan "no $constant in the package"
      dict set constants $constant -1
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set own [dict get $constants [expr {[[$inst getMaster] getName] eq "nlc_lane" ? "LANE_CHAINS" : "WINDOW_CHAINS"}]]
    for {set k 0} {$k < $own} {incr k} {
      incr partition_chains
      if {![dict exists $passed_pins [$inst getName]/scan_in\[$k\]]} {
        fail scan "[$inst getName]/scan_in\[$k\] is on no slice chain"
      }
    }
  }
  if {$own_chains != [dict get $constants TOP_CHAINS]} {
    fail scan "$own_chains chains of the slice's own flops, the package has [dict get $constants TOP_CHAINS]"
  }
}
if {$passed_chains != $partition_chains} {
  fail scan "$passed_chains chains pass a partition, $partition_chains partition chains in all"
}

# scan_en on every SE pin, scan flops' and clock gates', and on the
# partitions' scan_en pins, without inversion
set enabled [dict create]
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL" || [$scan_en getNet] eq "NULL"} {
  fail scan "no scan_en net"
} else {
  foreach {kind object inverted} [loads [$scan_en getNet]] {
    if {$kind eq "pin"} {
      dict set enabled $object $inverted
    }
  }
}
set enables 0
set missing {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm scan_en]
  } else {
    set pin [$inst findITerm SE]
  }
  if {$pin eq "NULL"} continue
  incr enables
  if {![dict exists $enabled $pin]} {
    lappend missing [$inst getName]
  } elseif {[dict get $enabled $pin]} {
    fail scan "scan_en reaches [$inst getName] inverted"
  }
}
if {[llength $missing]} {
  fail scan "scan_en misses [llength $missing] SE pins: [lrange $missing 0 2]"
}
if {[dict size $scan_flops] == 0} {
  fail scan "no scan flop"
}

puts [format "scan         %d chains (package %s), %d own and %d through partitions, longest %d of %d flops; %d scan flops, plain: %s; scan_en on %d of %d enables" \
  [llength $chain_ports] $planned_chains $own_chains $passed_chains $longest $max_chain \
  [dict size $scan_flops] [expr {[llength $first_stages] ? [join $first_stages {, }] : "none"}] \
  [expr {$enables - [llength $missing]}] $enables]

# ================================================================
# Routing layers
# ================================================================

# The flow's signal range is the placement script's lower layer up
# to the settings' max_layer.
set place_script [open flow/place.tcl]
set place_text   [read $place_script]
close $place_script
lassign $plan_layers plan_bottom plan_top
if {![regexp {set_routing_layers\s+-signal\s+(\w+)-\$max_layer} $place_text -> bottom_layer]} {
  fail routing "the flow sets no signal layer range"
  set bottom_layer ""
}
if {$bottom_layer ne $plan_bottom || $max_layer ne $plan_top} {
  fail routing "the flow routes signals on $bottom_layer..$max_layer, the plan on $plan_bottom..$plan_top"
}

set tech      [ord::get_db_tech]
set top_layer [$tech findLayer $plan_top]
set top_level [$top_layer getRoutingLevel]
set above     {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend above "port [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          lappend above "pin [$inst getName]/[$mterm getName] on [$layer getName]"
        }
      }
    }
  }
}
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend above "net [$net getName] on [$layer getName]"
      break
    }
  }
}
if {[llength $above]} {
  fail routing "[llength $above] signal shapes above $plan_top: [join [lrange $above 0 2] {; }]"
}
puts "routing      signals on $bottom_layer..$max_layer, plan $plan_bottom..$plan_top; $wired wired nets; [llength $above] shapes above"

# ================================================================
# Result
# ================================================================

if {[dict size $failures]} {
  dict for {target texts} $failures {
    foreach text [lrange $texts 0 9] {
      puts "  $target: $text"
    }
    if {[llength $texts] > 10} {
      puts "  $target: [expr {[llength $texts] - 10}] more"
    }
  }
  dict for {target texts} $failures {
    puts "FAIL $target: [lindex $texts 0][expr {[llength $texts] > 1 ? " (and [expr {[llength $texts] - 1}] more)" : ""}]"
  }
  exit 1
}
puts "check_floorplan: $level meets its floorplan and scan targets"
