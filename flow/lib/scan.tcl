# ----------------------------------------------------------------------------
# scan.tcl
# Scan flop swap and chain stitching by location
# ----------------------------------------------------------------------------

# Plain flop and its scan twin; both keep the asynchronous reset
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 21 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Replace every plain flop by its scan twin under the same name and in the
# same placement group, with the scan enable joined and the scan input left
# for stitching. Spare flops keep their tied scan pins and join no chain.
proc swap_scan_flops {enable_port} {
    global scan_twins
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set enable [port_net $enable_port]
    set count  0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $scan_twins $master] || [is_spare $inst]} continue
        set twin [$db findMaster [dict get $scan_twins $master]]
        set name [$inst getName]
        set scan [odb::dbInst_create $block $twin "${name}__scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        $scan rename $name
        if {$group ne "NULL"} {
            $group addInst $scan
        }
        [$scan findITerm SCE] connect $enable
        incr count
    }
    utl::info FLW 22 "$count flops swapped for scan flops"
    return $count
}

# Scan flops of one clock domain, found by the clock that reaches their clock
# pin in the mode now loaded, spare flops left out
proc scan_flops_of {clock} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [is_spare $inst]} continue
        set clocks [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks]
        if {[lsearch -exact [lmap c $clocks {get_name $c}] $clock] >= 0} {
            lappend flops $inst
        }
    }
    return $flops
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A synchronizer stage must feed the next stage alone, so each synchronizer is
# stitched as one run from its first stage to its last.
proc next_stage {inst} {
    if {![string match *_sync.stage* [$inst getName]]} {
        return ""
    }
    set loads [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
        expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? [continue] : $iterm}
    }]
    if {[llength $loads] != 1} {
        return ""
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "D" || [[[$load getInst] getMaster] findMTerm SCD] eq "NULL"} {
        return ""
    }
    return [$load getInst]
}

proc synchronizer_runs {flops} {
    set runs {}
    foreach inst $flops {
        if {![string match *_sync.stage1* [$inst getName]]} continue
        set run {}
        set stage $inst
        while {[set stage [next_stage $stage]] ne ""} {
            lappend run $stage
        }
        if {[llength $run]} {
            dict set runs [$inst getName] $run
        }
    }
    return $runs
}

# Split the flops into bands by x of equal count, and run each chain up the
# west half of its band and down the east half.
proc order_chains {flops count} {
    set spares [lmap inst $flops {expr {[is_spare $inst] ? [$inst getName] : [continue]}}]
    if {[llength $spares]} {
        utl::error FLW 24 "spare flops offered for the chains: [lrange $spares 0 4]"
    }
    set runs [synchronizer_runs $flops]
    set followers [lmap inst [concat {*}[dict values $runs]] {$inst getName}]
    set heads {}
    foreach inst $flops {
        if {[$inst getName] in $followers} continue
        lappend heads [list $inst {*}[inst_centre $inst]]
    }
    set heads [lsort -integer -index 1 $heads]
    set size  [expr {int(ceil([llength $heads] / double($count)))}]
    set chains {}
    for {set k 0} {$k < $count} {incr k} {
        set band [lrange $heads [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
        set half [expr {[llength $band] / 2}]
        set up   [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $band $half end]]
        set chain {}
        foreach entry [concat $up $down] {
            set inst [lindex $entry 0]
            lappend chain $inst
            if {[dict exists $runs [$inst getName]]} {
                lappend chain {*}[dict get $runs [$inst getName]]
            }
        }
        lappend chains $chain
    }
    return $chains
}

# Join scan_in to the first flop, each flop's output to the next one's scan
# input, and the last flop to scan_out, which the RTL ties low.
proc stitch_chain {chain in_port out_port} {
    set previous [port_net $in_port]
    foreach inst $chain {
        if {[is_spare $inst]} {
            utl::error FLW 25 "spare flop [$inst getName] on chain $in_port"
        }
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_q"]
            $output connect $previous
        }
    }
    set bterm [[ord::get_db_block] findBTerm $out_port]
    set tie [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
        set loads [lmap iterm [$tie getITerms] {
            expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? [continue] : $iterm}
        }]
        if {![llength $loads]} {
            foreach iterm [$tie getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie
        }
    }
    utl::info FLW 23 "chain $in_port to $out_port: [llength $chain] flops"
}
