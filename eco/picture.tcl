# Layout picture of the changed top

set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
foreach partition {dde_bank dde_verify} {
  read_lef build/$partition/views/$partition.lef
}
read_def $build/eco.def

# Draw the die at a width that keeps the file small
save_image -width 600 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Names} true} \
  $build/reports/final.png

