# ----------------------------------------------------------------------------
# picture.tcl
# Release 1.5 ECO: the used spares and the rerouted nets on the final top
# ----------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc read_list {file} {
    set source [open $file]
    set names [split [string trim [read $source]] \n]
    close $source
    return $names
}

# Cells and the ECO's nets alone: every spare group (green), the used spares
# (cyan) and the touched nets (yellow) highlighted
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
set directory [file dirname $::env(PICTURE_DEF)]
select -type Inst -name spare_g* -highlight 0
foreach name [read_list $directory/eco_spares.txt] {
    select -type Inst -name $name -highlight 2
}
foreach name [read_list $directory/eco_nets.txt] {
    select -type Net -name [string map {[ \\[ ] \\]} $name] -highlight 1
}

set area $::env(PICTURE_AREA)
if {$area eq ""} {
    set die [[ord::get_db_block] getDieArea]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
}
save_image -area $area -width 1600 $::env(PICTURE_PNG)
