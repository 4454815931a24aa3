# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: rails on M1 and M2, M5 up and M6 across, M6 exposed as the block's pins for the top's M7.
# M5 stands at half the M6 pitch, since at 5.4 um the rails between M5 straps gave 0.42% of drop.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# regfiles: their VDD and VSS run across on M4, so M5 straps over each one join them to the M6 straps
set regfiles {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend regfiles [[$inst getMaster] getName]
    }
}
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells [lsort -unique $regfiles] \
    -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
