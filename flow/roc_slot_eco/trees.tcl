# ----------------------------------------------------------------------------
# trees.tcl
# New registers on clock and reset tree leaves
# ----------------------------------------------------------------------------

source flow/roc_slot_eco/setup.tcl

read_db $build_dir/3_place.odb
set block [ord::get_db_block]

# The logic step gave each new register the root of its clock (clk_core,
# the direct step gate or an entry gate) and of the slot reset. All of them
# leave their roots first, so that no root is taken for a leaf. Each then
# joins the nearest leaf of that tree with room and takes the leaf's own
# insertion and release. No tree cell is added, moved or sized.
set roots {}
foreach {name output} $eco_registers {
    set inst [$block findInst $name]
    foreach pin {CLK RESET_B} {
        set iterm [$inst findITerm $pin]
        dict set roots $name $pin [$iterm getNet]
        disconnect_pin $iterm
    }
}
foreach {name output} $eco_registers {
    set inst [$block findInst $name]
    foreach pin {CLK RESET_B} {
        set root [dict get $roots $name $pin]
        set leaf [nearest_leaf $root $inst $pin]
        connect_pin [$inst findITerm $pin] $leaf
        utl::info FLW 96 [format "%-40s %-7s %-8s now on %-26s %d loads" [$inst getName] $pin \
            [$root getName] [$leaf getName] [load_count $leaf]]
    }
}

write_db $build_dir/4_trees.odb
