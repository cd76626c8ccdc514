# Block abstract

read_db $::env(ODB)

# open the top's M7 bands
# The bands are M7 obstructions for the block's own router. In the abstract they
# would close M7 to the top as well, so they are dropped in this session.
foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} { odb::dbObstruction_destroy $obstruction }
}

# shapes grown by the default factor and merged
# Growing M7 to the whole die would close the bands, which hold no block shape.
write_abstract_lef $::env(LEF)
