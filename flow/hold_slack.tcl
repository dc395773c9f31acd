namespace eval bugle {
  # Hold slack of every register data input and SRAM input in the session's
  # present timing, with its class: a scan input is a shift link, an SRAM pin
  # an SRAM input and the rest functional. The hold loss between a repair
  # stage and extraction is read from two such files.
  proc write_hold_slack {path} {
    set block [ord::get_db_block]
    set out [open $path w]
    puts $out "endpoint\tclass\tslack_ps"
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set is_macro [$master isBlock]
      if {!$is_macro && ![$master isSequential]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name in {CLK clk SE ENA}} {
          continue
        }
        if {$is_macro} {
          set class sram
        } elseif {$pin_name eq "SI"} {
          set class shift
        } else {
          set class functional
        }
        set pin [get_pins [string map {\\ {}} [$inst getName]]/$pin_name]
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          continue
        }
        puts $out [format "%s\t%s\t%.2f" [get_full_name $pin] $class $slack]
        incr count
      }
    }
    close $out
    utl::info FLW 972 "Hold slack of $count endpoints written to $path."
  }
}
