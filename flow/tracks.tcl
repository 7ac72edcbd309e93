# ============================================================================
# tracks.tcl : Routing tracks on the standard-cell grid
# ============================================================================

# The kit's own tracks miss the cells' pins. Tracks at 0.48 um across and 0.42 um up, counted from the core
# origin, land on them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set x_offset [expr {double([$core xMin]) / $dbu - 0.48 * floor(double([$core xMin]) / $dbu / 0.48 + 1e-6)}]
set y_offset [expr {double([$core yMin]) / $dbu - 0.42 * floor(double([$core yMin]) / $dbu / 0.42 + 1e-6)}]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
