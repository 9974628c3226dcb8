# Arles-RTR link pin registers

# Register of a link pin
# The flop that drives an output port, or that is the only load of an input port and takes it on D,
# reached through at most the given number of cells with one input and one output.
proc port_register {bterm levels} {
  set net [$bterm getNet]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  for {set depth 0} {$depth <= $levels} {incr depth} {
    if {$output} {
      set iterm [$net getFirstOutput]
      if {$iterm eq "NULL"} { return {} }
    } else {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} { return {} }
      set iterm [lindex $loads 0]
    }
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return [expr {$output || [[$iterm getMTerm] getName] eq "D" ? $inst : {}}]
    }
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} { return {} }
    set net [expr {$output ? [[lindex $inputs 0] getNet] : [[lindex $outputs 0] getNet]}]
  }
  return {}
}
