# POINTER COPIES ON THEIR WINDOW'S LEAVES
# The tree builder clusters the pointer flops with their neighbours, so the
# loop's launch and capture clocks part high in the tree: in r24 the pointer
# flops and the window flops they feed shared only the second level (16 ps of
# reconvergence credit) and the pointer clock arrived 7 ps late, and in r32
# the launch clock arrived 45 ps after the capture clock. Each copy's five
# flops therefore join a leaf net that clocks some of the copy's worst
# window endpoints, which gives the loop a common clock path down to that
# leaf.
set block [ord::get_db_block]
set prefix $::env(BUGLE_PREFIX)
set pointer_flops {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp "^[string map {/ \\/} $prefix]u_aligner/pointer_q\\\[(\\d+)\\\]" $name -> bit]} {
    dict set pointer_flops $bit $inst
  }
}
if {[dict size $pointer_flops] == 0 || [dict size $pointer_flops] % 5} {
  utl::error FLW 981 "Found [dict size $pointer_flops] pointer flops, not copies of five."
}

estimate_parasitics -placement
set copies [expr {[dict size $pointer_flops] / 5}]
for {set copy 0} {$copy < $copies} {incr copy} {
  set members {}
  set starts {}
  for {set bit [expr {5 * $copy}]} {$bit < 5 * ($copy + 1)} {incr bit} {
    set flop [dict get $pointer_flops $bit]
    lappend members $flop
    lappend starts [get_pins [string map {\\ {}} [$flop getName]]/CLK]
  }

  # LEAF OF THE WORST WINDOW ENDPOINTS
  set votes {}
  foreach path [find_timing_paths -from $starts -path_delay max -group_path_count 200 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {![string match "*u_aligner/window_q*" [get_full_name $endpoint]]} {
      continue
    }
    set capture [[sta::sta_to_db_inst [get_cells -of_objects $endpoint]] findITerm CLK]
    dict incr votes [[$capture getNet] getName]
  }
  if {[dict size $votes] == 0} {
    utl::error FLW 982 "Pointer copy $copy reaches no window flop."
  }
  # The copy joins the earliest of those leaves. On r54's routed database the
  # copy on its most common window leaf still launched 292.9 ps late into a
  # window flop clocked 249.3 ps early, and the hold from the pointer flops
  # into the window was above 100 ps at FF in r24.
  set leaf_name ""
  set earliest 1e9
  foreach name [dict keys $votes] {
    set net [$block findNet $name]
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/CLK]
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
    if {$count && $sum / $count < $earliest} {
      set earliest [expr {$sum / $count}]
      set leaf_name $name
    }
  }
  set leaf [$block findNet $leaf_name]

  foreach flop $members {
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $leaf
  }
  utl::info FLW 983 "Pointer copy $copy clocked from $leaf_name ([dict get $votes $leaf_name] of\
    [tcl::mathop::+ {*}[dict values $votes]] worst window endpoints, [format %.1f $earliest] ps)."
}
