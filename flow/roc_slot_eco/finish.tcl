# ----------------------------------------------------------------------------
# finish.tcl
# ECO slot fill, final database and extracted timing
# ----------------------------------------------------------------------------

source flow/roc_slot_eco/setup.tcl

read_db $build_dir/7_eco.odb
set ::clock_tree_built 1
read_modes $func_sdc $shift_sdc $corners
set start [read_start_states $build_dir/start_cells.txt]
set block [ord::get_db_block]

# The cells that the repair rounds added, and the nets they drive, take the
# ECO's prefix too.
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] || [string match "${eco_prefix}*" $name] || $name in $eco_registers} continue
    incr count
    $inst rename ${eco_prefix}repair_${count}_gate
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] rename ${eco_prefix}repair_$count
        }
    }
}
utl::info FLW 122 "$count repair cells renamed"

# ----------------------------------------------------------------------------
# Wiring and fill
# ----------------------------------------------------------------------------
# The filler list of the frozen finish step: plain fillers alone, because
# the kit's decap cells break the Metal1 spacing rule.
open_wiring_loops
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_supplies
check_antennas
report_wiring_faults
detailed_route -check_only -output_drc $build_dir/8_final_drc.rpt

set changes [eco_changes $start]
if {[llength [dict get $changes moved]]} {
    utl::error FLW 120 "[llength [dict get $changes moved]] start cells moved, such as [lindex [dict get $changes moved] 0]"
}
utl::info FLW 121 [format "against release 1.2: %d cells added, %d removed, %d moved, %d resized, %d nets with other pins" \
    [llength [dict get $changes added]] [llength [dict get $changes removed]] \
    [llength [dict get $changes moved]] [llength [dict get $changes resized]] [llength [dict get $changes nets]]]

# The router's patches are lost in extraction, so the database is written
# first.
write_db      $build_dir/8_final.odb
write_def     $build_dir/8_final.def
write_verilog $build_dir/8_final.v
write_sdc -mode func  $build_dir/8_final.func.sdc
write_sdc -mode shift $build_dir/8_final.shift.sdc

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
write_corner_spefs $build_dir/8_final
read_corner_spefs $build_dir/8_final $corners
set_propagated_clock [all_clocks]

# The slot's own insertion, which the top adds to the arrival at each clk pin
set insertion [report_clock_arrivals clk_core {slow fast}]
set target [open $build_dir/8_final.insertion w]
puts $target [list roc_slot $insertion]
close $target
report_reset_release slot [slot_reset_net] {slow fast}
report_slack_table "roc_slot_eco func, extracted" func {slow fast}
report_worst_paths 10 func {slow fast}
report_slack_table "roc_slot_eco shift, extracted" shift {shift_slow shift_fast}
report_worst_paths 3 shift {shift_slow shift_fast}
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
