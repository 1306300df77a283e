source [file join [file dirname [info script]] setup.tcl]

# the base's layout with the change's nets routed, as the database of the final stage, which adds no fill
# where the base's fill stands
source $root/flow/lef.tcl
read_def $build/metal_spliced.def
source $root/flow/layers.tcl
check_placement -verbose
write_db $build/eco.odb
write_def $build/eco.def
