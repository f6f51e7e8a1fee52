# SKARN-TRG timing of a checkpoint before routing, by mode and corner
#
# The stage scripts time both corners in one session, where trg_clk takes the slow
# corner's latency up to its divider at the fast corner too, so trg_data shows a false
# hold miss there. This script loads one corner only, as sign-off does, and estimates
# the wires from placement, since the checkpoint holds no extracted parasitics.

source flow/open.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)

foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $flow_dir/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_MIN_LAYER)-$::env(SIGNAL_MAX_LAYER)

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Summary line, the worst endpoints, and the trg_data hold paths on their own
set file $report_dir/${stage}_${mode}_${corner}.rpt
set report [open $file w]
set line "$stage: mode $mode, $corner corner, placement parasitics:"
foreach {check side} {setup max hold min} {
    append line " $check WNS [format %.3f [worst_slack -$side]] ns TNS [format %.3f [total_negative_slack -$side]] ns,"
}
set trg_data_hold [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -to [get_ports {trg_data[*]}]] 0] slack]]
append line " trg_data hold [format %.3f $trg_data_hold] ns"
puts $line
puts $report $line
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $file
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $file
report_checks -path_delay min -to [get_ports {trg_data[*]}] -format full_clock_expanded >> $file
