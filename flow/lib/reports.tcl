# ============================================================================
# reports.tcl  --  timing, area and threshold-voltage reports
# ============================================================================

proc flow_report {stage name} {
  set folder [file join $::flow(build) $stage]
  set report [file join $folder $name.rpt]
  set summary [flow_summary $stage]
  set out [open $report w]
  dict for {key value} $summary {
    puts $out [format "%-22s %s" $key $value]
  }
  close $out

  set out [open [file join $folder $name.metrics] w]
  puts $out [list array set metrics $summary]
  close $out

  if {[llength [all_clocks]]} {
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
      -digits 1 > [file join $folder ${name}_setup.rpt]
    report_checks -path_delay min -group_path_count 10 -digits 1 \
      > [file join $folder ${name}_hold.rpt]
  }
  puts "flow: $name [join [lmap {key value} $summary {format "%s=%s" $key $value}] " "]"
}

# Figures of one stage, as a dict.
proc flow_summary {stage} {
  set summary [dict create stage $stage]
  if {[llength [all_clocks]]} {
    dict set summary setup_wns_ps [format %.1f [sta::worst_slack -max]]
    dict set summary setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
    dict set summary hold_wns_ps  [format %.1f [sta::worst_slack -min]]
    dict set summary hold_tns_ps  [format %.1f [sta::total_negative_slack -min]]
  }

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set physical_area 0.0
  array set flavour {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE" || [string match DECAP* [$master getName]]} {
      set physical_area [expr {$physical_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        incr flavour($vt)
      }
    }
  }
  dict set summary cells          $cells
  dict set summary cell_area_um2  [format %.1f $cell_area]
  dict set summary macro_area_um2 [format %.1f $macro_area]
  dict set summary core_area_um2  [format %.1f $core_area]
  dict set summary utilization_pct \
    [format %.1f [expr {100.0 * ($cell_area + $macro_area + $physical_area) / $core_area}]]
  foreach vt {L R SL} {
    dict set summary vt_${vt}_pct [format %.1f [expr {$cells ? 100.0 * $flavour($vt) / $cells : 0}]]
  }
  return $summary
}
