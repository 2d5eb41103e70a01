# ----------------------------------------------------------------------------
# spare_picture.tcl
# Spare groups highlighted in a level's final layout
# ----------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros alone, with every spare cell and tie highlighted
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
select -type Inst -name spare_g* -highlight 0

# The viewer writes no image without an area, so the whole die is the default.
set area $::env(PICTURE_AREA)
if {$area eq ""} {
    set die [[ord::get_db_block] getDieArea]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
}
save_image -area $area -width 1600 $::env(PICTURE_PNG)
