# ============================================================================
# scan_replace.tcl : Swap every flip-flop for its scan twin
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Swap flops
set replaced 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr replaced
}

# Any sequential cell left has no scan twin
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(df|dl[lh])} $master]} {
        utl::error FLW 901 "scan_replace: $master [$inst getName] has no scan twin"
    }
}
utl::info FLW 902 "scan_replace: $replaced flip-flops replaced"
