set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# The supply rails would cover the cells at this scale, so the picture leaves them out.
save_image -resolution 3.5 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} -display_option {Layers/Metal1 false} \
  $::env(LAYOUT_IMAGE)
