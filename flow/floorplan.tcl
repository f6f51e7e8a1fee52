# SKARN-TRG floorplan

source flow/open.tcl

# Read the netlist
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_libraries
read_verilog $flow_dir/1_synth.v
link_design $::env(DESIGN_TOP)
set block [ord::get_db_block]

# Apply a deliberate fault from a test case
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "floorplan: applying $::env(CASE)"
    source $::env(CASE)
}

# Sum the synthesized areas
proc gcd {a b} {
    while {$b != 0} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set cell_area 0.0
set sram_area 0.0
set scan_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + [master_area $master]}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + [master_area $master]}]
        if {[string match sg13g2_df* [$master getName]]} {
            set twin [[ord::get_db] findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]
            set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
            incr flop_count
        }
    }
}

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [microns [$site getWidth]]
set site_height [microns [$site getHeight]]

# The outline is frozen: the core side and the die come from flow/settings.mk, and the netlist
# is judged on them. The estimate of the final utilization adds the scan twins and the growth
# from the tree, repair and hold cells to the synthesized cells; the run stops when it leaves
# the layout check's tolerance around the target.
set tree_area $::env(TREE_REPAIR_AREA_UM2)
set total_area [expr {$cell_area + $scan_area + $tree_area + $sram_area}]
set core_width $::env(CORE_SIDE_UM)
set core_height $::env(CORE_SIDE_UM)
set die_side $::env(DIE_SIDE_UM)
set core_area [expr {$core_width * $core_height}]
set target [expr {100 * $::env(CORE_UTILIZATION)}]
set utilization [expr {100 * $total_area / $core_area}]
puts "floorplan: standard cells      [format %9.0f $cell_area] um2"
puts "floorplan: scan twins of [format %5d $flop_count] flops [format %7.0f $scan_area] um2"
puts "floorplan: tree, repair, hold  [format %9.0f $tree_area] um2"
puts "floorplan: SRAM                [format %9.0f $sram_area] um2"
puts "floorplan: frozen core [format %.2f $core_width] x [format %.2f $core_height] um ([format %.0f $core_area] um2),\
      estimated final utilization [format %.1f $utilization]%, target $target% +/- $::env(UTILIZATION_TOLERANCE) points"
if {abs($utilization - $target) > $::env(UTILIZATION_TOLERANCE)} {
    error "floorplan: the netlist fills the frozen core to [format %.1f $utilization]%, more than\
        $::env(UTILIZATION_TOLERANCE) points from $target%; the outline no longer fits this netlist"
}

# The core corner sits on both the site and the row grid, and the pad ring fits around the core
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $site_height - round($core_height / $site_height)) > 1e-6} {
    error "floorplan: the core side $core_width um is not on the site grid ($site_width x $site_height um)"
}
set pad_depth [expr {$::env(IO_LENGTH) + $::env(BONDPAD_SIZE) + $::env(SEALRING_OFFSET)}]
set grid [expr {$site_width * $site_height / [gcd [dbu $site_width] [dbu $site_height]] * [dbu 1]}]
set margin [expr {($die_side - $core_width) / 2}]
set margin_min [expr {ceil(($pad_depth + $::env(CORE_RING_BAND)) / $grid) * $grid}]
set pad_limited [expr {17 * 80 + 2 * $pad_depth}]
puts "floorplan: die [format %.2f $die_side] um square ([format %.0f [expr {$die_side * $die_side}]] um2), core margin\
      [format %.2f $margin] um; the pad ring and core ring need [format %.2f $margin_min] um, 17 pads a side $pad_limited um"
if {abs($margin / $grid - round($margin / $grid)) > 1e-6 || $margin < $margin_min} {
    error "floorplan: the die of $die_side um does not leave the pad ring a margin on the [format %.2f $grid] um grid"
}
if {$die_side < $pad_limited} {
    error "floorplan: the pad ring does not fit around the core"
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# Lay signal tracks on the cell grid
set track_x [expr {fmod($core_left, 0.48)}]
set track_y [expr {fmod($core_bottom + 0.21, 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset $track_x -x_pitch 0.48 -y_offset $track_y -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Drop synthesis buffers and give each constant load its own tie cell
remove_buffers
repair_tie_fanout -separation 5 [lindex $::env(TIELO_CELL) 0]/[lindex $::env(TIELO_CELL) 1]
repair_tie_fanout -separation 5 [lindex $::env(TIEHI_CELL) 0]/[lindex $::env(TIEHI_CELL) 1]

# Size the process monitor keep-out, a fifth of the core each way
set keepout [expr {$core_width * $::env(KEEPOUT_FRACTION)}]
set keepout_width [expr {ceil($keepout / $site_width) * $site_width}]
set keepout_height [expr {ceil($keepout / $site_height) * $site_height}]
set keepout_box [list [expr {$core_right - $keepout_width}] [expr {$core_top - $keepout_height}] $core_right $core_top]
puts "floorplan: keep-out [format %.2f $keepout_width] x [format %.2f $keepout_height] um at the north-east core corner"

# Name the supply nets of cells, pads and macros
add_global_connection -net VDD -pin_pattern {^(VDD|vdd|VDD!|VDDARRAY!)$} -power
add_global_connection -net VSS -pin_pattern {^(VSS|vss|VSS!)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

source flow/pad_ring.tcl
source flow/macros.tcl

# Block the process monitor corner on every layer
create_blockage -region $keepout_box
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}[lmap value $keepout_box {dbu $value}]
    }
}

# Cut rows under the macros and the keep-out
cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)

# Remove the rows in the corridor between the SRAM columns.
# A row there would hold cells whose rails no strap reaches, and take the corridor's tracks.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [dbu $gap_left] && [$box xMax] <= [dbu $gap_right]} {
        odb::dbRow_destroy $row
    }
}
set keepout_left [dbu [lindex $keepout_box 0]]
set keepout_bottom [dbu [lindex $keepout_box 1]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left} {
        continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    set sites [expr {($keepout_left - [$box xMin]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
    }
}

save_checkpoint 2_floorplan
