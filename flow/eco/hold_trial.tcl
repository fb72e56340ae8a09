# TRIAL: THE EDIT ROUTED WITH EVERY OTHER NET HELD AS SPECIAL WIRING
# Not a stage of the release. It reads the DEF that the ECO stage writes after the edit (the edit's
# nets with the wiring they keep), turns the wiring of every other net into special wiring, which
# the router neither moves nor takes up, and routes the edit's nets on the trial's layers, with the
# layers above held by the stage's obstructions, in up to four calls of the detailed router. It
# prints the violations that the router leaves after each call,
# so that a layer range can be judged without neighbouring nets moving. Nothing is saved.
#
# HOLD_TRIAL names the trial:
#   m12      the edit's new wiring on Metal1 and Metal2, Via2 to Metal5 held (three masks)
#   m12free  the same, with the nets wired on Metal1 and Metal2 alone left free to move
#   m123     the edit's new wiring on Metal1 to Metal3 (global route on Metal2 and Metal3, as in the stage),
#            Via3 to Metal5 held (the release's five masks)
source flow/me_engine/setup.tcl
source flow/eco/spare_eco.tcl

set trials {
    m12     {route Metal1-Metal2 adjust {Metal2 0.3}            held {Via2 0.5 Metal3 0.65 Via3 0.5 Metal4 0.65 Via4 0.5 Metal5 0.65} free 0}
    m12free {route Metal1-Metal2 adjust {Metal2 0.3}            held {Via2 0.5 Metal3 0.65 Via3 0.5 Metal4 0.65 Via4 0.5 Metal5 0.65} free 1}
    m123    {route Metal2-Metal3 adjust {Metal2 0.65 Metal3 0.5} held {Via3 0.5 Metal4 0.65 Via4 0.5 Metal5 0.65} free 0}
}
set trial $::env(HOLD_TRIAL)
if {![dict exists $trials $trial]} { error "no trial $trial: [dict keys $trials]" }
set settings [dict get $trials $trial]
set out $build/hold_trial/$trial
file mkdir $out

read_def $build/spare_eco_edit.def
set block [ord::get_db_block]
set source [open $build/spare_eco_nets.txt]
set nets {}
foreach line [split [read $source] \n] {
    if {$line eq ""} continue
    set net [$block findNet [string map {\\ {}} $line]]
    if {$net eq "NULL"} { error "no net $line in the edit's DEF" }
    lappend nets $net
}
close $source

# The edit's nets that keep wiring from the base.
set ::spare_kept {}
foreach net $nets { if {[$net getWire] ne "NULL"} { lappend ::spare_kept [$net getName] } }

# True where a wire lies on Metal1, Via1 and Metal2 alone.
proc low_wire {items} {
    foreach item $items {
        lassign $item kind layer point detail
        if {$kind eq "via"} {
            if {[[$detail getTopLayer] getName] ne "Metal2"} { return 0 }
        } elseif {[$layer getName] ni {Metal1 Metal2}} { return 0 }
    }
    return 1
}

# Every other net's wiring becomes special wiring, shape for shape: a segment reaches half its
# width past a plain end, or its given extension; vias and patches stay where they are.
set decoder [odb::dbWireDecoder]
set held 0
set free 0
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $nets} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[dict get $settings free]} {
        set items [wire_items $wire]
        if {[llength $items] && [low_wire $items]} { incr free; continue }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $decoder begin $wire
    set layer ""
    set width 0
    set last {}
    while {[set op [$decoder next]] != 12} {
        switch -- $op {
            0 { set layer [$decoder getLayer]; set width [$layer getWidth]; set last {} }
            4 - 5 {
                if {$op == 4} {
                    lassign [$decoder getPoint] x y
                    set ext [expr {$width / 2}]
                } else {
                    lassign [$decoder getPoint_ext] x y ext
                }
                if {[llength $last]} {
                    lassign $last x1 y1 ext1
                    set half [expr {$width / 2}]
                    if {$y1 == $y} {
                        set box [list [expr {min($x1, $x) - ($x1 < $x ? $ext1 : $ext)}] [expr {$y - $half}] \
                                      [expr {max($x1, $x) + ($x1 < $x ? $ext : $ext1)}] [expr {$y + $half}]]
                    } else {
                        set box [list [expr {$x - $half}] [expr {min($y1, $y) - ($y1 < $y ? $ext1 : $ext)}] \
                                      [expr {$x + $half}] [expr {max($y1, $y) + ($y1 < $y ? $ext : $ext1)}]]
                    }
                    odb::dbSBox_create $swire $layer {*}$box NONE
                }
                set last [list $x $y $ext]
            }
            6 - 7 {
                lassign $last x y
                set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                odb::dbSBox_create $swire $via $x $y NONE
                set layer [$decoder getLayer]
                set width [$layer getWidth]
            }
            8 {
                lassign $last x y
                lassign [$decoder getRect] dxl dyl dxh dyh
                odb::dbSBox_create $swire $layer [expr {$x + $dxl}] [expr {$y + $dyl}] [expr {$x + $dxh}] [expr {$y + $dyh}] NONE
            }
            11 { set width [[$decoder getRule] getWidth] }
            9 - 10 { }
            default { error "hold trial: wire op $op on [$net getName] is not read" }
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "hold trial $trial: $held nets held as special wiring, $free left free"

# GLOBAL ROUTE
# The global router skips a net that has wiring, so the kept wiring is taken off while it runs and
# put back item for item; its guides are then widened over that wiring, as in the stage. Its
# estimate counts each whole net, of which the kept wiring serves the most, so it may overflow.
set ::route_layers Metal1-Metal5
set_routing_layers -signal [dict get $settings route] -clock [dict get $settings route]
foreach {layer adjustment} [dict get $settings adjust] { set_global_routing_layer_adjustment $layer $adjustment }
set kept {}
foreach name $::spare_kept {
    set net [$block findNet $name]
    set items [wire_items [$net getWire]]
    if {![llength $items]} { error "hold trial: the kept wiring of $name is not one that the trim reads" }
    lappend kept $net $items
    odb::dbWire_destroy [$net getWire]
}
global_route -allow_congestion
foreach {net items} $kept {
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach item $items {
        lassign $item kind layer point detail
        $encoder newPath $layer ROUTED
        $encoder addPoint {*}$point
        switch -- $kind {
            segment { $encoder addPoint {*}$detail }
            via     { $encoder addTechVia $detail }
            rect    { $encoder addRect {*}$detail }
        }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
}

# DETAILED ROUTE
set before [llength [$block getObstructions]]
set obstructions [hold_layers $block $out trial $nets $build/spare_eco_edit.def [dict get $settings held] 40]
# A further call goes on from the wires of the last, up to four calls or none left.
proc violations_left {report} {
    set count 0
    set source [open $report]
    foreach line [split [read $source] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $source
    return $count
}
set counts {}
for {set call 1} {$call <= 4} {incr call} {
    detailed_route -output_drc $out/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
    set violations [violations_left $out/drc.rpt]
    lappend counts $violations
    if {!$violations} break
}
release_layers $block $obstructions $before
set report [open $out/summary.rpt w]
puts $report "hold trial $trial: global route on [dict get $settings route], held [join [dict keys [dict get $settings held]] {, }];\
              $held nets held as special wiring, $free left free; router violations left after each call: [join $counts {, }]"
close $report
puts "hold trial $trial: $violations router violations left"
