# Arles-RTR detailed route
source flow/setup.tcl
source flow/tree.tcl
set ::clock_tree_built 1
load_design $build_dir/5_grt.odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Detailed route
# Hold the router to the signal layers: M8 and M9 carry the grid only.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set start [clock seconds]
detailed_route -output_drc $report_dir/6_route_drc.rpt -droute_end_iter $detailed_route_iterations \
  -verbose 1
puts "Detailed route done in [expr {[clock seconds] - $start}] s"

# Check antennas and repair them with jumpers
# The kit has no diode cell, and its technology LEF has no antenna rules, so the check is expected to be clean.
set antennas [check_antennas -report_file $report_dir/6_route_antenna.txt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $report_dir/6_route_drc.rpt -droute_end_iter $detailed_route_iterations \
    -verbose 1
  set antennas [check_antennas -report_file $report_dir/6_route_antenna.txt]
}
write_db $build_dir/6_route.odb

# Report the routing: violations, antennas and area
set drc_count [llength [regexp -all -inline -line {^\s*violation type} [exec cat $report_dir/6_route_drc.rpt]]]
set summary [open $report_dir/6_route_summary.txt w]
puts $summary "detailed route: $drc_count violations, runtime [expr {[clock seconds] - $start}] s"
puts $summary "antennas: $antennas nets"
close $summary
report_design_area >> $report_dir/6_route_summary.txt
puts [exec cat $report_dir/6_route_summary.txt]
