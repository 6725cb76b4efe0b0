# Floorplan and macro placement

source flow/setup.tcl

# read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $build_dir/synth.v
link_design $level
read_constraints $constraints
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27

# Sum the netlist's areas from the LEF, which is what placement and signoff measure.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

switch $level {
  pcl_slice {
    # find the slice's macros by instance and master name
    proc slice_macro {pattern master} {
      set found {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
          lappend found [list [$inst getName] $inst]
        }
      }
      return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
    }
    set tuple_keys [slice_macro *u_key* fakeram_256x128]
    set tuple_words [slice_macro *u_word* fakeram7_256x34]
    set leaves [slice_macro *u_leaf* fakeram_256x128]
    set node [slice_macro *u_node* fakeram_256x64]
    if {[llength $tuple_keys] != [llength $tuple_words] || [llength $leaves] != 3 || [llength $node] != 1} {
      error "slice macros not as planned: [llength $tuple_keys] keys, [llength $tuple_words] words, [llength $leaves] leaves, [llength $node] nodes"
    }

    # List the columns of the band from west to east, each from the bottom up. A tuple column is
    # the key macro over its word macro, the first leaf column carries the node macro, and the two
    # other leaf columns stand alone at 84 um, next to the logic strip.
    set columns {}
    foreach key $tuple_keys word $tuple_words {
      lappend columns [list $word $key]
    }
    lappend columns [list [lindex $leaves 0] [lindex $node 0]]
    lappend columns [list [lindex $leaves 1]]
    lappend columns [list [lindex $leaves 2]]

    # Pair the columns pin edge to pin edge: the west column of a pair is mirrored (MY) so that its
    # pins face east, the east column stays R0 with its pins facing west, and the escape channel lies
    # between them. Pairs stand back to back. A column left without a partner is mirrored and faces
    # the logic strip across a channel of its own.
    set channel_width 15.0
    #
    # A wire can cross a column only where no macro stands, so the two macros of a tall column are
    # kept 4.32 um apart. The gaps give nets between neighbouring channels a passage at mid height,
    # near the word macros' tops and the first leaf's top, where the router finds it; without them
    # such nets ran over the macros.
    set stack_gap 4.32
    set column_width 0.0
    set band_height 0.0
    foreach column $columns {
      set height [expr {([llength $column] - 1) * $stack_gap}]
      foreach inst $column {
        set master [$inst getMaster]
        set column_width [expr {max($column_width, [$master getWidth] / double($dbu))}]
        set height [expr {$height + [$master getHeight] / double($dbu)}]
      }
      set band_height [expr {max($band_height, $height)}]
    }
    set pair_count [expr {([llength $columns] + 1) / 2}]
    set band_width [expr {$pair_count * (2 * $column_width + $channel_width)}]
    if {[llength $columns] % 2} {
      set band_width [expr {$band_width - $column_width}]
    }

    # The margins north and south of the band, with the gap in each tall column, carry every wire
    # that crosses a column, because M1 to M4 are blocked over the macros and M5 runs north and
    # south. About 600 nets cross the east column of the middle pair, and M2 and M4 give about 30
    # usable tracks a micron there after the cells' own wiring, so margins and gap take 27 um
    # together. The hash lanes and the pins sit north, above the short leaf columns, so the north
    # margin takes the larger share.
    set south_margin 10.08
    set north_margin 12.96

    # Size the core for the starting utilization of cells, taps and macros. A row gets a tap every
    # 25 um and an endcap at each end.
    set utilization 0.50
    set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
    set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
    set core_height [expr {ceil(($band_height + $south_margin + $north_margin) / 2.16) * 2.16}]
    set rows [expr {round($core_height / $row_height)}]
    set core_width $band_width
    for {set pass 0} {$pass < 4} {incr pass} {
      set taps [expr {$rows * (ceil($core_width / 25.0) + 2)}]
      set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
      set core_width [expr {round($core_area / $core_height / 0.432) * 0.432}]
    }
    set strip_width [expr {$core_width - $band_width}]
    if {$strip_width < 4.0} {
      error "logic strip of [format %.1f $strip_width] um is too narrow for the slice's own logic"
    }

    # Keep the core and the die on the grids of 0.432 um across (sites and M5 tracks) and 2.16 um
    # up (rows and M4 tracks), so that copies at the top land on track.
    set core_offset 1.08
    set die_width [expr {$core_width + 2 * $core_offset}]
    set die_height [expr {$core_height + 2 * $core_offset}]
  }
  default {
    error "no floorplan for level $level"
  }
}

# report the derivation
puts [format "cells %.1f um2, macros %.1f um2, taps about %d" $cell_area $macro_area [expr {int($taps)}]]
puts [format "band %.2f x %.2f um, %d columns in %d pairs, channels %.1f um" $band_width $band_height \
  [llength $columns] $pair_count $channel_width]
puts [format "core %.2f x %.2f um for %.0f%% utilization, logic strip %.2f um" $core_width $core_height \
  [expr {100 * $utilization}] $strip_width]
puts [format "die %.3f x %.3f um" $die_width $die_height]

# make the outline
set core_top [expr {$die_height - $core_offset}]
set core_right [expr {$die_width - $core_offset}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_offset $core_offset $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Place the band against the west edge of the core, above the south margin. Rows of macros start
# on an M4 track, so their pins, which sit on the 48 nm pitch, line up with the tracks.
set band_bottom [expr {round(($core_offset + $south_margin) / 0.048) * 0.048}]
set x $core_offset
set index 0
foreach column $columns {
  set west [expr {$index % 2 == 0}]
  set orientation [expr {$west ? "MY" : "R0"}]
  set y $band_bottom
  foreach inst $column {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    # Put a narrower macro against the column's back edge. Its channel widens there, and no pocket
    # is left between two pairs, where cells could reach nothing but the margin.
    set left [expr {$west ? $x : $x + $column_width - $width}]
    place_macro -macro_name [$inst getName] -location [list $left $y] -orientation $orientation
    set y [expr {$y + $height + $stack_gap}]
  }
  set x [expr {$x + $column_width}]
  if {$west} {
    set x [expr {$x + $channel_width}]
  }
  incr index
}

check_macros

write_db $build_dir/floorplan.odb
