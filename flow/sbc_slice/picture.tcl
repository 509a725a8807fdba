# Picture of a slice stage from its DEF (PICTURE_STAGE, 3_place by default)

set build $::env(SLICE_BUILD)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def [file join $build $stage.def]

# The final picture shows the cells and the lower layers, at a size for the documents.
if {$stage eq "6_final"} {
    save_image -width 900 -display_option {{Instances/Physical/Fill cell} false} \
        -display_option {Layers/M6 false} -display_option {Layers/M5 false} \
        [file join $build pictures $stage.png]
} else {
    save_image -width 1600 [file join $build pictures $stage.png]
}
