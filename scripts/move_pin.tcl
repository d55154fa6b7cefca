read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]

# req_valid from the west edge to the east edge, at the same height
set pin [lindex [[$block findBTerm req_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set layer [$box getTechLayer]
set y1 [$box yMin]
set y2 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y1 [$die xMax] $y2
puts "req_valid moved to the east edge"

write_db $::env(DATABASE_OUT)
