# Layout picture

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the cells, the SRAMs and the clock trees
# Signal wires and the supply grid would hide the placement at this size.
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Instances/Physical/Fill\ cell false} $::env(PICTURE_FILE)
