# ============================================================================
# cts_prepare.tcl : Clock structure ahead of the tree builder
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# SRAM clock pins
# The SRAM clock pins leave the register tree, which would balance them against the flops. The
# early branch built after the tree (clock_branches.tcl) drives them ahead of their capture flops.
set ::rsp_sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach name {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $name]
        if {[$iterm getNet] ne "NULL"} {
            lappend ::rsp_sram_clock_pins [list [$inst getName] $name [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "SRAM clock pins off the tree: [llength $::rsp_sram_clock_pins]"
