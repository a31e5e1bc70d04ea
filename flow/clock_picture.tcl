# ============================================================================
# clock_picture.tcl  clock nets over the layout
# ============================================================================
set input_db $::env(INPUT_DB)
source flow/load.tcl

# Signal and supply nets hidden, so the wires left are the clock nets
save_image -width 1600 \
    -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(OUTPUT)
puts "clock_picture: $::env(OUTPUT)"
