# SKARN-TRG power grid

source flow/open.tcl
open_checkpoint 3_scan_replace
set block [ord::get_db_block]

set core [$block getCoreArea]
set core_side [microns [expr {[$core xMax] - [$core xMin]}]]

# Size the TopMetal mesh from the drop budget.
# Current enters from the north and east only, so a strap is taken as fed at one end, and each
# layer carries half the rail current: drop = I x Rsheet x (pitch / width) / 4 over the core.
set current [expr {$::env(WORKLOAD_POWER_MW) / 1000.0 / $::env(SUPPLY_VOLTS)}]
set budget [expr {$::env(SUPPLY_VOLTS) * $::env(IR_BUDGET_PCT) / 100.0}]
set mesh_budget [expr {$budget * 0.8 / 1.6}]
puts "pdn: [format %.1f [expr {$current * 1000}]] mA a rail at $::env(WORKLOAD_POWER_MW) mW, drop budget\
      [format %.1f [expr {$budget * 1000}]] mV, [format %.1f [expr {$mesh_budget * 1000}]] mV of it in the TopMetal mesh"

proc mesh_pitch {layer width sheet track} {
    global current mesh_budget
    set ratio [expr {4 * $mesh_budget / ($current * $sheet)}]
    set pitch [expr {floor($ratio * $width / $track) * $track}]
    puts "pdn: $layer pitch/width at most [format %.1f $ratio]: straps $width um wide every [format %.2f $pitch] um,\
          [format %.1f [expr {$current * $sheet * $pitch / $width / 4 * 1000}]] mV"
    return $pitch
}

# Sheet resistances and track pitches of the technology LEF
set tm1_width 5.0
set tm2_width 5.0
set tm1_pitch [mesh_pitch TopMetal1 $tm1_width 0.021 2.28]
set tm2_pitch [mesh_pitch TopMetal2 $tm2_width 0.0145 4.0]

# Check strap current against 70% of the DC limit at 1.25 times the workload
set strap_current [expr {1.25 * $current / 2 * $tm1_pitch / $core_side}]
puts "pdn: TopMetal1 strap end [format %.2f [expr {$strap_current * 1000}]] mA,\
      [format %.2f [expr {$strap_current * 1000 / $tm1_width}]] mA/um against [format %.1f [expr {0.7 * 15}]] mA/um"

# Check the core ring: a pad's current splits both ways along it to the next pad, about 340 um away
set pad_current [expr {$current / 5}]
set ring_drop [expr {$pad_current / 2 * 0.0145 * 170 / 12.0 / 2}]
puts "pdn: core ring 12 um on TopMetal2, [format %.1f [expr {$ring_drop * 1000}]] mV between pads,\
      [format %.2f [expr {1.25 * $pad_current / 2 * 1000 / 12.0}]] mA/um against [format %.1f [expr {0.7 * 16}]] mA/um"

# Check the SRAM straps: each log's share through two 2 um Metal5 straps a net
set sram_current [expr {1.25 * $::env(LOG_POWER_MW) / 8.0 / $::env(SUPPLY_VOLTS)}]
puts "pdn: SRAM [format %.2f $sram_current] mA at 1.25 times the workload,\
      [format %.2f [expr {$sram_current / 2 / 2.0}]] mA/um in Metal5 against [format %.1f [expr {0.7 * 2}]] mA/um"

# Connect supplies
add_global_connection -net VDD -pin_pattern {^(VDD|vdd|VDD!|VDDARRAY!)$} -power
add_global_connection -net VSS -pin_pattern {^(VSS|vss|VSS!)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring, joined to every core supply pad. Its two nets run side by side all round the core,
# 12 um wide, so they stand 5 um apart: the kit's TopMetal2 rule TM2.bR asks 5 um beside a line
# wider than 5 um over a parallel run of more than 50 um (TM2.b alone asks 2 um).
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths 12.0 -spacings 5.0 \
    -core_offsets 3.0 -connect_to_pads

# Rails along the rows
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Metal5 straps over the logic, sparse to leave the compare banks their tracks.
# They run along row middles, clear of the rails, so that no rail loses its via stacks.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 113.4 -offset 58.59 -extend_to_core_ring

# TopMetal mesh
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
    -offset [expr {$tm1_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch \
    -offset [expr {$tm2_pitch / 4}] -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 across the macros' Metal4 supply pins, two or three straps a net on each macro.
# Metal5 is the only horizontal layer over the macros, and the global router counts a gcell
# that a strap crosses as full, so the straps are kept few.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -grid_over_boundary \
    -halo {2.4 2.4 2.4 2.4}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 45.36 -offset 11.34
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Take the rails off the east side of the core ring. Joined to it, the rails near the east pads
# carried their rows' current along Metal1 into the ring, up to 0.86 of the DC limit at 1.25
# times peak power, instead of up the stacks under the TopMetal1 straps. The west side keeps
# them for the rows beside the SRAMs. Every shape of the rails' joints there, vias, patches and
# the rail ends of rows cut by the keep-out, is lower than the 2 um Metal5 straps, which stay.
set strap_height [expr {2 * [$block getDbUnitsPerMicron]}]
set rail_shapes 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMin] < [$core xMax] || [$box getDY] >= $strap_height} {
                continue
            }
            odb::dbSBox_destroy $box
            incr rail_shapes
        }
    }
}
puts "pdn: $rail_shapes rail shapes taken off the east side of the core ring"

# Join the pad connections to the ring, and strap each core supply pad
source flow/pad_links.tcl

save_checkpoint 4_pdn
