lassign [macros] first second
set box [$second getBBox]
move_macro $first [$box xMin] [$box yMin]
