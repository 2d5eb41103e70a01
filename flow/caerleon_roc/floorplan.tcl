# ----------------------------------------------------------------------------
# floorplan.tcl
# Top outline, slot and SRAM placement, pins
# ----------------------------------------------------------------------------

source flow/caerleon_roc/setup.tcl

read_kit_views [list $coef_macro] [list $slot_block]
read_verilog $build_dir/1_synth.v
link_design $block_name
read_constraints $func_sdc

proc find_macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    utl::error FLW 40 "no macro matches $pattern"
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Two rows of slots with the spine between them, and a stub between the two
# slots of each row that joins the spine to the pins at that edge. The stubs
# are 197 um wide, for the 185 ports of the north edge. The spine is 189 um
# (50 rows) tall, so that spine and stubs beside slots of 605 um hold the
# scan-inserted netlist with its register clock gates (293,700 um2) at the
# starting utilization of 54%, and the 147 ports at each end fit along it.
# The lower edge of each coefficient SRAM then falls in an even row. With
# an odd one, the fill beside the SRAM's lower corner broke the minimum
# PWell width between NWells of different nets (NW.b1).
lassign [macro_size [find_macro u_slot0]] slot_width slot_height
set stub_width  196.80
set spine_height 189.00
set core_x      1.92
set core_y      3.78
set die_width   [expr {2 * $slot_width + $stub_width + 2 * $core_x}]
set die_height  [expr {2 * $slot_height + $spine_height + 2 * $core_y}]
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]
make_kit_tracks

# Signals route up to Metal5, which crosses the slots between their straps
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

set spine_bottom [expr {$core_y + $slot_height}]
set spine_top    [expr {$spine_bottom + $spine_height}]
set stub_left    [expr {$core_x + $slot_width}]
set stub_right   [expr {$stub_left + $stub_width}]

# ----------------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------------
# Each slot turns its spine edge and inner end towards the spine centre.
place_macro -macro_name u_slot0 -location [list $core_x $spine_top] -orientation R0 -exact
place_macro -macro_name u_slot1 -location [list $stub_right $spine_top] -orientation MY -exact
place_macro -macro_name u_slot2 -location [list $core_x $core_y] -orientation MX -exact
place_macro -macro_name u_slot3 -location [list $stub_right $core_y] -orientation R180 -exact

# ----------------------------------------------------------------------------
# Coefficient SRAMs
# ----------------------------------------------------------------------------
# One at each end of the spine, against its north side, pins down towards
# the spine's own logic. The 40 um between each and the die edge let the
# through bus in and out; the bus crosses the SRAM on Metal5.
set coef_gap  40.0
set coef_halo 40.0
set coef0 [find_macro *u_coef0*]
set coef1 [find_macro *u_coef1*]
lassign [macro_size $coef0] coef_width coef_height
set coef_y [expr {$spine_top - $coef_height}]
place_macro -macro_name [$coef0 getName] -orientation R0 -exact \
    -location [list [expr {$core_x + $coef_gap}] $coef_y]
place_macro -macro_name [$coef1 getName] -orientation MY -exact \
    -location [list [expr {$die_width - $core_x - $coef_gap - $coef_width}] $coef_y]

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
check_macros

# Rows stop just short of the slots and SRAMs
cut_rows -halo_width_x 1.92 -halo_width_y 1.26

# Keep-outs: 40 um along the pin edge of each SRAM and at its inner end
foreach inst [list $coef0 $coef1] {
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {$inst eq $coef0} {
        create_blockage -region [list $x0 [expr {$y0 - $coef_halo}] [expr {$x1 + $coef_halo}] $y0]
        create_blockage -region [list $x1 $y0 [expr {$x1 + $coef_halo}] $y1]
    } else {
        create_blockage -region [list [expr {$x0 - $coef_halo}] [expr {$y0 - $coef_halo}] $x1 $y0]
        create_blockage -region [list [expr {$x0 - $coef_halo}] $y0 $x0 $y1]
    }
}

# ----------------------------------------------------------------------------
# Through bus and clock roots
# ----------------------------------------------------------------------------
# Stage 1 sits at one third of the die width and stage 2 at two thirds, so
# each spans a third of the die in one clk_sys period. The clock muxes, root
# gates and reset synchronizers sit in the spine centre.
proc fence {name x_centre width patterns} {
    global spine_bottom spine_top
    set block  [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
        [ord::microns_to_dbu [expr {$x_centre - $width / 2}]] [ord::microns_to_dbu $spine_bottom] \
        [ord::microns_to_dbu [expr {$x_centre + $width / 2}]] [ord::microns_to_dbu $spine_top]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    utl::info FLW 41 "$name: $count cells"
}
fence bus_stage1  [expr {$die_width / 3}]     100.0 u_thru_bus.stage1_*
fence bus_stage2  [expr {2 * $die_width / 3}] 100.0 u_thru_bus.stage2_*
fence clock_roots [expr {$die_width / 2}]     120.0 {u_clk_rst.u_* u_clk_rst.*u_root_gate*}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Ports in a row along one edge from a start point, by name pattern in the
# order given, alternating between the layers named
proc place_row {patterns layers edge start pitch} {
    global die_width die_height
    set block [ord::get_db_block]
    set index 0
    foreach pattern $patterns {
        set names [lsort -dictionary [lmap bterm [$block getBTerms] {
            expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
        }]]
        foreach name $names {
            set layer [lindex $layers [expr {$index % [llength $layers]}]]
            set offset [expr {$start + $index * $pitch}]
            switch $edge {
                north { set location [list $offset $die_height] ; set size {0.2 1.0} }
                south { set location [list $offset 0.0] ; set size {0.2 1.0} }
                west  { set location [list 0.0 $offset] ; set size {1.0 0.2} }
                east  { set location [list $die_width $offset] ; set size {1.0 0.2} }
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
                -force_to_die_boundary
            incr index
        }
    }
    return $index
}

# North stub: APB, core clock and reset, result stream, test
set placed [place_row {pclk presetn apb_* clk_core rst_core_n res_* test_clk test_mode scan_en
    scan_in* scan_out*} {Metal2 Metal4} north [expr {$stub_left + 10.0}] 0.96]

# South stub: ADC
incr placed [place_row {clk_adc rst_adc_n adc_i* adc_q*} {Metal4} south \
    [expr {$stub_left + $stub_width / 2 - 12.0}] 2.4]

# West and east ends of the spine: through bus in and out
set end_ports [place_row {clk_sys rst_sys_n nav_in_*} {Metal3} west [expr {$spine_bottom + 10.0}] 1.08]
incr placed $end_ports
incr placed [place_row {nav_out_*} {Metal3} east [expr {$spine_bottom + 10.0}] 1.08]
if {$spine_bottom + 10.0 + $end_ports * 1.08 > $spine_top} {
    utl::error FLW 44 "the through bus ports run past the spine"
}

if {$placed != [llength [[ord::get_db_block] getBTerms]]} {
    utl::error FLW 42 "[expr {[llength [[ord::get_db_block] getBTerms]] - $placed}] ports have no place"
}

write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
