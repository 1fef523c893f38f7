# SPARE GROUPS
# Sourced by the place stage after global placement. Each bank gets one group at the centroid of its own cells,
# which lie in its channel. The other groups are spread over a grid of tiles in proportion to the placed logic of
# each tile, and each starts at its tile's logic centroid, so detailed placement puts it among the cells that a
# later change would touch.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(SPARE_TILES) columns rows
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $rows}]

# LOGIC PER TILE
for {set tile 0} {$tile < $columns * $rows} {incr tile} {
  set tile_area($tile) 0.0
  set tile_x($tile) 0.0
  set tile_y($tile) 0.0
}
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $tile_width)))}]
  set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $tile_height)))}]
  set tile [expr {$row * $columns + $column}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set tile_area($tile) [expr {$tile_area($tile) + $area}]
  set tile_x($tile) [expr {$tile_x($tile) + $area * $x}]
  set tile_y($tile) [expr {$tile_y($tile) + $area * $y}]
  set logic_area [expr {$logic_area + $area}]
}

# GROUP CELLS
set group_cells {}
set group_area 0.0
foreach {function cell} $::env(SPARE_GROUP) {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no cell $cell"
  }
  lappend group_cells $function $master
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set tie_master [[ord::get_db] findMaster [lindex $::env(TIELO_CELL) 0]]
set tie_pin [lindex $::env(TIELO_CELL) 1]

# ONE GROUP PER BANK
# A bank's cells share its macro's name less the last two levels (g_bank[3].u_bank)
set bank_sums [dict create]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    regsub {[./][^./]+[./][^./]+$} [string map {\\ ""} [$macro getName]] {} prefix
    dict set bank_sums $prefix {0.0 0.0 0}
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^([^./]+[./][^./]+)[./]} [string map {\\ ""} [$inst getName]] -> prefix] ||
      ![dict exists $bank_sums $prefix] || [$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [dict get $bank_sums $prefix] sum_x sum_y count
  set box [$inst getBBox]
  dict set bank_sums $prefix [list [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}] \
    [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}] [incr count]]
}
set places {}
dict for {prefix sums} $bank_sums {
  lassign $sums sum_x sum_y count
  if {$count == 0} {
    error "spares: no placed cells of $prefix"
  }
  lappend places [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

# GROUPS PER TILE
# Tiles are visited row by row in a serpentine, and each takes the groups that its running share of the logic
# rounds to, so the total is exactly SPARE_GROUPS and no share is lost between tiles.
set groups [expr {$::env(SPARE_GROUPS) - [llength $places] / 2}]
set quantum [expr {$logic_area / $groups}]
set running 0.0
set given 0
for {set row 0} {$row < $rows} {incr row} {
  for {set step 0} {$step < $columns} {incr step} {
    set column [expr {$row % 2 ? $columns - 1 - $step : $step}]
    set tile [expr {$row * $columns + $column}]
    set running [expr {$running + $tile_area($tile)}]
    set due [expr {min($groups, int(floor($running / $quantum + 0.5)))}]
    set count [expr {$due - $given}]
    set given $due
    if {$count == 0} {
      continue
    }
    set centre_x [expr {$tile_x($tile) / $tile_area($tile)}]
    set centre_y [expr {$tile_y($tile) / $tile_area($tile)}]
    for {set k 0} {$k < $count} {incr k} {
      set offset [expr {($k - ($count - 1) / 2.0) * $tile_width / ($count + 1)}]
      lappend places [expr {round($centre_x + $offset)}] [expr {round($centre_y)}]
    }
  }
}

# INSERTION
# Each group has one low tie, which holds every input of the group, the flop's clock, data and scan pins
# included. A change takes a gate's input off the tie net and joins the gate's output to its load. Gates and
# ties are dont_touch so that repair and buffer removal leave them alone. The flop is not, since the tree
# builder stops on a dont_touch flop.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set number 0
set spare_insts {}
foreach {x y} $places {
  set prefix [format "spare_g%02d" $number]
  incr number
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  [$tie findITerm $tie_pin] connect $tie_net
  set members [list $tie]
  foreach {function master} $group_cells {
    set inst [odb::dbInst_create $block $master ${prefix}_$function]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend members $inst
  }

  # Two rows of cells side by side, from the group's place
  set half [expr {([llength $members] + 1) / 2}]
  set cursor_x [expr {$x - round($group_area / 2.0 * $dbu * $dbu / $row_height / 2.0)}]
  set start_x $cursor_x
  set index 0
  foreach inst $members {
    if {$index == $half} {
      set cursor_x $start_x
    }
    set inst_y [expr {$index < $half ? $y : $y - $row_height}]
    $inst setLocation $cursor_x $inst_y
    $inst setPlacementStatus PLACED
    set cursor_x [expr {$cursor_x + [[$inst getMaster] getWidth]}]
    lappend spare_insts $inst
    incr index
  }
}

# The supply pins are joined before dont_touch is set, since global_connect skips dont_touch cells
global_connect
foreach inst $spare_insts {
  if {![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_g*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set group_area [expr {$group_area + double([$tie_master getWidth]) * [$tie_master getHeight] / $dbu / $dbu}]
puts [format "spares: %d groups of %d cells, %.2f um2 each, %.1f um2 in all, %.2f%% of %.0f um2 of placed cells" \
  $number [llength $members] $group_area [expr {$number * $group_area}] \
  [expr {100.0 * $number * $group_area / $logic_area}] $logic_area]
