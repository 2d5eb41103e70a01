# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets held against a database
# ----------------------------------------------------------------------------

set level    $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set stage    $::env(CHECK_STAGE)

source flow/$level/setup.tcl
read_db $database
read_constraints $func_sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set faults 0

proc um {dbu} {
    ord::dbu_to_microns $dbu
}

proc verdict {name ok text} {
    global faults
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $text]
    } else {
        puts [format "FAIL  %-22s %s" $name $text]
        incr faults
    }
}

proc overlap {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
    expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}

proc macros {} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
    }
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Row area inside a box, less what placement blockages cover
proc open_row_area {x0 y0 x1 y1} {
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set area [expr {$area + [overlap {*}[box_um [$row getBBox]] $x0 $y0 $x1 $y1]}]
    }
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [box_um [$blockage getBBox]]
        foreach row [[ord::get_db_block] getRows] {
            set row_box [box_um [$row getBBox]]
            set cx0 [expr {max([lindex $box 0], [lindex $row_box 0], $x0)}]
            set cy0 [expr {max([lindex $box 1], [lindex $row_box 1], $y0)}]
            set cx1 [expr {min([lindex $box 2], [lindex $row_box 2], $x1)}]
            set cy1 [expr {min([lindex $box 3], [lindex $row_box 3], $y1)}]
            if {$cx1 > $cx0 && $cy1 > $cy0} {
                set area [expr {$area - ($cx1 - $cx0) * ($cy1 - $cy0)}]
            }
        }
    }
    return $area
}

# Side of a macro that its signal pins lie on, in the design's frame
proc pin_side {inst} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
        set sum_x [expr {$sum_x + ($px0 + $px1) / 2}]
        set sum_y [expr {$sum_y + ($py0 + $py1) / 2}]
        incr count
    }
    set dx [expr {$sum_x / $count - ($x0 + $x1) / 2}]
    set dy [expr {$sum_y / $count - ($y0 + $y1) / 2}]
    if {abs($dy) * ($x1 - $x0) >= abs($dx) * ($y1 - $y0)} {
        return [expr {$dy < 0 ? "south" : "north"}]
    }
    return [expr {$dx < 0 ? "west" : "east"}]
}

# Halo box on the pin side of a macro, and at its ends for the top's SRAMs
proc halo_boxes {inst halo} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    switch [pin_side $inst] {
        south { list [list $x0 [expr {$y0 - $halo}] $x1 $y0] }
        north { list [list $x0 $y1 $x1 [expr {$y1 + $halo}]] }
        west  { list [list [expr {$x0 - $halo}] $y0 $x0 $y1] }
        east  { list [list $x1 $y0 [expr {$x1 + $halo}] $y1] }
    }
}

proc edge_of {bterm} {
    global die
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    lassign [box_um $die] dx0 dy0 dx1 dy1
    if {$y0 <= $dy0 + 0.01} { return south }
    if {$y1 >= $dy1 - 0.01} { return north }
    if {$x0 <= $dx0 + 0.01} { return west }
    if {$x1 >= $dx1 - 0.01} { return east }
    return inside
}

# Next pins along a scan path, through buffers and inverters, as pairs of
# {port name} and {pin iterm}
proc fanout_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set outputs [lmap term [$master getMTerms] {
            expr {[$term getIoType] eq "OUTPUT" && [$term getSigType] eq "SIGNAL" ? $term : [continue]}
        }]
        set inputs [lmap term [$master getMTerms] {
            expr {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL" ? $term : [continue]}
        }]
        if {![$master isBlock] && [llength $inputs] == 1 && [llength $outputs] == 1} {
            set out [[$inst findITerm [[lindex $outputs 0] getName]] getNet]
            if {$out ne "NULL"} {
                lappend pins {*}[fanout_pins $out]
            }
        } else {
            lappend pins [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend pins [list port [$bterm getName]]
        }
    }
    return $pins
}

proc clock_of {inst} {
    set clocks [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks]
    lsort [lmap clock $clocks {get_name $clock}]
}

# Follow one chain from its scan input port; returns {flops end}
proc trace_chain {port} {
    set flops {}
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
        set scan_pins {}
        foreach entry [fanout_pins $net] {
            lassign $entry kind pin
            if {$kind eq "port" || [[$pin getMTerm] getName] eq "SCD" ||
                ([[[$pin getInst] getMaster] isBlock] && [string match scan_in* [[$pin getMTerm] getName]])} {
                lappend scan_pins $entry
            }
        }
        if {[llength $scan_pins] != 1} {
            return [list $flops "branch of [llength $scan_pins]"]
        }
        lassign [lindex $scan_pins 0] kind pin
        if {$kind eq "port"} {
            return [list $flops $pin]
        }
        if {[[[$pin getInst] getMaster] isBlock]} {
            return [list $flops "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
        }
        set inst [$pin getInst]
        lappend flops $inst
        if {[llength $flops] > 100000} {
            return [list $flops loop]
        }
        set net [[$inst findITerm Q] getNet]
    }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# The start figure is taken when the scan flops are in and nothing has been
# repaired, and must lie within half a point of the target. Repair adds
# buffers, so the placed figure may rise up to 8 points above it.
set target [dict get {roc_slot 52.0 caerleon_roc 54.0} $level]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set free [open_row_area {*}[box_um $die]]
set utilization [expr {100.0 * $cell_area / $free}]
if {$stage eq "start"} {
    set ok [expr {abs($utilization - $target) <= 0.5}]
    set bound "target $target +- 0.5"
} else {
    set ok [expr {$utilization >= $target - 2.0 && $utilization <= $target + 8.0}]
    set bound "target $target, -2 to +8 after repair"
}
verdict utilization $ok [format "%.1f%% of %.0f um2 free, %s" $utilization $free $bound]

# ----------------------------------------------------------------------------
# Macros: keep-outs and orientation
# ----------------------------------------------------------------------------
# Before legalization cells may still overlap a keep-out, so placed cells
# are counted only in the placed design.
set halo 40.0
foreach inst [macros] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "roc_slot"} continue
    set side [pin_side $inst]

    # Map macros face the slot's logic, south of them in the slot's frame.
    # Coefficient SRAMs face the spine's middle line.
    if {$level eq "roc_slot"} {
        set wanted south
    } else {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set spine_centre [expr {([um [$die yMin]] + [um [$die yMax]]) / 2}]
        set wanted [expr {($y0 + $y1) / 2 > $spine_centre ? "south" : "north"}]
    }
    verdict "orientation" [expr {$side eq $wanted}] "$name [$inst getOrient], pins face $side, want $wanted"

    set boxes [halo_boxes $inst $halo]
    if {$level eq "caerleon_roc"} {
        # The inner end of each SRAM is kept clear as well
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set centre [expr {([um [$die xMin]] + [um [$die xMax]]) / 2}]
        if {($x0 + $x1) / 2 < $centre} {
            lappend boxes [list $x1 $y0 [expr {$x1 + $halo}] $y1]
        } else {
            lappend boxes [list [expr {$x0 - $halo}] $y0 $x0 $y1]
        }
    }
    foreach box $boxes {
        set open [open_row_area {*}$box]
        set intruders 0
        if {$stage eq "placed"} {
            foreach cell [$block getInsts] {
                if {[[$cell getMaster] isBlock]} continue
                lassign [box_um [$cell getBBox]] cx0 cy0 cx1 cy1
                if {[overlap $cx0 $cy0 $cx1 $cy1 {*}$box] > 0} {
                    incr intruders
                }
            }
        }
        verdict "keep-out" [expr {$open < 1.0 && $intruders == 0}] \
            [format "%s %s: %.0f um2 of open rows, %d cells" $name [lmap v $box {format %.1f $v}] [expr {abs($open)}] $intruders]
    }
}

# ----------------------------------------------------------------------------
# Grid over the macros
# ----------------------------------------------------------------------------
# Every Metal4 supply pin of an SRAM must take at least one Metal4 to Metal5
# via of the grid.
set via_boxes {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "Metal4" && [[$via getTopLayer] getName] eq "Metal5"} {
                lappend via_boxes [list [$net getName] [box_um $sbox]]
            }
        }
    }
}
foreach inst [macros] {
    if {[[$inst getMaster] getName] eq "roc_slot"} continue
    set bare 0
    set pins 0
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "Metal4"} continue
                set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                $transform apply $rect
                set pin_box [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
                incr pins
                set reached 0
                foreach entry $via_boxes {
                    lassign $entry via_net via_box
                    if {$via_net eq $net && [overlap {*}$pin_box {*}$via_box] > 0} {
                        set reached 1
                        break
                    }
                }
                if {!$reached} {
                    incr bare
                }
            }
        }
    }
    verdict "grid to macro" [expr {$pins > 0 && $bare == 0}] \
        "[$inst getName]: $pins Metal4 supply pins, $bare without a Metal5 via"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
if {$level eq "roc_slot"} {
    set wrong {}
    set inner [expr {[um [$die xMax]] - 600.0}]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
        if {[edge_of $bterm] ne "south" || $x0 < $inner} {
            lappend wrong [$bterm getName]
        }
    }
    verdict "pin sides" [expr {![llength $wrong]}] \
        "spine edge, inner 600 um; [llength $wrong] outside [lrange $wrong 0 4]"
} else {
    set sides {
        apb_* north pclk north presetn north res_* north clk_core north rst_core_n north
        test_clk north test_mode north scan_en north scan_in* north scan_out* north
        adc_* south clk_adc south rst_adc_n south
        nav_in_* west clk_sys west rst_sys_n west
        nav_out_* east
    }
    set wrong {}
    set unknown {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set wanted ""
        foreach {pattern side} $sides {
            if {[string match $pattern $name]} {
                set wanted $side
                break
            }
        }
        if {$wanted eq ""} {
            lappend unknown $name
        } elseif {[edge_of $bterm] ne $wanted} {
            lappend wrong "$name:[edge_of $bterm]"
        }
    }
    verdict "pin sides" [expr {![llength $wrong] && ![llength $unknown]}] \
        "[llength $wrong] on a wrong edge [lrange $wrong 0 4], [llength $unknown] of no interface"

    # No slot pin within a coefficient SRAM's span and halo
    set spans {}
    foreach inst [macros] {
        if {[[$inst getMaster] getName] eq "roc_slot"} continue
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        lappend spans [list [expr {$x0 - $halo}] [expr {$x1 + $halo}]]
    }
    set inside 0
    set total 0
    foreach inst [macros] {
        if {[[$inst getMaster] getName] ne "roc_slot"} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
            incr total
            foreach span $spans {
                if {$x1 > [lindex $span 0] && $x0 < [lindex $span 1]} {
                    incr inside
                    break
                }
            }
        }
    }
    verdict "slot pins clear" [expr {$total > 0 && $inside == 0}] \
        "$inside of $total slot pins within an SRAM's span and halo"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_layer [dict get {roc_slot Metal4 caerleon_roc Metal5} $level]
set low  [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict "routing layers" [expr {$low eq "Metal1" && $high eq $top_layer}] \
    "signals on $low to $high, want Metal1 to $top_layer"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Own chains: the slot's six, and the top's chains 24 to 29 by clock.
# Chains 0 to 23 of the top pass through the slots, six each. A synchronizer
# stage that feeds a next stage must be followed by it on the chain, so that
# it feeds nothing else and no chain ends on it.
set own [dict get {roc_slot {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core}
    caerleon_roc {24 clk_core 25 clk_core 26 clk_core 27 clk_adc 28 pclk 29 clk_sys}} $level]
set on_chains 0
foreach {k clock} $own {
    lassign [trace_chain "scan_in\[$k\]"] flops end
    set clocks [lsort -unique [concat {*}[lmap inst $flops {clock_of $inst}]]]
    set last [lindex $flops end]
    set bad_sync 0
    for {set i 0} {$i < [llength $flops]} {incr i} {
        set inst [lindex $flops $i]
        if {![string match *_sync.stage* [$inst getName]]} continue
        set stages [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
            expr {[[$iterm getMTerm] getName] eq "D" ? [$iterm getInst] : [continue]}
        }]
        if {[llength $stages] && [lindex $flops [expr {$i + 1}]] ni $stages} {
            incr bad_sync
        }
    }
    set ok [expr {$end eq "scan_out\[$k\]" && [llength $flops] > 0 && [llength $flops] <= 1000 &&
                  $clocks eq [list $clock] && $bad_sync == 0}]
    verdict "scan chain $k" $ok \
        "[llength $flops] flops to $end, clocks [join $clocks ,], [expr {$last eq "" ? "-" : [$last getName]}] last, $bad_sync synchronizer stages not followed by their next"
    incr on_chains [llength $flops]
}
set scan_flops [llength [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] findMTerm SCD] ne "NULL" ? $inst : [continue]}
}]]
verdict "scan coverage" [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops on the chains"

if {$level eq "caerleon_roc"} {
    for {set slot 0} {$slot < 4} {incr slot} {
        set joined 0
        for {set k 0} {$k < 6} {incr k} {
            set chain [expr {6 * $slot + $k}]
            lassign [trace_chain "scan_in\[$chain\]"] flops end
            if {![llength $flops] && $end eq "u_slot$slot/scan_in\[$k\]"} {
                incr joined
            }
            set net [[[$block findInst u_slot$slot] findITerm "scan_out\[$k\]"] getNet]
            set ends [lmap entry [fanout_pins $net] {
                expr {[lindex $entry 0] eq "port" ? [lindex $entry 1] : [continue]}
            }]
            if {$ends eq [list "scan_out\[$chain\]"]} {
                incr joined
            }
        }
        verdict "scan through u_slot$slot" [expr {$joined == 12}] "$joined of 12 ports joined"
    }
}

puts ""
if {$faults} {
    utl::error FLW 50 "$level $stage: $faults floorplan checks failed"
}
puts "$level $stage: every floorplan check passed"
