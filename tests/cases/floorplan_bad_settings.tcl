# Settings that the floorplan check must reject
# North pins on horizontal layers, signals routed on M8
source flow/settings.tcl
set pin_layers(north) {M4 M6}
set signal_layers {M2 M8}
