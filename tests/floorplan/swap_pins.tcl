# Swap the pins of det0_data[3] and det0_data[4] in a copy of the placed top
read_db $::env(TVR_GOOD_ODB)
set block [ord::get_db_block]
set first [$block findBTerm "det0_data\[3\]"]
set second [$block findBTerm "det0_data\[4\]"]
if {$first eq "NULL" || $second eq "NULL"} {
    puts "det0_data\[3\] or det0_data\[4\] not found"
    exit 1
}

# Move each pin's shape to the other's place
set first_pin [lindex [$first getBPins] 0]
set second_pin [lindex [$second getBPins] 0]
set first_box [lindex [$first_pin getBoxes] 0]
set second_box [lindex [$second_pin getBoxes] 0]
set dx [expr {[$second_box xMin] - [$first_box xMin]}]
foreach {pin shift} [list $first_pin $dx $second_pin [expr {-$dx}]] {
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set x_min [expr {[$box xMin] + $shift}]
    set x_max [expr {[$box xMax] + $shift}]
    set y_min [$box yMin]
    set y_max [$box yMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x_min $y_min $x_max $y_max
}
write_db $::env(TVR_BAD_ODB)
