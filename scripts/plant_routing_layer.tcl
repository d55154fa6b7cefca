read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]

# req_valid gets a wire on M7, one layer above the bank's routing layers
set net [[$block findBTerm req_valid] getNet]
set layer [[$block getTech] findLayer M7]
set x [expr {[$die xMin] + 10000}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint $x [expr {[$die yMin] + 10000}]
$encoder addPoint $x [expr {[$die yMin] + 30000}]
$encoder end
puts "[$net getName] routed on [$layer getName]"

write_db $::env(DATABASE_OUT)
