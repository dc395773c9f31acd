# LIBERTY READER
proc liberty_tokens {text} {
  regsub -all {/\*.*?\*/} $text { } text
  regsub -all {\\\n} $text { } text
  return [regexp -all -inline {"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]} $text]
}

# One statement from position at: {attribute name value}, {complex name arguments}
# or {group name arguments body}, and the position after it.
proc liberty_statement {tokens at} {
  set name [lindex $tokens $at]
  incr at
  set next [lindex $tokens $at]
  if {$next eq ":"} {
    set value [string trim [lindex $tokens [incr at]] "\""]
    incr at
    while {[lindex $tokens $at] ni [list ";" "\}" ""]} {
      incr at
    }
    if {[lindex $tokens $at] eq ";"} {
      incr at
    }
    return [list [list attribute $name $value] $at]
  }
  if {$next ne "("} {
    error "Liberty statement $name is followed by '$next'"
  }
  set arguments {}
  incr at
  while {[set token [lindex $tokens $at]] ne ")"} {
    if {$token eq ""} {
      error "Liberty statement $name has no closing parenthesis"
    }
    if {$token ne ","} {
      lappend arguments [string trim $token "\""]
    }
    incr at
  }
  incr at
  if {[lindex $tokens $at] eq "\{"} {
    incr at
    set body {}
    while {[lindex $tokens $at] ne "\}"} {
      if {[lindex $tokens $at] eq ""} {
        error "Liberty group $name ([join $arguments ,]) is not closed"
      }
      if {[lindex $tokens $at] eq ";"} {
        incr at
        continue
      }
      lassign [liberty_statement $tokens $at] item at
      lappend body $item
    }
    incr at
    return [list [list group $name $arguments $body] $at]
  }
  if {[lindex $tokens $at] eq ";"} {
    incr at
  }
  return [list [list complex $name $arguments] $at]
}

proc liberty_numbers {argument} {
  return [lmap value [split $argument ", "] {
    if {$value eq ""} continue
    string trim $value
  }]
}

proc liberty_table {arguments body templates} {
  set template [lindex $arguments 0]
  set table [dict create variables {} index_1 {} index_2 {} values {}]
  if {[dict exists $templates $template]} {
    set table [dict merge $table [dict get $templates $template]]
  }
  foreach item $body {
    lassign $item kind name data
    if {$kind ne "complex"} continue
    switch $name {
      index_1 - index_2 {
        dict set table $name [liberty_numbers [lindex $data 0]]
      }
      values {
        dict set table values [lmap row $data {liberty_numbers $row}]
      }
    }
  }
  return $table
}

proc liberty_pin {body templates} {
  set pin [dict create direction "" capacitance "" clock false timing {}]
  foreach item $body {
    lassign $item kind name data
    if {$kind eq "attribute" && $name in {direction capacitance clock}} {
      dict set pin $name $data
    }
    if {$kind ne "group" || $name ne "timing"} continue
    set timing [dict create type combinational related "" tables {}]
    foreach entry [lindex $item 3] {
      lassign $entry entry_kind entry_name entry_data
      if {$entry_kind eq "attribute" && $entry_name eq "timing_type"} {
        dict set timing type $entry_data
      } elseif {$entry_kind eq "attribute" && $entry_name eq "related_pin"} {
        dict set timing related $entry_data
      } elseif {$entry_kind eq "group"} {
        dict set timing tables $entry_name [liberty_table $entry_data [lindex $entry 3] $templates]
      }
    }
    dict lappend pin timing $timing
  }
  return $pin
}

# The parts of a block's view that the views checks use: text, means, area, cell,
# pg_pins and pins. Each pin holds direction, capacitance, clock and timing, and
# each timing entry its type, related pin and tables, which give their variables,
# indices and values by table name (cell_rise, fall_constraint and so on).
proc read_view {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set tokens [liberty_tokens $text]
  lassign [liberty_statement $tokens 0] library at
  if {[lindex $library 0] ne "group" || [lindex $library 1] ne "library"} {
    error "$file does not begin with a library group"
  }
  if {$at != [llength $tokens]} {
    error "$file has text after its library group"
  }
  set view [dict create text $text means {} area "" cell "" pg_pins {} pins {}]
  if {[regexp {/\* Mean clock arrival over every register of each clock: ([^*]*)\. \*/} $text -> list]} {
    foreach entry [split $list ","] {
      if {[regexp {^\s*(\w+) ([-0-9.]+) ps\s*$} $entry -> clock value]} {
        dict set view means $clock $value
      }
    }
  }
  set templates {}
  foreach item [lindex $library 3] {
    lassign $item kind name arguments body
    if {$kind ne "group"} continue
    if {$name eq "lu_table_template"} {
      set template [dict create variables {} index_1 {} index_2 {}]
      foreach entry $body {
        lassign $entry entry_kind entry_name entry_data
        if {$entry_kind eq "attribute" && [string match variable_* $entry_name]} {
          dict lappend template variables $entry_data
        } elseif {$entry_kind eq "complex" && [string match index_* $entry_name]} {
          dict set template $entry_name [liberty_numbers [lindex $entry_data 0]]
        }
      }
      dict set templates [lindex $arguments 0] $template
    }
    if {$name ne "cell" || [dict get $view cell] ne ""} continue
    dict set view cell [lindex $arguments 0]
    foreach entry $body {
      lassign $entry entry_kind entry_name entry_data entry_body
      if {$entry_kind eq "attribute" && $entry_name eq "area"} {
        dict set view area $entry_data
      } elseif {$entry_kind eq "group" && $entry_name eq "pg_pin"} {
        dict lappend view pg_pins [lindex $entry_data 0]
      } elseif {$entry_kind eq "group" && $entry_name eq "pin"} {
        dict set view pins [lindex $entry_data 0] [liberty_pin $entry_body $templates]
      } elseif {$entry_kind eq "group" && $entry_name eq "bus"} {
        foreach bit $entry_body {
          if {[lindex $bit 0] eq "group" && [lindex $bit 1] eq "pin"} {
            dict set view pins [lindex $bit 2 0] [liberty_pin [lindex $bit 3] $templates]
          }
        }
      }
    }
  }
  return $view
}

# The value of a table of one variable (or a scalar) at x, by linear interpolation
# and, outside the indices, extrapolation from the end segments.
proc table_value {table x} {
  set values [lindex [dict get $table values] 0]
  set index [dict get $table index_1]
  if {[llength $values] == 1 || [llength $index] < 2} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
}

# The indices of every table of a view, by variable.
proc view_indices {view} {
  set found [dict create]
  dict for {name pin} [dict get $view pins] {
    foreach timing [dict get $pin timing] {
      dict for {table_name table} [dict get $timing tables] {
        foreach variable [dict get $table variables] key {index_1 index_2} {
          if {$variable eq ""} continue
          foreach value [dict get $table $key] {
            dict set found $variable $value 1
          }
        }
      }
    }
  }
  return [dict map {variable values} $found {lsort -real [dict keys $values]}]
}
