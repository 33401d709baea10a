# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [split [string trim $::env(ADDITIONAL_LEFS)]] {
    if {$lef ne ""} {
        read_lef $lef
    }
}
read_def $::env(PICTURE_DEF)

# Hide the supply rails and straps, which would cover the cells
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
