# Read-back of the hand-off timing views
#
# One corner a session, as the views are written. VIEW selects what the session loads:
#   netlist  the gate-level netlist with the kit's libraries of the corner, the corner's SPEF
#            and the SDC view of MODE (func unless given)
#   model    the abstract LEF and the corner's Liberty model, instantiated once in a board
#            netlist whose ports carry the die's pin names, with the same SDC view
# DELAYS selects the delays: nominal leaves out the SDC's OCV derate; derated keeps it, as the
# board will. Both views drop the SDC's board driver (set_driving_cell), which the models were
# written without. Each session writes the setup and hold slack of every port to SLACK_FILE.
# A model session compares its slacks with those of the netlist session in COMPARE_FILE and
# writes the differences beside SLACK_FILE. Given TOLERANCE_NS (at derated delays), it fails
# where an input's slack differs by more than that, or where an output's slack is larger in
# the model by more than that.

set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set view $::env(VIEW)
set delays $::env(DELAYS)
set slack_file $::env(SLACK_FILE)
set mode [expr {[info exists ::env(MODE)] && $::env(MODE) ne "" ? $::env(MODE) : "func"}]
if {$mode ne "func" && $view ne "netlist"} {
    puts "handoff_check: FAIL the models are of mode func only, not $mode"
    exit 1
}
set work_dir [file dirname $slack_file]
set session "handoff_check: $view $mode $corner $delays:"

proc fail {message} {
    global session
    puts "$session FAIL $message"
    exit 1
}

proc need_file {path} {
    if {![file exists $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
}

# Run a command and return the messages that it reported
proc messages_of {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
    if {$status} {
        fail "$command stopped: $result"
    }
    return $text
}

# Ports of the netlist, bit by bit, with their directions; supplies are not in this netlist
proc netlist_ports {path} {
    set ports {}
    set file [open $path]
    set in_header 0
    while {[gets $file line] >= 0} {
        if {[regexp {^module\s+skarn_trg\s*\(} $line]} {
            set in_header 1
            continue
        }
        if {!$in_header} {
            continue
        }
        if {[regexp {^\s*(input|output|inout)\s+(?:\[([0-9]+):([0-9]+)\]\s+)?(\w+)\s*;\s*$} $line -> direction high low name]} {
            if {$high eq ""} {
                lappend ports [list $name $direction $name]
            } else {
                for {set bit $high} {$bit >= $low} {incr bit -1} {
                    lappend ports [list "$name\[$bit\]" $direction $name]
                }
            }
            continue
        }
        if {[regexp {^\s*(wire|sg13g2_|RM_IHP)} $line]} {
            break
        }
        if {[regexp {^\s*\w+\s*(,|\);)\s*$} $line] || [string trim $line] eq ""} {
            continue
        }
        fail "unparsed line in the header of $path: $line"
    }
    close $file
    if {[llength $ports] == 0} {
        fail "no port declarations in $path"
    }
    return $ports
}

# The SDC view as this session reads it
proc session_constraints {source target view delays} {
    set in [open $source]
    set out [open $target w]
    set dropped {}
    set lines 0
    while {[gets $in line] >= 0} {
        incr lines
        set reason ""
        if {[string match "set_driving_cell *" $line]} {
            set reason "board driver"
        } elseif {$delays eq "nominal" && [string match "set_timing_derate *" $line]} {
            set reason "OCV derate"
        } elseif {$view eq "model" && [string match "current_design *" $line]} {
            set reason "the board is the current design"
        } elseif {$view eq "model" && [regexp {get_pins|get_cells|get_nets} $line]} {
            set reason "names an object inside the die"
        }
        if {$reason ne ""} {
            dict incr dropped $reason
            continue
        }
        puts $out $line
    }
    close $in
    close $out
    if {$lines == 0} {
        fail "$source has no lines"
    }
    return $dropped
}

proc write_slacks {path} {
    set file [open $path w]
    foreach port [get_ports *] {
        puts $file "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
    }
    close $file
}

proc read_slacks {path} {
    need_file $path
    set slacks {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[llength $line] != 3} {
            fail "unparsed line in $path: $line"
        }
        dict set slacks [lindex $line 0] [lrange $line 1 2]
    }
    close $file
    return $slacks
}

set netlist $handoff_dir/skarn_trg.v
set sdc_view $handoff_dir/skarn_trg_$mode.sdc
set lef_view $handoff_dir/skarn_trg.lef
set model_view $handoff_dir/skarn_trg_$corner.lib
set spef_view $handoff_dir/skarn_trg_$corner.spef
foreach path [list $netlist $sdc_view $lef_view $model_view $spef_view] {
    need_file $path
}
set ports [netlist_ports $netlist]

read_lef $::env(TECH_LEF)
if {$view eq "netlist"} {
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design skarn_trg
} elseif {$view eq "model"} {
    read_lef $lef_view
    set text [messages_of [list read_liberty $model_view]]
    if {[regexp -line {^.*(WARNING|ERROR).*$} $text line]} {
        fail "the model does not read cleanly: $line"
    }

    # The abstract, the model and the netlist carry the same signal pins with the same directions
    set master [[ord::get_db] findMaster skarn_trg]
    if {$master eq "NULL"} {
        fail "$lef_view has no macro skarn_trg"
    }
    set lef_pins {}
    set lef_supplies {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            lappend lef_supplies [$term getName]
        } else {
            dict set lef_pins [$term getName] [string tolower [$term getIoType]]
        }
    }
    set cells [get_lib_cells -quiet skarn_trg_$corner/skarn_trg]
    if {[llength $cells] != 1} {
        fail "$model_view has no cell skarn_trg in library skarn_trg_$corner"
    }
    # A bus is listed with its bits: compare the bits
    set bus_names {}
    foreach port $ports {
        lassign $port name direction bus
        if {$name ne $bus} {
            lappend bus_names $bus
        }
    }
    set lib_pins {}
    foreach pin [get_lib_pins skarn_trg_$corner/skarn_trg/*] {
        if {[get_name $pin] in $bus_names} {
            continue
        }
        dict set lib_pins [get_name $pin] [get_property $pin direction]
    }
    set problems {}
    foreach port $ports {
        lassign $port name direction
        foreach {what pins} [list "abstract" $lef_pins "model" $lib_pins] {
            if {![dict exists $pins $name]} {
                lappend problems "pin $name is in the netlist but not in the $what"
            } elseif {[dict get $pins $name] ne $direction} {
                lappend problems "pin $name is $direction in the netlist but [dict get $pins $name] in the $what"
            }
        }
    }
    set names [lmap port $ports {lindex $port 0}]
    dict for {name direction} $lef_pins {
        if {$name ni $names} {
            lappend problems "pin $name is in the abstract but not in the netlist"
        }
    }
    # The model writer lists the die's supplies as inputs without arcs, where the abstract has them as supply pins
    dict for {name direction} $lib_pins {
        if {$name ni $names && $name ni $lef_supplies} {
            lappend problems "pin $name is in the model but neither in the netlist nor a supply of the abstract"
        }
    }
    if {[llength $problems] > 0} {
        fail [join $problems "; "]
    }
    puts "$session [llength $ports] signal pins agree in the netlist, the abstract and the model; supplies [lsort $lef_supplies]"

    # A board netlist with the die's pins as its ports
    set declarations {}
    set connections {}
    set buses {}
    foreach port $ports {
        lassign $port name direction bus
        if {$bus in $buses} {
            continue
        }
        lappend buses $bus
        set width [llength [lsearch -all -index 2 $ports $bus]]
        if {$width > 1} {
            lappend declarations " $direction \[[expr {$width - 1}]:0\] $bus;"
        } else {
            lappend declarations " $direction $bus;"
        }
        lappend connections ".${bus}(${bus})"
    }
    set board $work_dir/board_$corner.v
    set file [open $board w]
    puts $file "module board ([join $buses {, }]);"
    puts $file [join $declarations "\n"]
    puts $file " skarn_trg u_die ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $board
    link_design board
} else {
    fail "unknown VIEW $view"
}

set ::clock_tree_built 1
set constraints $work_dir/${view}_${mode}_${corner}_$delays.sdc
set dropped [session_constraints $sdc_view $constraints $view $delays]
set text [messages_of [list read_sdc $constraints]]
if {[regexp -line {^.*(WARNING|ERROR).*$} $text line]} {
    fail "the SDC view does not read cleanly: $line"
}
dict for {reason count} $dropped {
    puts "$session left out $count SDC lines: $reason"
}
if {$delays eq "nominal" && ![dict exists $dropped "OCV derate"]} {
    fail "no OCV derate in $sdc_view to leave out"
}

if {$view eq "netlist"} {
    set text [messages_of [list read_spef $spef_view]]
    if {[regexp -line {^.*(WARNING|ERROR).*$} $text line]} {
        fail "the SPEF view does not read cleanly: $line"
    }
    # Drivers without parasitics may only be those without a wire: outputs that drive no
    # net (the clock tree's dummy loads), and the die's pins, whose nets join only the pad
    # cell's and the bond pad's pad pins, which overlap
    set text [messages_of {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found ([0-9]+) unannotated drivers} $text -> unannotated]
            || ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
        fail "no annotation summary from report_parasitic_annotation: $text"
    }
    set listed {}
    set section ""
    foreach line [split $text "\n"] {
        if {[regexp {^Found [0-9]+ unannotated} $line]} {
            set section unannotated
        } elseif {[regexp {^Found [0-9]+ partially} $line]} {
            set section partial
        } elseif {[string trim $line] ne ""} {
            if {$section eq ""} {
                fail "unparsed line from report_parasitic_annotation: $line"
            }
            lappend listed $section [string trim $line]
        }
    }
    set unloaded 0
    set pad_nets 0
    set problems {}
    foreach {section name} $listed {
        if {$section eq "partial"} {
            lappend problems "$name partly annotated"
            continue
        }
        set port [get_ports -quiet $name]
        if {[llength $port] == 1} {
            # A pin's net carries the pin's name in this netlist
            set net [get_nets -quiet $name]
            if {[llength $net] == 0} {
                lappend problems "port $name has no net of its name"
                continue
            }
        } else {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                lappend problems "$name is neither a port nor a pin"
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
        }
        if {[llength $net] == 0 || $net eq "NULL"} {
            incr unloaded
            continue
        }
        set others {}
        foreach member [get_pins -quiet -of_objects $net] {
            if {[get_full_name $member] ne $name} {
                lappend others $member
            }
        }
        set pad_only [expr {[llength $others] > 0 || [llength [get_ports -quiet [get_full_name $net]]] > 0}]
        foreach member $others {
            set cell [get_property [get_cells -of_objects $member] ref_name]
            if {!([string match "sg13g2_IOPad*" $cell] || [string match "bondpad_*" $cell])
                    || [get_property $member lib_pin_name] ne "pad"} {
                set pad_only 0
            }
        }
        if {[llength $others] == 0 && [llength [get_ports -quiet [get_full_name $net]]] == 0} {
            incr unloaded
        } elseif {$pad_only && ([llength $port] == 1 || [llength [get_ports -quiet [get_full_name $net]]] == 1)} {
            incr pad_nets
        } else {
            lappend problems "$name drives [get_full_name $net] without parasitics"
        }
    }
    if {[llength $listed] / 2 != $unannotated + $partial} {
        fail "report_parasitic_annotation counts [expr {$unannotated + $partial}] drivers but lists [expr {[llength $listed] / 2}]"
    }
    if {[llength $problems] > 0} {
        fail "the SPEF misses [llength $problems] nets: [join [lrange $problems 0 9] {; }]"
    }
    puts "$session the SPEF annotates every wired driver; without parasitics: $unloaded outputs with no load, $pad_nets pin nets on the bond pads"
}

# Timing: a clock port's slack covers the paths inside the die too, so it is written, never compared
set text [messages_of {
    report_checks -path_delay min_max -format end
}]
if {[regexp -line {^.*(WARNING|ERROR).*$} $text line]} {
    fail "the timing does not run cleanly: $line"
}
write_slacks $slack_file
puts "$session slacks of [llength [get_ports *]] ports in $slack_file"

if {$view eq "model" && [info exists ::env(COMPARE_FILE)] && $::env(COMPARE_FILE) ne ""} {
    set reference [read_slacks $::env(COMPARE_FILE)]
    set own [read_slacks $slack_file]
    # Ports whose slack the model cannot give:
    #   clock ports, whose slack in the netlist covers paths inside the die
    #   rst_n, whose budget is a set_max_delay -ignore_clock_latency that the model's arc,
    #   which holds the clock latency inside the die, cannot carry
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clocks [get_full_name $source]
        }
    }
    set not_compared [lsort -unique [concat [lsearch -all -inline -not -exact $clocks trg_clk] rst_n]]
    set directions {}
    foreach port $ports {
        dict set directions [lindex $port 0] [lindex $port 1]
    }
    set problems {}
    set compared 0
    set table [open [file rootname $slack_file].difference w]
    puts $table "# port check netlist_ns model_ns model_minus_netlist_ns"
    dict for {name values} $reference {
        if {$name in $not_compared} {
            continue
        }
        if {![dict exists $own $name]} {
            lappend problems "port $name has no slack in the model session"
            continue
        }
        foreach check {setup hold} expected $values found [dict get $own $name] {
            if {$expected eq "INF" || $found eq "INF"} {
                if {$expected ne $found} {
                    lappend problems "$name $check: netlist $expected, model $found"
                }
                continue
            }
            set difference [expr {$found - $expected}]
            puts $table [format "%s %s %.4f %.4f %+.4f" $name $check $expected $found $difference]
            lappend differences($check) $difference
            # An output's clock-to-output arcs are derated at the board without the common
            # clock path's credit, so the model may read an output pessimistic, never optimistic
            if {[info exists ::env(TOLERANCE_NS)]} {
                if {![dict exists $directions $name]} {
                    lappend problems "port $name is not in the netlist's header"
                } elseif {$difference > $::env(TOLERANCE_NS)
                        || ([dict get $directions $name] eq "input" && $difference < -$::env(TOLERANCE_NS))} {
                    lappend problems [format "%s %s: netlist %.3f ns, model %.3f ns" $name $check $expected $found]
                }
            }
            incr compared
        }
    }
    close $table
    puts "$session not compared: [join $not_compared {, }]"
    if {$compared == 0} {
        fail "no port slack to compare"
    }
    foreach check {setup hold} {
        if {[info exists differences($check)]} {
            set sorted [lsort -real $differences($check)]
            puts [format "%s model minus netlist, %s slack: %+.3f to %+.3f ns over %d ports" \
                $session $check [lindex $sorted 0] [lindex $sorted end] [llength $sorted]]
        }
    }
    if {[llength $problems] > 0} {
        fail "the model differs from the netlist at [llength $problems] checks: [join [lrange $problems 0 9] {; }]"
    }
    if {[info exists ::env(TOLERANCE_NS)]} {
        puts "$session PASS, the model gives the netlist's slack within $::env(TOLERANCE_NS) ns at $compared port checks, outputs no more than that optimistic"
    }
}
