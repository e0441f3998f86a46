# Picture of the partition from its DEF, about 800 pixels wide
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(PART_OUT)/sdf_part.def
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDefUnits])}]
save_image -resolution [expr {$width / 800.0}] $::env(PART_OUT)/sdf_part.png
