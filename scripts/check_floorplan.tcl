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
# repaired, and must lie within half a point of the target. It leaves out
# the spare cells, which the target's outline did not count, and gives
# their area beside it. Repair adds buffers, so the placed figure, which
# counts every cell, may rise up to 8 points above it. The trees and
# routing add more, so the routed figure is given without fill and not
# held.
set target [dict get {roc_slot 52.0 caerleon_roc 54.0} $level]
set cell_area  0.0
set spare_area 0.0
set fill_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[is_spare $inst]} {
        set spare_area [expr {$spare_area + $area}]
    }
    if {[$master getType] eq "CORE_SPACER"} {
        set fill_area [expr {$fill_area + $area}]
    }
}
set free [open_row_area {*}[box_um $die]]
set spare_share [expr {100.0 * $spare_area / $free}]
switch $stage {
    start {
        set utilization [expr {100.0 * ($cell_area - $spare_area) / $free}]
        verdict utilization [expr {abs($utilization - $target) <= 0.5}] \
            [format "%.1f%% of %.0f um2 free without the spares, which take %.0f um2 (%.1f%%) more, target %.1f +- 0.5" \
                $utilization $free $spare_area $spare_share $target]
    }
    placed {
        set utilization [expr {100.0 * $cell_area / $free}]
        verdict utilization [expr {$utilization >= $target - 2.0 && $utilization <= $target + 8.0}] \
            [format "%.1f%% of %.0f um2 free, spares' %.0f um2 included, target %.1f, -2 to +8 after repair" \
                $utilization $free $spare_area $target]
    }
    routed {
        puts [format "      utilization %.1f%% of %.0f um2 free without fill, spares' %.0f um2 included, held before routing only" \
            [expr {100.0 * ($cell_area - $fill_area) / $free}] $free $spare_area]
    }
    default {
        utl::error FLW 86 "no stage $stage"
    }
}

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
        if {$stage ne "start"} {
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
set chained {}
foreach {k clock} $own {
    lassign [trace_chain "scan_in\[$k\]"] flops end
    foreach inst $flops {
        dict set chained [$inst getName] $k
    }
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
# Spare flops are scan flops on no chain, and are judged with the spares below.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    if {[is_spare $inst]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
verdict "scan coverage" [expr {$on_chains == $scan_flops}] \
    "$on_chains of $scan_flops scan flops on the chains, $spare_flops spare flops apart"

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

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Groups are found by their name prefix (spare_gNN_). Each holds the full
# set of spares, fixed, with every signal input but a flop's clock on a tie
# of its own group and every output open. The ties, tie nets and gates are
# held against repair. A tie drives at most the kit's fanout limit of 8,
# and a group has at least five. Every row site outside a placement
# blockage lies within 150 um of a group's centre.
set spare_groups [dict get {roc_slot 16 caerleon_roc 22} $level]
set spare_reach_limit 150.0

proc first_of {items} {
    expr {[llength $items] ? " ([join [lrange $items 0 2] {, }])" : ""}
}

proc tie_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            return [$other getInst]
        }
    }
    return ""
}

set members {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_g(\d+)_(.+)_\d+$} [$inst getName] -> number kind]} {
        dict lappend members $number [list $kind [[$inst getMaster] getName] $inst]
    }
}

# Set of each group against the flow's own list
set wanted {}
foreach {kind master count} [spare_group] {
    dict set wanted [list $kind $master] $count
}
set short {}
set loose {}
set driving {}
set tie_counts {}
set tie_loads {}
set unheld 0
set unfixed {}
dict for {number cells} $members {
    set found {}
    set ties 0
    foreach cell $cells {
        lassign $cell kind master inst
        if {[$inst getPlacementStatus] ne "FIRM" || ($kind ni {tie flop} && ![$inst isDoNotTouch])} {
            lappend unfixed [$inst getName]
        }
        if {$kind eq "tie"} {
            incr ties
            set net [[$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
            set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
            lappend tie_loads $loads
            if {![$inst isDoNotTouch] || $net eq "NULL" || ![$net isDoNotTouch]} {
                incr unheld
            }
            continue
        }
        dict incr found [list $kind $master]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "CLK"} continue
            if {[$mterm getIoType] eq "INPUT"} {
                set tie [tie_of $iterm]
                if {$tie eq "" || ![string match spare_g${number}_tie_* [$tie getName]]} {
                    lappend loose "[$inst getName]/[$mterm getName]"
                }
            } elseif {[$iterm getNet] ne "NULL" &&
                      [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
                lappend driving "[$inst getName]/[$mterm getName]"
            }
        }
    }
    if {[lsort -stride 2 -index 0 $found] ne [lsort -stride 2 -index 0 $wanted]} {
        lappend short g$number
    }
    lappend tie_counts $ties
}
verdict "spare groups" [expr {[dict size $members] == $spare_groups && ![llength $short] && ![llength $unfixed]}] \
    "[dict size $members] groups, want $spare_groups, [llength $short] without the full set[first_of $short], [llength $unfixed] cells not fixed or held[first_of $unfixed]"
verdict "spare pins" [expr {[dict size $members] && ![llength $loose] && ![llength $driving]}] \
    "[llength $loose] inputs not on a tie of their group[first_of $loose], [llength $driving] outputs that drive a net[first_of $driving]"

set fewest [expr {[llength $tie_counts] ? [tcl::mathfunc::min {*}$tie_counts] : 0}]
set most   [expr {[llength $tie_loads] ? [tcl::mathfunc::max {*}$tie_loads] : 0}]
verdict "spare ties" [expr {[llength $tie_loads] && $fewest >= 5 && $most <= 8 && !$unheld}] \
    "[llength $tie_loads] ties, at least $fewest a group (5 wanted), at most $most loads a tie (8 allowed), $unheld ties or tie nets not held"

# Reach, measured at the centre of every open row site
set centres {}
dict for {number cells} $members {
    set boxes [lmap cell $cells {box_um [[lindex $cell 2] getBBox]}]
    lappend centres [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] +
                            [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]) / 2}] \
                    [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] +
                            [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]) / 2}]
}
set blocked [lmap blockage [$block getBlockages] {box_um [$blockage getBBox]}]
set reach 0.0
set far {- -}
set sites 0
if {[llength $centres]} {
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] x0 y0 x1 y1
        set step [um [[$row getSite] getWidth]]
        set y [expr {($y0 + $y1) / 2}]
        set cuts [lmap box $blocked {
            expr {[lindex $box 1] < $y && [lindex $box 3] > $y ? [list [lindex $box 0] [lindex $box 2]] : [continue]}
        }]
        set rises {}
        foreach {cx cy} $centres {
            lappend rises $cx [expr {($cy - $y) * ($cy - $y)}]
        }
        for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {set x [expr {$x + $step}]} {
            set open 1
            foreach cut $cuts {
                if {$x > [lindex $cut 0] && $x < [lindex $cut 1]} {
                    set open 0
                    break
                }
            }
            if {!$open} continue
            incr sites
            set nearest Inf
            foreach {cx rise} $rises {
                set d [expr {($cx - $x) * ($cx - $x) + $rise}]
                if {$d < $nearest} {
                    set nearest $d
                }
            }
            if {$nearest > $reach * $reach} {
                set reach [expr {sqrt($nearest)}]
                set far [list $x $y]
            }
        }
    }
}
verdict "spare reach" [expr {$sites > 0 && [llength $centres] && $reach <= $spare_reach_limit}] \
    [format "%d open row sites, farthest %.1f um from a group at (%s, %s), limit %.0f um" \
        $sites $reach {*}[lmap value $far {expr {$value eq "-" ? "-" : [format %.2f $value]}}] $spare_reach_limit]

# Clocks. Until the tree is built a spare flop's clock pin is on the
# ungated clock net itself; once built, its leaf must lead back to that net
# through buffers and inverters alone, past no clock gate.
set root_pin [dict get {roc_slot "" caerleon_roc u_clk_rst.u_clk_core_mux.u_mux/X} $level]
if {$root_pin eq ""} {
    set root [[$block findBTerm clk] getNet]
} else {
    lassign [split $root_pin /] root_inst root_term
    set root [[[$block findInst $root_inst] findITerm $root_term] getNet]
}
proc clock_path {net root} {
    set path {}
    while {$net ne $root} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list 0 "[$net getName] has no driver"]
        }
        set inst [$driver getInst]
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            return [list 0 "[$inst getName] ([[$inst getMaster] getName]) on the way"]
        }
        lappend path [$inst getName]
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL" || [llength $path] > 64} {
            return [list 0 "no way back from [$inst getName]"]
        }
    }
    list 1 [llength $path]
}
set flops 0
set faults_clock {}
set depths {}
dict for {number cells} $members {
    foreach cell $cells {
        lassign $cell kind master inst
        if {$kind ne "flop"} continue
        incr flops
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} {
            lappend faults_clock "[$inst getName] unclocked"
        } elseif {$stage ne "routed"} {
            if {$net ne $root} {
                lappend faults_clock "[$inst getName] on [$net getName]"
            }
        } else {
            lassign [clock_path $net $root] ok found
            if {!$ok || $found == 0} {
                lappend faults_clock "[$inst getName]: [expr {$ok ? "no leaf" : $found}]"
            } else {
                lappend depths $found
            }
        }
    }
}
if {$stage ne "routed"} {
    verdict "spare clocks" [expr {$flops && ![llength $faults_clock]}] \
        "$flops spare flops, [llength $faults_clock] not on the ungated net [$root getName][first_of $faults_clock]"
} else {
    set levels [expr {[llength $depths] ? ", [tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths] repeaters deep" : ""}]
    verdict "spare clocks" [expr {$flops && ![llength $faults_clock]}] \
        "$flops spare flops, [llength $faults_clock] not on an ungated leaf of [$root getName][first_of $faults_clock]$levels"
}

# Scan: the spare flops' scan pins are tied (spare pins above) and none is
# on a chain traced from scan_in.
set on_chain [lmap name [dict keys $chained] {expr {[string match spare_* $name] ? $name : [continue]}}]
set untied {}
dict for {number cells} $members {
    foreach cell $cells {
        lassign $cell kind master inst
        if {$kind ne "flop"} continue
        foreach pin {SCD SCE} {
            if {[tie_of [$inst findITerm $pin]] eq ""} {
                lappend untied "[$inst getName]/$pin"
            }
        }
    }
}
verdict "spare scan" [expr {$spare_flops == $flops && $flops && ![llength $on_chain] && ![llength $untied]}] \
    "$spare_flops spare scan flops, [llength $untied] scan pins untied[first_of $untied], [llength $on_chain] on a chain[first_of $on_chain]"

puts ""
if {$faults} {
    utl::error FLW 50 "$level $stage: $faults floorplan checks failed"
}
puts "$level $stage: every floorplan check passed"
