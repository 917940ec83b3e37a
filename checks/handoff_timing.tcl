set role $::env(HANDOFF_ROLE)
set work $::env(HANDOFF_WORK)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# the block flat, with its own parasitics and mode constraints
if {$role eq "flat"} {
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -digits 4 $work/flat.sdc

  # arrival at the register that the budgets count from
  set handle [open $work/reference.txt w]
  foreach clock [all_clocks] {
    set pin [lindex [at_mean_arrival [get_name $clock]] end]
    puts $handle [format "%s %.2f %.2f %s" [get_name $clock] [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  close $handle
}

# the abstract as one cell, with the port budgets around it
proc table_value {index values slew} {
  if {$slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$slew <= $x1 || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

if {$role eq "abstract"} {
  source $::env(HANDOFF_BUDGETS)
  set_propagated_clock [all_clocks]

  # The budgets count from the mean clock arrival at the block's port registers. The abstract
  # gives the fewest and most of its insertion, so the outside registers sit at their midpoint,
  # behind the same driver and with the same derates as inside.
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set handle [open $work/insertion.txt w]
  foreach clock [dict keys $insertion] {
    set pin [get_pins $instance/$clock]
    set slew [get_property $pin slew_max_rise]
    set index [dict get $insertion $clock index]
    set low [table_value $index [dict get $insertion $clock min] $slew]
    set high [table_value $index [dict get $insertion $clock max] $slew]
    set late($clock) [expr {[get_property $pin arrival_max_rise] + $high}]
    set early($clock) [expr {[get_property $pin arrival_min_rise] + $low}]
    puts $handle [format "%s %.2f %.2f %.2f %.2f %.2f" $clock $slew $low $high $early($clock) $late($clock)]
  }
  close $handle

  foreach entry $budgets {
    lassign $entry name clock direction low high
    set port [get_ports $name]
    if {$direction eq "input"} {
      set_input_delay -clock $clock -max [expr {$high + $late($clock)}] $port
      set_input_delay -clock $clock -min [expr {$low + $early($clock)}] $port
    } else {
      set_output_delay -clock $clock -max [expr {$high - $late($clock)}] $port
      set_output_delay -clock $clock -min [expr {$low - $early($clock)}] $port
    }
  }
}

# worst slack of every port, setup and hold
report_checks -path_delay min_max -format end
set handle [open $work/$role.txt w]
foreach port [concat [all_inputs] [all_outputs]] {
  puts $handle [format "%s %s %s %s" [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $handle
puts "$role: [llength [all_inputs]] inputs, [llength [all_outputs]] outputs written to $work/$role.txt"
