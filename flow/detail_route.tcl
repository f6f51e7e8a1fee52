# SKARN-TRG detailed route

source flow/open.tcl

# Load both corners: slow for setup, fast for hold
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
puts "open: $flow_dir/8_grt.odb"
read_db $flow_dir/8_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Route on the global route's guides
set_routing_layers -signal $::env(SIGNAL_MIN_LAYER)-$::env(SIGNAL_MAX_LAYER)
detailed_route \
    -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair antennas that the detailed routes broke, and route the diodes in
for {set round 1} {$round <= 5} {incr round} {
    set antenna_nets [check_antennas -report_file $report_dir/antenna_route_$round.rpt]
    puts "route: round $round, $antenna_nets nets with antenna violations"
    if {$antenna_nets == 0} {
        break
    }
    repair_antennas sg13g2_antennanp -iterations 1
    global_connect
    detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
}

# Fill the rows with decap cells once the diodes stand, and the narrow gaps with plain fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Stop on routing violations and open antennas
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed route"
set antenna_nets [check_antennas -report_file $report_dir/antenna_route.rpt]
if {$antenna_nets > 0} {
    error "route: $antenna_nets nets with antenna violations, see $report_dir/antenna_route.rpt"
}
if {$violations > 0} {
    error "route: $violations violations left, see $report_dir/route_drc.rpt"
}

# Save before extraction, which drops the router's patches
save_checkpoint 9_route

# Extract the wires for the stage reports, which time each mode and corner in a session of its own
extract_corners 9_route
