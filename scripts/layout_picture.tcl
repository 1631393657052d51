# Layout picture of a DEF
#
# openroad -exit -no_init scripts/layout_picture.tcl, with DEF and PNG in the environment
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_32x46.lef

# Read the layout and draw it at 0.1 um a pixel
read_def $::env(DEF)
save_image -resolution 0.1 $::env(PNG)
