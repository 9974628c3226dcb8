# East and west link pins in one order, as two edges sorted alike
# Each link_w_ pin is moved level with the link_e_ pin of the same name, so in pins face in pins.
set case_moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match link_e_* $name]} continue
  set east_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set west [$block findBTerm [string map {link_e_ link_w_} $name]]
  set west_pin [lindex [$west getBPins] 0]
  set west_box [lindex [$west_pin getBoxes] 0]
  set x1 [$west_box xMin]
  set x2 [$west_box xMax]
  odb::dbBPin_destroy $west_pin
  set moved [odb::dbBPin_create $west]
  odb::dbBox_create $moved [$east_box getTechLayer] $x1 [$east_box yMin] $x2 [$east_box yMax]
  $moved setPlacementStatus PLACED
  incr case_moved
}
puts "Case: $case_moved west link pins moved level with the east pins of the same name"
