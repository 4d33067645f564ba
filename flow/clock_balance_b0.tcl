# A0's branch balance (flow/clock_balance.tcl) as B0 runs it on A0's tree:
# delay chains are buffering, and a gate or macro moves only to another net
# of the same tree; a pin behind one of A0's delay chains is not moved, since
# the chain would be left without a load. New chains are numbered on from
# A0's highest.
source [file join [file dirname [info script]] clock_balance.tcl]
set clock_balance::count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_delay_(\d+)$} [$inst getName] -> number]} {
    set clock_balance::count [expr {max($clock_balance::count, $number + 1)}]
  }
}
rename clock_balance::connect clock_balance::connect_a0
proc clock_balance::connect {iterm net} {
  set driver {}
  if {[$iterm getNet] ne "NULL"} {
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getName]
      }
    }
  }
  if {[string match clock_delay_* $driver]} {
    puts "clock balance: [clock_balance::pin_name $iterm] stays behind $driver"
    return
  }
  clock_balance::connect_a0 $iterm $net
}
