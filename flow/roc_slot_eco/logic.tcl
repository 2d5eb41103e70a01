# ----------------------------------------------------------------------------
# logic.tcl
# Saturation flags joined to the frozen slot netlist
# ----------------------------------------------------------------------------

source flow/roc_slot_eco/setup.tcl

read_db $start_dir/8_final.odb
file mkdir $build_dir
write_start_states $build_dir/start_cells.txt

# Arrivals on the frozen slot's own extraction choose the nets to tap
set ::clock_tree_built 1
read_modes $func_sdc $shift_sdc $corners
read_corner_spefs $start_dir/8_final $corners
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
# Output pin, Liberty function and input pins of a single-output cell
proc cell_function {master} {
    set cell [lindex [get_lib_cells */$master] 0]
    set output ""
    set inputs {}
    foreach pin [get_lib_pins -of_objects $cell] {
        switch [get_property $pin direction] {
            output {
                set output [get_name $pin]
                set function [get_property $pin function]
            }
            input {
                lappend inputs [get_name $pin]
            }
        }
    }
    list $output $function $inputs
}

# Value of a Liberty function for pin values given as a dict
proc function_value {function values} {
    set names [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} [dict keys $values]]
    set mapping {}
    foreach name $names {
        lappend mapping $name [dict get $values $name]
    }
    expr [string map {+ || * && | || & &&} [string map $mapping $function]]
}

# For each value of the select pins, counted up with the first pin as the
# high bit: 1 where the output does not follow the sum pin
proc clamp_table {master sum_pin select_pins} {
    set function [lindex [cell_function $master] 1]
    set table {}
    for {set code 0} {$code < (1 << [llength $select_pins])} {incr code} {
        set values {}
        foreach pin $select_pins bit [lreverse [lsearch -all [lrepeat [llength $select_pins] x] x]] {
            dict set values $pin [expr {($code >> $bit) & 1}]
        }
        dict set values $sum_pin 0
        set low [function_value $function $values]
        dict set values $sum_pin 1
        lappend table [expr {$low == [function_value $function $values]}]
    }
    return $table
}

# Two-input cell and the order of its pins that give a truth table over
# two signals
proc gate_for {table} {
    foreach master {sg13g2_nand2b_1 sg13g2_nor2b_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1} {
        lassign [cell_function $master] output function inputs
        foreach order [list $inputs [lreverse $inputs]] {
            set found {}
            foreach code {0 1 2 3} {
                lappend found [function_value $function \
                    [dict create [lindex $order 0] [expr {$code >> 1}] [lindex $order 1] [expr {$code & 1}]]]
            }
            if {$found eq $table} {
                return [list $master $order $output]
            }
        }
    }
    utl::error FLW 84 "no two-input cell gives the table $table"
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------
set added {}

# Each gate is named for the signal that it drives, with _gate added:
# netlist readers refuse a cell and a net of one name.
proc add_gate {master name inputs} {
    global block eco_prefix added
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${eco_prefix}${name}_gate]
    set output [odb::dbNet_create $block $eco_prefix$name]
    dict for {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm [lindex [cell_function $master] 0]] connect $output
    lappend added [$inst getName]
    return $output
}

# ----------------------------------------------------------------------------
# Clamp of each adder lane
# ----------------------------------------------------------------------------
# Each low bit of a lane leaves through a gate that passes the sum bit or
# forces the clamped value. Its sum input is the one net of the gate that no
# other bit of the lane shares; the shared nets are the lane's saturation
# selects, copied and buffered in places to share out the load. The lane
# clamps where the gate's output no longer follows the sum bit, and the
# Liberty function of the gate gives the cell that forms that from the
# selects. An addend is at most 512 in magnitude, so bits 0 to 8 of a sum
# that overflows still take every value and their gates must force exactly
# on a clamp. Bits 9 to 14 are passed over: synthesis may let them follow
# the sum where it already holds the clamped value. The new paths run a
# full cycle from the map read, so each select is tapped where it arrives
# first with room for one more load: at its own net or ahead of the
# buffers and inverters that drive it, the clamp's table turned for each
# inverter passed.
proc late_arrival {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return 0.0
    }
    with_output_to_variable text [list report_arrival -scene slow -digits 4 [sta::db_to_sta_pin $driver]]
    set latest 0.0
    foreach {match late} [regexp -all -inline {[rf] -?[0-9.]+:(-?[0-9.]+)} $text] {
        set latest [expr {max($latest, $late)}]
    }
    return $latest
}

# Net, arrival and inversion of the earliest copy of a select with room
proc select_tap {net} {
    set best ""
    set turned 0
    while 1 {
        if {[load_count $net] < 8 && ($best eq "" || [late_arrival $net] < [lindex $best 1])} {
            set best [list $net [late_arrival $net] $turned]
        }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match {sg13g2_buf_*} $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[string match {sg13g2_inv_*} $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
            set turned [expr {!$turned}]
        } else {
            break
        }
    }
    return $best
}

# Table of two selects turned into the table of their taps
proc tap_table {table turns} {
    lassign $turns high low
    lmap code {0 1 2 3} {
        lindex $table [expr {$code ^ (($high << 1) | $low)}]
    }
}

proc lane_clamp {lane flops} {
    set gates {}
    set uses [dict create]
    for {set bit 0} {$bit < 15} {incr bit} {
        set driver [net_driver [buffered_root [pin_net [lindex $flops $bit] D]]]
        set gate [$driver getInst]
        set pins {}
        foreach iterm [$gate getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set pins [[$iterm getMTerm] getName] $net
            dict incr uses [$net getName]
        }
        lappend gates $bit $gate $pins
    }

    set choice {}
    foreach {bit gate pins} $gates {
        if {$bit > 8} continue
        set sums    [dict keys [dict filter $pins script {pin net} {expr {[dict get $uses [$net getName]] == 1}}]]
        set selects [dict keys [dict filter $pins script {pin net} {expr {[dict get $uses [$net getName]] > 1}}]]
        if {[llength $sums] != 1 || [llength $selects] != 2} continue
        set master [[$gate getMaster] getName]
        set table [clamp_table $master [lindex $sums 0] $selects]
        if {[lsort -unique $table] ne {0 1}} continue
        set taps [lmap pin $selects {select_tap [dict get $pins $pin]}]
        if {"" in $taps} continue
        set arrival [tcl::mathfunc::max {*}[lmap tap $taps {lindex $tap 1}]]
        if {![llength $choice] || $arrival < [lindex $choice 0]} {
            set choice [list $arrival $bit $gate $selects $table $taps]
        }
    }
    if {![llength $choice]} {
        utl::error FLW 85 "lane $lane: no bit gate with two shared selects that have room"
    }
    lassign $choice arrival bit gate selects table taps
    set turns [lmap tap $taps {lindex $tap 2}]
    set taps  [lmap tap $taps {lindex $tap 0}]
    lassign [gate_for [tap_table $table $turns]] master order
    set inputs {}
    foreach pin $order tap $taps {
        dict set inputs $pin $tap
    }
    set clamp [add_gate $master ${lane}_clamp $inputs]
    foreach tap $taps {
        puts $::tap_file "$lane\t[$tap getName]"
    }
    utl::info FLW 86 [format "lane %s: bit %d gate %s (%s), selects %s, clamp table %s, taps turned %s, by %s on %s, latest %.3f ns" \
        $lane $bit [$gate getName] [[$gate getMaster] getName] [join $selects {, }] $table $turns $master \
        [join [lmap pin $order {format %s=%s $pin [[dict get $inputs $pin] getName]}] {, }] $arrival]
    return $clamp
}

# The tapped nets are written for the run record
set tap_file [open $build_dir/2_logic.taps w]

# Output gates of the map lanes, sixteen b_data bits each: in-phase and
# quadrature of each macro
set map_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^u_map\.b_data\[(\d+)\]\$} [string map {\\ {}} [$inst getName]] -> index]} {
        dict set map_flops $index $inst
    }
}
if {[dict size $map_flops] != 64} {
    utl::error FLW 87 "[dict size $map_flops] b_data registers, 64 expected"
}
set map_clamps {}
for {set lane 0} {$lane < 4} {incr lane} {
    set flops [lmap bit [lsearch -all [lrepeat 16 x] x] {dict get $map_flops [expr {16 * $lane + $bit}]}]
    lappend map_clamps [lane_clamp map$lane $flops]
}

# Direct lanes: the adder writes the last lag of each accumulator
set last_lag 0
foreach inst [$block getInsts] {
    if {[regexp {^u_direct\.acc_i\[(\d+)\]\[\d+\]\$} [string map {\\ {}} [$inst getName]] -> lag]} {
        set last_lag [expr {max($last_lag, $lag)}]
    }
}
set direct_clamps {}
foreach part {i q} {
    set flops {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend flops [find_register "^u_direct\\.acc_${part}\\\[$last_lag\\\]\\\[$bit\\\]\\\$"]
    }
    lappend direct_clamps [lane_clamp direct_$part $flops]
}

close $tap_file

# ----------------------------------------------------------------------------
# Existing controls
# ----------------------------------------------------------------------------
# write_load is what the b_write registers take; both take it, and the
# copy with the fewer loads is used.
set write_load ""
foreach index {0 1} {
    set net [pin_net [find_register "^u_map\\.b_write\\\[$index\\\]\\\$"] D]
    if {$write_load eq "" || [load_count $net] < [load_count $write_load]} {
        set write_load $net
    }
}
set first [pin_net [find_register {^u_map\.first\$}] Q]
set pass_bank [lmap index {0 1} {pin_net [find_register "^u_map\\.pass_bank\\\[$index\\\]\\\$"] Q}]
set bank       [lmap index {0 1} {pin_net [find_register "^u_drain\\.bank\\\[$index\\\]\\\$"] Q}]
set waiting    [lmap index {0 1} {pin_net [find_register "^u_drain\\.waiting\\\[$index\\\]\\\$"] Q}]
set read_entry [lmap index {0 1} {pin_net [find_register "^u_drain\\.read_entry\\\[$index\\\]\\\$"] Q}]
set tag_kind   [lmap index {0 1} {pin_net [find_register "^u_drain\\.tag_kind\\\[2\\\]\\\[$index\\\]\\\$"] Q}]
utl::info FLW 88 "write_load [$write_load getName], first [$first getName], pass_bank [join [lmap net $pass_bank {$net getName}] {, }]"

# Roots of the clock, reset and scan enable that the new registers take;
# the tree step moves each to a leaf with room.
set core_clock  [buffered_root [pin_net [find_register {^u_map\.first\$}] CLK]]
set step_clock  [pin_net [$block findInst u_direct.u_gate_step.u_icg] GCLK]
set entry_clock [lmap entry {0 1 2} {pin_net [$block findInst "u_direct.g_entry\\\[$entry\\\].u_gate_entry.u_icg"] GCLK}]
set reset       [slot_reset_net]
set scan_enable [port_net scan_en]

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------
# Until the scan step stitches them, each scan input takes its own output.
set flags {}
foreach {name output} $eco_registers {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $eco_flop] $name]
    set net [odb::dbNet_create $block $output]
    [$inst findITerm Q] connect $net
    [$inst findITerm SCD] connect $net
    connect_pin [$inst findITerm RESET_B] $reset
    [$inst findITerm SCE] connect $scan_enable
    lappend added [$inst getName]
    dict set flags [string map {\\ {}} [regsub {\$.*} $name {}]] $inst
}
proc flag {name} {
    dict get $::flags $name
}
proc flag_net {name} {
    [[flag $name] findITerm Q] getNet
}

# ----------------------------------------------------------------------------
# Map flags
# ----------------------------------------------------------------------------
# A write of the pass's bank clears its flag on the first sample of an
# interval and sets it on any clamp. No lane clamps in a first sample,
# which writes the addend alone, so first need not gate the clamp.
set no_clamp   [add_gate sg13g2_nor4_1 map_no_clamp [dict create \
    A [lindex $map_clamps 0] B [lindex $map_clamps 1] C [lindex $map_clamps 2] D [lindex $map_clamps 3]]]
# first starts the map's full-cycle read-modify-write paths, so it takes
# one new load alone, an inverter that the placement puts beside it.
set not_first  [add_gate sg13g2_inv_1 not_first [dict create A $first]]
set write_low  [add_gate sg13g2_nor2b_1 write_low  [dict create A [lindex $pass_bank 1] B_N $write_load]]
set write_high [add_gate sg13g2_and2_1  write_high [dict create A [lindex $pass_bank 1] B $write_load]]
set deselects [list \
    [add_gate sg13g2_nand2b_1 map_deselect_0 [dict create A_N [lindex $pass_bank 0] B $write_low]] \
    [add_gate sg13g2_nand2_1  map_deselect_1 [dict create A   [lindex $pass_bank 0] B $write_low]] \
    [add_gate sg13g2_nand2b_1 map_deselect_2 [dict create A_N [lindex $pass_bank 0] B $write_high]] \
    [add_gate sg13g2_nand2_1  map_deselect_3 [dict create A   [lindex $pass_bank 0] B $write_high]]]
for {set index 0} {$index < 4} {incr index} {
    set flag_q [flag_net u_map.saturated\[$index\]]
    set deselect [lindex $deselects $index]
    set not_held [add_gate sg13g2_o21ai_1 map_not_held_$index [dict create A1 $deselect A2 $not_first B1 $flag_q]]
    set next [add_gate sg13g2_o21ai_1 map_next_$index [dict create A1 $deselect A2 $no_clamp B1 $not_held]]
    [[flag u_map.saturated\[$index\]] findITerm D] connect $next
    [[flag u_map.saturated\[$index\]] findITerm CLK] connect $core_clock
}

# ----------------------------------------------------------------------------
# Direct flag and its held copies
# ----------------------------------------------------------------------------
set direct_q [flag_net u_direct.saturated]
set direct_none [add_gate sg13g2_nor3_1 direct_none [dict create \
    A $direct_q B [lindex $direct_clamps 0] C [lindex $direct_clamps 1]]]
set direct_next [add_gate sg13g2_nor2b_1 direct_next [dict create A $direct_none B_N $not_first]]
[[flag u_direct.saturated] findITerm D] connect $direct_next
[[flag u_direct.saturated] findITerm CLK] connect $step_clock
for {set entry 0} {$entry < 3} {incr entry} {
    [[flag u_direct.held_saturated\[$entry\]] findITerm D] connect $direct_q
    [[flag u_direct.held_saturated\[$entry\]] findITerm CLK] connect [lindex $entry_clock $entry]
}

# ----------------------------------------------------------------------------
# Header bit 31
# ----------------------------------------------------------------------------
# The held flag of the entry read (entry 3 reads entry 0) and the map flag
# of the head bank, bank less waiting, go into the header word only.
set held_read [add_gate sg13g2_mux4_1 held_read [dict create \
    A0 [flag_net u_direct.held_saturated\[0\]] A1 [flag_net u_direct.held_saturated\[1\]] \
    A2 [flag_net u_direct.held_saturated\[2\]] A3 [flag_net u_direct.held_saturated\[0\]] \
    S0 [lindex $read_entry 0] S1 [lindex $read_entry 1]]]
set head_low    [add_gate sg13g2_xor2_1  head_bank_0 [dict create A [lindex $bank 0] B [lindex $waiting 0]]]
set head_borrow [add_gate sg13g2_nor2b_1 head_borrow [dict create A [lindex $bank 0] B_N [lindex $waiting 0]]]
set head_diff   [add_gate sg13g2_xor2_1  head_diff   [dict create A [lindex $bank 1] B [lindex $waiting 1]]]
set head_high   [add_gate sg13g2_xor2_1  head_bank_1 [dict create A $head_diff B $head_borrow]]
set bank_read [add_gate sg13g2_mux4_1 bank_read [dict create \
    A0 [flag_net u_map.saturated\[0\]] A1 [flag_net u_map.saturated\[1\]] \
    A2 [flag_net u_map.saturated\[2\]] A3 [flag_net u_map.saturated\[3\]] \
    S0 $head_low S1 $head_high]]
set clear  [add_gate sg13g2_nor2_1 clear [dict create A $held_read B $bank_read]]
set header [add_gate sg13g2_nor3_1 header [dict create A [lindex $tag_kind 0] B [lindex $tag_kind 1] C $clear]]

# Every FIFO entry takes bit 31 from one net, through buffers. Its loads
# move behind an OR with the header flag; the header case of that net was 0.
set push_roots [lsort -unique [lmap entry [lsearch -all [lrepeat 16 x] x] {
    [buffered_root [pin_net [find_register "^u_drain\\.fifo\\\[$entry\\\]\\\[31\\\]\\\$"] D]] getName
}]]
if {[llength $push_roots] != 1} {
    utl::error FLW 89 "FIFO bit 31 comes from [llength $push_roots] nets: $push_roots"
}
set push_bit [$block findNet [lindex $push_roots 0]]
set push_loads [lmap iterm [$push_bit getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
set bit31 [add_gate sg13g2_or2_1 bit31 [dict create A $push_bit B $header]]
foreach iterm $push_loads {
    $iterm disconnect
    $iterm connect $bit31
}
utl::info FLW 90 "FIFO bit 31: [llength $push_loads] loads of [$push_bit getName] moved to [$bit31 getName]"

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------
# Combinational cells whose outputs reach nothing, until none is left
set swept 0
while 1 {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$inst findITerm CLK] ne "NULL"} continue
        set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {![llength $outputs]} continue
        set live 0
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {$net ne "NULL" && [load_count $net] > 0} {
                set live 1
            }
        }
        if {!$live} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            $iterm disconnect
            if {$net ne "NULL" && [$iterm isOutputSignal] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
        utl::info FLW 91 "dead gate [$inst getName] ([[$inst getMaster] getName]) removed"
        odb::dbInst_destroy $inst
        incr swept
    }
}

global_connect
utl::info FLW 92 "[llength $added] cells added, $swept dead gates removed"

write_db      $build_dir/2_logic.odb
write_verilog $build_dir/2_logic.v
