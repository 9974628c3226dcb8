# Arles-RTR functional mode
# Times in ps, capacitances in fF

# Core clock
create_clock -name clk_core -period 943 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Configuration clock
# The cluster divides clk_core by 2 and delivers both edge aligned, so clk_cfg is generated from clk_core
# on its own port and every path between the two domains is timed as synchronous.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# Test controls
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Both SRAM views are typical only, so they carry twice the derate of the corner libraries.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set cfg_reference [at_mean_arrival clk_cfg]

# Mesh links
set_input_delay {*}$core_reference -max 470 [get_ports link_*_in_*]
set_input_delay {*}$core_reference -min 0 [get_ports link_*_in_*]
set_output_delay {*}$core_reference -max 470 [get_ports link_*_out_*]
set_output_delay {*}$core_reference -min 0 [get_ports link_*_out_*]

# Cluster AXI4 ports
set_input_delay {*}$core_reference -max 380 [get_ports {axi_slv_* axi_mst_*} -filter "direction == input"]
set_input_delay {*}$core_reference -min 0 [get_ports {axi_slv_* axi_mst_*} -filter "direction == input"]
set_output_delay {*}$core_reference -max 380 [get_ports {axi_slv_* axi_mst_*} -filter "direction == output"]
set_output_delay {*}$core_reference -min 0 [get_ports {axi_slv_* axi_mst_*} -filter "direction == output"]

# Offload port
set_input_delay {*}$core_reference -max 380 [get_ports fpu_rsp_*]
set_input_delay {*}$core_reference -min 0 [get_ports fpu_rsp_*]
set_output_delay {*}$core_reference -max 380 [get_ports fpu_req_*]
set_output_delay {*}$core_reference -min 0 [get_ports fpu_req_*]

# Tile coordinate straps
set_input_delay {*}$core_reference -max 380 [get_ports {tile_x* tile_y*}]
set_input_delay {*}$core_reference -min 0 [get_ports {tile_x* tile_y*}]

# AXI4-Lite port
set_input_delay {*}$cfg_reference -max 755 [get_ports cfg_* -filter "direction == input"]
set_input_delay {*}$cfg_reference -min 0 [get_ports cfg_* -filter "direction == input"]
set_output_delay {*}$cfg_reference -max 755 [get_ports cfg_* -filter "direction == output"]
set_output_delay {*}$cfg_reference -min 0 [get_ports cfg_* -filter "direction == output"]

# Scan data
set_input_delay {*}$core_reference -max 470 [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max 470 [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]

# Resets
# Each reset gets a nominal arrival on its own clock, so that no input is left unconstrained.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg 0 [get_ports rst_cfg_n]
# Both resets are asynchronous and enter through their own two-flop synchronizers, so the wire to the
# first stage gets a bound of one core period instead of a clocked budget.
set_max_delay -ignore_clock_latency 943 -from [get_ports {rst_core_n rst_cfg_n}]
# An asynchronous input has no edge to hold against, and the synchronizer absorbs a late or early change.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
