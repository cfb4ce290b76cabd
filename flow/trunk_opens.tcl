# Opens in the routed nets between clock tree drivers (flow/clock_trunk.tcl finds the nets)

# Pins of a net that its wire does not join to its driver. The wire's segments and vias and
# the pins' shapes are taken as boxes on their layers (a via on both of its metal layers),
# and two boxes join where they touch on a layer. The walk starts at the driver's shapes and
# returns every pin that it does not reach, as instance/pin names. A net with no wire
# returns all of its input pins.
proc net_unreached_pins {net} {
    if {[llength [$net getBTerms]]} { error "net_unreached_pins: [$net getName] has a port" }
    set nodes {}
    set owner {}
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set bbox [$inst getBBox]
        set bx [$bbox xMin]
        set by [$bbox yMin]
        set w [$master getWidth]
        set h [$master getHeight]
        set orient [$inst getOrient]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} { set pins [linsert $pins 0 $name] } else { lappend pins $name }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL"} continue
                set x0 [$box xMin]
                set y0 [$box yMin]
                set x1 [$box xMax]
                set y1 [$box yMax]
                switch -- $orient {
                    R0   { set r [list [expr {$bx + $x0}] [expr {$by + $y0}] [expr {$bx + $x1}] [expr {$by + $y1}]] }
                    MX   { set r [list [expr {$bx + $x0}] [expr {$by + $h - $y1}] [expr {$bx + $x1}] [expr {$by + $h - $y0}]] }
                    MY   { set r [list [expr {$bx + $w - $x1}] [expr {$by + $y0}] [expr {$bx + $w - $x0}] [expr {$by + $y1}]] }
                    R180 { set r [list [expr {$bx + $w - $x1}] [expr {$by + $h - $y1}] [expr {$bx + $w - $x0}] [expr {$by + $h - $y0}]] }
                    default { error "net_unreached_pins: orientation $orient of [$inst getName] is not handled" }
                }
                lappend nodes [list [[$box getTechLayer] getName]] $r
                lappend owner $name
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set itr [odb::dbWirePathItr]
        $itr begin $wire
        set path [odb::dbWirePath]
        set pshape [odb::dbWirePathShape]
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $pshape]} {
                set shape [odb::dbWirePathShape_shape_get $pshape]
                set r [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$shape getTechLayer] getName]]
                }
                lappend nodes $layers $r
                lappend owner ""
            }
        }
    }
    # node indices by layer
    set by_layer [dict create]
    set count [llength $owner]
    for {set i 0} {$i < $count} {incr i} {
        foreach layer [lindex $nodes [expr {2 * $i}]] { dict lappend by_layer $layer $i }
    }
    # walk from every shape of the driver's pin
    set seen [dict create]
    set queue {}
    for {set i 0} {$i < $count} {incr i} {
        if {[lindex $owner $i] eq [lindex $pins 0]} { dict set seen $i 1; lappend queue $i }
    }
    while {[llength $queue]} {
        set queue [lassign $queue i]
        lassign [lindex $nodes [expr {2 * $i + 1}]] ax0 ay0 ax1 ay1
        foreach layer [lindex $nodes [expr {2 * $i}]] {
            foreach j [dict get $by_layer $layer] {
                if {[dict exists $seen $j]} continue
                lassign [lindex $nodes [expr {2 * $j + 1}]] bx0 by0 bx1 by1
                if {$bx0 > $ax1 || $ax0 > $bx1 || $by0 > $ay1 || $ay0 > $by1} continue
                dict set seen $j 1
                lappend queue $j
            }
        }
    }
    set reached [dict create]
    dict for {i one} $seen {
        if {[lindex $owner $i] ne ""} { dict set reached [lindex $owner $i] 1 }
    }
    return [lmap pin $pins { expr {[dict exists $reached $pin] ? [continue] : $pin} }]
}

# Nets between tree drivers whose wire leaves a pin unjoined, each as "net (pins)". Signoff's
# extraction found such opens only as nets with partial parasitics (spares-3).
proc trunk_open_nets {nets} {
    set open {}
    foreach net $nets {
        set unreached [net_unreached_pins $net]
        if {[llength $unreached]} { lappend open "[$net getName] ([join $unreached { }])" }
    }
    return $open
}
