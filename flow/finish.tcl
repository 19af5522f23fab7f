# Fill, seal ring and GDS

set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
read_db $build/8_route.odb

# Fill the rows
# Plain fill cells only, because the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

write_db $build/final.odb
write_def $build/final.def

# Draw the routed chip
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/routed.png

# Stream the layout with the kit's layer map
set platform $::env(PLATFORM_DIR)
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef \
  $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef]
set gds [list $platform/gds/sg13g2_stdcell.gds $platform/gds/sg13g2_io.gds \
  $platform/gds/bondpad_70x70.gds \
  $::env(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
  $::env(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds]
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] stream.py] \
  $build/final.def $build/final_stream.gds dulnain $platform/sg13g2.lyt $platform/sg13g2.map \
  {*}$lefs -- {*}$gds >@stdout 2>@stderr

# Add the seal ring around the die
# The ring sits in the outer 70 um of the die that the floorplan leaves for it.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set klayout_env [list env PDK=ihp-sg13g2 KLAYOUT_PATH=$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout]
set scripts $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
exec {*}$klayout_env klayout -n sg13g2 -zz -r $scripts/sealring.py \
  -rd width=[expr {[$die dx] / double($dbu)}] -rd height=[expr {[$die dy] / double($dbu)}] \
  -rd input=$build/final_stream.gds -rd output=$build/final_sealed.gds >@stdout 2>@stderr

# Fill the metals
# The kit's Activ and GatPoly fill runs for far too long at this die size, so
# it is left out here and drawn by fill.py below.
file delete -force $build/final_metal.gds $build/final.gds
exec {*}$klayout_env klayout -n sg13g2 -zz -r $scripts/filler.py -rd no_activ \
  -rd output_file=$build/final_metal.gds $build/final_sealed.gds >@stdout 2>@stderr

# Fill Activ, GatPoly and the sparse metal tiles
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] fill.py] \
  $build/final_metal.gds $build/final.gds >@stdout 2>@stderr
if {![file exists $build/final.gds]} {
  error "no GDS written"
}
