# a strap on M9 that touches nothing else of the net
set swire [lindex [[$block findNet $pdn(ground_net)] getSWires] 0]
set die [$block getDieArea]
odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer M9] \
  [$die xMin] [$die yMin] [expr {[$die xMin] + 2000}] [expr {[$die yMin] + 1600}] STRIPE
