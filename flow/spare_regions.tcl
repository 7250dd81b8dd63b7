# Standard-cell regions of the spare clusters, found from the core and the macros

proc box_microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# The west runs from the core's west edge to the tap store's east edge, less
# the tap store's corner, which lies above the tap store and reaches east to
# the first south buffer. The middle band lies between the two buffer rows,
# east of the west region. Each region is a list of rectangles
# {left bottom right top} in um.
proc spare_regions {block} {
  lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
  set south_top $core_bottom
  set south_left $core_right
  set north_bottom $core_top
  set stores {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    lassign [box_microns [$inst getBBox]] left bottom right top
    if {$master eq "fakeram_256x64"} {
      lappend stores [list $left $bottom $right $top]
    } elseif {$master eq "fakeram7_256x256" && [string match *layer1* [$inst getName]]} {
      set south_top [expr {max($south_top, $top)}]
      set south_left [expr {min($south_left, $left)}]
    } elseif {$master eq "fakeram7_256x256" && [string match *layer0* [$inst getName]]} {
      set north_bottom [expr {min($north_bottom, $bottom)}]
    }
  }
  if {[llength $stores] != 1 || $south_top == $core_bottom || $north_bottom == $core_top} {
    utl::error FLW 36 "the tap store and both buffer rows are needed to find the spare regions"
  }
  lassign [lindex $stores 0] store_left store_bottom store_right store_top
  return [list \
    west [list [list $core_left $core_bottom $store_left $south_top] [list $core_left $south_top $store_right $core_top]] \
    corner [list [list $store_left $store_top $south_left $south_top]] \
    band [list [list $store_right $south_top $core_right $north_bottom]]]
}

proc rectangle_area {rectangle} {
  lassign $rectangle left bottom right top
  return [expr {($right - $left) * ($top - $bottom)}]
}

proc inside_rectangle {rectangle x y} {
  lassign $rectangle left bottom right top
  return [expr {$x >= $left && $x < $right && $y >= $bottom && $y < $top}]
}

# The region that holds a point, or an empty string
proc region_at {regions x y} {
  foreach {region rectangles} $regions {
    foreach rectangle $rectangles {
      if {[inside_rectangle $rectangle $x $y]} {
        return $region
      }
    }
  }
  return ""
}
