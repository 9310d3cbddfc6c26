# Synthesis of tile_prescheduler by unit

# Keep the module of every unit apart
set_keep_hierarchy {*}$::env(UNIT_MODULES)

# Run the flow's synthesis script, so that libraries, bars and constraints stay the same
source [file join [file dirname [info script]] synth.tcl]
