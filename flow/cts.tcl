# Arles-RTR clock tree
source flow/setup.tcl
source flow/tree.tcl
load_design $build_dir/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

# Routing layers and clock wire parasitics
# The kit's clock wire figure is for the lower layers, about three times the resistance of M5 to M7.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layers $clock_wire_layers

# Take the SRAM clock pins off their nets
# Left on, they get a macro tree of their own that clocks them far ahead of their flops. They go back on
# the register tree's nearest leaf once it is built.
set macro_clock_pins [dict create]
foreach name $macro_cells {
  foreach lib_pin [get_lib_pins */$name/*] {
    if {[get_property $lib_pin is_clock]} {
      dict set macro_clock_pins $name [get_name $lib_pin] 1
    }
  }
}
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_clock_pins $master]} continue
  foreach pin [dict keys [dict get $macro_clock_pins $master]] {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} continue
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "Disconnected [expr {[llength $macro_clocks] / 2}] SRAM clock pins"

# Build the trees of clk_core and clk_cfg
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $cts_buffers -root_buf $cts_root_buffer

# Keep the tree builder's non-default rule on the trunks of the clock ports only, at twice the width
# The builder gives the rule to the root net of every gated branch too, about 70 of them among the NI and
# reduction flops, and the global router then spends its iterations taking it off them one by one.
proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {[llength $cell] > 0 && [get_property [lindex $cell 0] is_buffer]}]
}
proc fed_by_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return 0
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 1
}
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  if {[fed_by_port $net]} {
    incr trunk_nets
  } else {
    $net setNonDefaultRule NULL
  }
}
set tech [ord::get_db_tech]
foreach rule [$block getNonDefaultRules] {
  foreach name $clock_wire_layers {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      $layer_rule setWidth [expr {round($clock_trunk_width * [$layer getWidth])}]
    }
  }
}
puts "Trunk rule on $trunk_nets nets"

# Nets below a net in its tree, down to the leaves
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set below {}
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend below [$output getNet]
          }
        }
      }
    }
    if {[llength $below]} {
      lappend pending {*}$below
    } elseif {$current ne $net} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Clock each SRAM from a buffer of its own beside its clock pin
# The buffer is a sibling of the nearest leaf buffer: the same cell, fed from the net that feeds that leaf,
# so the macro is clocked at the leaf level of the tree. Hung directly on a leaf, a macro 59 um away
# was clocked 223 ps after the registers beside it (run cts-2), which cost setup on its read data and
# hold on its inputs.
set sram_buffers 0
set leaves [dict create]
foreach {iterm net} $macro_clocks {
  if {![dict exists $leaves $net]} {
    dict set leaves $net [tree_leaves $net]
  }
}
foreach {iterm net} $macro_clocks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach leaf [dict get $leaves $net] {
    # Skip the tree builder's delay buffers: their input lies early in the tree, and a macro fed beside
    # one was clocked 135 ps before the registers (probe tree-1).
    set leaf_driver [[$leaf getFirstOutput] getInst]
    if {[string match delaybuf* [$leaf_driver getName]]} {
      continue
    }
    lassign [$leaf_driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$best eq {}} {
    $iterm connect $net
    puts [format "  %-34s on %-28s no tree" $name [$net getName]]
    continue
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent {}
  foreach leaf_pin [$leaf_buffer getITerms] {
    if {[$leaf_pin isInputSignal]} {
      set parent [$leaf_pin getNet]
    }
  }
  set index [incr sram_buffers]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clock_buffer_$index"]
  set buffer_net [odb::dbNet_create $block "sram_clock_$index"]
  $buffer_net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach buffer_pin [$buffer getITerms] {
    if {[$buffer_pin isInputSignal]} {
      $buffer_pin connect $parent
    } elseif {[$buffer_pin isOutputSignal]} {
      $buffer_pin connect $buffer_net
    }
  }
  $iterm connect $buffer_net
  puts [format "  %-34s beside %-28s %.1f um from its pin" $name [$leaf_buffer getName] \
    [expr {$best_distance / double($dbu)}]]
}
puts "Clocked [expr {[llength $macro_clocks] / 2}] SRAM clock pins through $sram_buffers buffers"
global_connect

# Delay the early branches of clk_core to its median register
set_propagated_clock [all_clocks]
balance_clock clk_core ss $clock_delay_buffer $clock_delay_stage

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set cfg_port [lindex [get_property [get_clocks clk_cfg] sources] 0]
set cfg_box [[$block findBTerm [get_name $cfg_port]] getBBox]
set cfg_location [list [expr {[$cfg_box xMin] / double($dbu)}] [expr {[$cfg_box yMin] / double($dbu)}]]
set core_mean [mean_clock_arrival clk_core $clock_balance_corner]
set cfg_mean [mean_clock_arrival clk_cfg $clock_balance_corner]
set stages 0
set stage 0.0
while {$core_mean > $cfg_mean && ($stages == 0 || $stages < round(($core_mean - $cfg_mean) / $stage))} {
  insert_buffer -buffer_cell $clock_delay_buffer -net [get_name $cfg_port] -location $cfg_location \
    -buffer_name clk_cfg_delay -net_name clk_cfg_delayed
  incr stages
  if {$stages == 1} {
    estimate_parasitics -placement
    set stage [expr {[mean_clock_arrival clk_cfg $clock_balance_corner] - $cfg_mean}]
    if {$stage <= 0} {
      error "a delay stage at the clk_cfg port does not delay its flops"
    }
  }
}
estimate_parasitics -placement
puts [format "clk_cfg delayed by %d stages of %.1f ps: %.1f ps behind clk_core at %s" $stages $stage \
  [expr {$core_mean - [mean_clock_arrival clk_cfg $clock_balance_corner]}] $clock_balance_corner]

# Legalize the tree
set_propagated_clock [all_clocks]
join_regions
detailed_placement
puts "Clock tree built in [expr {[clock seconds] - $start}] s"

# Order the scan chains by clock leaf
source flow/scan_order.tcl

# Read the constraints again with the tree built, so that port budgets count from the mean clock arrival
# The scan enable is then freed again as load_design does.
set ::clock_tree_built 1
read_sdc constraints/$design_top.sdc
unset_case_analysis [get_ports scan_en]

time_scan_enable

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer the restitched scan links
repair_design

# Repair setup at SS over every failing endpoint, worst first, with a bounded effort
if {$setup_repair_iterations > 0} {
  repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100 -max_iterations $setup_repair_iterations \
    -max_utilization $repair_max_utilization -verbose
  puts "Setup repaired by [expr {[clock seconds] - $start}] s"
}

# Repair hold, mostly at FF and at the SRAM inputs
# The SRAM inputs need about 50 ps of hold at every corner, five buffers each, so the delay cells that
# the dont-use list bars are freed for this step.
unset_dont_use [get_lib_cells [lmap cell $hold_delay_cells {expr {"*/$cell"}}]]
set cells_before [llength [$block getInsts]]
# On the place-13 database the repair reached -0.29 ns of TNS in 8,000 iterations and then added buffers
# for over 2,000 more without gain, on one SRAM input (run cts-7), so it is capped there.
set hold_repair_iterations 8000
repair_timing -hold -hold_margin $hold_repair_margin -max_buffer_percent $hold_buffer_percent \
  -max_utilization $repair_max_utilization -max_iterations $hold_repair_iterations -verbose
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
puts "Hold repaired by [expr {[clock seconds] - $start}] s with $hold_buffers new cells"

# Legalize the repairs
join_regions
detailed_placement
check_placement -verbose
write_db $build_dir/5_cts.odb

# Report timing at SS and hold at FF, the trees and the area
estimate_parasitics -placement
report_stage 5_cts [list "hold repair: $hold_buffers cells added" "runtime: [expr {[clock seconds] - $start}] s"]
report_clocks 5_cts
report_cts -out_file $report_dir/5_cts_tree.txt
puts [exec cat $report_dir/5_cts_summary.txt]
