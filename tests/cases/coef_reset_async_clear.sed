# ----------------------------------------------------------------------------
# coef_reset_async_clear.sed
# Coefficient path cleared by the core reset between edges
# ----------------------------------------------------------------------------

/always_ff @(posedge [a-z_]*) begin$/{
N
s/always_ff @(posedge \([a-z_]*\)) begin\n\( *\)if (!rst_coef_n)/always_ff @(posedge \1 or negedge rst_n) begin\n\2if (!rst_n)/
}
s/assign \(coef_[a-z]*_load *\)= !rst_coef_n/assign \1= !rst_n/
