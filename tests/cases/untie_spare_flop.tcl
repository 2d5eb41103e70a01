# ----------------------------------------------------------------------------
# untie_spare_flop.tcl
# Final slot with one spare flop taken off its ties
# ----------------------------------------------------------------------------

read_db $::env(BAD_IN)
set block [ord::get_db_block]

set flop [$block findInst spare_g00_flop_0]
set stage [$block findInst {u_reset_sync.stage2$_DFF_PP0_}]
if {$flop eq "NULL" || $stage eq "NULL"} {
    error "no spare_g00_flop_0 or reset synchronizer in $::env(BAD_IN)"
}

# Its reset joins the synchronizer's output and its scan input scan_in[0],
# as an ECO that wired it up in the wrong place would leave it. The tie net
# is held against repair, so the hold is taken off first.
foreach {pin net} [list RESET_B [[$stage findITerm Q] getNet] SCD [[$block findBTerm {scan_in[0]}] getNet]] {
    set iterm [$flop findITerm $pin]
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    puts "[$flop getName]/$pin on [$net getName]"
}

write_db $::env(BAD_OUT)
write_verilog $::env(BAD_VERILOG)
