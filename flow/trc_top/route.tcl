# The slice's abstract blocks M1 to M6 over its core only. The strips between its core and
# its outline are blocked too, so that no top wire lands where the slice may route.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "trc_slice"} continue
    set outline [$inst getBBox]
    set obstructions {}
    foreach obstruction [[$inst getMaster] getObstructions] {
        if {[[$obstruction getTechLayer] getName] eq "M4"} {
            set obstructions $obstruction
        }
    }
    set core_left [expr {[$outline xMin] + [$obstructions xMin]}]
    set core_right [expr {[$outline xMin] + [$obstructions xMax]}]
    # On M5 and M6 the strips reach 0.2 um past the outline: a via stack at x = 324.880 um
    # beside slice 3's east edge put its M6 landing over the slice's obstruction, a short
    # that neither the flow's route nor the ECO's cleared (run trc_top-11).
    set margin [ord::microns_to_dbu 0.2]
    foreach layer {M1 M2 M3 M4 M5 M6} {
        set tech_layer [$tech findLayer $layer]
        set outside [expr {$layer in {M5 M6} ? $margin : 0}]
        if {$core_left > [$outline xMin]} {
            odb::dbObstruction_create $block $tech_layer [expr {[$outline xMin] - $outside}] [$outline yMin] $core_left [$outline yMax]
        }
        if {$core_right < [$outline xMax]} {
            odb::dbObstruction_create $block $tech_layer $core_right [$outline yMin] [expr {[$outline xMax] + $outside}] [$outline yMax]
        }
    }
}
