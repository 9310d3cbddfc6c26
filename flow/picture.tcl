# Layout picture

set stage_def $::env(PICTURE_DEF)
set image $::env(PICTURE_FILE)

# Read the kit and the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $stage_def

# Show cells, macros and pins without the power grid
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
