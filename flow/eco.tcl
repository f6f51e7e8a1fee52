# SKARN-TRG post-route timing ECO

source flow/open.tcl

# Load both corners on the routed wires
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
puts "open: $flow_dir/$eco_from.odb"
read_db $flow_dir/$eco_from.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_MIN_LAYER)-$::env(SIGNAL_MAX_LAYER)

# Take up every signal wire and route globally again. Kept wires block the router's pin
# access, and the resizer then fails to build nets from its routes (RSZ-0074); without the
# router loaded, its net callbacks crash on the first change.
remove_fillers

# Take out the antenna diodes before slew and fanout repair, which counts them as loads (39
# nets over fanout in the first try). The antenna repair after the new routes puts back
# those that the wires need.
if {$::env(ECO_REPAIR_DESIGN)} {
    set diodes 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            odb::dbInst_destroy $inst
            incr diodes
        }
    }
    puts "eco: removed $diodes antenna diodes"
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
global_route -start_incremental

# Read the extracted wires last, since taking up the wires makes every net estimated again
read_spef -corner slow $flow_dir/$eco_from.slow.spef
read_spef -corner fast $flow_dir/$eco_from.fast.spef

# Record every cell's master and place, to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts "eco: before repair, setup WNS [format %.3f [worst_slack -corner slow -max]] ns,\
      hold WNS [format %.3f [worst_slack -corner fast -min]] ns at the fast corner"

# Gate the scan input of each chain head with its own scan enable. The head takes a din pin,
# and the hold delay that shift mode needs on that pin would otherwise break the functional
# bound of the din_clk crossing; with scan_en held at 0 the gate's output is constant.
if {$::env(ECO_SCAN_GATES)} {
    set gates 0
    set heads {}
    foreach bterm [$block getBTerms] {
        if {![string match {din\[*} [$bterm getName]]} {
            continue
        }
        foreach pad_pin [[$bterm getNet] getITerms] {
            if {![[[$pad_pin getInst] getMaster] isPad]} {
                continue
            }
            set nets [list [[[$pad_pin getInst] findITerm p2c] getNet]]
            while {[llength $nets] > 0} {
                set nets [lassign $nets net]
                if {$net eq "NULL"} {
                    continue
                }
                foreach iterm [$net getITerms] {
                    set master [[[$iterm getInst] getMaster] getName]
                    if {[[$iterm getMTerm] getName] eq "SCD"} {
                        lappend heads [$iterm getInst]
                    } elseif {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master]
                            || [string match sg13g2_dlygate* $master])} {
                        lappend nets [[[$iterm getInst] findITerm X] getNet]
                    }
                }
            }
        }
    }
    foreach flop $heads {
        set data_pin [$flop findITerm SCD]
        set data_net [$data_pin getNet]
        set enable_net [[$flop findITerm SCE] getNet]
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_in_gate_$gates]
        set gated_net [odb::dbNet_create $block scan_in_gated_$gates]
        $data_pin disconnect
        [$gate findITerm A] connect $data_net
        [$gate findITerm B] connect $enable_net
        [$gate findITerm X] connect $gated_net
        $data_pin connect $gated_net
        $gate setLocation {*}[$flop getLocation]
        $gate setPlacementStatus PLACED
        incr gates
    }
    global_connect
    puts "eco: $gates scan-in gates"
}

# Repair slew, capacitance and fanout on the extracted wires first: the scan-in gates load the
# scan enable's buffers, and the first full sign-off run found SRAM inputs over their slew
# limit after routing
if {$::env(ECO_REPAIR_DESIGN)} {
    # Buffer each SRAM input whose net also feeds another SRAM at the pin itself. Such a net
    # runs through the corridor and the channels around the other macros, and buffers placed
    # on its route estimate left 19 SRAM inputs over the macro's slew limit once routed.
    # The second round also buffers each SRAM input that the first round's routed wires
    # leave above SRAM_PIN_SLEW at the slow corner, since the macro's limit at the fast
    # corner is 0.38 ns.
    set sram_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set macros 0
            set tied 0
            foreach other [$net getITerms] {
                set master [[$other getInst] getMaster]
                if {[$master isBlock]} {
                    incr macros
                }
                if {[string match sg13g2_tie* [$master getName]]} {
                    set tied 1
                }
            }
            if {$tied} {
                continue
            }
            if {$macros >= 2} {
                lappend sram_pins $iterm
            } elseif {$::env(ECO_SRAM_SLEW_BUFFERS)} {
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                if {[get_property $pin slew_max] > $::env(SRAM_PIN_SLEW)} {
                    lappend sram_pins $iterm
                }
            }
        }
    }
    set count 0
    foreach iterm $sram_pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        insert_buffer -buffer_cell $::env(SRAM_PIN_BUFFER) -load_pins $pin \
            -location [list [microns $pin_x] [microns [expr {$pin_y - [dbu 4.0]}]]] \
            -buffer_name sram_pin_buffer_$count -net_name sram_pin_net_$count
        incr count
    }
    puts "eco: $count SRAM input buffers"

    repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
}

# Repair on the extracted wires; trg_data stays out of the hold repair, as at global route,
# because two corners in one session give it a false hold miss
set_false_path -hold -to [get_ports {trg_data[*]}]
repair_timing -setup -setup_margin $::env(ECO_MARGIN) -hold_margin $::env(HOLD_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0.0
unset_path_exceptions -hold -to [get_ports {trg_data[*]}]

# Legalize only the new and resized cells: the others are locked in place
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend touched $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "eco: [llength $touched] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
        $inst setPlacementStatus PLACED
    }
}

# Route the repairs into the guides, then every net in detail
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1

# Repair antennas on the new wires
for {set round 1} {$round <= 5} {incr round} {
    set antenna_nets [check_antennas -report_file $report_dir/antenna_eco_$round.rpt]
    puts "eco: round $round, $antenna_nets nets with antenna violations"
    if {$antenna_nets == 0} {
        break
    }
    repair_antennas sg13g2_antennanp -iterations 1
    global_connect
    detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# Fill again and check
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after detailed route"
if {$violations > 0} {
    error "eco: $violations violations left, see $report_dir/eco_drc.rpt"
}
set antenna_nets [check_antennas -report_file $report_dir/antenna_eco.rpt]
if {$antenna_nets > 0} {
    error "eco: $antenna_nets nets with antenna violations, see $report_dir/antenna_eco.rpt"
}

# Save before extraction, which drops the router's patches
save_checkpoint $eco_to
extract_corners $eco_to
