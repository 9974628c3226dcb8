# One west link output register moved to the middle of the core
set case_inst [$block findInst {u_out_w.out_data\[241\]_reg}]
set case_core [$block getCoreArea]
$case_inst setPlacementStatus PLACED
$case_inst setLocation [expr {([$case_core xMin] + [$case_core xMax]) / 2}] [expr {([$case_core yMin] + [$case_core yMax]) / 2}]
puts "Case: [$case_inst getName] moved to the middle of the core"
