# expected: bus_order
set first [pad_of_port {bus_addr[0]}]
set second [pad_of_port {bus_addr[1]}]
set first_origin [$first getLocation]
set second_origin [$second getLocation]
foreach pad [list $first $second] origin [list $second_origin $first_origin] {
  $pad setPlacementStatus PLACED
  $pad setLocation {*}$origin
  $pad setPlacementStatus FIRM
}
