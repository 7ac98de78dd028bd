# ============================================================================
# macros.tcl   read capture registers beside the SRAM pins
# ============================================================================

# Flops whose data pin is reached from one macro output pin through at
# most two gates.
proc pin_capture_flops {iterm} {
    set flops {}
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                if {[$inst findITerm CLK] ne "NULL"} {
                    if {[[$load getMTerm] getName] eq "D"} { lappend flops $inst }
                } elseif {![[$inst getMaster] isBlock]} {
                    foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend next [$out getNet] } }
                }
            }
        }
        set nets $next
    }
    lsort -unique $flops
}

proc capture_flops {macro port} {
    set flops {}
    foreach iterm [$macro getITerms] {
        if {[string match "dout$port*" [[$iterm getMTerm] getName]]} {
            lappend flops {*}[pin_capture_flops $iterm]
        }
    }
    lsort -unique $flops
}

# Puts each capture register in the first row outside the macro's halo,
# centred on its data pin, and fixes it there once legal. The read data
# then leaves the macro on a wire of a few microns.
proc place_capture_flops {sram_master halo} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set halo [expr {round($halo * $dbu)}]
    set placed {}
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] getName] ne $sram_master} continue
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            if {![string match "dout*" [[$iterm getMTerm] getName]]} continue
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            foreach flop [pin_capture_flops $iterm] {
                set master [$flop getMaster]
                if {[$pin yMin] <= [$box yMin]} {
                    set y [expr {[$box yMin] - $halo - [$master getHeight]}]
                } else {
                    set y [expr {[$box yMax] + $halo}]
                }
                $flop setLocation [expr {$x - [$master getWidth] / 2}] $y
                $flop setPlacementStatus PLACED
                lappend placed $flop
            }
        }
    }
    return $placed
}
