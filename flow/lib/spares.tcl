# Spare cells for later metal changes, placed after global placement

proc centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc insts_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[name_matches_any [$inst getName] $patterns]} {
      lappend found $inst
    }
  }
  return $found
}

# One cluster of spares around a point, each with a tie cell of its own holding its inputs low
proc place_spare_cluster {tag x y cells} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  set names {}
  set index 0
  foreach {master_name count} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare master $master_name is missing"
    }
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master spare_${tag}_$index]
      set tie [odb::dbInst_create $block $tie_master spare_${tag}_${index}_tie]
      set low [odb::dbNet_create $block spare_${tag}_${index}_low]
      [$tie findITerm L] connect $low
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      set column [expr {$index % 10}]
      set row [expr {$index / 10}]
      foreach cell [list $inst $tie] offset {0 1000} {
        $cell setLocation [expr {$x + $column * 2000 + $offset}] [expr {$y + $row * 270}]
        $cell setPlacementStatus PLACED
        lappend names [$cell getName]
      }
      incr index
    }
  }
  return $names
}

# Spares near the named logic, then one cluster in each cell of a coarse grid over the core
proc place_spare_cells {cells near_patterns grid} {
  set core [[ord::get_db_block] getCoreArea]
  set names {}
  set near [insts_matching $near_patterns]
  if {[llength $near] > 0} {
    lassign [centroid $near] x y
    lappend names {*}[place_spare_cluster near [expr {int($x)}] [expr {int($y)}] $cells]
    puts "flow: spare cluster near [llength $near] cells of {$near_patterns}"
  } elseif {[llength $near_patterns] > 0} {
    puts "flow: no cells match {$near_patterns}; spares spread only"
  }
  lassign $grid columns rows
  set width [expr {[$core dx] / $columns}]
  set height [expr {[$core dy] / $rows}]
  set one_each {}
  foreach {master count} $cells {
    lappend one_each $master 1
  }
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {[$core xMin] + int(($column + 0.5) * $width)}]
      set y [expr {[$core yMin] + int(($row + 0.5) * $height)}]
      lappend names {*}[place_spare_cluster ${column}_$row $x $y $one_each]
    }
  }
  set_dont_touch [get_cells $names]
  puts "flow: [llength $names] spare and tie cells"
}
