# Picture of a layout stage for the README, drawn by OpenROAD from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
set stage $::env(PICTURE_STAGE)
read_def $::env(FLOW_DIR)/$stage.def

# Cells by their upper shapes and the macros, without the supplies and names
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M4 false} -display_option {Layers/M5 false} runs/bisha_ksg_$stage.png
