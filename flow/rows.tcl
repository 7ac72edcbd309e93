# ============================================================================
# rows.tcl : Rows cut around macro halos and the keep-out
# ============================================================================

cut_rows -halo_width_x $::env(RSP_HALO) -halo_width_y $::env(RSP_HALO)

# Split rows that cross a placement blockage
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]
            || [$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} {
            continue
        }
        set site     [$row getSite]
        set step     [$row getSpacing]
        set name     [$row getName]
        set orient   [$row getOrient]
        lassign [$row getOrigin] x y
        set left_sites  [expr {([$box xMin] - $x) / $step}]
        set right_start [expr {$x + int(ceil(double([$box xMax] - $x) / $step)) * $step}]
        set right_sites [expr {([$row_box xMax] - $right_start) / $step}]
        odb::dbRow_destroy $row
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left_sites $step
        }
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_start $y $orient HORIZONTAL $right_sites $step
        }
    }
}
