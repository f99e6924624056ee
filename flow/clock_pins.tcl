# Clock pins whose slew passes a limit get a buffer of their own beside them

proc buffer_slow_clock_pins {limit master prefix} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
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
