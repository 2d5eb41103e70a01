# ----------------------------------------------------------------------------
# direct_close.sby
# Proof task for direct_close_check
# ----------------------------------------------------------------------------

# The files are read from the folder of this task, where the make target
# copies them, so that a patched copy of the RTL can stand in.

[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top direct_close_check direct_close_check.sv slot_ctrl.sv slot_map.sv
prep -top direct_close_check

[files]
direct_close_check.sv
slot_ctrl.sv
slot_map.sv
