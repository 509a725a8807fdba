# Picture of the placed slice from its DEF

set build $::env(SLICE_BUILD)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def [file join $build 3_place.def]
save_image -width 1600 [file join $build pictures 3_place.png]
