# Reads a stage's DEF in OpenROAD and draws it. The layout tool's own database is not readable here.
set level $::env(LEVEL)
set build $::env(BUILD_DIR)/$level
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef

read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    if {[file exists $platform/$sram.lef]} {
        read_lef $platform/$sram.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$sram.lef
    }
}
if {$level eq "cepheus_me"} {
    read_lef $::env(BUILD_DIR)/me_engine/abstract/me_engine.lef
}
read_def $build/$stage.def

# About 700 pixels along the longer side, whatever the die. The supply nets are left out, as their
# straps would hide the cells.
set block [ord::get_db_block]
set die [$block getDieArea]
set side_um [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$side_um / 700.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
