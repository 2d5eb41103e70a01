# ----------------------------------------------------------------------------
# kit.tcl
# Kit views, corners and wire values
# ----------------------------------------------------------------------------

set kit_ref      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Technology, cell and macro views; a later step finds them in its database.
# A hardened block is given as {name lef slow_lib fast_lib typ_lib}. The technology
# and cell LEFs are the flow platform's, which the sign-off reads too: its
# via rules differ in name from the kit's, and a DEF written with the kit's
# names does not read back there. TopMetal2 wide-line spacing, which that
# LEF leaves out, is measured by the project's own script.
proc read_kit_views {macros {blocks {}}} {
    global kit_ref kit_platform
    read_lef $kit_platform/lef/sg13g2_tech.lef
    read_lef $kit_platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $kit_ref/sg13g2_sram/lef/$macro.lef
    }
    foreach block $blocks {
        read_lef [lindex $block 1]
    }
}

# Timing views at the corners named. The cell views are the flow
# platform's, which the sign-off's timer reads, one revision older than the
# kit's own; the SRAM views are the kit's, equal to the sign-off's.
proc read_kit_timing {corners macros {blocks {}}} {
    global kit_ref kit_platform
    define_corners {*}$corners
    set cell_views  {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C}
    set macro_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
    foreach corner $corners {
        read_liberty -corner $corner $kit_platform/lib/[dict get $cell_views $corner].lib
        foreach macro $macros {
            read_liberty -corner $corner \
                $kit_ref/sg13g2_sram/lib/${macro}_[dict get $macro_views $corner].lib
        }
        foreach block $blocks {
            read_liberty -corner $corner [lindex $block [dict get {slow 2 fast 3 typ 4} $corner]]
        }
    }
}

# Wire values correlated for this kit by the open flow's platform, with the
# capacitance of each corner scaled as the extraction of section Extraction
# below: the slow corner takes maximum and the fast corner minimum RC.
proc set_wire_values {} {
    global kit_platform kit_rc_scale
    source $kit_platform/setRC.tcl
    set source [open $kit_platform/setRC.tcl]
    set lines [split [read $source] \n]
    close $source
    foreach scene [sta::scenes] {
        set corner [regsub {^shift_} [$scene name] {}]
        if {![dict exists $kit_rc_scale $corner]} continue
        set scale [dict get $kit_rc_scale $corner]
        foreach line $lines {
            if {![regexp {^(set_layer_rc -layer \S+|set_wire_rc -(?:signal|clock)) -resistance (\S+) -capacitance (\S+)} \
                    $line -> head resistance capacitance]} continue
            {*}$head -resistance $resistance -capacitance [expr {$capacitance * $scale}] \
                -corner [$scene name]
        }
    }
}

# Routing tracks on the site grid (0.48 um) and the row grid (0.42 um)
proc make_kit_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
    make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit's extraction rules are nominal. The slow corner takes 12% more
# capacitance and the fast corner 12% less, the spread of the kit's other
# rule sets, so the corner files differ from the nominal one in their unit.
set kit_rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set kit_rc_scale {typ 1.0 slow 1.12 fast 0.88}

# Cut resistances of the technology LEF, in ohms. The rules give none, and
# the platform's wire values write a tenth of these into the database for
# estimates, so each extraction sets them back first, as the sign-off does.
set kit_cut_resistance {
    Cont    22.0
    Via1    20.0
    Via2    20.0
    Via3    20.0
    Via4    20.0
    TopVia1  4.0
    TopVia2  2.2
}

proc write_corner_spefs {prefix} {
    global kit_rc_rules kit_rc_scale kit_cut_resistance
    dict for {layer ohms} $kit_cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $kit_rc_rules
    write_spef $prefix.nominal.spef
    set source [open $prefix.nominal.spef]
    set text [read $source]
    close $source
    dict for {corner scale} $kit_rc_scale {
        set target [open ${prefix}_$corner.spef w]
        puts -nonewline $target [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $target
    }
    file delete $prefix.nominal.spef
}

# Parasitics of each corner for every scene that times it
proc read_corner_spefs {prefix corners} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        foreach corner $corners {
            if {$name eq $corner || $name eq "shift_$corner"} {
                read_spef -corner $name ${prefix}_$corner.spef
            }
        }
    }
}
