# Stage checkpoints

set flow_dir $::env(FLOW_DIR)
set report_dir $::env(REPORT_DIR)

proc read_libraries {} {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
}

proc open_checkpoint {name} {
    global flow_dir
    puts "open: $flow_dir/$name.odb"
    read_libraries
    read_db $flow_dir/$name.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_checkpoint {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
    puts "save: $flow_dir/$name.odb"
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# Cut-layer resistances in ohms from the technology LEF, as a list of layer and value
proc lef_cut_resistances {lef} {
    set found {}
    set layer ""
    set cut 0
    set file [open $lef]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            lappend found $layer $ohms
        } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
            set layer ""
        }
    }
    close $file
    if {[llength $found] == 0} {
        error "no cut-layer resistance in $lef"
    }
    return $found
}

# Extract the routed wires with the kit's rules and the technology LEF's via resistances
# (the platform's RC script sets a tenth of them, 2 ohm a Via1 cut against 20), then write
# the nominal SPEF and one for each corner in RC_SPREAD, whose wire capacitance is scaled as
# sign-off's slow (max RC) and fast (min RC) corners scale it
proc extract_corners {name} {
    global flow_dir
    set tech [ord::get_db_tech]
    foreach {layer ohms} [lef_cut_resistances $::env(TECH_LEF)] {
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $flow_dir/$name.spef
    set file [open $flow_dir/$name.spef]
    set nominal [read $file]
    close $file
    foreach {corner scale} $::env(RC_SPREAD) {
        if {[regsub {\n\*C_UNIT 1 PF\n} $nominal "\n*C_UNIT $scale PF\n" scaled] != 1} {
            error "extract: no '*C_UNIT 1 PF' line in $flow_dir/$name.spef"
        }
        set file [open $flow_dir/$name.$corner.spef w]
        puts -nonewline $file $scaled
        close $file
    }
    puts "extract: $flow_dir/$name.spef and its corners [dict keys $::env(RC_SPREAD)]"
}
