read_db $::env(IMAGE_DATABASE)

# the picture leaves out the power grid, which would cover the cells; the database is not written
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 480.0}] $::env(IMAGE_FILE)
