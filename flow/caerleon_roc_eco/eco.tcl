# ----------------------------------------------------------------------------
# eco.tcl
# Release 1.5 metal-only ECO on release 1.4's final top
# ----------------------------------------------------------------------------
# Two changes, made with spare cells and wires alone:
#   1. the four adc_q bits reach the capture flops inverted;
#   2. bits 1:0 of the read data take the XOR with the ID select at the D
#      pins of the register file's response register, so that ID reads
#      0x524F_4302.
# No cell is added, removed, moved or resized. The touched nets lose their
# wires and are routed again on Metal1 to Metal5 with every cell fixed.

source flow/caerleon_roc_eco/setup.tcl

read_db $start_dir/8_final.odb
set ::clock_tree_built 1
read_modes $func_sdc $shift_sdc $corners
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report_lines {}
proc note {line} {
    lappend ::report_lines $line
    utl::info FLW 90 $line
}
proc stop {message} {
    utl::error FLW 91 $message
}

proc um {dbu} {
    format %.1f [ord::dbu_to_microns $dbu]
}

# Names as the netlist reads them, without the database's escapes
proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

# The one register whose name matches PATTERN, and the pin PIN of it
proc register_pin {pattern pin} {
    set found [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match $pattern [plain_name $inst]] && [[$inst getMaster] isSequential] ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
        stop "[llength $found] registers match $pattern, want 1"
    }
    set iterm [[lindex $found 0] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        stop "register [[lindex $found 0] getName] has no net on $pin"
    }
    return $iterm
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_point {iterm} {
    inst_point [$iterm getInst]
}

proc inst_point {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The capture flops of adc_q: the register of each bit, whose D net must come
# from port adc_q[k] through buffers alone.
proc source_port {net} {
    while 1 {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [plain_name [lindex $bterms 0]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [fn::pin_function $driver] ne "A"} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set capture_pins {}
for {set bit 0} {$bit < 4} {incr bit} {
    set d [register_pin "u_adc_capture.sample_q\\\[$bit\\\]*" D]
    set port [source_port [$d getNet]]
    if {$port ne "adc_q\[$bit\]"} {
        stop "[pin_name $d] comes from '$port', not from adc_q\[$bit\]"
    }
    lappend capture_pins $d
    note "capture flop [pin_name $d] takes adc_q\[$bit\] on net [[$d getNet] getName]"
}

# The response register's bits 1:0, clocked by the register file's gated
# response clock with no load multiplexer
set response_pins {}
foreach bit {0 1} {
    set d [register_pin "u_regs.rsp_rdata\\\[$bit\\\]*" D]
    lappend response_pins $d
    note "response bit [pin_name $d] loads net [[$d getNet] getName]"
}

# ----------------------------------------------------------------------------
# ID select, found by its function
# ----------------------------------------------------------------------------
# The read multiplexer sets ID bit 0 for a read (not a write) of register
# index 0 of the global block, that is cmd_addr[11:2] = 0 and cmd_write = 0.
# Every net in the fan-in of response bits 1:0 is evaluated over all values of
# those eleven register outputs, with every other source random in each of
# three repeats.
set address_nets {}
for {set bit 2} {$bit <= 11} {incr bit} {
    lappend address_nets [[register_pin "u_reg_bridge.cmd_addr\\\[$bit\\\]*" Q] getNet]
}
set write_net [[register_pin "u_reg_bridge.cmd_write*" Q] getNet]
set inputs [concat $address_nets [list $write_net]]

fn::begin $inputs 3 15
set candidates [lsort -unique [concat {*}[lmap d $response_pins {fn::fanin_nets [$d getNet]}]]]
note "[llength $candidates] nets in the fan-in of response bits 1:0"

set id_select_target [fn::target $inputs {
    !$in(0) && !$in(1) && !$in(2) && !$in(3) && !$in(4) && !$in(5) && !$in(6) && !$in(7) && !$in(8) && !$in(9) && !$in(10)
}]
set global_hit_target [fn::target $inputs {
    !$in(4) && !$in(5) && !$in(6) && !$in(7) && !$in(8) && !$in(9)
    && !($in(3) && ($in(0) || $in(1) || $in(2)))
}]
set index0_target [fn::target $inputs {!$in(0) && !$in(1) && !$in(2) && !$in(3)}]

# The function of response bit 0 must hold the ID term: for a read of
# index 0 of the global block it is 1, whatever the other sources.
set bit0 [fn::value [[lindex $response_pins 0] getNet]]
if {($bit0 & $id_select_target) != $id_select_target} {
    stop "response bit 0 is not 1 for every ID read"
}

proc best_match {matches} {
    foreach match $matches {
        if {[lindex $match 1] eq "true"} {
            return $match
        }
    }
    lindex $matches 0
}

set id_select [fn::matches $candidates $id_select_target either]
set eco_cells {}
if {[llength $id_select]} {
    lassign [best_match $id_select] id_select_net id_select_polarity
    note "ID select found on net [$id_select_net getName] ($id_select_polarity)"
} else {
    # No net carries it, so it is built from the multiplexer's own terms:
    # the write flag, the global block's hit and index 0, each in the
    # polarity that a net of the fan-in carries.
    set global_hit [fn::matches $candidates $global_hit_target either]
    set index0     [fn::matches $candidates $index0_target either]
    note "no net carries the ID select; global hit on [lmap m $global_hit {list [[lindex $m 0] getName] [lindex $m 1]}], index 0 on [lmap m $index0 {list [[lindex $m 0] getName] [lindex $m 1]}]"
    set not_hit ""
    set not_index0 ""
    foreach match $global_hit {
        if {[lindex $match 1] eq "inverted" && $not_hit eq ""} {
            set not_hit [lindex $match 0]
        }
    }
    foreach match $index0 {
        if {[lindex $match 1] eq "inverted" && $not_index0 eq ""} {
            set not_index0 [lindex $match 0]
        }
    }
    if {$not_hit eq "" || $not_index0 eq ""} {
        stop "the fan-in carries no inverted global hit or index 0 term"
    }
    # ID select = NOR(cmd_write, OR(not global hit, not index 0))
    set id_select_net ""
    set id_select_polarity built
    note "ID select built as NOR(cmd_write, OR([$not_hit getName], [$not_index0 getName]))"
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# A spare is free while its output drives no net. Spare flops and the clock
# leaf drivers are not used.
proc free_spares {kinds} {
    lmap inst [spare_insts] {
        set kind [spare_kind_of $inst]
        if {$kind ni $kinds} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq "" || [$output getNet] ne "NULL"} continue
        set inst
    }
}

# Centre of each group, from its logic cells
proc group_centres {} {
    set sums [dict create]
    foreach inst [spare_insts] {
        set group [spare_group_of $inst]
        if {$group eq ""} continue
        lassign [inst_point $inst] x y
        dict update sums $group entry {
            lassign [expr {[info exists entry] ? $entry : {0 0 0}}] sx sy n
            set entry [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
    }
    dict map {group entry} $sums {
        lassign $entry sx sy n
        list [expr {$sx / $n}] [expr {$sy / $n}]
    }
}
set centres [group_centres]

# The nearest free spare among KINDS to the points it will drive: the
# nearest group first, and in it the kinds in the order given.
proc pick_spare {kinds points} {
    global centres
    set best ""
    foreach inst [free_spares $kinds] {
        set centre [dict get $centres [spare_group_of $inst]]
        set reach 0
        set own 0
        foreach point $points {
            incr reach [distance $centre $point]
            incr own   [distance [inst_point $inst] $point]
        }
        set key [list $reach [lsearch $kinds [spare_kind_of $inst]] $own]
        if {$best eq "" || [key_less $key $best_key]} {
            set best $inst
            set best_key $key
        }
    }
    if {$best eq ""} {
        stop "no free spare of kinds $kinds"
    }
    return $best
}

proc key_less {a b} {
    foreach x $a y $b {
        if {$x < $y} { return 1 }
        if {$x > $y} { return 0 }
    }
    return 0
}

# Tie nets: a spare input leaves its tie; an input that must be high takes
# the group's high tie, which may drive at most 8 loads.
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc input_iterms {inst} {
    lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

proc high_tie_net {group} {
    foreach inst [spare_insts] {
        if {[spare_group_of $inst] ne $group || [[$inst getMaster] getName] ne "sg13g2_tiehi"} continue
        set net [[output_iterm $inst] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] - 1 < $::spare_tie_loads} {
            return $net
        }
    }
    stop "group $group has no high tie with a free load"
}

# Spares, ties and tie nets are held do-not-touch. Each one that an edit
# meets is freed for it and held again once the edits are done.
set held {}
proc free_for_edit {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::held $object
    }
}

proc move_input {iterm net} {
    free_for_edit [$iterm getInst]
    free_for_edit $net
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        free_for_edit $old
    }
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    touch $net
    return $net
}

set used {}
proc use_spare {inst function driven} {
    set points [lmap iterm $driven {pin_point $iterm}]
    set far 0
    foreach point $points {
        set far [expr {max($far, [distance [inst_point $inst] $point])}]
    }
    lappend ::used [list [$inst getName] [spare_group_of $inst] [spare_kind_of $inst] $function \
        [join [lmap iterm $driven {pin_name $iterm}] ", "] [um $far]]
}

# An inverter from a spare: an inv, a nand2 or nor2 with its inputs joined,
# or an xor2 with one input high
proc join_inverter {inst in_net out_net} {
    free_for_edit $inst
    set kind [spare_kind_of $inst]
    set inputs [input_iterms $inst]
    switch $kind {
        inv - nand2 - nor2 {
            foreach iterm $inputs {
                move_input $iterm $in_net
            }
        }
        xor2 {
            move_input [$inst findITerm A] $in_net
            move_input [$inst findITerm B] [high_tie_net [spare_group_of $inst]]
        }
    }
    [output_iterm $inst] connect $out_net
}

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------
# The global router follows the edits from here on. Layers and adjustments
# are the routing step's.
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

set start_cells [lmap inst [$block getInsts] {
    list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}]

# ----------------------------------------------------------------------------
# Change 1: Q sign at capture
# ----------------------------------------------------------------------------
set inverter_kinds {inv nand2 nor2 xor2}
foreach d $capture_pins bit {0 1 2 3} {
    set spare [pick_spare $inverter_kinds [list [pin_point $d]]]
    set in_net [$d getNet]
    set out_net [new_net eco_capture_q$bit]
    touch $in_net
    $d disconnect
    $d connect $out_net
    join_inverter $spare $in_net $out_net
    use_spare $spare "inverts adc_q\[$bit\]" [list $d]
}

# ----------------------------------------------------------------------------
# Change 2: ID revision
# ----------------------------------------------------------------------------
# Each response bit's D net passes an xor2 with the ID select.
set xors {}
foreach d $response_pins bit {0 1} {
    set spare [pick_spare xor2 [list [pin_point $d]]]
    set in_net [$d getNet]
    set out_net [new_net eco_read_data$bit]
    touch $in_net
    $d disconnect
    $d connect $out_net
    free_for_edit $spare
    move_input [$spare findITerm A] $in_net
    [output_iterm $spare] connect $out_net
    lappend xors $spare
    use_spare $spare "XOR of read data bit $bit with the ID select" [list $d]
}
set select_pins [lmap spare $xors {$spare findITerm B}]

if {$id_select_polarity eq "true"} {
    foreach iterm $select_pins {
        move_input $iterm $id_select_net
    }
} elseif {$id_select_polarity eq "inverted"} {
    set spare [pick_spare $inverter_kinds [lmap iterm $select_pins {pin_point $iterm}]]
    set net [new_net eco_id_select]
    foreach iterm $select_pins {
        move_input $iterm $net
    }
    join_inverter $spare $id_select_net $net
    use_spare $spare "inverts the ID select" $select_pins
} else {
    set nor [pick_spare nor2 [lmap iterm $select_pins {pin_point $iterm}]]
    set net [new_net eco_id_select]
    foreach iterm $select_pins {
        move_input $iterm $net
    }
    free_for_edit $nor
    [output_iterm $nor] connect $net
    move_input [$nor findITerm A] $write_net
    use_spare $nor "ID select: NOR of cmd_write and the OR below" $select_pins
    set or [pick_spare or2 [list [pin_point [$nor findITerm B]]]]
    set parts [new_net eco_id_select_n]
    move_input [$nor findITerm B] $parts
    free_for_edit $or
    [output_iterm $or] connect $parts
    move_input [$or findITerm A] $not_hit
    move_input [$or findITerm B] $not_index0
    use_spare $or "OR of not global hit and not index 0" [list [$nor findITerm B]]
}


foreach object [lsort -unique $held] {
    $object setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Checks of the edits
# ----------------------------------------------------------------------------
# The new D functions, evaluated over the same patterns: each capture D is
# the complement of its port's net, and each response D is the old read
# data XOR the ID select.
fn::begin $inputs 3 15
foreach d $capture_pins bit {0 1 2 3} {
    set spare [lindex $used $bit 0]
    set inst [$block findInst $spare]
    set in_net [[lindex [input_iterms $inst] 0] getNet]
    if {[string match *_xor2_* $spare]} {
        set in_net [[$inst findITerm A] getNet]
    }
    if {[fn::value [$d getNet]] != ([fn::value $in_net] ^ $fn::mask)} {
        stop "capture bit $bit is not the complement of its input"
    }
}
foreach d $response_pins bit {0 1} {
    set xor [lindex $xors $bit]
    set before [fn::value [[$xor findITerm A] getNet]]
    if {[fn::value [$d getNet]] != ($before ^ $id_select_target)} {
        stop "response bit $bit is not the read data XOR the ID select"
    }
}
note "function check: each capture D is its input inverted; each response D is the read data XOR the ID select"

# Cells: the same names, masters, places and orientations
set end_cells [lmap inst [$block getInsts] {
    list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}]
if {[lsort $start_cells] ne [lsort $end_cells]} {
    stop "a cell was added, removed, moved or resized"
}

# Ties that gained a load keep within the limit
dict for {name net} $touched {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            set loads [expr {[llength [$net getITerms]] - 1}]
            if {$loads > $spare_tie_loads} {
                stop "tie net $name drives $loads loads"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
note "[dict size $touched] nets touched: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
detailed_route -output_drc $build_dir/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas
check_placement
check_supplies
report_wiring_faults
detailed_route -check_only -output_drc $build_dir/8_final_drc.rpt

# ----------------------------------------------------------------------------
# Report and final database
# ----------------------------------------------------------------------------
set target [open $build_dir/eco_spares.rpt w]
puts $target "Spares used by the release 1.5 ECO\n"
puts $target [format "  %-22s %-6s %-6s %-9s  %s" spare group kind "reach um" "function; drives"]
foreach entry $used {
    lassign $entry name group kind function driven far
    puts $target [format "  %-22s g%-5s %-6s %9s  %s; %s" $name $group $kind $far $function $driven]
}
puts $target "\nSpares left free, by kind"
foreach kind {inv nand2 nor2 and2 or2 xor2 mux2 a21oi o21ai buf4 leaf flop} {
    puts $target [format "  %-6s %3d" $kind [llength [free_spares $kind]]]
}
puts $target "\nNets touched ([dict size $touched])"
foreach name [lsort [dict keys $touched]] {
    puts $target "  $name"
}
puts $target "\nFindings"
foreach line $report_lines {
    puts $target "  $line"
}
close $target

# Plain lists for the picture and the checks
set target [open $build_dir/eco_nets.txt w]
puts $target [join [lsort [lmap {name net} $touched {plain_name $net}]] \n]
close $target
set target [open $build_dir/eco_spares.txt w]
puts $target [join [lmap entry $used {lindex $entry 0}] \n]
close $target

write_db      $build_dir/8_final.odb
write_def     $build_dir/8_final.def
write_verilog $build_dir/8_final.v
write_sdc -mode func  $build_dir/8_final.func.sdc
write_sdc -mode shift $build_dir/8_final.shift.sdc
