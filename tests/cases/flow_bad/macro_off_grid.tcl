set inst [lindex [macros] 0]
set box [$inst getBBox]
move_macro $inst [expr {[$box xMin] + 1}] [$box yMin]
