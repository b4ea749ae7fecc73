# ====================================================================
# picture.tcl
# Layout picture of the placed block
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set results  $::env(FLOW_RESULTS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $results/6_place.def

# Cells, macros, pins and blockages, without the power grid that would
# hide them. Below about 1,100 pixels across, the cells are not drawn.
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    runs/placed.png
