# ============================================================================
# check_model_lef.tcl : The abstract LEF as OpenROAD reads it back
# ============================================================================

# Run by scripts/check_model.py:
#   RSP_TECH_LEF=sg13g2_tech.lef RSP_LEF=rsp.lef RSP_OUT=lef.tsv openroad -exit -no_init scripts/check_model_lef.tcl
#
# Writes SIZE, PIN and OBS lines in um, tab separated.

read_lef $::env(RSP_TECH_LEF)
read_lef $::env(RSP_LEF)

set master ""
foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
        if {[$candidate getName] eq "rsp"} {
            set master $candidate
        }
    }
}
if {$master eq ""} {
    puts "check_model_lef: no macro rsp in $::env(RSP_LEF)"
    exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [format %.4f [expr {double($value) / $dbu}]]
}

set out [open $::env(RSP_OUT) w]
set origin [$master getOrigin]
puts $out [join [list SIZE [um [$master getWidth]] [um [$master getHeight]] [um [lindex $origin 0]] [um [lindex $origin 1]] [$master getType]] \t]
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            set layer_name [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
            puts $out [join [list PIN [$mterm getName] [$mterm getSigType] [$mterm getIoType] $layer_name \
                [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
        }
    }
}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set layer_name [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
    puts $out [join [list OBS $layer_name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
}
close $out
puts "check_model_lef: [llength [$master getMTerms]] pins"
