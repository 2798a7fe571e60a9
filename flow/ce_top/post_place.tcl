# Setup repair on the placed netlist. The stock flow waits for the clock tree,
# but the top is judged at placement, so we repair here and legalise again.
source flow/ce_top/ideal_latency.tcl
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Pilot hops into stages 1 to 3: from the stage before, through the
# repeaters that repair put on them, to the partitions' pil_ pins and the
# entries' data inputs
set hop_roots [dict create]
set hop_repeaters 0
set hop_most 0
set hop_slew 0
set hop_worst ""
foreach inst [[ord::get_db_block] getInsts] {
  if { ![regexp {^u_pilot_spine\.g_column\[[1-9]\]\.u_stage\.entry_q} [string map {\\ {}} [$inst getName]]] } {
    continue
  }
  foreach term [[[$inst findITerm D] getNet] getITerms] {
    if { ![$term isOutputSignal] } {
      continue
    }
    foreach input [[$term getInst] getITerms] {
      if { ![$input isInputSignal] || [$input getNet] == "NULL" } {
        continue
      }
      set root [$input getNet]
      while { 1 } {
        set driver ""
        foreach load [$root getITerms] {
          if { [$load isOutputSignal] } {
            set driver [$load getInst]
          }
        }
        if { $driver == "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
          break
        }
        set root [[$driver findITerm A] getNet]
      }
      if { $driver == "" || [dict exists $hop_roots [$root getName]] } {
        continue
      }
      # the root's buffer tree, level by level
      set level [list $root]
      set depth 0
      set repeaters 0
      set pins {}
      set hop 0
      while { [llength $level] } {
        set next {}
        foreach net $level {
          foreach load [$net getITerms] {
            if { ![$load isInputSignal] } {
              continue
            }
            set cell [$load getInst]
            lappend pins "[$cell getName]/[[$load getMTerm] getName]"
            if { [[$cell getMaster] isBlock] && [string match pil_* [[$load getMTerm] getName]] } {
              set hop 1
            } elseif { [regexp {^(BUF|HB)} [[$cell getMaster] getName]] } {
              lappend next [[$cell findITerm Y] getNet]
              incr repeaters
            }
          }
        }
        if { [llength $next] } {
          incr depth
        }
        set level $next
      }
      dict set hop_roots [$root getName] $hop
      if { !$hop } {
        continue
      }
      incr hop_repeaters $repeaters
      set hop_most [expr {max($hop_most, $depth)}]
      foreach pin $pins {
        set slew [get_property [get_pins $pin] slew_max]
        if { $slew > $hop_slew } {
          set hop_slew $slew
          set hop_worst $pin
        }
      }
    }
  }
}
set hops [llength [lsearch -all [dict values $hop_roots] 1]]
puts [format "pilot hops: %d hops into stages 1 to 3, %d repeaters, up to %d in a row, worst slew %.1f ps at %s (limit %.1f ps)" \
  $hops $hop_repeaters $hop_most $hop_slew $hop_worst [sta::max_slew_check_limit]]
