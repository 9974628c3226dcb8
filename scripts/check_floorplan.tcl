# Arles-RTR floorplan check
# Run from the repository root: openroad -exit scripts/check_floorplan.tcl
# ODB and SETTINGS in the environment choose another database or settings file, and CASE a
# Tcl file (tests/cases/) that is sourced after the database is read.

set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
source $settings
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/4_place.odb"}]
puts "Checking $database against $settings"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CASE)]} {
  puts "Sourcing $::env(CASE)"
  source $::env(CASE)
}

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Settings against the specification's targets
verdict settings_utilization [expr {abs($core_utilization - 0.46) < 0.005}] "starting utilization $core_utilization, target 0.46"
verdict settings_aspect [expr {abs($core_aspect - 1.5) < 0.01}] "aspect $core_aspect, target 1.5"
verdict settings_signal_layers [expr {[lindex $signal_layers end] eq "M7"}] "signal layers $signal_layers, top M7"
verdict settings_clock_layers [expr {[lindex $clock_layers end] eq "M7"}] "clock layers $clock_layers, top M7"
verdict settings_supply_layers [expr {$supply_layers eq {M8 M9} && $supply_pin_layer eq "M9"}] \
  "supply on $supply_layers, pins on $supply_pin_layer"
verdict settings_m7_reserve [expr {$m7_reserve_fraction >= 1.0 / 3.0 - 1e-6}] "M7 reserve $m7_reserve_fraction"
verdict settings_channel [expr {$macro_channel_min >= 10.0}] "macro channel $macro_channel_min um"
verdict settings_pin_spacing [expr {$pin_min_tracks >= 2}] "pins $pin_min_tracks tracks apart"
foreach edge {south north east west} {
  set direction [expr {$edge in {south north} ? "VERTICAL" : "HORIZONTAL"}]
  set wrong {}
  foreach name $pin_layers($edge) {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getDirection] ne $direction || $name ni {M3 M4 M5 M6 M7}} {
      lappend wrong $name
    }
  }
  verdict settings_pins_$edge [expr {![llength $wrong]}] "layers $pin_layers($edge) must be [string tolower $direction] signal layers; wrong: $wrong"
}

# Outline and utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict outline_aspect [expr {abs($aspect - $core_aspect) < 0.02}] [format "core %.2f x %.2f um, %.3f:1" [um [$core dx]] [um [$core dy]] $aspect]
set start [odb::dbDoubleProperty_find $block starting_utilization]
set start [expr {$start eq "NULL" ? -1 : [$start getValue]}]
verdict starting_utilization [expr {abs($start - $core_utilization) < 0.01}] [format "%.3f from the synthesized netlist" $start]
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    lappend cells $inst
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / $core_area}]
verdict placed_utilization [expr {$utilization >= $core_utilization - 0.01 && $utilization <= 0.70}] \
  [format "%.1f%% of the core with cells, taps and macros" [expr {100 * $utilization}]]

# Macros: count, orientation, channels, pins facing logic
verdict macro_count [expr {[llength $macros] == 14}] "[llength $macros] macros"
foreach inst $macros {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  verdict orientation_[$inst getName] [expr {$orientation in {R0 MY}}] $orientation
  set pin_x [expr {$orientation eq "R0" ? [$box xMin] : [$box xMax]}]
  set facing [expr {$orientation eq "R0" ? [um [expr {$pin_x - [$core xMin]}]] : [um [expr {[$core xMax] - $pin_x}]]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {$orientation eq "R0" && [$other_box xMax] <= $pin_x} {
      set facing [expr {min($facing, [um [expr {$pin_x - [$other_box xMax]}]])}]
    } elseif {$orientation eq "MY" && [$other_box xMin] >= $pin_x} {
      set facing [expr {min($facing, [um [expr {[$other_box xMin] - $pin_x}]])}]
    }
  }
  verdict pins_face_logic_[$inst getName] [expr {$facing >= $macro_channel_min}] [format "%.2f um free in front of the pins" $facing]
}
set narrow {}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [um [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]]
    set gap_y [um [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
    if {($gap_x < 0 && $gap_y < 0) || ($gap_x < 0 && $gap_y > 0.001 && $gap_y < $macro_channel_min) ||
        ($gap_y < 0 && $gap_x > 0.001 && $gap_x < $macro_channel_min)} {
      lappend narrow "[$first getName]/[$second getName]"
    }
  }
}
verdict macro_channels [expr {![llength $narrow]}] "channels of $macro_channel_min um or abutment; narrow: $narrow"

# Keep-outs: no standard cell inside a macro's halo
set intruders {}
set halo [expr {round(($macro_halo - 0.01) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x1 && [$cell_box xMin] < $x2 && [$cell_box yMax] > $y1 && [$cell_box yMin] < $y2} {
      lappend intruders [$cell getName]
    }
  }
}
verdict macro_halos [expr {![llength $intruders]}] "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"

# Reduction region
set region [$block findRegion reduction]
if {$region eq "NULL"} {
  verdict reduction_region 0 "missing"
} else {
  set area 0.0
  foreach box [$region getBoundaries] {
    set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set members 0
  set member_area 0.0
  foreach inst [[$block findGroup reduction] getInsts] {
    incr members
    set member_area [expr {$member_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
  verdict reduction_region [expr {$area >= 0.9 * $reduction_region_area && $members > 0}] \
    [format "%.0f um2 holding %d cells of %.0f um2 (%.0f%%)" $area $members $member_area [expr {100 * $member_area / $area}]]
}

# Pins: side, layer direction and spacing
source $pin_order_file
set wrong_side {}
set wrong_layer {}
set crowded {}
set stack_pins {}
foreach edge {south north east west} {
  set slots($edge) {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge {}
  foreach side {south north east west} {
    foreach pattern $pin_order($side) {
      if {$edge eq {} && [string match $pattern $name]} {
        set edge $side
      }
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      set die [$block getDieArea]
      set distances [dict create south [expr {$cy - [$die yMin]}] north [expr {[$die yMax] - $cy}] \
        west [expr {$cx - [$die xMin]}] east [expr {[$die xMax] - $cx}]]
      set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      if {$side ne $edge} {
        lappend wrong_side $name
      }
      if {$layer ni $pin_layers($side)} {
        lappend wrong_layer "$name:$layer"
      }
      lappend slots($side,$layer) [expr {$side in {south north} ? $cx : $cy}]
      if {$layer eq "M4"} {
        foreach inst $macros {
          set macro_box [$inst getBBox]
          set touches [expr {$side eq "west" ? [$macro_box xMin] == [$core xMin] : [$macro_box xMax] == [$core xMax]}]
          if {$touches && $cy > [$macro_box yMin] && $cy < [$macro_box yMax]} {
            lappend stack_pins $name
          }
        }
      }
    }
  }
}
verdict pin_sides [expr {![llength $wrong_side]}] "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 4]"
verdict pin_layers [expr {![llength $wrong_layer]}] "[llength $wrong_layer] pins on a wrong layer [lrange $wrong_layer 0 4]"
verdict pin_m4_outside_stacks [expr {![llength $stack_pins]}] "[llength $stack_pins] M4 pins beside an edge stack"

# East and west link pins: every out pin level with the opposite edge's in pin of the same name
proc pin_spot {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set unfaced {}
set pairs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^link_([ew])_(in|out)_(.*)$} $name -> side direction suffix]} continue
  set other_side [expr {$side eq "e" ? "w" : "e"}]
  set other_direction [expr {$direction eq "in" ? "out" : "in"}]
  set other [$block findBTerm link_${other_side}_${other_direction}_$suffix]
  incr pairs
  if {$other eq "NULL" || [pin_spot $bterm] ne [pin_spot $other]} {
    lappend unfaced $name
  }
}
verdict pins_face_across [expr {$pairs > 0 && ![llength $unfaced]}] \
  "[llength $unfaced] of $pairs east and west link pins not level with the opposite in or out pin [lrange $unfaced 0 4]"
# Link output registers: each within 30 um of the pin that it drives (integration notes, Pins),
# through buffers and inverters only
source flow/port_register.tcl
set far {}
set registers 0
set farthest 0.0
foreach bterm [$block getBTerms] {
  if {![string match link_?_out_* [$bterm getName]]} continue
  set inst [port_register $bterm 5]
  if {$inst eq {}} {
    lappend far "[$bterm getName]:no_register"
    continue
  }
  incr registers
  set pin_box [$bterm getBBox]
  set box [$inst getBBox]
  set distance [um [expr {abs(([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2) \
    + abs(([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2)}]]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > 30.0} {
    lappend far [format "%s:%.1f" [$bterm getName] $distance]
  }
}
verdict link_output_registers [expr {$registers > 0 && ![llength $far]}] \
  [format "%d link output registers, farthest %.1f um from its pin; over 30 um or unregistered: %d %s" \
  $registers $farthest [llength $far] [lrange $far 0 4]]

foreach key [array names slots *,*] {
  lassign [split $key ,] side layer
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set coordinates [lsort -integer [expr {$side in {south north} ? [$grid getGridX] : [$grid getGridY]}]]
  set pitch [expr {[lindex $coordinates 1] - [lindex $coordinates 0]}]
  set positions [lsort -integer $slots($key)]
  set closest {}
  for {set i 1} {$i < [llength $positions]} {incr i} {
    set gap [expr {[lindex $positions $i] - [lindex $positions $i-1]}]
    if {$closest eq {} || $gap < $closest} {
      set closest $gap
    }
  }
  if {$closest ne {} && $closest < $pin_min_tracks * $pitch} {
    lappend crowded "$side/$layer:[um $closest]"
  }
}
verdict pin_spacing [expr {![llength $crowded]}] "pins on one layer $pin_min_tracks tracks apart or more; closer: $crowded"

# Routing layers and the M7 reservation
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [[$block getDieArea] yMin] && [$box yMax] >= [[$block getDieArea] yMax]} {
    lappend stripes [list [$box xMin] [$box xMax]]
  }
}
set reserved 0
foreach track $tracks {
  foreach stripe $stripes {
    if {$track > [lindex $stripe 0] && $track < [lindex $stripe 1]} {
      incr reserved
      break
    }
  }
}
verdict m7_reserved [expr {$reserved >= [llength $tracks] * $m7_reserve_fraction - 1e-6}] \
  [format "%d of %d M7 tracks in %d full-height stripes" $reserved [llength $tracks] [llength $stripes]]
set intrusions 0
set supply_pins {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set on_m7 [expr {[[$via getBottomLayer] getName] in {M6 M7}}]
      } else {
        set on_m7 [expr {[[$box getTechLayer] getName] eq "M7"}]
      }
      if {!$on_m7} continue
      foreach stripe $stripes {
        if {[$box xMax] > [lindex $stripe 0] && [$box xMin] < [lindex $stripe 1]} {
          incr intrusions
        }
      }
    }
  }
}
verdict m7_clear_of_supply [expr {$intrusions == 0}] "$intrusions supply shapes in the reserved stripes"
set misplaced 0
set straps 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      incr straps
      foreach stripe $stripes {
        if {[$box xMax] > [lindex $stripe 0] && [$box xMin] < [lindex $stripe 1]} {
          incr misplaced
        }
      }
    }
  }
}
verdict m9_straps_in_bands [expr {$straps > 0 && $misplaced == 0}] "$misplaced of $straps M9 straps over a reserved stripe"
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  set crossing {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9" && [$wire xMin] >= [$box xMin] &&
            [$wire xMax] <= [$box xMax] && [$wire yMin] <= [$box yMin] && [$wire yMax] >= [$box yMax]} {
          lappend crossing $net_name
        }
      }
    }
  }
  verdict straps_[$inst getName] [expr {"VDD" in $crossing && "VSS" in $crossing}] \
    "[llength $crossing] M9 straps across the header macro: [lsort -unique $crossing]"
}
set supply_pins [lsort -unique $supply_pins]
verdict supply_pin_layer [expr {$supply_pins eq $supply_pin_layer}] "supply pins on $supply_pins"
set top [$block getMaxRoutingLayer]
set m7_level [[$tech findLayer M7] getRoutingLevel]
verdict routing_layers [expr {$top > 0 && $top <= $m7_level && [lindex $signal_layers end] eq "M7"}] \
  "signal routing up to level $top of the database, M7 is level $m7_level"
# Scan: every scan flop on a chain, every chain fed from its scan input
set unchained 0
foreach inst $cells {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    incr unchained
  }
}
set heads 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]]} {
    incr heads
  }
}
verdict scan_chains [expr {$unchained == 0 && $heads == 16}] "$heads scan inputs drive a chain, $unchained scan flops off every chain"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
