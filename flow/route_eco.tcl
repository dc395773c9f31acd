# POST-ROUTE HOLD ECO
# Hold repair before routing works on estimated wires, and extraction of the
# routed database takes up to about 17 ps from a few endpoints, most of them
# SRAM data pins whose clock arrives late through its routed leaf wire (r30).
# Each endpoint that misses hold gets delay cells at its pin until it reads
# the target, the new cells are legalized with every other cell locked, and
# the block is routed again along its global route guides (see REROUTE). Slack is judged against the
# flow's own constraints, with the extra SRAM hold margin, on an extraction of
# the routed database made in a session of its own (flow/route_eco_spef.tcl),
# since extraction in this session would spoil the wires that the router
# keeps. A database with no miss is written as it was read.

set eco_target 3
set eco_setup_margin 20
# Endpoints under eco_miss ps take delay cells. Only a trial of the ECO itself
# raises it (BUGLE_ECO_MISS), so that a database with no miss still gets cells.
set eco_miss [expr {[info exists ::env(BUGLE_ECO_MISS)] ? $::env(BUGLE_ECO_MISS) : 0}]
set eco_rounds 4
set eco_cell HB1xp67_ASAP7_75t_L
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# The database that this stage read, unless the caller names another.
if {![info exists ::eco_source_odb]} {
  set ::eco_source_odb $::env(RESULTS_DIR)/5_route.odb
}

proc eco_extract {odb} {
  set spef $::env(RESULTS_DIR)/6_1_route_eco.spef
  set log $::env(RESULTS_DIR)/6_1_route_eco_spef.log
  exec env ECO_ODB=$odb ECO_SPEF=$spef openroad -exit -no_init -threads 4 \
    $::env(FLOW_DIR)/route_eco_spef.tcl >& $log
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

proc eco_worst {kind corner} {
  set ends [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/layer_rc.tcl
eco_extract $::eco_source_odb
set eco_hold [eco_worst min fast]
puts "Route ECO start: setup [eco_worst max slow] ps at slow, hold $eco_hold ps at fast"
if {$eco_hold eq "none" || $eco_hold >= $eco_miss} {
  puts "Route ECO end: no hold miss, database unchanged"
  return
}

# DELAY CELLS
# Global routing state is kept from here, so that only the nets that the new
# cells touch get new guides.
source $::env(FASTROUTE_TCL)
# The final stages' sessions erase FILL_CELLS, so the fill cells put back
# after the route are the masters of the fillers taken out here.
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict set fill_masters [$master getName] 1
  }
}
set fill_masters [dict keys $fill_masters]
if {[llength $fill_masters] == 0} {
  utl::error FLW 948 "Route ECO: the routed database has no fill cells to put back."
}
remove_fillers
global_route -start_incremental

set touched {}
set inserted 0
set repaired {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  # Each search frees the paths of the one before, so endpoints are read first.
  # The first round takes the misses, and later ones those of them still under
  # the target.
  set misses {}
  foreach end [find_timing_paths -path_delay min -scenes fast -slack_max [expr {max($eco_target, $eco_miss)}] \
      -group_path_count 5000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {$round == 1 ? $slack < $eco_miss : [lsearch -exact $repaired $name] >= 0} {
      lappend misses [list $name $slack]
    }
  }
  set pins {}
  foreach miss $misses {
    lassign $miss name hold
    set setup [find_timing_paths -path_delay max -scenes slow -to [get_pins $name]]
    if {[llength $setup] && [get_property [lindex $setup 0] slack] < $eco_setup_margin} {
      puts "Route ECO $name: hold [format %.1f $hold] ps, setup too short for a delay cell"
      continue
    }
    lappend pins $name
  }
  if {[llength $pins] == 0} {
    break
  }
  lappend repaired {*}$pins

  foreach name $pins {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    lappend touched [[$iterm getNet] getName]
    lassign [$iterm getAvgXY] found x y
    incr inserted
    insert_buffer -buffer_cell $eco_cell -load_pins $pin \
      -location [list [expr {double($x) / $scale}] [expr {double($y) / $scale}]] \
      -buffer_name route_eco_hold_$inserted -net_name route_eco_hold_net_$inserted
  }
  puts "Route ECO round $round: [llength $pins] endpoints under $eco_target ps, [llength $pins] delay cells"
}

if {$inserted == 0} {
  utl::error FLW 944 "Route ECO: hold misses at [eco_worst min fast] ps, and no endpoint allows a delay cell."
}

# LEGALIZE
# The new cells stand where insert_buffer put them, off the site grid, so each
# first takes the nearest site of its row. Only the new cells may move, so no
# routed cell leaves its wires.
foreach inst [$block getInsts] {
  if {![string match *route_eco_hold_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set pitch [$site_row getSpacing]
    set x [expr {[$box xMin] + round(double($x - [$box xMin]) / $pitch) * $pitch}]
    $inst setOrient [$site_row getOrient]
    $inst setLocation $x [$box yMin]
    break
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match *route_eco_hold_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# REROUTE
# Every signal net loses its wires and keeps the guide that the incremental
# global route gives it, so the detailed router routes the whole block again
# along the routed block's guides, as the sign-off command's help on closing
# gives for an ECO's route on a routed block. Rerouting only the new cells'
# nets and their neighbours' did not end clean: in r36 the wires kept beside
# the new cells left 344 spacing violations and a pin without an access point
# (DRT-1231), and in r46, with every net within a row and 2 um of the three
# new cells ripped, the router stood at 325 M1 and M2 spacing violations from
# its fourth pass on. A whole detailed route costs about an hour on twelve
# threads, and only a build that misses hold after routing pays it.
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set ripped 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr ripped
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  utl::error FLW 947 "Route ECO: [llength $unguided] nets have no guide after global routing,\
    [lindex $unguided 0] the first."
}
set touched [lsort -unique $touched]
puts "Route ECO: [llength $touched] nets of the new cells, $ripped nets lose their wires and keep their guides"
# The final stage's session has no routing settings, so the router's own
# arguments are given here as the route stage gives them.
set drc_report $::env(REPORTS_DIR)/6_1_route_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# ROUTE CHECK
# The fill stage fails unless the ECO's route ends with no violation.
if {![file exists $drc_report]} {
  utl::error FLW 946 "Route ECO: the router wrote no violation report."
}
set stream [open $drc_report]
set violations [regexp -all -line {violation type} [read $stream]]
close $stream
if {$violations > 0} {
  utl::error FLW 945 "Route ECO: $violations routing violations remain (6_1_route_eco_drc.rpt)."
}
filler_placement $fill_masters
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
eco_extract $::env(RESULTS_DIR)/6_1_fill.odb
puts "Route ECO end: $inserted delay cells, every net routed again,\
  setup [eco_worst max slow] ps at slow, hold [eco_worst min fast] ps at fast"
