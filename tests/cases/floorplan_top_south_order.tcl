# bad input: two data pins of lane 1 swapped on the south edge, so neither lies below its lane pin
# fails: pin dac1_data[5] is out of order
set block [ord::get_db_block]
set first [lindex [[lindex [[$block findBTerm {dac1_data[4]}] getBPins] 0] getBoxes] 0]
set second [lindex [[lindex [[$block findBTerm {dac1_data[5]}] getBPins] 0] getBoxes] 0]
set first_location [list [ord::dbu_to_microns [$first xMin]] [ord::dbu_to_microns [$first yMin]]]
set second_location [list [ord::dbu_to_microns [$second xMin]] [ord::dbu_to_microns [$second yMin]]]
set size [list [ord::dbu_to_microns [$first getDX]] [ord::dbu_to_microns [$first getDY]]]
place_pin -pin_name {dac1_data[4]} -layer M5 -location [list [expr {[lindex $second_location 0] + [lindex $size 0] / 2}] 0] -pin_size $size -force_to_die_boundary
place_pin -pin_name {dac1_data[5]} -layer M5 -location [list [expr {[lindex $first_location 0] + [lindex $size 0] / 2}] 0] -pin_size $size -force_to_die_boundary
