# Metal-only ECO with the detailed router stood in for, so that its retry
# and its final comparison can be seen to act. METAL_ECO_FAULT selects:
#   access_named    the first route stops on DRT-1231 at a pin of a routed
#                   net that the ECO did not touch, the second passes
#   access_unnamed  every route stops on DRT-1231 naming no pin or net
#   access_repeated every route stops on DRT-1231, each time at a pin of
#                   another routed net
#   cell_moved      the route moves one cell by a site

set fault $::env(METAL_ECO_FAULT)
set route_calls 0

proc detailed_route {args} {
  global fault route_calls
  incr route_calls
  set block [ord::get_db_block]
  switch $fault {
    access_named {
      if {$route_calls == 1} {
        error "\[ERROR DRT-1231\] Pin u_registers.read_data\\\[5\\\]\$_DFF_P_/D has no access point."
      }
    }
    access_unnamed {
      error "\[ERROR DRT-1231\] A pin has no access point."
    }
    access_repeated {
      set bit [expr {6 - $route_calls}]
      error "\[ERROR DRT-1231\] Pin u_registers.read_data\\\[$bit\\\]\$_DFF_P_/D has no access point."
    }
    cell_moved {
      set inst [$block findInst {u_registers.read_data\[6\]$_DFF_P_}]
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 54}] $y
    }
    default {
      error "unknown METAL_ECO_FAULT $fault"
    }
  }
}

proc detailed_route_num_drvs {} {
  return 0
}

source [file join [file dirname [info script]] .. .. flow metal_eco.tcl]
