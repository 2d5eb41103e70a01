# ----------------------------------------------------------------------------
# join_spare.tcl
# Placed level with one spare inverter wired in
# ----------------------------------------------------------------------------

read_db $::env(BAD_IN)
set block [ord::get_db_block]
set prefix [format "spare_g%02d_" $::env(BAD_GROUP)]

set driver [$block findInst ${prefix}inv_0]
set load   [$block findInst ${prefix}inv_1]
if {$driver eq "NULL" || $load eq "NULL"} {
    error "no ${prefix}inv_0 or ${prefix}inv_1 in $::env(BAD_IN)"
}

# The first inverter drives the second, whose input leaves its tie. Cells
# and tie net are held against repair, so the hold is taken off for the
# edit and put back after it, which leaves only the wiring at fault.
set input [$load findITerm A]
set held [list $driver $load [$input getNet]]
foreach item $held {
    $item setDoNotTouch 0
}
$input disconnect
set net [odb::dbNet_create $block ${prefix}joined]
[$driver findITerm Y] connect $net
$input connect $net
foreach item $held {
    $item setDoNotTouch 1
}

write_db $::env(BAD_OUT)
puts "[$driver getName]/Y drives [$load getName]/A on [$net getName]"
