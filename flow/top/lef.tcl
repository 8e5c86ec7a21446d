# ------------------------------------------------------------------------
# lef.tcl    Technology, cell and macro LEF of the top level
# ------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TOP_VT_TAGS) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $::env(TILE_LEF)
