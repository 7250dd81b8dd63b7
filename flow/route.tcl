# Detailed routing, fill, and the final database and DEF

set flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

read_db $flow_dir/6_global_route.odb
set_flow_dont_use
set ::clock_tree_built 1
read_flow_constraints
set_flow_parasitics

set reports $flow_dir/reports
file mkdir $reports

# Gate on the global routes
# Detailed routing takes most of the run, so it starts only on a block whose
# global routes met timing within the margin that routing usually gains
# back. Global routing has already stopped on any overflow.
if {![grt::have_routes]} {
  utl::error FLW 80 "the database holds no global routes"
}
estimate_parasitics -global_routing
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set limit [expr {-1.0 * $::env(FLOW_ROUTE_WNS_LIMIT)}]
puts [format "setup WNS at global route %.1f ps, limit %.1f ps" $worst $limit]
if {$worst < $limit} {
  utl::error FLW 81 [format "setup WNS %.1f ps at global route is below %.1f ps" $worst $limit]
}

# Detailed routing
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -droute_end_iter 64 \
  -verbose 1
set markers [open $reports/route_markers.txt w]
puts $markers "router markers [detailed_route_num_drvs]"
close $markers
check_antennas -report_file $reports/route_antennas.rpt

# Fill
# Plain fill cells only, since decap cells placed after routing can break
# spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 82 "$violations placement violations"
}
global_connect
check_supplies

# The database and DEF are written before any extraction, which drops the
# router's patches.
write_stage 6_final
write_def $flow_dir/6_final.def
