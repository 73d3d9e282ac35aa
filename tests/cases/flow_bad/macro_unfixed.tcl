[lindex [macros] 0] setPlacementStatus PLACED
