# Moves one spare of the final database by a site and holds the spares to the placement record,
# which has to fail.
source flow/$::env(LEVEL)/setup.tcl

read_db $build/final.odb
set block [ord::get_db_block]
set spare [$block findInst $::env(SPARE)]
if {$spare eq "NULL"} { error "no spare $::env(SPARE)" }
# The database refuses to move a FIRM cell, so the spare is released for the move.
lassign [$spare getLocation] x y
$spare setPlacementStatus PLACED
$spare setLocation [expr {$x + round(0.48 * [$block getDbUnitsPerMicron])}] $y
$spare setPlacementStatus FIRM
puts "moved $::env(SPARE) by one site"
check_spares $block $spare_regions $build/spares.tsv $::env(REPORT)
