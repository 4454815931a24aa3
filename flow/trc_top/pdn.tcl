source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] bumps.tcl]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails on M1 and M2, M5 up and M6 across, as in the slice
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 over the whole die, slices included, at a quarter of the tracks
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 1.08 -starts_with POWER

# M8 across, carrying the current between the bump columns. The straps stand at the deck's
# least spacing for 2 um wide M8, since at 3 um the slices' current gave 2.15% of drop on VSS.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0 -starts_with POWER

# M9 up each bump column, one rail a column, 15 straps over the middle 44 um of it
lassign [core_box] core_left
# pdngen's offset is to the centre line of the first strap
foreach {x rail} $::bump_columns {
    set first [expr {$x - $::m9_pitch * ($::m9_count - 1) / 2.0}]
    add_pdn_stripe -grid core -layer M9 -nets $rail -width $::m9_width -spacing [expr {$::m9_pitch - $::m9_width}] -pitch $::m9_pitch \
        -number_of_straps $::m9_count -offset [expr {$first - $core_left}]
}

# pdngen's own via arrays are too dense for the deck on V6, V7 and V8, so their cuts are spaced out
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The slices join the M7 straps on their M6 pins. The halo keeps M5 and M6 straps out of the
# channels, whose vias would reach into the slice outline, and is zero at the top and bottom
# so that the first rows of the band and the strip keep their M5 straps.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells trc_slice -halo {1.0 0.0 1.0 0.0} -grid_over_boundary
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM supplies run across on M4, and M5 straps over each SRAM join them to M6
define_pdn_grid -name ram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
    -halo {1.0 0.5 1.0 0.5} -grid_over_boundary
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}
