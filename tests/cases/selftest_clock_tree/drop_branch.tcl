# Final database with every clock sink of slot 3 moved onto slot 2's gated clock

read_db $::env(SELFTEST_IN)
set block [ord::get_db_block]

# Gated clocks of the two slots
set source NULL
set target NULL
foreach inst [$block getInsts] {
  switch [string map {\\ ""} [$inst getName]] {
    g_slot[3].u_clock_gate.u_cell { set source [[$inst findITerm GCLK] getNet] }
    g_slot[2].u_clock_gate.u_cell { set target [[$inst findITerm GCLK] getNet] }
  }
}
if {$source eq "NULL" || $target eq "NULL"} {
  puts "ERROR: no gated clock of slot 2 or slot 3 in $::env(SELFTEST_IN)"
  exit 1
}

# Sinks of slot 3, through its tree buffers, inverters and clock gates
set sinks {}
set queue [list $source]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    } elseif {[$iterm isClocked]} {
      lappend sinks $iterm
    }
  }
}
if {![llength $sinks]} {
  puts "ERROR: slot 3 has no clock sinks in $::env(SELFTEST_IN)"
  exit 1
}

foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $target
}
puts "moved [llength $sinks] sinks of slot 3 onto [$target getName]"
write_db $::env(SELFTEST_OUT)
