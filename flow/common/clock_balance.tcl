# Clock arrivals evened out with delay buffers after the tree is built
#
# The tree builder balances the branches behind clock gates against the free
# register tree only coarsely, so whole branches arrive tens of ps early. We
# take the latest register (SRAMs included) as the target and walk the tree
# from its root. A
# branch whose latest register is at least one buffer delay early gets delay
# buffers in front of it, as many as fit, and is not entered further; any
# other branch is entered. Each round is timed again, until nothing fits.
proc clock_balance_latency { pin corner } {
  set latest {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    if { [lindex $key 1] == $corner } {
      lappend latest [sta::time_sta_ui $time]
    }
  }
  if { ![llength $latest] } {
    return ""
  }
  return [tcl::mathfunc::max {*}$latest]
}

# output net of a buffer, inverter or clock gate; NULL for any other cell
proc clock_balance_output { inst } {
  if { ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] } {
    return "NULL"
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# latest register behind a net, memoised in clock_balance_below
proc clock_balance_subtree { net } {
  global clock_balance_below clock_balance_latencies
  if { [info exists clock_balance_below($net)] } {
    return $clock_balance_below($net)
  }
  set latest ""
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [info exists clock_balance_latencies($iterm)] } {
      set time $clock_balance_latencies($iterm)
    } else {
      set output [clock_balance_output [$iterm getInst]]
      if { $output == "NULL" } {
        continue
      }
      set time [clock_balance_subtree $output]
    }
    if { $time != "" && ($latest == "" || $time > $latest) } {
      set latest $time
    }
  }
  set clock_balance_below($net) $latest
  return $latest
}

# one buffer in front of a load pin, next to it
# insert_buffer crashed (signal 11 in makeNewInstName) on this hierarchical
# netlist, so the buffer is made in odb.
proc clock_balance_insert { iterm master } {
  global clock_balance_count
  set block [ord::get_db_block]
  set name "clock_balance_$clock_balance_count"
  incr clock_balance_count
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master ${name}_buf]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $iterm disconnect
  $iterm connect $output
  foreach pin [$buffer getITerms] {
    if { [$pin isInputSignal] } {
      $pin connect $net
    } elseif { [$pin isOutputSignal] } {
      $pin connect $output
    }
  }
  set location [[$iterm getInst] getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
}

# A net that drives registers only is the tree's last stage. Its registers
# differ by their wires alone, and a buffer at one of them behind a slow
# edge cost 35 ps where 22 were meant (run t2), so the stage is balanced as
# a whole in front of its driver.
proc clock_balance_last_stage { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [clock_balance_output [$iterm getInst]] != "NULL" } {
      return 0
    }
  }
  return 1
}

proc clock_balance_visit { net target step buffer } {
  global clock_balance_latencies
  set inserted 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    # A register can hang on an inner net of the tree beside later branches,
    # so it gets its own buffers.
    if { [info exists clock_balance_latencies($iterm)] } {
      set latest $clock_balance_latencies($iterm)
      set output "NULL"
    } else {
      set output [clock_balance_output [$iterm getInst]]
      if { $output == "NULL" } {
        continue
      }
      set latest [clock_balance_subtree $output]
    }
    if { $latest == "" } {
      continue
    }
    set room [expr {$target - $latest}]
    if { $room >= $step } {
      set count [expr {max(1, int($room / (1.3 * $step)))}]
      for { set i 0 } { $i < $count } { incr i } {
        clock_balance_insert $iterm $buffer
      }
      incr inserted $count
    } elseif { $output != "NULL" && ![clock_balance_last_stage $output] } {
      incr inserted [clock_balance_visit $output $target $step $buffer]
    }
  }
  return $inserted
}

# root_net: the clock port's net; step: delay of one buffer in ps
proc clock_balance { root_net corner buffer step rounds } {
  global clock_balance_below clock_balance_latencies clock_balance_count
  set clock_balance_count 0
  set buffer [[ord::get_db] findMaster $buffer]
  set total 0
  set target ""
  for { set round 0 } { $round < $rounds } { incr round } {
    array unset clock_balance_below
    array unset clock_balance_latencies
    sta::worst_slack_cmd max
    set times {}
    foreach pin [sta::all_registers -clock_pins] {
      set time [clock_balance_latency $pin $corner]
      if { $time != "" } {
        set clock_balance_latencies([sta::sta_to_db_pin $pin]) $time
        lappend times $time
      }
    }
    # The first round's latest register stays the target, so that a buffer
    # that comes out slower than the step cannot pull the others after it.
    set latest [tcl::mathfunc::max {*}$times]
    if { $target == "" } {
      set target $latest
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set inserted [clock_balance_visit $root_net $target $step $buffer]
    puts [format "clock balance: round %d, registers %.1f to %.1f ps at %s, %d buffers" \
      $round $earliest $latest $corner $inserted]
    if { !$inserted } {
      break
    }
    incr total $inserted
    estimate_parasitics -placement
  }
  global_connect
  return $total
}
