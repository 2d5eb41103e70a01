# ----------------------------------------------------------------------------
# scope_stale_uncertainty.sed
# Scope run noting the release setup uncertainty of clk_core
# ----------------------------------------------------------------------------

s/^\(constraint\tset_clock_uncertainty\tclk_core -setup\t[^\t]*\t\)[^\t]*/\10.2143/
