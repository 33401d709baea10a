# Router settings of the layout tool

# Turn off the noise cures of repair_design, which buffer every net into a hardened block or over one. No sign-off
# limit asks for them, and at the top they added 31,694 buffers in the spine after global routing and overflowed it.
# The setting is kept in the database, so that later stages keep it.
set_signoff_parts -noise_cures 0

# Power pricing where a variant asks for it
set ::power_stage route
source [file join [file dirname [info script]] power_settings.tcl]

# Repair settings of a speed grade, where the level names them
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
    set ::grade_stage route
    source $::env(REPAIR_SETTINGS_TCL)
}
