# ============================================================================
# bank_table.tcl  --  bank path table and its latency verdict
# ============================================================================
# tclsh bank_table.tcl TABLE.tsv [text|rst]
set latency_bound 7
set path   [lindex $argv 0]
set format [expr {[llength $argv] > 1 ? [lindex $argv 1] : "text"}]

set file [open $path]
gets $file heading
set rows {}
while {[gets $file line] >= 0} {
  lappend rows [split $line \t]
}
close $file

proc lowest {values} {
  expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}
}

# ----------------------------------------------------------------------------
# Verdict of each macro
# ----------------------------------------------------------------------------
# A macro passes when every stage of both paths has a figure, none of them
# is negative, and the request and return stages together take no more
# cycles than the bound. A macro behind a clock gate also needs a figure at
# the gate's enable that is not negative. A table written before the gate
# column, or a macro without a gate, reads as no gate.
set failures {}
set farthest ""
set table {}
set gated 0
foreach row $rows {
  lassign $row macro distance request return gate enable
  set request [split $request ,]
  set return  [split $return ,]
  if {$gate eq ""} {
    set enable_cell "no gate"
  } else {
    incr gated
    set enable_cell [expr {$enable eq "" ? "no figure" : $enable}]
    if {$enable eq ""} {
      lappend failures "$macro has no figure for the enable of its clock gate $gate"
    } elseif {$enable < 0} {
      lappend failures "$macro has negative setup slack at the enable of its clock gate $gate ($enable ps)"
    }
  }
  set cycles ""
  if {![llength $request] || ![llength $return] || "" in $request || "" in $return} {
    lappend failures "$macro has no figure for a request or return stage"
  } else {
    set cycles [expr {[llength $request] + [llength $return] - 1}]
    if {$cycles > $latency_bound} {
      lappend failures "$macro takes $cycles cycles from pin to pin, more than $latency_bound"
    }
    foreach slack [concat $request $return] {
      if {$slack < 0} {
        lappend failures "$macro has a stage with negative setup slack ($slack ps)"
        break
      }
    }
  }
  lappend table [list $macro $distance [join $request ", "] [join $return ", "] $cycles $enable_cell]
  if {$farthest eq "" || $distance > [lindex $farthest 1]} {
    set farthest [list $macro $distance [lowest $request] [lowest $return] $cycles $enable_cell $gate]
  }
}
if {![llength $rows]} {
  lappend failures "the table has no macro"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set titles {Macro Distance "Request stages (ps)" "Return stages (ps)" Cycles "Gate enable (ps)"}
set widths [lmap title $titles { expr {[string length $title] + 4} }]
foreach row $table {
  set index 0
  foreach cell $row {
    lset widths $index [expr {max([lindex $widths $index], [string length $cell] + 4)}]
    incr index
  }
}
if {$format eq "rst"} {
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  puts $rule
  puts [join [lmap width $widths title $titles { format %-${width}s $title }] "  "]
  puts $rule
  foreach row $table {
    lassign $row macro distance request return cycles enable
    set cells [list "``$macro``" "$distance um" $request $return $cycles $enable]
    puts [string trimright [join [lmap width $widths cell $cells { format %-${width}s $cell }] "  "]]
  }
  puts $rule
} else {
  puts [join [lmap width $widths title $titles { format %-${width}s $title }] "  "]
  foreach row $table {
    puts [join [lmap width $widths cell $row { format %-${width}s $cell }] "  "]
  }
  if {$farthest ne ""} {
    lassign $farthest macro distance request return cycles enable gate
    puts [format "Farthest macro %s, %s um from the load pipe pins: lowest request stage %s ps, lowest return stage %s ps, %s cycles from pin to pin, bound %d." \
      $macro $distance $request $return $cycles $latency_bound]
    if {$gate eq ""} {
      puts "Its clock pin has no gate."
    } else {
      puts [format "Its clock gate %s has %s ps of setup slack at its enable." $gate $enable]
    }
  }
  puts [format "%d of %d macros are clocked through a gate." $gated [llength $rows]]
}

foreach failure $failures {
  puts stderr "FAIL  $failure"
}
if {[llength $failures]} {
  puts stderr "BANK PATHS FAIL: [llength $failures] findings"
  exit 1
}
puts stderr "BANK PATHS PASS"
