# SKARN-TRG routed timing by mode and corner

source flow/open.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)

# Load one corner, as sign-off does
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $flow_dir/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/$stage.$corner.spef

# Summary line, then the worst endpoints and paths
set report [open $report_dir/${stage}_${mode}_${corner}.rpt w]
set line "$stage: mode $mode, $corner corner:"
foreach {check side} {setup max hold min} {
    append line " $check WNS [format %.3f [worst_slack -$side]] ns TNS [format %.3f [total_negative_slack -$side]] ns,"
}
puts [string trimright $line ,]
puts $report [string trimright $line ,]
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report_dir/${stage}_${mode}_${corner}.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report_dir/${stage}_${mode}_${corner}.rpt
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3 >> $report_dir/${stage}_${mode}_${corner}.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/${stage}_${mode}_${corner}.rpt
