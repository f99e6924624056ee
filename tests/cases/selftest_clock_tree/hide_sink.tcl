# Final database with one register clocked through an AND gate, which the clock walk does not follow

read_db $::env(SELFTEST_IN)
set block [ord::get_db_block]

set register [$block findInst {u_allocator.free_fresh\[2\]_reg}]
if {$register eq "NULL"} {
  puts "ERROR: no u_allocator.free_fresh\[2\]_reg in $::env(SELFTEST_IN)"
  exit 1
}
set clock_pin [$register findITerm CLK]
set clock_net [$clock_pin getNet]

set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] selftest_clock_and]
$gate setLocation {*}[$register getLocation]
$gate setPlacementStatus PLACED
[$gate findITerm A] connect $clock_net
[$gate findITerm B] connect $clock_net
set hidden_net [odb::dbNet_create $block selftest_clock_hidden]
[$gate findITerm X] connect $hidden_net
$clock_pin disconnect
$clock_pin connect $hidden_net
puts "clocked [$register getName] through [$gate getName]"
write_db $::env(SELFTEST_OUT)
