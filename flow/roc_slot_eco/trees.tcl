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
# insertion and release. No tree cell is moved or sized.
set roots {}
set new_leaves {}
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

        # Every leaf of an entry gate's tree holds eight flops, the most that
        # the tree builder gave a leaf, and the gate's trunk reaches a flop
        # about 0.2 ns before its leaves do. Such a flop gets a leaf driver of
        # its own, a copy of the nearest leaf's, on the same branch.
        if {$pin eq "CLK" && ![flop_leaf [sinks_of $leaf] $pin]} {
            set leaf [new_leaf [nearest_leaf $root $inst $pin 1000 1] $inst $output]
            lappend new_leaves [[net_driver $leaf] getInst]
        }
        connect_pin [$inst findITerm $pin] $leaf
        utl::info FLW 96 [format "%-40s %-7s %-8s now on %-26s %d loads" [$inst getName] $pin \
            [$root getName] [$leaf getName] [load_count $leaf]]
    }
}

# ----------------------------------------------------------------------------
# Leaf drivers
# ----------------------------------------------------------------------------
# Each new leaf driver goes beside its flop and is legalized with every
# other cell locked, so that only the new drivers move.
if {[llength $new_leaves]} {
    global_connect
    set held {}
    foreach other [$block getInsts] {
        if {$other in $new_leaves || [$other getPlacementStatus] ne "PLACED"} continue
        $other setPlacementStatus LOCKED
        lappend held $other
    }
    set_placement_padding -instances $new_leaves -left 1 -right 1
    detailed_placement
    foreach other $held {
        $other setPlacementStatus PLACED
    }
    check_placement
    foreach driver $new_leaves {
        lassign [inst_point $driver] x y
        utl::info FLW 97 [format "%-40s %-14s at %8.2f %8.2f um" [$driver getName] \
            [[$driver getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}

write_db $build_dir/4_trees.odb
