source $::env(LIB_FLOW_DIR)/scan.tcl

# scan flops, and chains by clock net
replace_scan_flops scan_en

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set clock_net [[$inst findITerm CLK] getNet]
        lappend flops [list [$clock_net getName] [$inst getName] $inst]
    }
}
set ordered {}
foreach entry [lsort -index 1 [lsort -index 0 $flops]] {
    lappend ordered [lindex $entry 2]
}
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
}
stitch_scan_chains $ordered $scan_inputs $scan_outputs

# outline from the scan netlist's area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# shape of the plan's 76 x 123 um core, snapped to the site, row and track grids
set aspect [expr {123.0 / 76.0}]
set width_grid 0.432
set height_grid 2.16
set core_width [expr {$width_grid * round(sqrt($core_area / $aspect) / $width_grid)}]
set core_height [expr {$height_grid * round($core_width * $aspect / $height_grid)}]
set margin 1.08
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um at %.0f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
