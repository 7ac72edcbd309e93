# ============================================================================
# export.tcl : Flat database and netlists of the routed block for chip integration
# ============================================================================

# RSP_DB=6_final.odb RSP_OUT=folder openroad -exit -no_init flow/views/export.tcl
#
# Writes RSP_OUT/rsp.odb (the work database of the other views), RSP_OUT/rsp.v and RSP_OUT/rsp.pg.v.

set out $::env(RSP_OUT)
read_db $::env(RSP_DB)

# Only the flat nets are routed, and DEF holds those alone
if {[[ord::get_db] hasHierarchy]} {
    write_def $out/flat.def
    odb::dbChip_destroy [[ord::get_db] getChip]
    [ord::get_db] setHierarchy 0
    read_def $out/flat.def
    file delete $out/flat.def
}
set block [ord::get_db_block]

# The clock tree builder escapes the slashes in the names it derives from kept modules, and the rest of the
# netlist has them plain. The SPEF names both forms alike, so the escaped ones are renamed, as sign-off does.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
        incr renamed
    }
}
puts "export: $renamed names with an escaped slash made plain"

# Physical-only cells (fill) have no signal pin and are left out of both netlists
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
puts "export: masters without signal pins left out of the netlists: [lsort $physical]"

write_db $out/rsp.odb
write_verilog -remove_cells $physical $out/rsp.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/rsp.pg.v
