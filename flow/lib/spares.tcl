# ----------------------------------------------------------------------------
# spares.tcl
# Spare cell groups for metal-only ECOs
# ----------------------------------------------------------------------------

# Contents of a group: kind, master and count. The clock leaf spare takes
# the leaf master of the level's own tree (spare_leaf in its setup).
proc spare_group {} {
    subst {
        flop  sg13g2_sdfrbp_1 2
        leaf  $::spare_leaf   1
        nand2 sg13g2_nand2_1  2
        nor2  sg13g2_nor2_1   2
        inv   sg13g2_inv_1    2
        and2  sg13g2_and2_1   1
        or2   sg13g2_or2_1    1
        xor2  sg13g2_xor2_1   1
        mux2  sg13g2_mux2_1   1
        a21oi sg13g2_a21oi_1  1
        o21ai sg13g2_o21ai_1  1
        buf4  sg13g2_buf_4    1
    }
}

# The NAND and AND inputs take a high tie and all others a low one, so that
# every group offers an ECO both constants. No tie drives more than the
# kit's fanout limit of 8.
set spare_high_kinds {nand2 and2}
set spare_tie_loads  8
set spare_min_ties   5

proc is_spare {inst} {
    string match spare_* [$inst getName]
}

proc spare_group_of {inst} {
    if {[regexp {^spare_g(\d+)_} [$inst getName] -> number]} {
        return $number
    }
    return ""
}

proc spare_kind_of {inst} {
    if {[regexp {^spare_g\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} {
        return $kind
    }
    return ""
}

proc spare_insts {} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[is_spare $inst] ? $inst : [continue]}
    }
}

# Signal inputs that a spare cell takes from its ties, all but a flop's
# clock
proc spare_tied_inputs {inst} {
    lmap iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"
              ? $iterm : [continue]}
    }
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
# Bounding box of the rows, in um
proc spare_row_box {} {
    set boxes [lmap row [[ord::get_db_block] getRows] {$row getBBox}]
    list [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]] \
        [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]] \
        [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]] \
        [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

proc spare_inst_box {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 80 "no instance $name"
    }
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

# Points spaced evenly along the centre line of a box, on its long side
proc spare_lane {x0 y0 x1 y1 count} {
    set points {}
    for {set k 0} {$k < $count} {incr k} {
        set share [expr {($k + 0.5) / $count}]
        if {$x1 - $x0 >= $y1 - $y0} {
            lappend points [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {($y0 + $y1) / 2.0}]]
        } else {
            lappend points [list [expr {($x0 + $x1) / 2.0}] [expr {$y0 + $share * ($y1 - $y0)}]]
        }
    }
    return $points
}

proc spare_um {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Row segments by lower edge: y {x0 x1 orient} ...
proc spare_row_levels {} {
    set levels {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $levels
}

# Boxes that no spare may cover: macros and fixed cells, placement
# blockages and the fences of placement groups
proc spare_obstacles {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc spare_cut_intervals {intervals cut_x0 cut_x1} {
    set kept {}
    foreach interval $intervals {
        lassign $interval x0 x1
        if {$cut_x1 <= $x0 || $cut_x0 >= $x1} {
            lappend kept $interval
            continue
        }
        if {$cut_x0 > $x0} {
            lappend kept [list $x0 $cut_x0]
        }
        if {$cut_x1 < $x1} {
            lappend kept [list $cut_x1 $x1]
        }
    }
    return $kept
}

proc spare_meet_intervals {first second} {
    set met {}
    foreach a $first {
        foreach b $second {
            set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
            set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$x1 > $x0} {
                lappend met [list $x0 $x1]
            }
        }
    }
    return $met
}

# Lower left corner, in dbu, of the free place for a block of rows of the
# given width nearest to a point in um, with the orientation of each row.
# Sites are counted from the die's origin, where the rows of both levels
# start on the site grid.
proc spare_place_for {target_x target_y width row_count} {
    set block  [ord::get_db_block]
    set site   [[[lindex [$block getRows] 0] getSite] getWidth]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set levels [spare_row_levels]
    set obstacles [spare_obstacles]
    set tx [ord::microns_to_dbu $target_x]
    set ty [ord::microns_to_dbu $target_y]
    set best {}
    foreach y [lsort -integer [dict keys $levels]] {
        set top [expr {$y + $row_count * $height}]
        set free {}
        set orients {}
        for {set k 0} {$k < $row_count} {incr k} {
            set level [expr {$y + $k * $height}]
            if {![dict exists $levels $level]} {
                set free {}
                break
            }
            set segments [lmap segment [dict get $levels $level] {lrange $segment 0 1}]
            set free [expr {$k == 0 ? $segments : [spare_meet_intervals $free $segments]}]
            lappend orients [lindex [dict get $levels $level] 0 2]
        }
        foreach box $obstacles {
            lassign $box x0 y0 x1 y1
            if {$y1 > $y && $y0 < $top} {
                set free [spare_cut_intervals $free $x0 $x1]
            }
        }
        foreach interval $free {
            lassign $interval x0 x1
            set low  [expr {$x0 + (($x0 % $site) ? $site - $x0 % $site : 0)}]
            set high [expr {$x1 - $width - ($x1 - $width) % $site}]
            if {$high < $low} continue
            set x [expr {$tx - $width / 2}]
            set x [expr {$x - $x % $site}]
            set x [expr {min(max($x, $low), $high)}]
            set distance [expr {hypot($x + $width / 2.0 - $tx, $y + $row_count * $height / 2.0 - $ty)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $x $y $orients]
            }
        }
    }
    if {![llength $best]} {
        utl::error FLW 81 "no free place for a spare group near ($target_x, $target_y)"
    }
    return [lrange $best 1 end]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# One group at the free place nearest to a point in um: the spares, their
# ties and the tie nets, all fixed. The flops' clocks join the given net.
proc place_spare_group {number target_x target_y clock_net} {
    global spare_high_kinds spare_tie_loads spare_min_ties
    set block  [ord::get_db_block]
    set prefix [format "spare_g%02d" $number]

    # Cells
    set flops {}
    set gates {}
    foreach {kind master_name count} [spare_group] {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 82 "no master $master_name"
        }
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
            if {$kind eq "flop"} {
                lappend flops $inst
            } else {
                lappend gates $inst
            }
        }
    }

    # Ties, each for at most spare_tie_loads inputs
    set loads {0 {} 1 {}}
    foreach inst [concat $flops $gates] {
        set value [expr {[spare_kind_of $inst] in $spare_high_kinds}]
        foreach iterm [spare_tied_inputs $inst] {
            dict lappend loads $value $iterm
        }
    }
    set ties {}
    foreach value {0 1} {
        set pins [dict get $loads $value]
        if {![llength $pins]} continue
        set count [expr {([llength $pins] + $spare_tie_loads - 1) / $spare_tie_loads}]
        for {set k 0} {$k < $count} {incr k} {
            set index [llength $ties]
            set master [[ord::get_db] findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
            set tie [odb::dbInst_create $block $master ${prefix}_tie_$index]
            set net [odb::dbNet_create $block ${prefix}_tie_net_$index]
            [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
            foreach iterm [lrange $pins [expr {$k * [llength $pins] / $count}] [expr {($k + 1) * [llength $pins] / $count - 1}]] {
                $iterm connect $net
            }
            $tie setDoNotTouch 1
            $net setDoNotTouch 1
            lappend ties $tie
        }
    }
    if {[llength $ties] < $spare_min_ties} {
        utl::error FLW 83 "$prefix has [llength $ties] ties, $spare_min_ties wanted"
    }

    # Flops on the clock. They stay free of dont-touch, which would stop the
    # tree builder. Every other cell is held, so that repair neither removes
    # nor resizes it.
    foreach flop $flops {
        [$flop findITerm CLK] connect $clock_net
    }
    foreach inst $gates {
        $inst setDoNotTouch 1
    }

    # Place: the flops in the middle row, the gates and ties shared out
    # below and above it
    set site  [[[lindex [$block getRows] 0] getSite] getWidth]
    set width [tcl::mathop::+ {*}[lmap inst $flops {[$inst getMaster] getWidth}]]
    set others [concat [lrange $ties 0 [expr {[llength $ties] / 2 - 1}]] $gates \
        [lrange $ties [expr {[llength $ties] / 2}] end]]
    set total [tcl::mathop::+ {*}[lmap inst $others {[$inst getMaster] getWidth}]]
    set below {}
    set above {}
    set filled 0
    foreach inst $others {
        if {$filled < $total / 2} {
            lappend below $inst
        } else {
            lappend above $inst
        }
        incr filled [[$inst getMaster] getWidth]
    }
    foreach row [list $below $above] {
        set width [expr {max($width, [tcl::mathop::+ {*}[lmap inst $row {[$inst getMaster] getWidth}]])}]
    }
    lassign [spare_place_for $target_x $target_y $width 3] x y orients
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set k 0
    foreach row [list $below $flops $above] {
        set row_width [tcl::mathop::+ {*}[lmap inst $row {[$inst getMaster] getWidth}]]
        set cell_x [expr {$x + (($width - $row_width) / 2 / $site) * $site}]
        foreach inst $row {
            $inst setOrient [lindex $orients $k]
            $inst setLocation $cell_x [expr {$y + $k * $height}]
            $inst setPlacementStatus FIRM
            incr cell_x [[$inst getMaster] getWidth]
        }
        incr k
    }
    utl::info FLW 84 [format "%s: %d spares and %d ties at (%.2f, %.2f) um, %.1f um from its point" $prefix \
        [expr {[llength $flops] + [llength $gates]}] [llength $ties] [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y] [expr {hypot([spare_um [expr {$x + $width / 2.0}]] - $target_x, \
        [spare_um [expr {$y + 1.5 * $height}]] - $target_y)}]]
}

proc place_spare_groups {points clock_net} {
    set number 0
    foreach point $points {
        place_spare_group $number {*}$point $clock_net
        incr number
    }
    global_connect
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Centre of each group's cells, in dbu: number {x y}
proc spare_centres {} {
    set boxes {}
    foreach inst [spare_insts] {
        set box [$inst getBBox]
        set number [spare_group_of $inst]
        if {[dict exists $boxes $number]} {
            lassign [dict get $boxes $number] x0 y0 x1 y1
            dict set boxes $number [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set boxes $number [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set centres {}
    dict for {number box} $boxes {
        lassign $box x0 y0 x1 y1
        dict set centres $number [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
    return $centres
}

# Largest distance from the centre of any row site outside a placement
# blockage to the nearest group centre, in um, with the sites and their
# area: {distance x y group sites um2}
proc spare_reach {centres} {
    set block [ord::get_db_block]
    set blockages [lmap blockage [$block getBlockages] {
        set box [$blockage getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set worst {-1 0 0 ""}
    set sites 0
    set area  0.0
    foreach row [$block getRows] {
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
        set site_area [expr {[spare_um $site] * [spare_um [[$row getSite] getHeight]]}]
        set y    [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set near {}
        dict for {number centre} $centres {
            lappend near $number [lindex $centre 0] [expr {([lindex $centre 1] - $y) ** 2}]
        }
        set open [list [list [$box xMin] [$box xMax]]]
        foreach blockage $blockages {
            lassign $blockage x0 y0 x1 y1
            if {$y0 < $y && $y1 > $y} {
                set open [spare_cut_intervals $open $x0 $x1]
            }
        }
        foreach interval $open {
            lassign $interval x0 x1
            for {set x [expr {$x0 + $site / 2.0}]} {$x < $x1} {set x [expr {$x + $site}]} {
                incr sites
                set area [expr {$area + $site_area}]
                set best Inf
                foreach {number cx dy2} $near {
                    set d2 [expr {($cx - $x) ** 2 + $dy2}]
                    if {$d2 < $best} {
                        set best $d2
                        set nearest $number
                    }
                }
                if {$best > [lindex $worst 0]} {
                    set worst [list $best $x $y $nearest]
                }
            }
        }
    }
    lassign $worst d2 x y number
    list [spare_um [expr {sqrt($d2)}]] [spare_um $x] [spare_um $y] $number $sites $area
}

proc write_spare_report {file level} {
    set spares [spare_insts]
    set centres [spare_centres]
    set area 0.0
    set kinds {}
    set ties {}
    foreach inst $spares {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        dict incr kinds [list [spare_kind_of $inst] [$master getName]]
        if {[spare_kind_of $inst] eq "tie"} {
            set net [[$inst findITerm [expr {[$master getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
            set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
            lappend ties [list [$inst getName] [$master getName] $loads]
        }
    }
    set loads [lmap tie $ties {lindex $tie 2}]
    lassign [spare_reach $centres] reach reach_x reach_y reach_group sites free

    set target [open $file w]
    puts $target "Spare cells of $level"
    puts $target ""
    puts $target [format "  %-28s %d" groups [dict size $centres]]
    puts $target [format "  %-28s %d" "cells, ties included" [llength $spares]]
    puts $target [format "  %-28s %d" ties [llength $ties]]
    puts $target [format "  %-28s %d to %d" "loads a tie" [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]
    puts $target [format "  %-28s %.1f um2, %.2f %% of %.0f um2 of rows outside blockages" "spare area" $area \
        [expr {100.0 * $area / $free}] $free]
    puts $target [format "  %-28s %.1f um at (%.2f, %.2f), nearest group g%s, over %d sites" \
        "largest distance to a group" $reach $reach_x $reach_y $reach_group $sites]
    puts $target ""
    puts $target "Cells by kind"
    dict for {kind count} $kinds {
        puts $target [format "  %-8s %-18s %5d" {*}$kind $count]
    }
    puts $target ""
    puts $target "Groups"
    puts $target [format "  %-6s %10s %10s %6s %6s" group x_um y_um cells ties]
    dict for {number centre} $centres {
        set members [lmap inst $spares {expr {[spare_group_of $inst] eq $number ? $inst : [continue]}}]
        set tie_count [llength [lmap inst $members {expr {[spare_kind_of $inst] eq "tie" ? $inst : [continue]}}]]
        puts $target [format "  g%-5s %10.2f %10.2f %6d %6d" $number [spare_um [lindex $centre 0]] \
            [spare_um [lindex $centre 1]] [llength $members] $tie_count]
    }
    puts $target ""
    puts $target "Ties and their loads"
    foreach tie [lsort -index 0 $ties] {
        puts $target [format "  %-24s %-14s %3d" {*}$tie]
    }
    close $target
    utl::info FLW 85 [format "%d spare groups, %d cells, %.1f um2, every row site within %.1f um of a group" \
        [dict size $centres] [llength $spares] $area $reach]
}
