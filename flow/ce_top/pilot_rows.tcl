# Pilot stages as rows, every bit's cells at the x of its own pil_ pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets of more loads are the stage's shared controls, not a bit's own.
set bit_fanout 4
# share of the bit rows that the bits' cells fill
set bit_fill 0.75
# free sites after every cell, for repair's upsizing
set cell_gap 1

proc plain { name } {
  string map {\\ {}} $name
}

proc signal_net { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
    return ""
  }
  return $net
}

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc on_partition { net } {
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}

proc is_repeater { inst } {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_inverter { inst } {
  regexp {^INV} [[$inst getMaster] getName]
}

proc centre_x { inst } {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc repeater_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [signal_net $iterm] != "" } {
      return [$iterm getNet]
    }
  }
  return ""
}

proc repeater_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [signal_net $iterm] != "" } {
      return [$iterm getNet]
    }
  }
  return ""
}

# The net that a load's net is buffered from, and whether an odd number of
# inverters stands between them
proc tree_root { net } {
  set parity 0
  set driver [net_driver $net]
  while { $driver != "" && [is_repeater $driver] } {
    if { [is_inverter $driver] } {
      set parity [expr {1 - $parity}]
    }
    set net [repeater_input $driver]
    set driver [net_driver $net]
  }
  list [$net getName] $parity
}

# Cells packed into rows, each as near its wanted x as the row fronts allow.
# The rows are taken nearest the region's middle first.
# The scan stitch swaps every DFFHQN flop for its SDFH twin in place after
# placement, so a flop's place is as wide as the twin.
proc room { inst } {
  set master [$inst getMaster]
  set width [$master getWidth]
  if { [regsub {^DFFHQN} [$master getName] SDFH twin] } {
    set scan [[ord::get_db] findMaster $twin]
    if { $scan != "NULL" } {
      set width [expr {max($width, [$scan getWidth])}]
    }
  }
  return $width
}

proc pack { cells rows low high gap site } {
  set front [dict create]
  foreach row $rows {
    dict set front [lindex $row 0] $low
  }
  set worst 0
  foreach entry [lsort -integer -index 1 $cells] {
    lassign $entry inst wanted
    set width [room $inst]
    set best ""
    foreach row $rows {
      lassign $row y orient
      set x [expr {max($wanted, [dict get $front $y])}]
      set x [expr {$low + ($x - $low + $site - 1) / $site * $site}]
      if { $x + $width > $high } {
        continue
      }
      if { $best == "" || $x - $wanted < [lindex $best 0] } {
        set best [list [expr {$x - $wanted}] $x $y $orient]
      }
    }
    if { $best == "" } {
      utl::error FLW 901 "pilot rows: no room for [$inst getName] in its rows"
    }
    lassign $best shift x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set front $y [expr {$x + $width + $gap * $site}]
    set worst [expr {max($worst, $shift)}]
  }
  return $worst
}

# rows by height and orientation
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# entry flops of every column by name
set entries [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^u_pilot_spine\.g_column\[(\d+)\]\.u_stage\.entry_q\[(\d+)\]} [plain [$inst getName]] -> column index] } {
    dict set entries $column $index $inst
  }
}
if { [dict size $entries] == 0 } {
  utl::error FLW 902 "pilot rows: no entry flops under u_pilot_spine.g_column\[*\].u_stage"
}

foreach column [lsort -integer [dict keys $entries]] {
  set flops [dict get $entries $column]
  set width [expr {[dict size $flops] / 2}]
  set region [$block findRegion pilot_stage_$column]
  if { $region == "NULL" } {
    utl::error FLW 903 "pilot rows: no region pilot_stage_$column"
  }
  set group [lindex [$region getGroups] 0]
  set box [lindex [$region getBoundaries] 0]

  # Each bit: its two entry flops and the cells that only they feed, up to
  # the net that reaches the partitions' pil_ pins
  set bits {}
  set owned [dict create]
  for {set bit 0} {$bit < $width} {incr bit} {
    set seeds [list [dict get $flops $bit] [dict get $flops [expr {$bit + $width}]]]
    set cells $seeds
    set pins {}
    set frontier $seeds
    while { [llength $frontier] } {
      set next {}
      foreach inst $frontier {
        foreach iterm [$inst getITerms] {
          if { ![$iterm isOutputSignal] || [set net [signal_net $iterm]] == "" } {
            continue
          }
          if { [on_partition $net] } {
            foreach load [$net getITerms] {
              if { [[[$load getInst] getMaster] isBlock] && [string match pil_* [[$load getMTerm] getName]] } {
                set pin [$load getBBox]
                lappend pins [expr {([$pin xMin] + [$pin xMax]) / 2}]
              }
            }
            continue
          }
          set loads [net_loads $net]
          if { [llength $loads] > $bit_fanout } {
            continue
          }
          foreach load $loads {
            set cell [$load getInst]
            if { [[$cell getMaster] isSequential] || [lsearch -exact $cells $cell] >= 0 } {
              continue
            }
            lappend cells $cell
            lappend next $cell
          }
        }
      }
      set frontier $next
    }
    if { ![llength $pins] } {
      utl::error FLW 904 "pilot rows: bit $bit of column $column reaches no pil_ pin"
    }
    set x [expr {round([tcl::mathop::+ {*}$pins] / double([llength $pins]))}]
    lappend bits [list $x $cells]
    foreach cell $cells {
      dict set owned [$cell getName] $bit
    }
  }

  # bit rows in the middle of the region, the rest for the trees' buffers
  set rows {}
  for {set y [$box yMin]} {$y + $row_height <= [$box yMax]} {incr y $row_height} {
    lappend rows [list $y [dict get $row_orient $y]]
  }
  set middle [expr {([$box yMin] + [$box yMax] - $row_height) / 2.0}]
  set rows [lsort -command [list apply {{middle a b} {
    expr {abs([lindex $a 0] - $middle) < abs([lindex $b 0] - $middle) ? -1 : 1}
  }} $middle] $rows]
  set area 0
  set cells {}
  foreach entry $bits {
    lassign $entry x members
    foreach inst $members {
      set cell_width [room $inst]
      incr area [expr {$cell_width + $cell_gap * $site}]
      lappend cells [list $inst [expr {$x - [[$inst getMaster] getWidth] / 2}]]
    }
  }
  set bit_rows [expr {int(ceil($area / ($bit_fill * ([$box xMax] - [$box xMin]))))}]
  if { $bit_rows >= [llength $rows] } {
    utl::error FLW 905 "pilot rows: column $column needs $bit_rows bit rows, the region has [llength $rows]"
  }
  set shift [pack $cells [lrange $rows 0 [expr {$bit_rows - 1}]] [$box xMin] [$box xMax] $cell_gap $site]

  # Write-enable and read-select trees: the loads on the bits' cells that
  # come from shared nets, by the tree's root and polarity
  set trees [dict create]
  set root_of [dict create]
  foreach entry $bits {
    foreach inst [lindex $entry 1] {
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK" || [set net [signal_net $iterm]] == "" } {
          continue
        }
        if { [llength [net_loads $net]] <= $bit_fanout || [on_partition $net] } {
          continue
        }
        set root [tree_root $net]
        dict set root_of $iterm $root
        dict lappend trees [lindex $root 0] $iterm
      }
    }
  }

  # Each tree is walked depth first from its root. A net that feeds nothing
  # but the bits' cells and such nets is the stage's own, and only its loads
  # are shared out, in that order, so that each subtree takes a run of loads
  # in x and its buffers stay local. A net keeps as many loads as it had. The
  # reset and other trees that reach beyond the stage keep their wiring.
  set moved 0
  set buffers {}
  foreach root_name [dict keys $trees] {
    set pooled [dict create]
    foreach iterm [dict get $trees $root_name] {
      dict set pooled $iterm 1
    }
    set nets {}
    set stack [list [list [$block findNet $root_name] 0 ""]]
    while { [llength $stack] } {
      lassign [lindex $stack end] net parity driver
      set stack [lrange $stack 0 end-1]
      set own {}
      set children {}
      set foreign 0
      foreach load [net_loads $net] {
        set inst [$load getInst]
        if { [dict exists $pooled $load] } {
          lappend own $load
        } elseif { [is_repeater $inst] && ![dict exists $owned [$inst getName]] } {
          lappend children $inst
        } else {
          set foreign 1
        }
      }
      lappend nets [list $net $parity $driver $own $children $foreign]
      foreach inst [lreverse $children] {
        lappend stack [list [repeater_output $inst] [expr {[is_inverter $inst] ? 1 - $parity : $parity}] $inst]
      }
    }
    set local [dict create]
    foreach entry [lreverse $nets] {
      lassign $entry net parity driver own children foreign
      set only [expr {!$foreign}]
      foreach inst $children {
        if { ![dict exists $local [[repeater_output $inst] getName]] } {
          set only 0
        }
      }
      if { $only } {
        dict set local [$net getName] 1
      }
    }

    foreach parity {0 1} {
      set loads {}
      foreach entry $nets {
        lassign $entry net net_parity driver own
        if { $net_parity == $parity && [dict exists $local [$net getName]] } {
          foreach iterm $own {
            lappend loads [list $iterm [centre_x [$iterm getInst]]]
          }
        }
      }
      set loads [lsort -integer -index 1 $loads]
      set next 0
      foreach entry $nets {
        lassign $entry net net_parity driver own
        if { $net_parity != $parity || ![dict exists $local [$net getName]] } {
          continue
        }
        foreach load [lrange $loads $next [expr {$next + [llength $own] - 1}]] {
          set iterm [lindex $load 0]
          if { [$iterm getNet] != $net } {
            $iterm disconnect
            $iterm connect $net
            incr moved
          }
        }
        incr next [llength $own]
      }
    }

    # the stage's own buffers from the leaves up, each at the middle of its loads
    set wanted [dict create]
    foreach entry [lreverse $nets] {
      lassign $entry net parity driver
      if { $driver == "" || ![dict exists $local [$net getName]] } {
        continue
      }
      set xs {}
      foreach load [net_loads $net] {
        set cell [$load getInst]
        lappend xs [expr {[dict exists $wanted [$cell getName]] ? [dict get $wanted [$cell getName]] : [centre_x $cell]}]
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      dict set wanted [$driver getName] $x
      lappend buffers [list $driver [expr {$x - [[$driver getMaster] getWidth] / 2}]]
    }
  }
  set buffer_shift [pack $buffers [lrange $rows $bit_rows end] [$box xMin] [$box xMax] $cell_gap $site]

  # Every rewired load must still hang from the same root with the same polarity.
  dict for {iterm root} $root_of {
    if { [tree_root [$iterm getNet]] ne $root } {
      utl::error FLW 907 "pilot rows: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] now hangs from [tree_root [$iterm getNet]], not $root"
    }
  }

  set members 0
  foreach entry [concat $cells $buffers] {
    set inst [lindex $entry 0]
    if { [$inst getGroup] != $group } {
      if { [$inst getGroup] != "NULL" } {
        [$inst getGroup] removeInst $inst
      }
      $group addInst $inst
    }
    incr members
  }
  utl::info FLW 908 [format "pilot rows: column %d, %d bits in %d rows of %s, %d cells (%d buffers) within %.3f um of their place, %d loads of %d trees rewired" \
    $column $width $bit_rows [$region getName] $members [llength $buffers] [expr {max($shift, $buffer_shift) / double($dbu)}] \
    $moved [dict size $trees]]
}
