# Clock pins whose slew passes a limit get a buffer of their own beside them. With skip_macros set,
# macro clock pins are left as they are: an SRAM's clock is planned early, and a buffer added on the
# routed block moves it later by a delay that the repair, timing the new net without wires, misses.

proc buffer_slow_clock_pins {limit master prefix {skip_macros 0}} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$skip_macros && [[[$iterm getInst] getMaster] isBlock]} {
      puts "Clock pin [get_full_name $pin]: slew [format %.3f $slew] ns, a macro pin, left"
      continue
    }
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $buffer_master "${prefix}_$count"]
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set near_net [odb::dbNet_create $block "${prefix}_${count}_clk"]
    $near_net setSigType CLOCK
    [$buffer findITerm X] connect $near_net
    $iterm disconnect
    $iterm connect $near_net
    puts "Clock pin [get_full_name $pin]: slew [format %.3f $slew] ns, buffered"
    incr count
  }
  return $count
}
