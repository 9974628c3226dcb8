# Arles-RTR pin order
# South and north edges run west to east, east and west edges run south to north.
# Pins of a group are placed in dictionary order, so bus bits stay together and ascend.

set pin_order(south) {
  fpu_*
  axi_mst_*
  clk_core clk_cfg
  rst_core_n rst_cfg_n
  cfg_*
  scan_*
  tile_*
  axi_slv_*
  link_s_*
}
set pin_order(north) {link_n_*}
# East inputs and west outputs share the south half of the slots, so abutted tiles face
# every out pin to the neighbor's in pin of the same name.
set pin_order(east) {link_e_in_* link_e_out_*}
set pin_order(west) {link_w_out_* link_w_in_*}
