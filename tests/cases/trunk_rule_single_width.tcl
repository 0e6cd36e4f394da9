# every routing rule of the layout redefined at the minimum width and spacing
foreach rule [[ord::get_db_block] getNonDefaultRules] {
  foreach layer_rule [$rule getLayerRules] {
    set layer [$layer_rule getLayer]
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [$layer getSpacing]
  }
}
