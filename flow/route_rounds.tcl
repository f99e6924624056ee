# Detailed routing with rounds of antenna repair on the real wires. Long wires that the global routes
# did not show can break the ratio, and each round routes the changed nets again.

proc route_with_antenna_repair {options report} {
  detailed_route {*}$options
  for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
    if {![check_antennas -report_file [stage_path reports/${report}_$round.txt]]} break
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    check_placement -verbose
    detailed_route {*}$options
  }
  set left [check_antennas -report_file [stage_path reports/$report.txt]]
  if {$left} {
    puts "WARNING: $left nets still break the antenna ratio after $::env(ANTENNA_ROUNDS) rounds"
  }
}
