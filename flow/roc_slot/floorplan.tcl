# ----------------------------------------------------------------------------
# floorplan.tcl
# Slot outline, macro and pin placement
# ----------------------------------------------------------------------------

source flow/roc_slot/setup.tcl

read_kit_views [list $map_macro]
read_verilog $build_dir/1_synth.v
link_design $block_name
read_constraints $func_sdc

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Drawn in the R0 frame of the north-west slot: map macros along the north
# (outer) edge, ports on the south (spine) edge at the east (inner) end. The
# width is two macros and a 40 um channel. The height is a macro, its 40 um
# halo and 420 um of rows, which hold the scan-inserted netlist with four
# direct lags and its register clock gates (315,600 um2) at the starting
# utilization of 52%. The core
# keeps four sites and one row from the edge, so no rail or strap touches
# the outline and only TopMetal1 carries supply pins.
set die_width  1450.08
set die_height 604.80
set core_x     1.92
set core_y     3.78
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
make_kit_tracks

# Signals stay on Metal1 to Metal4; Metal5 and TopMetal1 belong to the grid
set_routing_layers -signal Metal1-Metal4 -clock Metal1-Metal4

# ----------------------------------------------------------------------------
# Map macros
# ----------------------------------------------------------------------------
# Both macros are flush with the north, west and east edges of the core,
# upright, so their pins on the bottom edge face the map lanes below.
set macro_halo 40.0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set width  [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set y [expr {$die_height - $core_y - $height}]
    if {[string match *u_map0* [$inst getName]]} {
        place_macro -macro_name [$inst getName] -location [list $core_x $y] -orientation R0 -exact
    } elseif {[string match *u_map1* [$inst getName]]} {
        set x [expr {$die_width - $core_x - $width}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    } else {
        utl::error FLW 30 "no place for macro [$inst getName]"
    }
    $inst setPlacementStatus FIRM
}
check_macros

# Rows stop 40 um below the macros' pin edge and leave the channel between
# the two macros empty.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Ports sit on Metal4 along the south edge, in the 600 um at the inner end,
# grouped by interface from the inner corner westwards: clock and reset
# first, then test, control, samples, coefficients, settings, drain, status.
set pin_pitch 2.4
set pin_x     [expr {$die_width - 12.0}]
set port_groups {
    clk rst_n test_mode scan_en scan_in* scan_out* ctl_* smp_* coef_* cfg_* drn_* sts_*
}
set placed {}
foreach pattern $port_groups {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && $name ni $placed} {
            lappend names $name
        }
    }
    foreach name [lsort -dictionary $names] {
        place_pin -pin_name $name -layer Metal4 -location [list $pin_x 0.0] \
            -pin_size {0.2 1.0} -force_to_die_boundary
        lappend placed $name
        set pin_x [expr {$pin_x - $pin_pitch}]
    }
}
if {[llength $placed] != [llength [[ord::get_db_block] getBTerms]]} {
    utl::error FLW 31 "[expr {[llength [[ord::get_db_block] getBTerms]] - [llength $placed]}] ports have no place"
}
if {$pin_x < $die_width - 600.0} {
    utl::error FLW 32 "ports run past the inner 600 um of the spine edge"
}

write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
