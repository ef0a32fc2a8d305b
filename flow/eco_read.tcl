# ============================================================================
# eco_read.tcl    Revision B: the spliced layout into the final stage
# ============================================================================

# The patched DEF with the changed nets' wiring is read with the kit's and
# the macros' LEFs, as revision A's stages write it, and saved as the
# database that the final stage reads.

source flow/settings.tcl
set_thread_count $thread_count

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/$buffer_macro.lef
read_lef $platform_dir/lef/$context_macro.lef
read_def $build_dir/eco.def

write_db $build_dir/eco.odb
