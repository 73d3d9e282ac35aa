set inst [lindex [macros] 0]
move_macro $inst [[$block getDieArea] xMin] [[$inst getBBox] yMin]
