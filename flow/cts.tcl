# SKARN-TRG clock tree

source flow/open.tcl

# Load both corners: slow for setup, fast for hold
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
puts "open: $flow_dir/6_detail_place.odb"
read_db $flow_dir/6_detail_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

read_sdc $::env(FLOW_SDC)
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_MIN_LAYER)-$::env(SIGNAL_MAX_LAYER)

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

# Take the SRAM clock pins off the clock net until the tree stands.
# The tree builder skips a net that already holds a buffer, and left on the net the
# macros get a tree of their own that is clocked early.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
        lappend srams $inst
    }
}
set core_clock_net [[[lindex $srams 0] findITerm A_CLK] getNet]
foreach inst $srams {
    foreach pin {A_CLK A_BIST_CLK} {
        [$inst findITerm $pin] disconnect
    }
}

# Build the trees; the Liberty fanout limit of 8 holds on clock nets too
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    -apply_ndr none -repair_clock_nets

# Hang SRAMs and clock gates on twins of the register tree's leaves.
# A twin is a copy of the leaf buffer that clocks the nearest ungated flop, driven from the
# same net, so that the pins that it drives are clocked with the flops around them.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [expr {$inst ne "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

proc root_net {net} {
    set driver [driver_of $net]
    while {[is_buffer $driver]} {
        set net [[$driver findITerm A] getNet]
        set driver [driver_of $net]
    }
    return $net
}

proc hang_on_twin {iterms name} {
    global block core_clock_net
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set best_distance 1e12
    foreach flop [$block getInsts] {
        set clock [$flop findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$flop getMaster] getName] eq "sg13g2_slgcp_1"} {
            continue
        }
        set leaf [driver_of [$clock getNet]]
        if {![is_buffer $leaf] || [string match *_twin [$leaf getName]]} {
            continue
        }
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance >= $best_distance} {
            continue
        }
        set parent_net [[$leaf findITerm A] getNet]
        if {[llength [$parent_net getITerms]] >= 8 || [root_net $parent_net] ne $core_clock_net} {
            continue
        }
        set best_distance $distance
        set best_leaf $leaf
        set best_parent $parent_net
    }
    set buffer [odb::dbInst_create $block [$best_leaf getMaster] ${name}_twin]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best_parent
    [$buffer findITerm X] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation $pin_x [expr {$pin_y - [dbu 8.0]}]
    $buffer setPlacementStatus PLACED
    puts "cts: $name on [$buffer getName], twin of [$best_leaf getName],\
          [format %.1f [microns $best_distance]] um from its nearest flop"
}

foreach inst $srams {
    set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]
    hang_on_twin [list [$inst findITerm A_CLK] [$inst findITerm A_BIST_CLK]] $name
}

# The tree builder puts the clock gates on a tree of their own, about a nanosecond
# ahead of the flops, so move each gate to a twin and remove that tree.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}
foreach inst $gates {
    set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]
    hang_on_twin [list [$inst findITerm CLK]] $name
}

# Remove the clock buffers left without loads
set removed 1
set removed_count 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            set removed 1
            incr removed_count
        }
    }
}
puts "cts: removed $removed_count clock buffers without loads"

# A register that the tree builder hangs on an inner net sits one buffer ahead of the
# registers around it, at the end of a branch drawn for buffers (the first full sign-off
# run read 207.7 ps of clock slew at typ on one such pin, against 150). Give the registers
# of each inner net a leaf buffer of their own, a copy of the net's other leaves, at their
# centre, so that they are clocked a buffer later, like their neighbours.
set inner_leaves 0
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {![is_buffer $driver] || ![string match clkbuf* [$driver getName]]} {
        continue
    }
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match clkload* [$inst getName]]} {
            continue
        }
        if {[is_buffer $inst]} {
            lappend buffers $inst
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers $iterm
        }
    }
    if {[llength $buffers] == 0 || [llength $registers] == 0} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $registers]
    set buffer [odb::dbInst_create $block [[lindex $buffers 0] getMaster] clkbuf_inner_$inner_leaves]
    set leaf_net [odb::dbNet_create $block clknet_inner_$inner_leaves]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf_net
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $leaf_net
    }
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    puts "cts: $count registers of inner net [$net getName] on [$buffer getName]"
    incr inner_leaves
}
puts "cts: $inner_leaves leaf buffers for registers on inner tree nets"
global_connect

# Time with the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -clocks {core_clk din_clk ring_clk}
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# Repair setup at the slow corner, then hold at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0

# Legalize the tree and the repairs
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_modes cts

save_checkpoint 7_cts
