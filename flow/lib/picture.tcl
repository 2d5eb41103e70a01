# ----------------------------------------------------------------------------
# picture.tcl
# Picture of a placed level from its DEF
# ----------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 1.0 $::env(PICTURE_PNG)
