# Spare cell clusters for metal-only fixes, sourced by the scan stage once
# global placement has given every flop a location

# Reach
# A fix may spend half of the setup margin at SS on its detour to a spare and
# back, which an x2 spare covers on either edge within 15 um of the logic that
# it changes. A cluster's cells lie within about 1.5 um of its grid point, and
# the flops move a little between this placement and the final one.
set spare_reach 15.0
set grid_radius [expr {$spare_reach - 2.0}]
set spare_rows 4

# Cluster contents
set spare_kinds {
  inv   INVx2_ASAP7_75t_L   2
  buf   BUFx2_ASAP7_75t_L   1
  nand2 NAND2x2_ASAP7_75t_L 1
  nor2  NOR2x2_ASAP7_75t_L  1
  nand3 NAND3x2_ASAP7_75t_L 1
  nor3  NOR3x2_ASAP7_75t_L  1
  ao21  AO21x2_ASAP7_75t_L  1
  ao22  AO22x2_ASAP7_75t_L  1
  oa21  OA21x2_ASAP7_75t_L  1
  xor2  XOR2x2_ASAP7_75t_L  1
  flop  SDFHx2_ASAP7_75t_L  1
  tielo TIELOx1_ASAP7_75t_L 1
}

# Regions
source [file join [file dirname [info script]] spare_regions.tcl]
set spare_block [ord::get_db_block]
set spare_regions [spare_regions $spare_block]

# Flops per region
# Each rectangle of a region keeps its flop count and the box that its flops
# span, since global placement leaves parts of the regions empty.
set region_flops [dict create]
set rectangle_flops [dict create]
foreach {region rectangles} $spare_regions {
  dict set region_flops $region 0
  foreach rectangle $rectangles {
    dict set rectangle_flops $rectangle [list 0 {}]
  }
}
foreach inst [$spare_block getInsts] {
  if {![is_flop $inst]} continue
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach {region rectangles} $spare_regions {
    foreach rectangle $rectangles {
      if {![inside_rectangle $rectangle $x $y]} continue
      dict incr region_flops $region
      lassign [dict get $rectangle_flops $rectangle] count span
      if {$span eq ""} {
        set span [list $x $y $x $y]
      }
      lassign $span left bottom right top
      set span [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] [expr {max($right, $x)}] [expr {max($top, $y)}]]
      dict set rectangle_flops $rectangle [list [incr count] $span]
    }
  }
}

# Grid points
# The grid of a rectangle spans the box of its flops. Its points form the
# diamond lattice of the grid radius, in which every point of the plane lies
# within that Manhattan distance of a grid point. Points outside the box are
# pulled onto its edge, which brings them nearer every point inside, and the
# lattice's offset is chosen for the fewest points.
proc lattice_points {span radius offset_x offset_y} {
  lassign $span left bottom right top
  set points [dict create]
  set columns [expr {int(($right - $left) / $radius) + 3}]
  set rows [expr {int(($top - $bottom) / $radius) + 3}]
  for {set i -2} {$i <= $columns} {incr i} {
    for {set j -2} {$j <= $rows} {incr j} {
      if {($i + $j) % 2} continue
      set x [expr {$left + $offset_x + $i * $radius}]
      set y [expr {$bottom + $offset_y + $j * $radius}]
      set outside [expr {max(0.0, $left - $x, $x - $right) + max(0.0, $bottom - $y, $y - $top)}]
      if {$outside >= $radius} continue
      set x [expr {min(max($x, $left), $right)}]
      set y [expr {min(max($y, $bottom), $top)}]
      dict set points [format "%.3f %.3f" $x $y] 1
    }
  }
  return [dict keys $points]
}

set cluster_points {}
foreach {region rectangles} $spare_regions {
  set number 0
  foreach rectangle $rectangles {
    lassign [dict get $rectangle_flops $rectangle] count span
    if {$count == 0} continue
    set best {}
    for {set step_x 0} {$step_x < 16} {incr step_x} {
      for {set step_y 0} {$step_y < 8} {incr step_y} {
        set points [lattice_points $span $grid_radius [expr {$step_x * $grid_radius / 8.0}] [expr {$step_y * $grid_radius / 8.0}]]
        if {$best eq "" || [llength $points] < [llength $best]} {
          set best $points
        }
      }
    }
    foreach point [lsort -real -index 0 [lsort -real -index 1 $best]] {
      lassign $point x y
      lappend cluster_points [list $region [format %02d $number] $x $y]
      incr number
    }
    lassign $span left bottom right top
    puts [format "spare grid %s: %d clusters over %.1f x %.1f um" $region [llength $best] [expr {$right - $left}] [expr {$top - $bottom}]]
  }
  puts [format "spare region %s: %d flops, %d clusters" $region [dict get $region_flops $region] $number]
}

# Free sites
# Rows are read once, with the fixed cells (taps, end caps and spares placed
# so far) as occupied spans.
set spare_rows_by_y [dict create]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows_by_y [$box yMin] $row
}
set occupied [dict create]
foreach inst [$spare_block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Finds the first free site at or after x in a row that fits width, or -1.
proc free_site {row x width} {
  global occupied
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set origin [$box xMin]
  set x [expr {$origin + max(0, ($x - $origin + $site_width - 1) / $site_width) * $site_width}]
  set spans [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]
  while {$x + $width <= [$box xMax]} {
    set blocked 0
    foreach span $spans {
      lassign $span left right
      if {$x < $right && $left < $x + $width} {
        set x [expr {$origin + (($right - $origin + $site_width - 1) / $site_width) * $site_width}]
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      return $x
    }
  }
  return -1
}

# Where a cluster's part starts in a row, kept clear of the row's ends
proc row_start {row x width} {
  set box [$row getBBox]
  return [expr {max([$box xMin], min($x - $width / 2, [$box xMax] - 2 * $width))}]
}

# The rows nearest a point first, by the distance from the point to each
# row segment. Rows beside the macros are cut by their halos, so a grid
# point at a region's edge takes the nearest rows inward of it.
proc rows_at {x y} {
  global spare_rows_by_y
  set rows {}
  dict for {row_y segments} $spare_rows_by_y {
    foreach row $segments {
      set box [$row getBBox]
      set across [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
      lappend rows [list [expr {abs($row_y + [$box dy] / 2 - $y) + $across}] $row]
    }
  }
  return [lmap item [lsort -integer -index 0 $rows] {lindex $item 1}]
}

# Clusters
# Each cluster is packed into the four rows nearest its grid point, on free
# sites, in the row's orientation. Combinational and tie spares are kept
# from sizing and buffering from here on. The flops are not kept, because
# the tree builder stops on a kept flop and hold repair cannot buffer the
# scan input of one. Their fixed place keeps them where they are.
set db [ord::get_db]
set clock_net [[$spare_block findBTerm core_clk] getNet]
set spare_flops {}
set spare_cells 0
foreach point $cluster_points {
  lassign $point region number x y
  set prefix "spare_${region}_$number"
  set cells {}
  foreach {kind master count} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list "${prefix}_${kind}_$index" $kind [$db findMaster $master]]
    }
  }
  set row_width [expr {[tcl::mathop::+ {*}[lmap cell $cells {[lindex $cell 2] getWidth}]] / $spare_rows}]
  set x_dbu [ord::microns_to_dbu $x]
  set y_dbu [ord::microns_to_dbu $y]
  set rows [rows_at $x_dbu $y_dbu]
  set row_index 0
  set row [lindex $rows 0]
  set cursor [row_start $row $x_dbu $row_width]
  set filled 0
  set tie_net [odb::dbNet_create $spare_block "${prefix}_tie"]
  set created {}
  foreach cell $cells {
    lassign $cell name kind master
    set width [$master getWidth]
    set site [free_site $row $cursor $width]
    while {$filled >= $row_width || $site < 0} {
      incr row_index
      if {$row_index >= 2 * $spare_rows || $row_index >= [llength $rows]} {
        utl::error FLW 35 "no free site for $name"
      }
      set row [lindex $rows $row_index]
      set site [free_site $row [row_start $row $x_dbu $row_width] $width]
      set filled 0
    }
    set inst [odb::dbInst_create $spare_block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $site [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    dict lappend occupied [[$row getBBox] yMin] [list $site [expr {$site + $width}]]
    set cursor [expr {$site + $width}]
    incr filled $width
    lappend created [list $inst $kind]
  }

  foreach item $created {
    lassign $item inst kind
    if {$kind eq "tielo"} {
      [$inst findITerm L] connect $tie_net
    } elseif {$kind eq "flop"} {
      [$inst findITerm D] connect $tie_net
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_enable
      lappend spare_flops $inst
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
  }
  incr spare_cells [llength $created]
}

# Supplies are joined before the spares are kept, since global_connect skips
# kept cells.
global_connect
foreach inst [$spare_block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$spare_block getNets] {
  if {[string match spare_*_tie [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spare cells: $spare_cells in [llength $cluster_points] clusters, [llength $spare_flops] flops"
