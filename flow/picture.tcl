set build [expr {[info exists ::env(PJC_BUILD)] ? $::env(PJC_BUILD) : "build/pjc"}]
set stage [expr {[info exists ::env(PJC_STAGE)] ? $::env(PJC_STAGE) : "place"}]
set picture [expr {[info exists ::env(PJC_PICTURE)] ? $::env(PJC_PICTURE) : "$build/reports/$stage.png"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set width [expr {[info exists ::env(PJC_PICTURE_WIDTH)] ? $::env(PJC_PICTURE_WIDTH) : 1000}]

source [file join [file dirname [info script]] lef.tcl]
read_def $build/$stage.def

# Cells are drawn as a density map in bins of ten rows, because their outlines alone make a picture of
# about a megabyte.
gui::set_heatmap Placement GridX 2.7
gui::set_heatmap Placement GridY 2.7
gui::set_heatmap Placement rebuild
save_image -width $width \
    -display_option {Nets/* false} \
    -display_option {Nets/Signal true} \
    -display_option {Instances/StdCells/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {{Heat Maps/Placement Density} true} \
    -display_option {{Misc/Scale bar} true} \
    $picture
