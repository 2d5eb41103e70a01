# ----------------------------------------------------------------------------
# stop_close_ignores_map.sed
# Slot control copy whose stop close ignores the map pass
# ----------------------------------------------------------------------------

s/^\( *assign stop_close = closing & ~front_busy\) & ~map_busy\( & (position != 16'd0);\)$/\1\2/
