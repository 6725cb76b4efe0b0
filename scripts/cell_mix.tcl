# Threshold mix and utilization

source flow/setup.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/final.odb"}]
set slvt_limit 25.0
set starting_target 50.0
set failures 0

# Return {cells slvt used core} of a block: standard cells without taps, fillers and decaps, the
# SLVT ones among them, the area of standard cells, taps and macros, and the core area, in um2.
proc measure {block} {
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cells 0
  set slvt 0
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(DECAP|FILLER)} $name]} continue
    set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu2}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  return [list $cells $slvt $used [expr {[$core dx] * [$core dy] / $dbu2}]]
}

# Open a database of its own, apart from the session's.
proc open_block {file} {
  if {![file exists $file]} {
    puts "FAIL: no database $file"
    exit 1
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  return [list $database [[$database getChip] getBlock]]
}

puts "reading $database"
lassign [open_block $database] session block

# Swap cells to their SLVT twins, when asked, until a third are SLVT, to see the limit fail. The
# database on disk is untouched.
if {[info exists ::env(BREAK)] && $::env(BREAK) ne ""} {
  lassign [measure $block] cells slvt
  foreach inst [$block getInsts] {
    if {$slvt >= $cells / 3} break
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
    set twin [$session findMaster ${stem}SL]
    if {$twin eq "NULL" || [string match TAPCELL* $name]} continue
    $inst swapMaster $twin
    incr slvt
  }
  puts "fault: $slvt cells swapped to or already SLVT"
}

# threshold mix of this level
lassign [measure $block] cells slvt used core
if {!$cells} {
  puts "FAIL: no standard cells in $database"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set line [format "%s: %d of %d standard cells are SLVT, %.1f%% (at most %.0f%%)" $level $slvt $cells $share $slvt_limit]
if {$share > $slvt_limit} {
  puts "FAIL: $line"
  incr failures
} else {
  puts "pass: $line"
}

# Count each copy of a hardened block with the cells of its own database, so that the share
# covers the whole block.
set copies 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "pcl_slice"} {
    incr copies
  }
}
if {$copies} {
  set slice_db [expr {[info exists ::env(SLICE_DB)] ? $::env(SLICE_DB) : "build/pcl_slice/final.odb"}]
  puts "reading $slice_db for $copies slices"
  lassign [open_block $slice_db] slice_session slice_block
  lassign [measure $slice_block] slice_cells slice_slvt
  odb::dbDatabase_destroy $slice_session
  set all_cells [expr {$cells + $copies * $slice_cells}]
  set all_slvt [expr {$slvt + $copies * $slice_slvt}]
  set block_share [expr {100.0 * $all_slvt / $all_cells}]
  set line [format "block: %d of %d standard cells are SLVT, %.1f%% (at most %.0f%%), with %d slices of %d cells" \
    $all_slvt $all_cells $block_share $slvt_limit $copies $slice_cells]
  if {$block_share > $slvt_limit} {
    puts "FAIL: $line"
    incr failures
  } else {
    puts "pass: $line"
  }
}

# utilization, standard cells, taps and macros over the core
puts [format "utilization %.1f%%: %.1f um2 of cells, taps and macros in a core of %.1f um2" \
  [expr {100.0 * $used / $core}] $used $core]
if {$level eq "pcl_slice"} {
  set start_db [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$build_dir/power.odb"}]
  lassign [open_block $start_db] start_session start_block
  lassign [measure $start_block] start_cells start_slvt start_used start_core
  odb::dbDatabase_destroy $start_session
  puts [format "starting utilization %.1f%% on %s, against the starting figure of %.0f%%, now %+.1f points" \
    [expr {100.0 * $start_used / $start_core}] $start_db $starting_target \
    [expr {100.0 * ($used / $core - $start_used / $start_core)}]]
}

if {$failures} {
  puts "cell mix FAIL on $database"
  exit 1
}
puts "cell mix PASS on $database"
