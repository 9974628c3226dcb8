# Arles-RTR libraries and corners
source flow/settings.tcl
set_thread_count $threads
file mkdir $report_dir

# Technology and cell views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_cells {
  read_lef $platform_dir/lef/$macro.lef
}

# Slow and fast corners
# The kit's libraries put timing groups on output pins (STA-1212), and its fast RVT SIMPLE library
# lacks a few arcs of the slow one (STA-1111). Both are known and harmless here.
suppress_message STA 1212
suppress_message STA 1111
# The slow libraries are read first, so the constraints are in their units (ps and fF).
# The SRAMs have a typical view only, which serves both corners under the larger derate in the SDC.
# A stage that times only the slow corner sets corners to ss before it sources this file.
if {![info exists corners]} {
  set corners {ss ff}
}
define_corners {*}$corners
foreach corner $corners {
  set condition [string toupper $corner]
  foreach vt $vt_flavors {
    set flavor [dict get {L LVT R RVT SL SLVT} $vt]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob $build_dir/lib/asap7sc7p5t_${group}_${flavor}_${condition}_nldm_2*.lib]
    }
  }
  foreach macro $macro_cells {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

# Read a netlist or a database with its constraints and wire parasitics
proc load_design {input} {
  global design_top platform_dir dont_use_cells
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_verilog $input
    link_design $design_top
  }
  read_sdc constraints/$design_top.sdc
  # Free the scan enable, so that its tree is buffered and the shift paths get repaired. Sign-off's
  # modes hold it by case analysis instead. Shift runs at a tenth of the core clock, so the enable
  # gets ten core cycles here, as it has in the shift mode.
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock clk_core 0 [get_ports scan_en]
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -from [get_ports scan_en]
  source $platform_dir/setRC.tcl
  # The kit gives M8 and M9 no resistance, which stops the power grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
  # The scan flops and clock gates stay usable here: the netlist has them, and the scan swap needs them.
  set_dont_use [get_lib_cells [lmap cell $dont_use_cells {expr {$cell in {SDF* ICG*} ? [continue] : "*/$cell"}}]]
}
