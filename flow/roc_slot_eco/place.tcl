# ----------------------------------------------------------------------------
# place.tcl
# New cells placed and legalized around the locked slot
# ----------------------------------------------------------------------------

source flow/roc_slot_eco/setup.tcl

read_db $build_dir/2_logic.odb
set block [ord::get_db_block]
set start [read_start_states $build_dir/start_cells.txt]

# The rows are full of filler, so the new cells would find no free site.
# Fill goes in again after routing, with the frozen stage's list.
remove_fillers

# ----------------------------------------------------------------------------
# Places near the pins
# ----------------------------------------------------------------------------
# Each new cell goes to the mean place of the pins on its nets. Cells that
# meet only other new cells take their places from the rounds before. The
# clock, reset and scan pins of the new registers are left out: their nets
# reach the whole slot, and the tree step gives each a leaf nearby.
set new_cells [lmap inst [$block getInsts] {expr {[dict exists $start [$inst getName]] ? [continue] : $inst}}]

# The late cells, from the lane clamps on to the flag registers, end a
# full-cycle path. They follow only the nets among themselves and the
# selects that they tap, so that the early controls do not draw them away.
# A lane clamp follows its selects alone: the frozen select nets then gain
# the least wire, and its own output carries the distance.
set late {}
foreach inst $new_cells {
    if {[string match "${eco_prefix}*_clamp_gate" [$inst getName]]} {
        lappend late $inst
    }
}
set selects {}
foreach inst $late {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend selects [$iterm getNet]
        }
    }
}
for {set k 0} {$k < [llength $late]} {incr k} {
    set inst [lindex $late $k]
    if {[$inst findITerm CLK] ne "NULL"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {$cell in $new_cells && $cell ni $late && [[$load getMTerm] getName] ni {SCD}} {
                lappend late $cell
            }
        }
    }
}

proc draws {inst iterm} {
    global late selects
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return 0
    }
    if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
        return 0
    }
    if {$inst ni $late || $net in $selects} {
        return 1
    }
    if {[string match "${::eco_prefix}*_clamp_gate" [$inst getName]]} {
        return 0
    }
    set count 0
    foreach other [$net getITerms] {
        if {[$other getInst] in $late} {
            incr count
        }
    }
    expr {$count > 1}
}

set places [dict create]
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            if {![draws $inst $iterm]} continue
            foreach other [[$iterm getNet] getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                if {[dict exists $places [$cell getName]]} {
                    lassign [dict get $places [$cell getName]] x y
                } elseif {[dict exists $start [$cell getName]]} {
                    lassign [inst_point $cell] x y
                } else {
                    continue
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
utl::info FLW 93 "[llength $late] late cells: [join [lmap inst $late {$inst getName}] {, }]"
# The inverter on first stands beside the first register, so that the
# register's own net gains no wire.
set not_first [$block findInst ${eco_prefix}not_first_gate]
dict set places [$not_first getName] [inst_point [[net_driver [pin_net $not_first A]] getInst]]

foreach inst $new_cells {
    lassign [dict get $places [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Every start cell is locked, so only the new cells move; each keeps its
# own status afterwards. A free site beside each new cell leaves the router
# a way into its pins between the locked neighbours. The late cells are
# legalized first, with the early ones waiting at the core's corner, so
# that they take the free sites nearest their aims.
set_placement_padding -instances $new_cells -left 1 -right 1
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
set early [lmap inst $new_cells {expr {$inst in $late ? [continue] : $inst}}]
set core [$block getCoreArea]
foreach inst $early {
    $inst setLocation [$core xMin] [$core yMin]
}
detailed_placement
foreach inst $late {
    $inst setPlacementStatus LOCKED
}
foreach inst $early {
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
}
detailed_placement
foreach inst [concat $held $late] {
    $inst setPlacementStatus PLACED
}
check_placement

set changes [eco_changes $start]
if {[llength [dict get $changes moved]]} {
    utl::error FLW 94 "[llength [dict get $changes moved]] start cells moved, such as [lindex [dict get $changes moved] 0]"
}
foreach inst $new_cells {
    lassign [dict get $places [$inst getName]] x y
    lassign [inst_point $inst] legal_x legal_y
    utl::info FLW 95 [format "%-40s %-18s at %8.2f %8.2f um, %6.2f um from its aim" [$inst getName] \
        [[$inst getMaster] getName] [ord::dbu_to_microns $legal_x] [ord::dbu_to_microns $legal_y] \
        [ord::dbu_to_microns [expr {abs($legal_x - $x) + abs($legal_y - $y)}]]]
}

write_db $build_dir/3_place.odb
