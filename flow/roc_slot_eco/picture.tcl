# ----------------------------------------------------------------------------
# picture.tcl
# ECO cells highlighted in the slot's final layout
# ----------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells alone, the new ones highlighted, over the part of the slot that
# holds them
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
select -type Inst -name eco_sat_* -highlight 0
select -type Inst -name u_map.saturated* -highlight 0
select -type Inst -name u_direct.*saturated* -highlight 0
save_image -area $::env(PICTURE_AREA) -width 1200 $::env(PICTURE_PNG)
