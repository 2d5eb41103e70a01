# ----------------------------------------------------------------------------
# place.tcl
# Top timing-driven placement at the slow corner
# ----------------------------------------------------------------------------

source flow/caerleon_roc/setup.tcl

read_db $build_dir/4_scan.odb
read_modes $func_sdc $shift_sdc $corners
set_wire_values

# Tied SRAM pins
# One tie cell from synthesis holds the coefficient SRAMs' bit-mask and
# delay pins together with the reset pins of every register without reset,
# across the die. Repair skips constant nets, so the far SRAM pins kept
# slews over their 0.595 ns limit. Each tied SRAM pin gets a tie cell of
# its own before placement, which puts it beside that pin, and both are
# held so that repair does not merge them again.
set block [ord::get_db_block]
set tie_count 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal]} continue
        set driver [net_driver $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
        incr tie_count
        set tie [odb::dbInst_create $block [[$driver getInst] getMaster] "tie_sram_$tie_count"]
        set tie_net [odb::dbNet_create $block "tie_sram_net_$tie_count"]
        [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
        $iterm disconnect
        $iterm connect $tie_net
        $tie setDoNotTouch 1
        $tie_net setDoNotTouch 1
    }
}
global_connect
utl::info FLW 58 "$tie_count tied SRAM pins given tie cells of their own"

# The target density lies well above the 54% start. At 0.60 the placer spread
# the spine's logic evenly into both stubs and split a status counter of
# slot 2 between the south stub and the spine, over wires of 0.11 pF.
global_placement -timing_driven -density 0.70

estimate_parasitics -placement
repair_design_test_free $test_held
detailed_placement
improve_placement

# Legalizing and improving move cells, so slew and load are repaired once
# more at their places, with a tenth of each limit kept for the last moves.
estimate_parasitics -placement
repair_design_test_free $test_held -slew_margin 10 -cap_margin 10
detailed_placement
check_placement
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_slack_table "caerleon_roc func, placed" func {slow fast}
report_worst_paths 10 func {slow fast}
report_slack_table "caerleon_roc shift, placed" shift {shift_slow shift_fast}
report_worst_paths 3 shift {shift_slow shift_fast}
report_check_types -max_slew -max_capacitance -max_fanout

write_db      $build_dir/5_place.odb
write_def     $build_dir/5_place.def
write_verilog $build_dir/5_place.v
