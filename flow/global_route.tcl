# SKARN-TRG global route

source flow/open.tcl

# Load both corners: slow for setup, fast for hold
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
puts "open: $flow_dir/7_cts.odb"
read_db $flow_dir/7_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Report each sign-off mode at both corners
proc report_modes {stage} {
    global report_dir
    set report [open $report_dir/timing_$stage.rpt w]
    unset -nocomplain ::flow_test_free
    foreach mode {func bist} {
        read_sdc constraints/$mode.sdc
        set_propagated_clock [all_clocks]
        foreach {corner check side} {slow setup max slow hold min fast hold min} {
            set line "$stage: mode $mode, $corner $check WNS [format %.3f [worst_slack -corner $corner -$side]] ns,\
                TNS [format %.3f [total_negative_slack -corner $corner -$side]] ns"
            puts $line
            puts $report $line
        }
    }
    close $report
    report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end \
        >> $report_dir/timing_$stage.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end \
        >> $report_dir/timing_$stage.rpt
    report_clock_skew -setup >> $report_dir/timing_$stage.rpt
    report_clock_latency -clocks {core_clk din_clk ring_clk} >> $report_dir/timing_$stage.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/timing_$stage.rpt
}

# Derate the layers
set_routing_layers -signal $::env(SIGNAL_MIN_LAYER)-$::env(SIGNAL_MAX_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route; any overflow stops the stage
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion_grt.rpt -verbose
report_wire_length -net * -global_route -summary

# Repair setup on global route parasitics, which read about a nanosecond worse than placement's
estimate_parasitics -global_routing
report_worst_slack -max
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
repair_timing -setup -setup_margin 0.0

# Repair hold on the route's parasitics too. With both corners loaded, trg_clk takes the slow
# corner's latency up to its divider at the fast corner as well, so trg_data shows a false hold
# miss of about 2 ns that sign-off, one corner at a time, does not see. Leave trg_data out of
# this repair only; the fast-corner session of the report stage times it.
set_false_path -hold -to [get_ports {trg_data[*]}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
unset_path_exceptions -hold -to [get_ports {trg_data[*]}]

# Legalize the repairs and route the nets that they touched
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_grt_repair.rpt

# Repair slew and capacitance again on the routes of the repaired and moved cells: the first
# full sign-off run found 65 SRAM input pins over their slew limit, and this stage's report
# still showed misses of up to 0.4 ns after the first pass
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_grt_slew.rpt

# Repair antennas on the route estimate
# Leave a margin on the ratio, since the detailed routes run longer than the guides
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
check_antennas -report_file $report_dir/antenna_grt.rpt

# Time on global route parasitics
estimate_parasitics -global_routing
report_modes grt

save_checkpoint 8_grt
