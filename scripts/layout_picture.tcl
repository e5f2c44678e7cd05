read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The signal wiring covers the whole die at this size, so only the clock nets are drawn over the cells and
# macros. The supply mesh and the instance names would hide the cells too.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {{Nets/Signal} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Misc/Instances/Names} false} \
    -display_option {{Misc/Detailed view} true} \
    -display_option {{Misc/Scale bar} true} \
    $::env(PICTURE_PNG)
