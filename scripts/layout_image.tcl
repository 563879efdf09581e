# Picture of a placed or routed DEF (openroad, offscreen)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(IMAGE_DEF)

# Fill cells and the supply straps hide the logic, so both stay out of the picture
save_image -width $::env(IMAGE_WIDTH) -display_option {{Instances/Physical/Fill cell} false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE_PNG)
