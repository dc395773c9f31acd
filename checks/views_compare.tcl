set design [expr {[info exists ::env(VIEWS_DESIGN)] ? $::env(VIEWS_DESIGN) : "bugle_spmv"}]
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set name ${design}_${mode}_$corner
set out_dir $::env(VIEWS_OUT)
set optimism_limit 0.0
set pessimism_limit 10.0
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# A table counts only if its side finished and renamed it.
proc read_table {side} {
  set file $::out_dir/${::name}_$side.txt
  if {![file exists $file]} {
    set reason "did not finish"
    if {[file exists $file.part]} {
      set stream [open $file.part]
      foreach line [split [read $stream] "\n"] {
        if {[string match "error *" $line]} {
          set reason [string range $line 6 end]
        }
      }
      close $stream
    }
    fail "$side side: $reason"
    return {}
  }
  set stream [open $file]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  if {[lindex $lines end] ne "complete"} {
    fail "$side side: $file is incomplete"
    return {}
  }
  return $lines
}

# PIN COMPARISON
set flat [read_table flat]
set view [read_table view]
set flat_slacks {}
set view_slacks {}
set flat_notes {}
foreach {lines target notes} [list $flat flat_slacks flat_notes $view view_slacks view_notes] {
  foreach line $lines {
    switch [lindex $line 0] {
      slack - arrival {
        dict set $target [lrange $line 1 5] [lindex $line 6]
      }
      feedthrough {
        dict set $notes feedthrough [lindex $line 1]
      }
      mean {
        dict set $notes [lindex $line 1] [lrange $line 2 3]
      }
    }
  }
}

set record [open $out_dir/${name}_compare.txt w]
puts $record [format "%-16s %-6s %-4s %7s %7s %10s %10s %9s" pin check edge clock x view flat optimism]
set pins {}
set compared 0
if {[llength $flat] && [llength $view]} {
  dict for {key flat_value} $flat_slacks {
    lassign $key pin check edge clock x
    set view_value [expr {[dict exists $view_slacks $key] ? [dict get $view_slacks $key] : "none"}]
    if {$flat_value eq "none" && $view_value eq "none"} continue
    dict set pins $pin seen 1
    if {$flat_value eq "none"} {
      dict lappend pins $pin extra "$check $edge"
      puts $record [format "%-16s %-6s %-4s %7s %7s %10s %10s %9s" $pin $check $edge $clock $x $view_value none arc]
      continue
    }
    if {$view_value eq "none"} {
      dict lappend pins $pin missing "$check $edge"
      puts $record [format "%-16s %-6s %-4s %7s %7s %10s %10s %9s" $pin $check $edge $clock $x none $flat_value path]
      continue
    }
    incr compared
    # Above 0 the view is optimistic: more slack at an input, an earlier late or a
    # later early arrival at an output.
    set delta [expr {$check eq "late" ? $flat_value - $view_value : $view_value - $flat_value}]
    set delta [expr {round(100 * $delta) / 100.0}]
    puts $record [format "%-16s %-6s %-4s %7s %7s %10s %10s %9.2f" $pin $check $edge $clock $x $view_value $flat_value $delta]
    set where "$check $edge, clock slew $clock, [expr {$check in {setup hold} ? "data slew" : "load"}] $x"
    if {![dict exists $pins $pin high] || $delta > [lindex [dict get $pins $pin high] 0]} {
      dict set pins $pin high [list $delta $where]
    }
    if {![dict exists $pins $pin low] || $delta < [lindex [dict get $pins $pin low] 0]} {
      dict set pins $pin low [list $delta $where]
    }
  }
  dict for {key view_value} $view_slacks {
    if {$view_value eq "none" || [dict exists $flat_slacks $key]} continue
    dict lappend pins [lindex $key 0] extra "[lindex $key 1] [lindex $key 2]"
  }
}
close $record

set optimistic {}
set pessimistic {}
set unmatched {}
dict for {pin entry} $pins {
  set problems {}
  if {[dict exists $entry missing]} {
    lappend problems "flat timing has a path and the view no arc ([join [lsort -unique [dict get $entry missing]] {, }])"
    lappend unmatched $pin
  }
  if {[dict exists $entry extra]} {
    lappend problems "the view has an arc where flat timing has no path ([join [lsort -unique [dict get $entry extra]] {, }])"
    lappend unmatched $pin
  }
  if {[dict exists $entry high]} {
    lassign [dict get $entry high] delta where
    if {$delta > $optimism_limit} {
      lappend problems [format "optimistic by %.2f ps (%s)" $delta $where]
      lappend optimistic [list $pin $delta $where]
    }
    lassign [dict get $entry low] delta where
    if {$delta < -$pessimism_limit} {
      lappend problems [format "pessimistic by %.2f ps (%s)" [expr {-$delta}] $where]
      lappend pessimistic [list $pin $delta $where]
    }
  }
  if {[llength $problems]} {
    fail "$pin: [join $problems {; }]"
  }
}

# The flat side finds no path from an input to an output unless the view needs a
# combinational arc, which the contract has none of.
if {[dict exists $flat_notes feedthrough] && [dict get $flat_notes feedthrough] > 0} {
  fail "flat timing has [dict get $flat_notes feedthrough] paths from an input to an output"
}

# SUMMARY
puts "views_check $name: [dict size $pins] pins, $compared points compared"
if {[llength $flat] && ![llength $view]} {
  set timed {}
  dict for {key value} $flat_slacks {
    if {$value ne "none"} {
      dict set timed [lindex $key 0] 1
    }
  }
  puts "flat timing has paths at [dict size $timed] pins, which have no view to compare"
}
foreach clock {clk ring_clk} {
  if {[llength $view] && [dict exists $flat_notes $clock]} {
    lassign [dict get $flat_notes $clock] signoff header
    puts [format "mean clock arrival of %s: header %s ps, sign-off's at this corner %.1f ps" $clock $header $signoff]
  }
}
if {[llength $optimistic]} {
  lassign [lindex [lsort -real -decreasing -index 1 $optimistic] 0] pin delta where
  puts [format "%d pins optimistic, worst %s by %.2f ps (%s)" [llength $optimistic] $pin $delta $where]
}
if {[llength $pessimistic]} {
  lassign [lindex [lsort -real -increasing -index 1 $pessimistic] 0] pin delta where
  puts [format "%d pins pessimistic beyond %.0f ps, worst %s by %.2f ps (%s)" [llength $pessimistic] $pessimism_limit $pin [expr {-$delta}] $where]
}
if {[llength $unmatched]} {
  puts "[llength [lsort -unique $unmatched]] pins with a path on one side only"
}
set closest {}
dict for {pin entry} $pins {
  if {[dict exists $entry high]} {
    lappend closest [list $pin {*}[dict get $entry high]]
  }
}
if {[llength $closest]} {
  lassign [lindex [lsort -real -decreasing -index 1 $closest] 0] pin delta where
  puts [format "least pessimistic point: %s at %+.2f ps of optimism (%s)" $pin $delta $where]
}

# HOLD IN A PARENT
# At FF the macro's own register-to-register hold in a parent whose clock buffers
# drive its clock pins, against the macro alone, endpoint by endpoint.
if {$corner eq "fast"} {
  set alone {}
  foreach line [read_table alone] {
    if {[lindex $line 0] eq "hold"} {
      dict set alone [lindex $line 1] [lindex $line 3]
    }
  }
  set worst ""
  set deltas {}
  foreach line [read_table buffered] {
    if {[lindex $line 0] ne "hold"} continue
    lassign $line - endpoint startpoint slack
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $endpoint $startpoint]
    }
    if {[dict exists $alone $endpoint]} {
      lappend deltas [list [expr {$slack - [dict get $alone $endpoint]}] $endpoint]
    }
  }
  if {$worst eq ""} {
    fail "no register-to-register hold path in the parent"
  } else {
    lassign $worst slack endpoint startpoint
    puts [format "hold in a parent at FF: worst %.3f ps at %s from %s" $slack $endpoint $startpoint]
    if {$slack < 0} {
      fail [format "hold inside the macro in a parent is %.3f ps" $slack]
    }
  }
  if {[llength $deltas]} {
    set deltas [lsort -real -index 0 $deltas]
    puts [format "parent less alone over %d endpoints: least %+.3f ps (%s), median %+.3f ps, most %+.3f ps" \
      [llength $deltas] [lindex $deltas 0 0] [lindex $deltas 0 1] \
      [lindex $deltas [expr {[llength $deltas] / 2}] 0] [lindex $deltas end 0]]
  }
}

if {$failures} {
  puts "views_check $name: FAIL, $failures problems"
  exit 1
}
puts "views_check $name: PASS"
