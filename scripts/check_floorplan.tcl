# Floorplan and scan targets

source flow/settings.tcl
source $::env(TECH_DIR)/tech.tcl

# Read the layout
if {[info exists ::env(CHECK_DEF)]} {
    read_lef $tech(tech_lef)
    foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] { read_lef $lef }
    read_def $::env(CHECK_DEF)
    set source $::env(CHECK_DEF)
} else {
    read_db $::env(CHECK_DB)
    set source $::env(CHECK_DB)
}
puts "check: reading $source"
set block [ord::get_db_block]
set failures 0

proc verdict {name problems} {
    global failures
    if {[llength $problems]} {
        incr failures
        puts "check: FAIL $name"
        foreach problem [lrange $problems 0 9] { puts "check:   $problem" }
        if {[llength $problems] > 10} { puts "check:   and [expr {[llength $problems] - 10}] more" }
    } else {
        puts "check: pass $name"
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Hold the flow's settings to the targets
set problems {}
set aspect [expr {$floorplan(core_width) / $floorplan(core_height)}]
if {abs($aspect - 1.25) > 0.02} { lappend problems [format "core is set to an aspect of %.3f" $aspect] }
if {$floorplan(macro_halo) < 2.0} { lappend problems "macro halo is set to $floorplan(macro_halo) um" }
if {$floorplan(channel) < 14.0} { lappend problems "pair channel is set to $floorplan(channel) um" }
if {$tech(signal_layers) ne {M2 M7}} { lappend problems "signal layers are set to $tech(signal_layers)" }
foreach layer [concat $floorplan(pin_layer_west) $floorplan(pin_layer_east) $floorplan(pin_layers_bus)] {
    if {$layer ni {M2 M3 M4 M5 M6 M7}} { lappend problems "pins are set on $layer" }
}
if {$place(setup_margin) > 80} { lappend problems "placement setup margin is $place(setup_margin) ps" }
verdict "flow settings" $problems

# Check the outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
puts [format "check: core %.2f x %.2f um, aspect %.3f, die %.2f x %.2f um" $core_width $core_height $aspect \
          [microns [$die dx]] [microns [$die dy]]]
set problems {}
if {abs($aspect - 1.25) > 0.02} { lappend problems [format "core aspect is %.3f, east-west over north-south" $aspect] }
verdict "outline" $problems

# Measure utilization
# The start figure counts the synthesized cells with their scan twins and the macros, before any
# tap or repair. The floorplan stores it; an unplaced layout is measured here instead.
set twin [dict create {*}$tech(cells,scan_pairs)]
set cell_area 0.0
set macro_area 0.0
set placed 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[dict exists $twin [$master getName]]} {
        set scan_master [[ord::get_db] findMaster [dict get $twin [$master getName]]]
        set area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$inst isPlaced] && ![string match TAPCELL* [$master getName]]} { incr placed }
}
set now [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set property [odb::dbDoubleProperty_find $block start_utilization]
set start [expr {$property ne "NULL" ? [$property getValue] : $now}]
puts [format "check: utilization %.1f%% at start, %.1f%% now (cells, taps and macros)" $start $now]
set problems {}
if {abs($start - 46.0) > 0.5} { lappend problems [format "start utilization is %.1f%%" $start] }
verdict "utilization" $problems

# Find whether the cells are legalized
# Global placement leaves cells off the rows, and only a legal placement is held to the halos.
set rows [$block getRows]
set legal [expr {[llength $rows] > 0}]
if {$legal} {
    set row_ys {}
    foreach row $rows { dict set row_ys [lindex [$row getOrigin] 1] 1 }
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set row_x [lindex [[lindex $rows 0] getOrigin] 0]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        lassign [$inst getLocation] x y
        if {![dict exists $row_ys $y] || ($x - $row_x) % $site_width} { set legal 0; break }
    }
}

# Check macro orientation, grid and halos
# Each halo must hold a hard blockage and no row, and once legal no cell.
set halo_dbu [ord::microns_to_dbu $floorplan(macro_halo)]
set grid [[ord::get_db_tech] getManufacturingGrid]
set problems {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} { lappend problems "$name is [$inst getOrient]: rotated or flipped upside down" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend problems "$name is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    set x0 [expr {[$box xMin] - $halo_dbu}]
    set y0 [expr {[$box yMin] - $halo_dbu}]
    set x1 [expr {[$box xMax] + $halo_dbu}]
    set y1 [expr {[$box yMax] + $halo_dbu}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
            lappend problems "row [$row getName] enters the halo of $name"
            break
        }
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set b [$blockage getBBox]
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$b xMin] <= $x0 && [$b yMin] <= $y0 && [$b xMax] >= $x1 && [$b yMax] >= $y1} {
            set covered 1
        }
    }
    if {!$covered && [llength $rows]} { lappend problems "no hard blockage covers the halo of $name" }
    foreach other [$block getInsts] {
        if {!$legal || $other eq $inst || ![$other isPlaced]} continue
        set o [$other getBBox]
        if {[$o xMin] < $x1 && $x0 < [$o xMax] && [$o yMin] < $y1 && $y0 < [$o yMax]} {
            lappend problems "[$other getName] lies in the halo of $name"
        }
    }
}
if {!$legal} { puts "check: cells are not legalized yet, so only rows and blockages are held to the halos" }
verdict "macro orientation, grid and halos ([llength $macros] macros)" $problems

# Check the channel in front of each macro's pins
# Pins are on the west edge in R0 and on the east edge in MY, and each must face a free strip
# of the channel width inside the core.
set channel_dbu [ord::microns_to_dbu $floorplan(channel)]
set problems {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel_dbu}] [$box yMax]]
    } else {
        set strip [list [expr {[$box xMin] - $channel_dbu}] [$box yMin] [$box xMin] [$box yMax]]
    }
    lassign $strip sx0 sy0 sx1 sy1
    if {$sx0 < [$core xMin] || $sx1 > [$core xMax]} { lappend problems "the pins of [$inst getName] face the core edge" }
    foreach other $macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$o xMin] < $sx1 && $sx0 < [$o xMax] && [$o yMin] < $sy1 && $sy0 < [$o yMax]} {
            lappend problems "[$other getName] stands in the pin channel of [$inst getName]"
        }
    }
}
if {[llength $macros] != 9} { lappend problems "expected 9 macros, found [llength $macros]" }
verdict "pin channels of $floorplan(channel) um" $problems

# Check pin sides and order
proc edge_of {bterm} {
    global die
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} { return none }
    set box [lindex [$pin getBoxes] 0]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

proc pin_centre {bterm axis} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

set sides {in_* west ring_* west scan_* west clk west rst_n west q_* east tx_in* south tx_out* north}
set problems {}
set layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set wanted $side; break }
    }
    set edge [edge_of $bterm]
    if {$wanted eq ""} {
        lappend problems "$name has no side in the plan"
    } elseif {$edge ne $wanted} {
        lappend problems "$name is on the $edge edge, not $wanted"
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M2 M3 M4 M5 M6 M7}} { lappend problems "$name has a pin on $layer" }
        }
    }
}
set previous -1
for {set bit 0} {$bit < 256} {incr bit} {
    set bterm [$block findBTerm "in_data\[$bit\]"]
    if {$bterm eq "NULL"} { lappend problems "in_data\[$bit\] is missing"; break }
    set y [pin_centre $bterm y]
    if {$y <= $previous} { lappend problems "in_data\[$bit\] is not north of the bit before it"; break }
    set previous $y
}
verdict "pin sides, layers and byte order" $problems

# Check scan chains
# A chain runs from scan_in through SI to QN of each flop, and through any buffers and inverters
# that the repair put on its links. Until the chains are stitched, each flop's SI takes its own
# QN, and no chain exists yet. Once they are, every stitched flop must lie on a chain traced from
# a scan input, or the lengths are not known and the check fails.
set problems {}
set flops 0
set unstitched 0
set next {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    incr flops
    set si [[$inst findITerm SI] getNet]
    set qn [[$inst findITerm QN] getNet]
    if {$si eq "NULL"} { lappend problems "[$inst getName]/SI is open"; continue }
    if {$si eq $qn} { incr unstitched; continue }
    dict set next [$si getName] $inst
}
if {$flops == 0} { lappend problems "no scan flip-flop in the layout" }

# The flop whose SI a net reaches, through buffers and inverters, or "" at the chain's end
proc chain_next {net} {
    global next
    set frontier [list $net]
    for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
        set further {}
        foreach candidate $frontier {
            if {[dict exists $next [$candidate getName]]} { return [dict get $next [$candidate getName]] }
            foreach iterm [$candidate getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
                foreach output [$inst getITerms] {
                    if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend further [$output getNet]
                    }
                }
            }
        }
        set frontier $further
    }
    return ""
}

set stitched [expr {$flops - $unstitched - [llength $problems]}]
if {$stitched > 0} {
    set lengths {}
    set on_chains 0
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        set length 0
        set flop [chain_next [$bterm getNet]]
        while {$flop ne "" && $length <= $flops} {
            incr length
            set flop [chain_next [[$flop findITerm QN] getNet]]
        }
        if {$length} { lappend lengths $length }
        incr on_chains $length
    }
    if {[llength $lengths]} {
        puts "check: [llength $lengths] chains, longest [tcl::mathfunc::max {*}$lengths] flops, $on_chains of $stitched stitched flops on them"
    }
    foreach length $lengths {
        if {$length > 400} { lappend problems "a chain holds $length flops" }
    }
    if {$on_chains != $stitched} {
        lappend problems "[expr {$stitched - $on_chains}] stitched flops lie on no chain traced from a scan input"
    }
    if {$unstitched} { lappend problems "$unstitched flops are left out of the chains" }
    verdict "scan chains of at most 400" $problems
} else {
    puts "check: $flops scan flops, $unstitched not yet stitched; chain lengths not judged"
    verdict "scan flops" $problems
}

# Check that signal routing stays on M2 to M7
# The layout records the flow's routing layers from placement on, its route guides after global
# routing and its wires after detailed routing. Guides on M1 lead the router to the cells' pins
# and stand; a wire segment on M1, or a guide or any wire shape above M7, fails. The router's
# small patches on M1 pins are counted and shown.
set problems {}
set lowest [$block getMinRoutingLayer]
set highest [$block getMaxRoutingLayer]
if {$placed > 0 && ($lowest != 2 || $highest != 7)} {
    lappend problems "routing layers are recorded as levels $lowest to $highest"
}

# Layers on which a wire has segments, and those on which it has patches
proc wire_layers {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set patches {}
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set layer [[$decoder getLayer] getName]
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous] && [lindex $previous 0] eq $layer && [lrange $previous 1 2] ne $point} {
                dict set segments $layer 1
            }
            set previous [concat $layer $point]
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            if {[llength $previous]} { set previous [lreplace $previous 0 0 [[$decoder getLayer] getName]] }
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            dict set patches [[$decoder getLayer] getName] 1
        } else {
            set previous {}
        }
    }
    return [list [dict keys $segments] [dict keys $patches]]
}

set wired 0
set pin_patches 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} { lappend problems "[$net getName] has a route guide on $layer"; break }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired
    lassign [wire_layers $wire] segments patches
    foreach layer $segments {
        if {$layer ni {M2 M3 M4 M5 M6 M7}} { lappend problems "[$net getName] has a wire on $layer"; break }
    }
    foreach layer $patches {
        if {$layer eq "M1"} { incr pin_patches; continue }
        if {$layer ni {M2 M3 M4 M5 M6 M7}} { lappend problems "[$net getName] has a patch on $layer"; break }
    }
}
puts "check: routing layers recorded as levels $lowest to $highest; $wired nets routed, $pin_patches of them with patches on M1 pins"
verdict "signal routing layers" $problems

if {$failures} {
    puts "check: FAIL, $failures checks failed"
    exit 1
}
puts "check: PASS"
