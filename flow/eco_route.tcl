# Detailed route of the timing ECO, one attempt a session
#
# The ECO stage (eco.tcl) leaves 6_eco_global.odb, with the wires of the
# nets that it changed taken up and routed globally, and their names in
# eco_nets.txt. This session routes them in detail. The router can stop on
# a pin of an untouched cell beside a new one that it then finds without an
# access point (DRT-1231 on a flop's scan enable, run release-k). The
# session then adds that cell to eco_retry_cells.txt and exits with code 2,
# and the next session starts again from 6_eco_global.odb with the wires of
# every listed cell's nets taken up as well. A second route in the session
# that failed is not tried: in run release-k it began from a router state
# that read 16,404 markers and ended with 32.

set flow_corners {slow}
source [file join [file dirname [info script]] setup.tcl]

set reports $flow_dir/reports
file mkdir $reports
set retry_file $flow_dir/eco_retry_cells.txt

read_db $flow_dir/6_eco_global.odb
set block [ord::get_db_block]

set listing [open $flow_dir/eco_nets.txt r]
set eco_nets [split [string trim [read $listing]] "\n"]
close $listing
set retry_cells {}
if {[file exists $retry_file]} {
  set listing [open $retry_file r]
  set retry_cells [split [string trim [read $listing]] "\n"]
  close $listing
}

if {[llength $eco_nets] == 0} {
  if {[llength $retry_cells] > 0} {
    utl::error FLW 95 "cells to route again, but the ECO changed no net"
  }
  puts "no ECO nets: the routed database stands"
  write_stage 6_eco
  exit 0
}

if {[llength $retry_cells] > 0} {
  global_route -start_incremental
  foreach name $retry_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 96 "no instance $name to route again"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "route again without the wires of [$net getName] ($name)"
      }
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
}
puts "ECO route: [llength $eco_nets] ECO nets, [llength $retry_cells] cells routed again"

utl::teeStringBegin
set failed [catch {
  detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {![regexp {Pin (\S+)/[^/\s]+ does not have access point} $log match pin_owner]} {
    error $message
  }
  set name $pin_owner
  if {[$block findInst $name] eq "NULL"} {
    set name [string map {\\ {}} $pin_owner]
  }
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 97 "$message: no instance $pin_owner"
  }
  if {[lsearch -exact $retry_cells $name] >= 0} {
    utl::error FLW 98 "$message: $name was already routed again"
  }
  set listing [open $retry_file a]
  puts $listing $name
  close $listing
  puts "ECO route stopped on $name: the next session routes its nets again"
  exit 2
}

set markers [open $reports/route_markers.txt w]
puts $markers "router markers [detailed_route_num_drvs]"
close $markers
check_antennas -report_file $reports/eco_antennas.rpt
global_connect
write_stage 6_eco
