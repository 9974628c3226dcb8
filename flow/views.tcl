# Arles-RTR hand-off views
# With both corners loaded, the fast timing model takes the slow corner's clock-to-output and hides
# hold misses at the tile level, so each corner's model is written in a session of its own.
set corners [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]
source flow/setup.tcl
set view_dir $build_dir/views
file mkdir $view_dir
read_db $build_dir/6_final.odb

# Constraints without the input driving cell
# The model would otherwise count the driver into every arc from an input, and the tile adds its own.
set sdc [open constraints/$design_top.sdc]
set text [read $sdc]
close $sdc
set view_sdc $view_dir/${design_top}_views.sdc
set file [open $view_sdc w]
puts -nonewline $file [regsub -all -line {^set_driving_cell .*$} $text {}]
close $file
read_sdc $view_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

# Timing model of this corner
write_timing_model -library_name ${design_top}_$corners -cell_name $design_top $view_dir/${design_top}_$corners.lib
puts "Wrote $view_dir/${design_top}_$corners.lib"

# Abstract, netlist and parasitics, once
if {$corners eq "ss"} {
  # Leave the reserved M7 stripes open in the abstract: the tile routes its buses there. The
  # stripes are routing blockages of this database only, and this session writes no database.
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $view_dir/$design_top.lef
  file copy -force $build_dir/6_final.v $view_dir/$design_top.v
  file copy -force $build_dir/6_final.spef $view_dir/$design_top.spef
  file copy -force $build_dir/6_final.gds $view_dir/$design_top.gds
  foreach mode_sdc [glob constraints/${design_top}*.sdc] {
    file copy -force $mode_sdc $view_dir/
  }
  puts "Wrote the abstract, netlist, parasitics, GDS and constraints to $view_dir"
}
