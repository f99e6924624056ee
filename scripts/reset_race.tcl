# Core reset assertion: how far the clear reaches the registers in front of the SRAMs behind
# u_reset_sync.memory_run, with the flip-flops' clear arcs timed
source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_DB)
read_mode_sdc func
read_spef $::env(RACE_SPEF)
set_propagated_clock [all_clocks]
set sta_preset_clear_arcs_enabled 1

proc arrival_report {args} {
  sta::redirect_string_begin
  report_checks -path_delay min -from [get_ports rst_n] {*}$args -format full -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {([-0-9.]+)\s+data arrival time} $text -> arrival]
      || ![regexp {\n\s+([-0-9.]+) \^ \S+/CLK } $text -> clock]} {
    puts $text
    error "no path found for $args"
  }
  return [list $arrival $clock [lindex [regexp -inline {Endpoint: (\S+)} $text] 1]]
}

set memory [sta::find_pin u_reset_sync.memory_run_reg/D]
if {$memory eq "NULL"} { error "u_reset_sync.memory_run_reg/D not found" }
lassign [arrival_report -to $memory] memory_arrival memory_clock

set registers {}
foreach name [split [string trim [read [open $::env(RACE_REGISTERS)]]] "\n"] {
  set pin [sta::find_pin "[string map {[ \\[ ] \\]} $name]/D"]
  if {$pin eq "NULL"} { error "$name/D not found" }
  lappend registers $pin
}
set clear [sta::find_pin u_reset_sync.second_reg/Q]
lassign [arrival_report -through $clear -to $registers] clear_arrival clear_clock endpoint

set lead [expr {($clear_arrival - $clear_clock) - ($memory_arrival - $memory_clock)}]
puts [format "RACE %s: memory_run D at %.3f ns (clock %.3f), clear at %s D at %.3f ns (clock %.3f), %d registers, lead %.3f ns" \
  $::env(CORNER) $memory_arrival $memory_clock $endpoint $clear_arrival $clear_clock [llength $registers] $lead]
