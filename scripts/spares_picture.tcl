# Draws a level's final DEF with each region's spares and tie cells in a colour of their own, nets,
# routing and fill hidden. Highlights need the GUI, so this runs under openroad -gui with an
# offscreen display and leaves by exit.
set level $::env(LEVEL)
set build $::env(BUILD_DIR)/$level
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
read_def $build/final.def

# HIGHLIGHTS
# One highlight group a region, in the order of the region names.
set block [ord::get_db_block]
set regions [lsort -unique [lmap inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lindex [split [$inst getName] _] 1
}]]
if {![llength $regions]} { error "no spare in $build/final.def" }
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    gui::highlight_inst [$inst getName] [lsearch -exact $regions [lindex [split [$inst getName] _] 1]]
}
puts "highlight groups: [join [lmap region $regions { format "%d %s" [lsearch -exact $regions $region] $region }] {, }]"

# IMAGE
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Tracks/*" visible false
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -width $::env(WIDTH) $::env(IMAGE)
if {![file exists $::env(IMAGE)]} { error "no image written to $::env(IMAGE)" }
exit
