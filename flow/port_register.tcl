# Arles-RTR link pin registers

# Register of a link output pin
# The flop that drives the port, reached through at most the given number of cells with one input and
# one output.
proc port_register {bterm levels} {
  set net [$bterm getNet]
  for {set depth 0} {$depth <= $levels} {incr depth} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} { return {} }
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} { return $inst }
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} { return {} }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}
