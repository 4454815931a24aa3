# A placement blockage over each regfile's row cut (MACRO_ROWS_HALO) keeps global placement off the
# pin side too. It is made after tapcell, whose end caps stand just outside it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $units)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $units)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}
