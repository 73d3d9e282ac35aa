foreach inst [$block getInsts] {
  set pin [$inst findITerm $pdn(power_net)]
  if {$pin ne "NULL" && ![[$inst getMaster] isBlock]} {
    $pin disconnect
    break
  }
}
