namespace eval bugle {
  # ORFS sources hooks inside a procedure, so shared values live here.
  variable prefix $::env(BUGLE_PREFIX)        ;# hierarchy above the engine's units
  variable aligner_width $::env(BUGLE_WEST_WIDTH)   ;# west strip for the aligner and extractor
  variable channel_width 10.0       ;# between a dictionary's pins and its x window's pins
  variable lane_gap 10.0            ;# between the two lanes of a macro row, for the xld_ pins
  variable dictionary_master fakeram7_256x32
  variable window_master fakeram_256x64

  # An instance name below the engine's top, without the hierarchy prefix.
  proc local_name {name} {
    variable prefix
    if {$prefix ne "" && [string first $prefix $name] == 0} {
      return [string range $name [string length $prefix] end]
    }
    return $name
  }

  # DIE, CORE AND GRIDS IN MICRONS
  proc microns {box} {
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$box xMin]) / $scale}] [expr {double([$box yMin]) / $scale}] \
      [expr {double([$box xMax]) / $scale}] [expr {double([$box yMax]) / $scale}]]
  }

  proc die {} {
    return [microns [[ord::get_db_block] getDieArea]]
  }

  proc core {} {
    return [microns [[ord::get_db_block] getCoreArea]]
  }

  # Whether a flop is the first stage of a synchroniser.
  proc is_first_sync_stage {inst} {
    return [regexp {/stage_q\[0\]} [string map {\\ {}} [$inst getName]]]
  }

  proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $scale}] [expr {double([$master getHeight]) / $scale}]]
  }

  proc site_width {} {
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    return [expr {double([[$row getSite] getWidth]) / [$block getDbUnitsPerMicron]}]
  }

  proc row_height {} {
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    return [expr {double([[$row getSite] getHeight]) / [$block getDbUnitsPerMicron]}]
  }

  proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
  }

  proc snap_track {value offset pitch} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
  }

  # LANES
  # Lanes 0 and 1 take the north row from west to east. The south row holds the
  # rest, packed to its east end, so that each lane's outlet stays next to the
  # multipliers and a short south row leaves its west end to the aligner.
  proc lane_slot {lane lanes} {
    if {$lane < 2} {
      return [list north $lane]
    }
    return [list south [expr {$lane - $lanes + 2}]]
  }

  # West edges of a row's lanes: the dictionary, then the channel, then the x window.
  proc lane_x {column} {
    variable aligner_width
    variable channel_width
    variable lane_gap
    variable dictionary_master
    variable window_master
    lassign [core] x0
    set dictionary [lindex [master_size $dictionary_master] 0]
    set window [lindex [master_size $window_master] 0]
    set lane_width [expr {$dictionary + $channel_width + $window}]
    set pitch [site_width]
    set dictionary_x [snap [expr {$x0 + $aligner_width + $column * ($lane_width + $lane_gap)}] $pitch]
    set window_x [snap [expr {$dictionary_x + $dictionary + $channel_width}] $pitch]
    return [list $dictionary_x $window_x [expr {$window_x + $window}]]
  }
}
