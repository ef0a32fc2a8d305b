# ============================================================================
# picture.tcl    Layout picture of one stage's DEF
# ============================================================================

source flow/settings.tcl

set stage detail_place
if {[info exists ::env(PNR_STAGE)]} { set stage $::env(PNR_STAGE) }

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$buffer_macro.lef
read_lef $platform_dir/lef/$context_macro.lef
read_def $build_dir/$stage.def

# Cells, macros and pins over the M5 and M8 macro straps
set options {}
foreach layer {M1 M2 M3 M4 M6 M7 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {Misc/Regions true}

set width 1600
set image $build_dir/$stage.png
if {[info exists ::env(PNR_IMAGE_WIDTH)]} { set width $::env(PNR_IMAGE_WIDTH) }
if {[info exists ::env(PNR_IMAGE)]}       { set image $::env(PNR_IMAGE) }

save_image -width $width {*}$options $image
