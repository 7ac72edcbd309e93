# ============================================================================
# abstract.tcl : Abstract LEF of rsp for chip integration
# ============================================================================

# RSP_DB=rsp.odb RSP_OUT=rsp.lef openroad -exit -no_init flow/views/abstract.tcl
#
# Outline, every signal pin on its edge and layer, the TopMetal1 supply straps as the VDD and VSS pins, and
# obstructions over the block on Metal1 to TopMetal1. The PVT-monitor keep-out is left open on Metal1 to Metal5,
# and on TopMetal1 apart from the straps that cross it; the free TopMetal1 tracks over it are listed in the LEF
# header and in RSP_OUT with .keepout.txt for an ending. Like the abstracts that OpenROAD-flow-scripts writes for
# its own macros, the obstructions cover the pins' edge layers too, pins included; the pins lie on the outline.

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
read_db $::env(RSP_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "views abstract: the die does not start at the origin"
}
set width  [$die xMax]
set height [$die yMax]

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}
proc rect {x0 y0 x1 y1} {
    return "RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# ============================================================================
# Keep-out: the database's blockage against flow/config.mk
# ============================================================================

set config [read [set file [open $root/flow/config.mk]]]
close $file
if {![regexp -line {^export RSP_KEEPOUT_SIZE\s*=\s*(\S+)} $config -> size]
    || ![regexp -line {^export RSP_KEEPOUT_CENTRE\s*=\s*(\S+)\s+(\S+)} $config -> centre_x centre_y]} {
    error "views abstract: RSP_KEEPOUT_SIZE or RSP_KEEPOUT_CENTRE missing in flow/config.mk"
}
# As flow/floorplan.tcl places it
set left   [expr {round($centre_x * $width / $dbu - $size / 2.0) * $dbu}]
set bottom [expr {round($centre_y * $height / $dbu - $size / 2.0) * $dbu}]
set right  [expr {$left + round($size * $dbu)}]
set top    [expr {$bottom + round($size * $dbu)}]

set found 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == $left && [$box yMin] == $bottom && [$box xMax] == $right && [$box yMax] == $top} {
        incr found
    }
}
set layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == $left && [$box yMin] == $bottom && [$box xMax] == $right && [$box yMax] == $top} {
        lappend layers [[$box getTechLayer] getName]
    }
}
set lower {Metal1 Metal2 Metal3 Metal4 Metal5}
if {!$found || [lsort $layers] ne [lsort $lower]} {
    error "views abstract: the database has no keep-out at [um $left] [um $bottom] [um $right] [um $top] on $lower (found a blockage: $found, layers: $layers)"
}
puts "views abstract: keep-out [um $left] [um $bottom] [um $right] [um $top] on $layers"

# ============================================================================
# Pins
# ============================================================================

set pins {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    set io   [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT} [$bterm getIoType]]
    set use  [dict get {SIGNAL SIGNAL CLOCK CLOCK POWER POWER GROUND GROUND RESET SIGNAL SCAN SIGNAL ANALOG ANALOG TIEOFF SIGNAL} $type]
    if {$name in {clk hclk}} {
        set use CLOCK
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    # A box inside another of the same layer adds nothing
    set kept {}
    foreach one $boxes {
        lassign $one layer x0 y0 x1 y1
        set inside 0
        foreach other $boxes {
            lassign $other olayer ox0 oy0 ox1 oy1
            if {$other ne $one && $olayer eq $layer && $ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend kept $one
        }
    }
    if {![llength $kept]} {
        error "views abstract: port $name has no pin shape"
    }
    lappend pins [list $name $io $use [lsort -unique $kept]]
}

# ============================================================================
# Free TopMetal1 tracks over the keep-out
# ============================================================================

set metal   [$tech findLayer TopMetal1]
set m_width [$metal getWidth]
set m_space [$metal getSpacing]
set straps {}
foreach pin $pins {
    foreach box [lindex $pin 3] {
        lassign $box layer x0 y0 x1 y1
        if {$layer eq "TopMetal1" && $x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
            lappend straps [list [lindex $pin 0] $x0 $x1]
        }
    }
}
# Any other TopMetal1 shape of the block over the keep-out (special wires) counts as taken as well
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal1"
                && [$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
                lappend straps [list [$net getName] [$box xMin] [$box xMax]]
            }
        }
    }
}
set straps [lsort -unique -integer -index 1 $straps]

set grid ""
foreach candidate [$block getTrackGrids] {
    if {[[$candidate getTechLayer] getName] eq "TopMetal1"} {
        set grid $candidate
    }
}
if {$grid eq ""} {
    error "views abstract: no TopMetal1 tracks in the database"
}
set free {}
foreach x [$grid getGridX] {
    if {$x - $m_width / 2 < $left || $x + $m_width / 2 > $right} {
        continue
    }
    set clear 1
    foreach strap $straps {
        lassign $strap net x0 x1
        if {$x + $m_width / 2 + $m_space > $x0 && $x - $m_width / 2 - $m_space < $x1} {
            set clear 0
            break
        }
    }
    if {$clear} {
        lappend free $x
    }
}

set notes {}
lappend notes "PVT-monitor keep-out: x [um $left] to [um $right], y [um $bottom] to [um $top] um (RSP_KEEPOUT_SIZE $size, RSP_KEEPOUT_CENTRE $centre_x $centre_y)"
lappend notes "Open on Metal1 to Metal5: no block cell, wire or obstruction there. TopMetal2 is the chip's over the whole block."
set crossing {}
foreach strap $straps {
    lassign $strap net x0 x1
    lappend crossing "$net [um $x0]-[um $x1]"
}
lappend notes "TopMetal1 over the keep-out holds only the block's straps, full height: [join $crossing {, }]"
lappend notes "Free TopMetal1 tracks over the keep-out ([llength $free], width [um $m_width], spacing [um $m_space] to the straps), x centres in um:"
set line ""
foreach x $free {
    append line " [um $x]"
    if {[string length $line] > 90} {
        lappend notes " $line"
        set line ""
    }
}
if {$line ne ""} {
    lappend notes " $line"
}

# ============================================================================
# Writing
# ============================================================================

set out [open $::env(RSP_OUT) w]
puts $out "# Abstract of rsp, written by flow/views/abstract.tcl from the routed database"
foreach note $notes {
    puts $out "# $note"
}
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $out "MACRO rsp"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  FOREIGN rsp 0 0 ;"
puts $out "  SIZE [um $width] BY [um $height] ;"
puts $out "  SYMMETRY X Y ;"
foreach pin $pins {
    lassign $pin name io use boxes
    puts $out "  PIN $name"
    puts $out "    DIRECTION $io ;"
    puts $out "    USE $use ;"
    puts $out "    PORT"
    set current ""
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$layer ne $current} {
            puts $out "      LAYER $layer ;"
            set current $layer
        }
        puts $out "        [rect $x0 $y0 $x1 $y1]"
    }
    puts $out "    END"
    puts $out "  END $name"
}
puts $out "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    puts $out "    LAYER $layer ;"
    # The block less the keep-out: south, north, west and east of it
    puts $out "      [rect 0 0 $width $bottom]"
    puts $out "      [rect 0 $top $width $height]"
    puts $out "      [rect 0 $bottom $left $top]"
    puts $out "      [rect $right $bottom $width $top]"
}
puts $out "  END"
puts $out "END rsp\n"
puts $out "END LIBRARY"
close $out

set file [open [file rootname $::env(RSP_OUT)].keepout.txt w]
puts $file [join $notes \n]
close $file
puts "views abstract: [llength $pins] pins, [llength $free] free TopMetal1 tracks over the keep-out"
