# Arles-RTR floorplan
source flow/setup.tcl
source flow/channels.tcl
load_design $build_dir/1_synth.v
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells that the reduction unit's region holds
# Synthesis maps the design flat, so only the flops, clock gates and macros keep their unit's name.
# The unit's logic is every cell that lies between two of its named cells: in the fan-out of one and
# in the fan-in of another. Logic fed only by other units' flops (the offers) stays outside.
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}
proc cone {seeds direction} {
  set seen [dict create]
  set queue $seeds
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {$direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        foreach other [$net getITerms] {
          if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
          set cell [$other getInst]
          set name [$cell getName]
          if {[dict exists $seen $name] || [sequential $cell]} continue
          dict set seen $name 1
          lappend next $cell
        }
      }
    }
    set queue $next
  }
  return $seen
}
set reduction_named {}
foreach inst [$block getInsts] {
  if {[string match $reduction_prefix [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend reduction_named $inst
  }
}
set downstream [cone $reduction_named forward]
set upstream [cone $reduction_named backward]
set reduction_members [dict create]
foreach inst $reduction_named {
  dict set reduction_members [$inst getName] 1
}
dict for {name flag} $downstream {
  if {[dict exists $upstream $name]} {
    dict set reduction_members $name 1
  }
}
proc in_reduction {inst} {
  global reduction_members
  return [dict exists $reduction_members [$inst getName]]
}

# Sum the cell area, counting each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set reduction_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQN(x[123])(_ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set twin [[ord::get_db] findMaster SDFH$drive$suffix]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
  if {[in_reduction $inst]} {
    set reduction_area [expr {$reduction_area + $area}]
  }
}

# Size the core from the area at the starting utilization
set site_width 0.054
set row_height 0.27
if {[llength $core_size]} {
  lassign $core_size core_width core_height
} else {
  set core_total [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_width [expr {$site_width * round(sqrt($core_total * $core_aspect) / $site_width)}]
  set core_height [expr {$row_height * round($core_width / $core_aspect / $row_height)}]
}
puts [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.1f%% utilization" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set core_height [expr {[[$block getCoreArea] dy] / double($dbu)}]

# Macro sizes
set data_master [[ord::get_db] findMaster fakeram7_64x256]
set header_master [[ord::get_db] findMaster fakeregfile_128x64]
set data_width [expr {[$data_master getWidth] / double($dbu)}]
set data_height [expr {[$data_master getHeight] / double($dbu)}]
set header_width [expr {[$header_master getWidth] / double($dbu)}]
set header_height [expr {[$header_master getHeight] / double($dbu)}]
set pair_width [expr {2 * $data_width + $queue_channel}]

# Place one macro, found by its instance name, at core coordinates
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [$inst getName]
  }
}
proc place_at {pattern x y orientation} {
  global macro_names core_margin
  set found [lsearch -all -inline -glob $macro_names $pattern]
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances: $found"
  }
  place_macro -macro_name [lindex $found 0] -orientation $orientation \
    -location [list [expr {$core_margin + $x}] [expr {$core_margin + $y}]]
  return [lindex $found 0]
}

# South row: partial sums to the west, south queue to the east, pins of each pair facing its channel.
# The east and west stacks stand beside the row, centered on the area above the band, when the core is
# wide enough for both pairs between them, and above the row otherwise.
set south_y $south_band
set south_top [expr {$south_y + $data_height}]
set side_gap [expr {$core_width - 2 * ($data_width + $macro_channel_min + $pair_width)}]
if {$side_gap >= $macro_channel_min} {
  set psum_x [expr {$data_width + $macro_channel_min}]
  set south_queue_x [expr {$core_width - $data_width - $macro_channel_min - $pair_width}]
  set stack_y [expr {max(($south_band + $core_height) / 2 - $data_height, $south_top + 2 * $macro_halo)}]
} else {
  set psum_x [expr {($core_width - 2 * $pair_width - $cell_gap) / 2}]
  set south_queue_x [expr {$psum_x + $pair_width + $cell_gap}]
  set stack_y [expr {$south_top + $macro_channel_min}]
}
set stack_top [expr {$stack_y + 2 * $data_height}]
if {$stack_top > $core_height} {
  error [format "the core (%.2f x %.2f um) is too small for the east and west stacks" $core_width $core_height]
}
place_at u_red.u_psum_bank0* $psum_x $south_y MY
place_at u_red.u_psum_bank1* [expr {$psum_x + $data_width + $queue_channel}] $south_y R0
place_at u_in_s.u_data_bank0* $south_queue_x $south_y MY
place_at u_in_s.u_data_bank1* [expr {$south_queue_x + $data_width + $queue_channel}] $south_y R0

# North pair near the north edge, its link registers in the band above
set north_x [expr {($core_width - $pair_width) / 2}]
set north_y [expr {$core_height - $north_inset - $data_height}]
place_at u_in_n.u_data_bank0* $north_x $north_y MY
place_at u_in_n.u_data_bank1* [expr {$north_x + $data_width + $queue_channel}] $north_y R0

# East and west stacks flush with their edges, abutted on their short sides
place_at u_in_w.u_data_bank0* 0 $stack_y MY
place_at u_in_w.u_data_bank1* 0 [expr {$stack_y + $data_height}] MY
place_at u_in_e.u_data_bank0* [expr {$core_width - $data_width}] $stack_y R0
place_at u_in_e.u_data_bank1* [expr {$core_width - $data_width}] [expr {$stack_y + $data_height}] R0

# Reserve one third of the M7 tracks as vertical stripes for the tile buses. The stripes repeat every
# period, and their phase is chosen so that each header macro fits in a free band, where the supply
# straps that cross it can drop their vias through M7.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [lsort -integer [[$block findTrackGrid $m7] getGridX]]
set m7_pitch [expr {([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / double($dbu)}]
set m7_first [expr {[lindex $m7_tracks 0] / double($dbu)}]
set stripe_tracks [expr {int(ceil($m7_reserve_period_tracks * $m7_reserve_fraction))}]
set period [expr {$m7_reserve_period_tracks * $m7_pitch}]
set stripe_width [expr {$stripe_tracks * $m7_pitch}]

# Reduction region: above the partial-sum pair, a channel clear of the west queue's logic area, up to
# the north pair's channel, and below the north pair
set region_x1 [expr {$data_width + $queue_channel + $macro_channel_min}]
set region_x2 [expr {max($psum_x + $pair_width, $north_x + $data_width - 2 * $macro_halo)}]
set region_y1 [expr {$south_top + $macro_halo}]
set region_area [expr {max($reduction_region_area, $reduction_area / $reduction_region_density)}]
set region_y2 [expr {min($region_y1 + $region_area / ($region_x2 - $region_x1), $north_y - $macro_halo)}]

# Headers: the range of x (core coordinates) within their queue's logic area, and their height
# The side queues' logic areas reach far into the core, so their headers may move up to one stripe
# period from their stacks, and some phase of the stripes always leaves them a free band.
set north_channel_x [expr {$north_x + $data_width}]
set south_channel_x [expr {$south_queue_x + $data_width}]
set header_y [expr {$stack_y + $data_height - $header_height / 2}]
set side_reach [expr {max($queue_channel, $macro_channel_min + $period)}]
set headers [list \
  u_in_w.u_hdr* R0 [expr {$data_width + $macro_channel_min}] [expr {$data_width + $side_reach - $header_width}] $header_y \
  u_in_e.u_hdr* MY [expr {$core_width - $data_width - $side_reach}] \
    [expr {$core_width - $data_width - $macro_channel_min - $header_width}] $header_y \
  u_in_n.u_hdr* R0 $north_channel_x [expr {$north_channel_x + $queue_channel - $header_width}] \
    [expr {$north_y - $macro_channel_min - $header_height}] \
  u_in_s.u_hdr* MY $south_channel_x [expr {$south_channel_x + $queue_channel - $header_width}] \
    [expr {$south_top + $macro_channel_min}]]

# Spans of x in [low, high] where a header at height y keeps its channels to the placed macros and
# stays out of the reduction region
proc legal_spans {low high y} {
  global block dbu core_margin header_width header_height macro_channel_min macro_halo
  global region_x1 region_x2 region_y1 region_y2
  set blocked [list [list $region_x1 $region_x2 $region_y1 $region_y2 $macro_halo]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "NONE"} {
      set box [$inst getBBox]
      lappend blocked [list \
        [expr {[$box xMin] / double($dbu) - $core_margin}] [expr {[$box xMax] / double($dbu) - $core_margin}] \
        [expr {[$box yMin] / double($dbu) - $core_margin}] [expr {[$box yMax] / double($dbu) - $core_margin}] \
        $macro_channel_min]
    }
  }
  set spans [list [list $low $high]]
  foreach entry $blocked {
    lassign $entry x1 x2 y1 y2 clearance
    set gap_y [expr {max($y1 - $y - $header_height, $y - $y2)}]
    if {$gap_y >= $clearance} continue
    set margin [expr {$gap_y < 0 ? $clearance : 0}]
    set cut_low [expr {$x1 - $margin - $header_width}]
    set cut_high [expr {$x2 + $margin}]
    set kept {}
    foreach span $spans {
      lassign $span a b
      if {$cut_low > $a} {
        lappend kept [list $a [expr {min($b, $cut_low)}]]
      }
      if {$cut_high < $b} {
        lappend kept [list [expr {max($a, $cut_high)}] $b]
      }
    }
    set spans $kept
  }
  return $spans
}

# Lowest x in the spans that puts a header inside a free band of the stripe phase, or nothing
proc free_x {spans phase} {
  global core_margin m7_first m7_pitch period stripe_width header_width
  set origin [expr {$m7_first - $m7_pitch / 2 + $phase * $m7_pitch - $core_margin}]
  foreach span $spans {
    lassign $span low high
    for {set k [expr {int(floor(($low - $origin) / $period)) - 1}]} {$origin + $k * $period <= $high} {incr k} {
      set x [expr {max($low, $origin + $k * $period + $stripe_width + 0.1)}]
      if {$x <= $high && $x + $header_width <= $origin + ($k + 1) * $period - 0.1} {
        return $x
      }
    }
  }
  return {}
}

# Boxes (core coordinates) of the macros placed so far
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "NONE"} {
    set box [$inst getBBox]
    lappend boxes [list \
      [expr {[$box xMin] / double($dbu) - $core_margin}] [expr {[$box yMin] / double($dbu) - $core_margin}] \
      [expr {[$box xMax] / double($dbu) - $core_margin}] [expr {[$box yMax] / double($dbu) - $core_margin}]]
  }
}

# Rails between two macros that face each other across a narrow channel reach the grid only through
# M9 straps inside that channel, so each such channel needs a strap of each net in a free band.
proc channels_fed {boxes phase} {
  global core_margin m7_first m7_pitch period stripe_width strap_spacing_m9
  set origin [expr {$m7_first - $m7_pitch / 2 + $phase * $m7_pitch - $core_margin + $stripe_width}]
  set band_width [expr {$period - $stripe_width}]
  set straps [expr {int(round($band_width / $strap_spacing_m9))}]
  foreach channel [macro_channels $boxes $period] {
    lassign $channel low high
    set nets {}
    for {set k [expr {int(floor(($low - $origin) / $period))}]} {$origin + $k * $period <= $high} {incr k} {
      for {set offset 0} {$offset < $straps} {incr offset} {
        set center [expr {$origin + $k * $period + ($band_width - $straps * $strap_spacing_m9) / 2 + ($offset + 0.5) * $strap_spacing_m9}]
        if {$center >= $low && $center <= $high} {
          lappend nets [expr {$offset % 2}]
        }
      }
    }
    if {0 ni $nets || 1 ni $nets} {
      return 0
    }
  }
  return 1
}

# Choose the phase that moves the headers least from the start of their ranges and feeds every channel
set spans [dict create]
foreach {pattern orientation low high y} $headers {
  dict set spans $pattern [legal_spans $low $high $y]
}
set best {}
for {set phase 0} {$phase < $m7_reserve_period_tracks} {incr phase} {
  set shift 0.0
  set found {}
  set placed $boxes
  foreach {pattern orientation low high y} $headers {
    set x [free_x [dict get $spans $pattern] $phase]
    if {$x eq {}} {
      break
    }
    set shift [expr {$shift + $x - $low}]
    lappend found $pattern $orientation $x $y
    lappend placed [list $x $y [expr {$x + $header_width}] [expr {$y + $header_height}]]
  }
  if {[llength $found] < [llength $headers] / 5 * 4 || ($best ne {} && $shift >= [lindex $best 1])} continue
  if {[channels_fed $placed $phase]} {
    set best [list $phase $shift $found]
  }
}
if {$best eq {}} {
  error "no phase of the M7 stripes leaves every header macro in a free band and every channel fed: spans $spans"
}
lassign $best phase shift found
foreach {pattern orientation x y} $found {
  place_at $pattern $x $y $orientation
}

# Draw the stripes, widening the last ones if the die edges cut off more than the third
set origin [expr {$m7_first - $m7_pitch / 2 + $phase * $m7_pitch}]
set die_top [[$block getDieArea] yMax]
set die_right [[$block getDieArea] xMax]
set stripes {}
for {set k -1} {$origin + $k * $period < $die_width} {incr k} {
  set x1 [expr {max(0, round(($origin + $k * $period) * $dbu))}]
  set x2 [expr {min($die_right, round(($origin + $k * $period + $stripe_width) * $dbu))}]
  if {$x2 > $x1} {
    lappend stripes [list $x1 $x2]
  }
}
proc reserved_tracks {stripes} {
  global m7_tracks
  set count 0
  foreach track $m7_tracks {
    foreach stripe $stripes {
      if {$track > [lindex $stripe 0] && $track < [lindex $stripe 1]} {
        incr count
        break
      }
    }
  }
  return $count
}
while {[reserved_tracks $stripes] < $m7_reserve_fraction * [llength $m7_tracks]} {
  lassign [lindex $stripes end] x1 x2
  lset stripes end [list [expr {$x1 - round($m7_pitch * $dbu)}] $x2]
}
foreach stripe $stripes {
  odb::dbObstruction_create $block $m7 [lindex $stripe 0] 0 [lindex $stripe 1] $die_top
}
puts [format "M7 reserved: %d of %d tracks in %d stripes, phase %d tracks, headers moved %.2f um" \
  [reserved_tracks $stripes] [llength $m7_tracks] [llength $stripes] $phase $shift]

# Fix the macros and cut the rows under them and their halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    lappend macros $inst
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Prove the macros legal: orientation, inside the core, and channels between facing macros
proc span {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set core [$block getCoreArea]
set errors 0
foreach inst $macros {
  lassign [span $inst] x1 y1 x2 y2
  puts [format "  %-30s %-4s %8.2f %8.2f %8.2f %8.2f" [$inst getName] [$inst getOrient] $x1 $y1 $x2 $y2]
  if {[$inst getOrient] ni {R0 MY}} {
    puts "ERROR: [$inst getName] is oriented [$inst getOrient]"
    incr errors
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "ERROR: [$inst getName] lies outside the core"
    incr errors
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    lassign [span $first] a1 b1 a2 b2
    lassign [span $second] c1 d1 c2 d2
    set gap_x [expr {max($c1 - $a2, $a1 - $c2)}]
    set gap_y [expr {max($d1 - $b2, $b1 - $d2)}]
    if {$gap_x < 0 && $gap_y < 0} {
      puts "ERROR: [$first getName] overlaps [$second getName]"
      incr errors
    } elseif {$gap_x < 0 && $gap_y > 0.001 && $gap_y < $macro_channel_min} {
      puts [format "ERROR: %s and %s leave a channel of %.2f um" [$first getName] [$second getName] $gap_y]
      incr errors
    } elseif {$gap_y < 0 && $gap_x > 0.001 && $gap_x < $macro_channel_min} {
      puts [format "ERROR: %s and %s leave a channel of %.2f um" [$first getName] [$second getName] $gap_x]
      incr errors
    }
  }
}
if {$errors} {
  error "$errors macro placement errors"
}

# Fence the reduction unit
set region [odb::dbRegion_create $block reduction]
odb::dbBox_create $region \
  [expr {round(($core_margin + $region_x1) * $dbu)}] [expr {round(($core_margin + $region_y1) * $dbu)}] \
  [expr {round(($core_margin + $region_x2) * $dbu)}] [expr {round(($core_margin + $region_y2) * $dbu)}]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region reduction]
set members 0
foreach inst [$block getInsts] {
  if {[in_reduction $inst]} {
    $group addInst $inst
    incr members
  }
}
set region_area [expr {($region_x2 - $region_x1) * ($region_y2 - $region_y1)}]
puts [format "Reduction region %.1f x %.1f um (%.0f um2) holds %d cells of %.0f um2 (%.0f%%)" \
  [expr {$region_x2 - $region_x1}] [expr {$region_y2 - $region_y1}] $region_area $members \
  $reduction_area [expr {100 * $reduction_area / $region_area}]]

# Pin slots: every second track of each pin layer, within the edge's free spans
proc edge_slots {edge spans} {
  global block dbu pin_layers pin_min_tracks
  set slots {}
  foreach name $pin_layers($edge) {
    set layer [[ord::get_db_tech] findLayer $name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$edge in {south north} ? [$grid getGridX] : [$grid getGridY]}]
    set count 0
    foreach track [lsort -integer $tracks] {
      set inside 0
      foreach span $spans {
        lassign $span low high
        if {$track >= $low * $dbu && $track <= $high * $dbu} {
          set inside 1
        }
      }
      if {$inside && [incr count] % $pin_min_tracks == 0} {
        lappend slots [list $track $name]
      }
    }
  }
  return [lsort -integer -index 0 $slots]
}

# Pins of an edge in the pin-order file's order, spread evenly over its slots
source $pin_order_file
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set placed {}
set keepout $pin_corner_keepout
set stack_low [expr {$core_margin + $stack_y}]
set stack_high [expr {$core_margin + $stack_top}]
set edge_spans [dict create \
  south [list [list $keepout [expr {$die_width - $keepout}]]] \
  north [list [list [expr {$core_margin + $data_width + $keepout}] [expr {$core_margin + $core_width - $data_width - $keepout}]]] \
  east [list [list $keepout $stack_low] [list $stack_high [expr {$die_height - $keepout}]]] \
  west [list [list $keepout $stack_low] [list $stack_high [expr {$die_height - $keepout}]]]]
foreach edge {south north east west} {
  set names {}
  foreach pattern $pin_order($edge) {
    set group [lsort -dictionary [lsearch -all -inline -glob $ports $pattern]]
    set group [lmap name $group {expr {$name in $placed ? [continue] : $name}}]
    lappend names {*}$group
    lappend placed {*}$group
  }
  set slots [edge_slots $edge [dict get $edge_spans $edge]]
  if {[llength $slots] < [llength $names]} {
    error "$edge edge has [llength $slots] pin slots for [llength $names] pins"
  }
  puts [format "%-5s edge: %4d pins on %5d slots" $edge [llength $names] [llength $slots]]
  set step [expr {double([llength $slots]) / [llength $names]}]
  for {set i 0} {$i < [llength $names]} {incr i} {
    lassign [lindex $slots [expr {int(($i + 0.5) * $step)}]] track layer
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    set along [expr {$track / double($dbu)}]
    switch $edge {
      south {set location [list $along 0]; set size [list $width $pin_depth]}
      north {set location [list $along $die_height]; set size [list $width $pin_depth]}
      west {set location [list 0 $along]; set size [list $pin_depth $width]}
      east {set location [list $die_width $along]; set size [list $pin_depth $width]}
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}
set unplaced [lmap name $ports {expr {$name in $placed ? [continue] : $name}}]
if {[llength $unplaced]} {
  error "pins missing from the pin order: $unplaced"
}

# Record the starting utilization for the floorplan check
odb::dbDoubleProperty_create $block starting_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

write_db $build_dir/2_floorplan.odb
report_design_area > $report_dir/2_floorplan_area.txt
