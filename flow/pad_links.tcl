# SKARN-TRG pad connections to the core ring

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set core [$block getCoreArea]
set link_spacing [dict create TopMetal1 [dbu 2.0] TopMetal2 [dbu 3.0]]
set link_width_max [dbu 30.0]
set link_width_min [dbu 6.0]

# Find each ring's four sides
proc ring_sides {net} {
    set sides [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set wide [expr {[$box xMax] - [$box xMin] > [$box yMax] - [$box yMin]}]
            if {$wide} {
                set keys {north south}
            } else {
                set keys {east west}
            }
            foreach key $keys {
                if {![dict exists $sides $key]} {
                    dict set sides $key $rect
                    continue
                }
                set old [dict get $sides $key]
                switch $key {
                    north { set better [expr {[lindex $rect 1] > [lindex $old 1]}] }
                    south { set better [expr {[lindex $rect 1] < [lindex $old 1]}] }
                    east { set better [expr {[lindex $rect 0] > [lindex $old 0]}] }
                    west { set better [expr {[lindex $rect 0] < [lindex $old 0]}] }
                }
                if {$better} {
                    dict set sides $key $rect
                }
            }
        }
    }
    if {[dict size $sides] != 4} {
        error "pad_links: [$net getName] has no complete core ring"
    }
    return $sides
}

# Find a shape of another net, or with own set also of the same net, within the layer's
# spacing of a new shape
proc blocker {net layer rect {own 0}} {
    global block link_spacing
    set space [dict get $link_spacing [$layer getName]]
    lassign $rect x0 y0 x1 y1
    foreach other [$block getNets] {
        if {($other eq $net && !$own) || ![$other isSpecial]} {
            continue
        }
        foreach swire [$other getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                if {[$box xMin] < $x1 + $space && [$box xMax] > $x0 - $space
                        && [$box yMin] < $y1 + $space && [$box yMax] > $y0 - $space} {
                    return "[$other getName] [[$box getTechLayer] getName] [microns_rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
                }
            }
        }
        if {$other eq $net} {
            continue
        }
        foreach iterm [$other getITerms] {
            if {![[[$iterm getInst] getMaster] isPad]} {
                continue
            }
            foreach geometry [$iterm getGeometries] {
                lassign $geometry pin_layer pin_rect
                if {$pin_layer ne $layer} {
                    continue
                }
                if {[$pin_rect xMin] < $x1 + $space && [$pin_rect xMax] > $x0 - $space
                        && [$pin_rect yMin] < $y1 + $space && [$pin_rect yMax] > $y0 - $space} {
                    return "[$other getName] pin of [[$iterm getInst] getName]"
                }
            }
        }
    }
    return ""
}

# Find a TopMetal1 to TopMetal2 via of any net near a new via placed at a point
proc via_blocker {via x y} {
    global block top1
    set box [$via getBBox]
    set space [dbu 2.0]
    set x0 [expr {$x + [$box xMin] - $space}]
    set y0 [expr {$y + [$box yMin] - $space}]
    set x1 [expr {$x + [$box xMax] + $space}]
    set y1 [expr {$y + [$box yMax] + $space}]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    continue
                }
                set other [$shape getBlockVia]
                if {$other eq "NULL" || [$other getBottomLayer] ne $top1} {
                    continue
                }
                if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                    return "[$net getName] via [$other getName] at [microns_rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]"
                }
            }
        }
    }
    return ""
}

proc check_clear {net layer rect} {
    set found [blocker $net $layer $rect]
    if {$found ne ""} {
        error "pad_links: [$net getName] link [microns_rect $rect] on [$layer getName] comes too close to $found"
    }
}

proc microns_rect {rect} {
    return [lmap value $rect {format %.2f [microns $value]}]
}

# Find the ring's corner via, which joins TopMetal1 to TopMetal2 across a full ring width
proc ring_via {net} {
    global top1
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getWireShapeType] eq "RING"} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [$via getBottomLayer] eq $top1} {
                    return $via
                }
            }
        }
    }
    error "pad_links: [$net getName] has no TopMetal1 to TopMetal2 via at its ring corners"
}

# Find the pad cell under a point
proc pad_at {x y} {
    global block
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isPad] && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
            return $inst
        }
    }
    error "pad_links: no pad cell at ([microns $x], [microns $y])"
}

# List shifts from 0 outward in 1 um steps, within the given range
proc link_shifts {low high} {
    set step [dbu 1.0]
    set shifts {}
    for {set offset 0} {$offset <= max(-$low, $high)} {incr offset $step} {
        if {$offset <= $high} {
            lappend shifts $offset
        }
        if {$offset > 0 && -$offset >= $low} {
            lappend shifts [expr {-$offset}]
        }
    }
    return $shifts
}

# Pick the largest TopMetal1 to TopMetal2 via of the grid that fits a vertical ring side and a strap
proc fit_via {ring_width strap_width} {
    global block top1
    set best ""
    set best_area 0
    foreach via [$block getVias] {
        if {[$via getBottomLayer] ne $top1} {
            continue
        }
        set box [$via getBBox]
        set across [expr {[$box xMax] - [$box xMin]}]
        set along [expr {[$box yMax] - [$box yMin]}]
        if {$across <= $ring_width && $along <= $strap_width && $across * $along > $best_area} {
            set best $via
            set best_area [expr {$across * $along}]
        }
    }
    if {$best eq ""} {
        error "pad_links: no via of the grid fits a [microns $strap_width] um strap"
    }
    return $best
}

set nets [lmap name {VDD VSS} {$block findNet $name}]
set rings [dict create]
foreach net $nets {
    dict set rings [$net getName] [ring_sides $net]
}

# Find the outer ring of each side, and its edge toward the pads
lassign [lmap net $nets {dict get $rings [$net getName]}] first second
set outer [dict create]
dict set outer north [expr {[lindex [dict get $first north] 1] > [lindex [dict get $second north] 1] ? "VDD" : "VSS"}]
dict set outer south [expr {[lindex [dict get $first south] 1] < [lindex [dict get $second south] 1] ? "VDD" : "VSS"}]
dict set outer east [expr {[lindex [dict get $first east] 0] > [lindex [dict get $second east] 0] ? "VDD" : "VSS"}]
dict set outer west [expr {[lindex [dict get $first west] 0] < [lindex [dict get $second west] 0] ? "VDD" : "VSS"}]
set north_edge [lindex [dict get $rings [dict get $outer north] north] 3]
set south_edge [lindex [dict get $rings [dict get $outer south] south] 1]
puts "pad_links: outer ring north [dict get $outer north], south [dict get $outer south],\
      east [dict get $outer east], west [dict get $outer west]"

# Join each north and south strap to its ring.
# The ring's north and south sides are on TopMetal2, and pdngen's -connect_to_pads draws the
# pad connections there on TopMetal2 too, stopping each 2 um short of the outer ring, so that
# none meets its ring. An outer-ring strap is extended into its ring, and an inner-ring strap's
# pad rail is linked to its own ring on TopMetal1, under the outer ring.
foreach net $nets {
    set name [$net getName]
    set sides [dict get $rings $name]
    set via [ring_via $net]
    set links [odb::dbSWire_create $net ROUTED]
    set extended 0
    set bridged 0
    set straps {}
    foreach swire [$net getSWires] {
        if {$swire eq $links} {
            continue
        }
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top2 || [$box getWireShapeType] ne "STRIPE"} {
                continue
            }
            if {[$box yMin] >= $north_edge} {
                lappend straps north [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {[$box yMax] <= $south_edge} {
                lappend straps south [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach {side strap} $straps {
        lassign $strap x0 y0 x1 y1
        lassign [dict get $sides $side] ring_x0 ring_y0 ring_x1 ring_y1
        if {[dict get $outer $side] eq $name} {
            # Extend the strap into its ring
            if {$side eq "north"} {
                set rect [list $x0 [expr {$ring_y1 - [dbu 1.0]}] $x1 $y0]
            } else {
                set rect [list $x0 $y1 $x1 [expr {$ring_y0 + [dbu 1.0]}]]
            }
            check_clear $net $top2 $rect
            odb::dbSBox_create $links $top2 {*}$rect STRIPE
            incr extended
        } else {
            # Link the strap's pad rail to its own ring on TopMetal1, under the outer ring and
            # beside the core's TopMetal1 straps, which also run under the rings. The link may
            # move along the pad, since the rail under the strap runs the pad's whole width.
            set pad [pad_at [expr {($x0 + $x1) / 2}] [expr {$side eq "north" ? $y1 : $y0}]]
            lassign [list [[$pad getBBox] xMin] [[$pad getBBox] xMax]] pad_x0 pad_x1
            set width [expr {$x1 - $x0}]
            set placed 0
            foreach shift [link_shifts [expr {$pad_x0 + [dbu 2.0] - $x0}] [expr {$pad_x1 - [dbu 2.0] - $x1}]] {
                set left [expr {$x0 + $shift}]
                if {$side eq "north"} {
                    set rect [list $left $ring_y0 [expr {$left + $width}] $y1]
                } else {
                    set rect [list $left $y0 [expr {$left + $width}] $ring_y1]
                }
                set via_x [expr {$left + $width / 2}]
                set via_y [expr {($ring_y0 + $ring_y1) / 2}]
                if {[blocker $net $top1 $rect 1] eq "" && [via_blocker $via $via_x $via_y] eq ""} {
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                error "pad_links: no room for a $name link on [$pad getName]"
            }
            odb::dbSBox_create $links $top1 {*}$rect STRIPE
            odb::dbSBox_create $links $via $via_x $via_y STRIPE
            incr bridged
        }
    }
    puts "pad_links: $name, $extended straps extended into the ring, $bridged linked under the outer ring"
}

# Give each core supply pad a strap from its own TopMetal2 pin to its ring.
# pdngen draws none, since the pin lies under the pad's TopMetal2 obstruction.
set pads 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "PAD_POWER"} {
        continue
    }
    set pad_box [$inst getBBox]
    set pad_gap [expr {max([$core xMin] - ([$pad_box xMin] + [$pad_box xMax]) / 2,
                           ([$pad_box xMin] + [$pad_box xMax]) / 2 - [$core xMax],
                           [$core yMin] - ([$pad_box yMin] + [$pad_box yMax]) / 2,
                           ([$pad_box yMin] + [$pad_box yMax]) / 2 - [$core yMax])}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [lsearch -exact $nets $net] < 0} {
            continue
        }
        set name [$net getName]

        # Take the pin's TopMetal2 shape on the core side of the pad, if it has one
        set pin {}
        set best -1
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {$layer ne $top2} {
                continue
            }
            set gap [expr {max([$core xMin] - [$rect xMax], [$rect xMin] - [$core xMax],
                               [$core yMin] - [$rect yMax], [$rect yMin] - [$core yMax])}]
            if {$gap < $pad_gap && ($best < 0 || $gap < $best)} {
                set best $gap
                set pin [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        if {$pin eq ""} {
            continue
        }
        lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
        if {$pin_y0 > [$core yMax]} {
            set side north
        } elseif {$pin_y1 < [$core yMin]} {
            set side south
        } elseif {$pin_x0 > [$core xMax]} {
            set side east
        } else {
            set side west
        }
        if {[dict get $outer $side] ne $name} {
            error "pad_links: $name is not the outer ring on the $side side of [$inst getName]"
        }
        lassign [dict get $rings $name $side] ring_x0 ring_y0 ring_x1 ring_y1
        set layer_space [dict get $link_spacing TopMetal2]

        # Corridor from the ring to the pin, and the free stretch of the pin across it
        if {$side in {north south}} {
            set along_low [expr {$side eq "north" ? $ring_y1 - [dbu 1.0] : $pin_y0}]
            set along_high [expr {$side eq "north" ? $pin_y1 : $ring_y0 + [dbu 1.0]}]
            set free [list [list $pin_x0 $pin_x1]]
        } else {
            set along_low [expr {$side eq "east" ? $ring_x0 : $pin_x0}]
            set along_high [expr {$side eq "east" ? $pin_x1 : $ring_x1}]
            set free [list [list $pin_y0 $pin_y1]]
        }
        foreach other [$block getNets] {
            if {$other eq $net || ![$other isSpecial]} {
                continue
            }
            foreach swire [$other getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [$box getTechLayer] ne $top2} {
                        continue
                    }
                    if {$side in {north south}} {
                        set low [$box yMin]; set high [$box yMax]; set from [$box xMin]; set to [$box xMax]
                    } else {
                        set low [$box xMin]; set high [$box xMax]; set from [$box yMin]; set to [$box yMax]
                    }
                    if {$high <= $along_low - $layer_space || $low >= $along_high + $layer_space} {
                        continue
                    }
                    set cut_low [expr {$from - $layer_space}]
                    set cut_high [expr {$to + $layer_space}]
                    set kept {}
                    foreach span $free {
                        lassign $span a b
                        if {$cut_high <= $a || $cut_low >= $b} {
                            lappend kept $span
                            continue
                        }
                        if {$cut_low > $a} {
                            lappend kept [list $a $cut_low]
                        }
                        if {$cut_high < $b} {
                            lappend kept [list $cut_high $b]
                        }
                    }
                    set free $kept
                }
            }
        }
        set widest {}
        foreach span $free {
            if {$widest eq "" || [lindex $span 1] - [lindex $span 0] > [lindex $widest 1] - [lindex $widest 0]} {
                set widest $span
            }
        }
        if {$widest eq "" || [lindex $widest 1] - [lindex $widest 0] < $link_width_min} {
            error "pad_links: no room for a $name strap on [$inst getName]"
        }
        lassign $widest a b
        set width [expr {min($b - $a, $link_width_max)}]
        set middle [expr {($a + $b) / 2}]
        set from [expr {$middle - $width / 2}]
        set to [expr {$from + $width}]

        # Draw the strap, with a via where it crosses a TopMetal1 ring side
        set links [odb::dbSWire_create $net ROUTED]
        if {$side in {north south}} {
            set rect [list $from $along_low $to $along_high]
        } else {
            set rect [list $along_low $from $along_high $to]
        }
        check_clear $net $top2 $rect
        odb::dbSBox_create $links $top2 {*}$rect STRIPE
        if {$side in {east west}} {
            set via [fit_via [expr {$ring_x1 - $ring_x0}] $width]
            set via_x [expr {($ring_x0 + $ring_x1) / 2}]
            set found [via_blocker $via $via_x $middle]
            if {$found ne ""} {
                error "pad_links: $name strap via on [$inst getName] comes too close to $found"
            }
            odb::dbSBox_create $links $via $via_x $middle STRIPE
        }
        puts "pad_links: $name strap on [$inst getName], [format %.2f [microns $width]] um wide, [microns_rect $rect]"
        incr pads
    }
}
puts "pad_links: $pads core supply pads strapped to their ring"
