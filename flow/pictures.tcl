# Layout pictures, rendered off screen (QT_QPA_PLATFORM=offscreen)

# Display controls can't be set without the GUI, so each picture passes
# its own options. The congestion map needs a global route in the session.
proc save_pictures {prefix {congestion 0}} {
    set width 1000
    save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        ${prefix}_layout.png
    if {$congestion} {
        save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
            -display_option {{Heat Maps/Routing Congestion} true} ${prefix}_congestion.png
    }
}
