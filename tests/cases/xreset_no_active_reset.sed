# ----------------------------------------------------------------------------
# xreset_no_active_reset.sed
# Slot control copy without the reset of active
# ----------------------------------------------------------------------------

/if (!rst_n) begin/{
n
/^ *active *<= 1'b0;$/d
}
