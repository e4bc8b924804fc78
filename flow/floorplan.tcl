# Fetlar-QFP floorplan

source flow/load.tcl

# Read the netlist
read_verilog $run_dir/synth/netlist.v
link_design $design(top)
read_constraints $design(func_sdc)
set block [ord::get_db_block]

# Measure cells with their scan twins, and macros
set twin [dict create {*}$tech(cells,scan_pairs)]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $twin [$master getName]]} {
        set master [$db findMaster [dict get $twin [$master getName]]]
        incr flops
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: %d instances, %d flops, cells %.0f um2 with scan, macros %.0f um2" \
          [llength [$block getInsts]] $flops $cell_area $macro_area]

# Size the core
# The outline is fixed at RTL freeze and derived in the plan, so a change of cell area no longer
# moves it. Its sides must be whole sites and rows.
foreach lib [$db getLibs] {
    if {[set site [$lib findSite $tech(site)]] ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_width $floorplan(core_width)
set core_height $floorplan(core_height)
foreach {side pitch} [list $core_width $site_width $core_height $row_height] {
    set steps [expr {$side / $pitch}]
    if {abs($steps - round($steps)) > 1e-6} { error "core side $side um is not a whole number of $pitch um steps" }
}
set margin_x [expr {40 * $site_width}]
set margin_y [expr {8 * $row_height}]
set x0 $margin_x
set y0 $margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $tech(site) \
    -die_area [list 0 0 [expr {$x1 + $margin_x}] [expr {$y1 + $margin_y}]] \
    -core_area [list $x0 $y0 $x1 $y1]
source $tech(tracks)
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
odb::dbDoubleProperty_create $block start_utilization $start_utilization
puts [format "floorplan: core %.3f x %.3f um, start utilization %.1f%%" $core_width $core_height $start_utilization]

# Find a macro by its master and path
proc find_macro {master path} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $path [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master at $path, found [llength $found]"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Place a macro, fixed, and report where it landed
# place_macro puts the pins on track and may push the macro up to a pitch past the core edge.
# Such a macro is moved back in by whole M4 pitches, which keeps its pins on track.
proc put_macro {inst x y orient} {
    global x0 y0 x1 y1
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
    set over_x [expr {max(0, [$box xMax] - [ord::microns_to_dbu $x1]) - max(0, [ord::microns_to_dbu $x0] - [$box xMin])}]
    set over_y [expr {max(0, [$box yMax] - [ord::microns_to_dbu $y1]) - max(0, [ord::microns_to_dbu $y0] - [$box yMin])}]
    if {$over_x != 0 || $over_y != 0} {
        set step_x [expr {int(ceil(abs($over_x) / double($pitch))) * $pitch * ($over_x > 0 ? 1 : -1)}]
        set step_y [expr {int(ceil(abs($over_y) / double($pitch))) * $pitch * ($over_y > 0 ? 1 : -1)}]
        lassign [$inst getLocation] origin_x origin_y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$origin_x - $step_x}] [expr {$origin_y - $step_y}]
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-40s %-16s %-2s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orient \
              [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

set sp_even [find_macro fakeram7_64x256 *u_queue_sp*u_ram_even*]
set sp_odd [find_macro fakeram7_64x256 *u_queue_sp*u_ram_odd*]
set dp_even [find_macro fakeram7_64x256 *u_queue_dp*u_ram_even*]
set dp_odd [find_macro fakeram7_64x256 *u_queue_dp*u_ram_odd*]
set sd_low [find_macro fakeram_256x64 *u_queue_sd*u_ram_low*]
set sd_high [find_macro fakeram_256x64 *u_queue_sd*u_ram_high*]
set dd [find_macro fakeram7_256x32 *u_queue_dd*]
set ack [find_macro fakeram_256x128 *u_queue_ack*]
set ctl [find_macro fakeram_256x128 *u_queue_ctl*]

# Measure each queue's own logic
# A queue's flip-flops and the logic that feeds them and its macros sit in the channel its
# macros face. The fan-in cone stops at other units' registers, which are not counted.
proc queue_area {prefix} {
    global twin
    set db [ord::get_db]
    set flops [get_cells -quiet -filter "ref_name =~ DFF*" $prefix.*]
    if {![llength $flops]} { error "no flip-flop matches $prefix" }
    set sinks [get_pins -of_objects $flops -filter "name == D"]
    foreach macro [get_cells -quiet -filter "ref_name =~ fakeram*" $prefix.*] {
        lappend sinks {*}[get_pins -of_objects $macro -filter "direction == input && name != clk"]
    }
    set area 0.0
    set count 0
    set seen [dict create]
    foreach object [concat $flops [get_fanin -to $sinks -flat -only_cells -trace_arcs timing]] {
        set inst [sta::sta_to_db_inst $object]
        if {$inst eq "NULL"} continue
        set cell [$inst getName]
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [dict exists $seen $cell]} continue
        dict set seen $cell 1
        if {[string match DFF* $name] && ![string match $prefix.* $cell]} continue
        if {[dict exists $twin $name]} { set master [$db findMaster [dict get $twin $name]] }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr count
    }
    puts [format "floorplan: %-12s %6d cells, %7.1f um2" $prefix $count $area]
    return $area
}

# Size a pair channel from the logic it holds
# The rows between the halos take that logic at the channel density, and never less than the
# minimum channel. Widths are whole site columns.
proc channel_width {area height} {
    global floorplan site_width
    set rows [expr {$area / ($height * $floorplan(channel_density) / 100.0)}]
    set width [expr {max($floorplan(channel), $rows + 2 * $floorplan(macro_halo))}]
    return [expr {ceil($width / $site_width) * $site_width}]
}

# Stand the entry and descriptor macros in the east column
# Every macro has its pins on its west edge, so each pair is MY then R0, pins facing a channel.
# The right macro of each pair is flush with the core edge, and the left one stands one
# channel west of it.
lassign [macro_size $ack] entry_width entry_height
lassign [macro_size $sd_low] descriptor_width descriptor_height
lassign [macro_size $dd] datagram_width datagram_height
set column_height [expr {$entry_height + $descriptor_height + $datagram_height + 4 * $floorplan(macro_halo)}]
if {$column_height > $core_height} {
    error [format "the macro column needs %.1f um but the core is %.1f um tall" $column_height $core_height]
}
set entry_channel [channel_width [expr {[queue_area u_queue_ack] + [queue_area u_queue_ctl]}] $entry_height]
set descriptor_channel [channel_width [queue_area u_queue_sd] $descriptor_height]
set column_width [expr {2 * $entry_width + max($entry_channel, $descriptor_channel)}]
set column_x [expr {$x1 - $column_width}]
put_macro $ack [expr {$x1 - 2 * $entry_width - $entry_channel}] [expr {$y1 - $entry_height}] MY
put_macro $ctl [expr {$x1 - $entry_width}] [expr {$y1 - $entry_height}] R0
put_macro $dd $column_x $y0 MY
set descriptor_y [expr {($y0 + $datagram_height + $y1 - $entry_height - $descriptor_height) / 2}]
put_macro $sd_low [expr {$x1 - 2 * $descriptor_width - $descriptor_channel}] $descriptor_y MY
put_macro $sd_high [expr {$x1 - $descriptor_width}] $descriptor_y R0
puts [format "floorplan: column %.1f um wide, channels %.1f um (entries) and %.1f um (descriptors)" \
          $column_width $entry_channel $descriptor_channel]

# Build the payload block west of the column
# Stream payload sits above datagram payload, one minimum channel west of the column and
# centred in y. Each pair gets the channel its own queue needs.
lassign [macro_size $sp_even] payload_width payload_height
set stream_channel [channel_width [queue_area u_queue_sp] $payload_height]
set datagram_channel [channel_width [queue_area u_queue_dp] $payload_height]
set block_width [expr {2 * $payload_width + max($stream_channel, $datagram_channel)}]
set block_x1 [expr {$column_x - $floorplan(channel)}]
set block_x0 [expr {$block_x1 - $block_width}]
set middle_y [expr {($y0 + $y1) / 2}]
set block_y0 [expr {$middle_y - $floorplan(payload_height) / 2}]
set block_y1 [expr {$middle_y + $floorplan(payload_height) / 2}]
put_macro $sp_even [expr {$block_x1 - 2 * $payload_width - $stream_channel}] [expr {$block_y1 - $payload_height}] MY
put_macro $sp_odd [expr {$block_x1 - $payload_width}] [expr {$block_y1 - $payload_height}] R0
put_macro $dp_even [expr {$block_x1 - 2 * $payload_width - $datagram_channel}] $block_y0 MY
put_macro $dp_odd [expr {$block_x1 - $payload_width}] $block_y0 R0
puts [format "floorplan: payload block %.1f um wide, channels %.1f um (stream) and %.1f um (datagram)" \
          $block_width $stream_channel $datagram_channel]

# Cut rows under macros and halos
set halo $floorplan(macro_halo)
cut_rows -halo_width_x $halo -halo_width_y $halo

# Block placement in halos and narrow gaps
# A gap between macros that leaves less than 5 um of rows after the halos gets a soft blockage,
# since such slivers only trap cells that then reach their pins the long way round.
set macros [list $sp_even $sp_odd $dp_even $dp_odd $sd_low $sd_high $dd $ack $ctl]
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                       [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    create_blockage -region [list [expr {$bx0 - $halo}] [expr {$by0 - $halo}] [expr {$bx1 + $halo}] [expr {$by1 + $halo}]]
}
foreach lower $boxes {
    foreach upper $boxes {
        lassign $lower lx0 ly0 lx1 ly1
        lassign $upper ux0 uy0 ux1 uy1
        set gap [expr {$uy0 - $ly1}]
        set overlap_x0 [expr {max($lx0, $ux0)}]
        set overlap_x1 [expr {min($lx1, $ux1)}]
        if {$gap > 0 && $gap < 2 * $halo + 5.0 && $overlap_x1 > $overlap_x0} {
            create_blockage -soft -region [list $overlap_x0 $ly1 $overlap_x1 $uy0]
            puts [format "floorplan: soft blockage in the %.1f um gap at y %.1f" $gap $ly1]
        }
    }
}

# Thin out the pair channels
# Each channel holds its queue's write, buffer and read logic, but also every pin of two macros,
# so placement there is held to a partial density to leave room for pin access.
foreach {left right} [list $sp_even $sp_odd $dp_even $dp_odd $sd_low $sd_high $ack $ctl] {
    set lbox [$left getBBox]
    set rbox [$right getBBox]
    set region [list [expr {[ord::dbu_to_microns [$lbox xMax]] + $halo}] [ord::dbu_to_microns [$lbox yMin]] \
                     [expr {[ord::dbu_to_microns [$rbox xMin]] - $halo}] [ord::dbu_to_microns [$lbox yMax]]]
    create_blockage -region $region -max_density $floorplan(channel_density)
}

# Find a routing track near a coordinate
proc on_track {layer direction position} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$direction eq "x"} {
        set origin [lindex [$grid getGridPatternX 0] 0]
        set step [lindex [$grid getGridPatternX 0] 2]
    } else {
        set origin [lindex [$grid getGridPatternY 0] 0]
        set step [lindex [$grid getGridPatternY 0] 2]
    }
    set dbu [ord::microns_to_dbu $position]
    return [ord::dbu_to_microns [expr {$origin + round(double($dbu - $origin) / $step) * $step}]]
}

# Spread pins evenly along one edge
# Pins go in list order: south to north on the west and east edges, west to east on the south and
# north edges. With two layers, pins alternate between them.
proc spread_pins {pins edge layers from to} {
    global die
    set count [llength $pins]
    if {$count == 0} { error "no pins to place on the $edge edge" }
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list 0 [on_track $layer y $along]] }
            east  { set location [list [dict get $die x1] [on_track $layer y $along]] }
            south { set location [list [on_track $layer x $along] 0] }
            north { set location [list [on_track $layer x $along] [dict get $die y1]] }
        }
        set size [expr {$edge in {west east} ? [list 0.2 [layer_width $layer]] : [list [layer_width $layer] 0.2]}]
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        incr index
    }
}

proc layer_width {layer} {
    return [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
}

# List ports by pattern, in bit order
proc ports {args} {
    set names {}
    foreach pattern $args {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
        }
        if {![llength $matched]} { error "no port matches $pattern" }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

set die [dict create x1 [expr {$x1 + $margin_x}] y1 [expr {$y1 + $margin_y}]]
set west_layer $floorplan(pin_layer_west)
set east_layer $floorplan(pin_layer_east)

# Place the ring and scan pins at the south end of the west edge
set ring_pins [ports ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data* scan_en scan_in* scan_out*]
set ring_top [expr {$y0 + 0.15 * $core_height}]
spread_pins $ring_pins west $west_layer $y0 $ring_top

# Place payload bytes by order, clock and control in the middle
# Byte 0 is at the south end, so that each decoder cell lies level with its bytes.
set control_pins [ports clk rst_n in_valid in_ready in_sop in_len* in_space* in_tag*]
set control_y0 [expr {$middle_y - 5.0}]
set control_y1 [expr {$middle_y + 5.0}]
set lower_bytes {}
set upper_bytes {}
for {set bit 0} {$bit < 256} {incr bit} {
    if {$bit < 128} { lappend lower_bytes "in_data\[$bit\]" } else { lappend upper_bytes "in_data\[$bit\]" }
}
spread_pins $lower_bytes west $west_layer [expr {$ring_top + 2.0}] $control_y0
spread_pins $control_pins west $west_layer $control_y0 $control_y1
spread_pins $upper_bytes west $west_layer $control_y1 $y1

# Place the queue ports on the east edge, level with their macros
# Entry queues sit at the top of the column, then stream payload, descriptors, datagram payload
# and datagram descriptors, so the groups run north to south in that order.
set east_groups {q_dd q_dp q_sd q_sp q_ctl q_ack}
set east_pins {}
foreach group $east_groups {
    lappend east_pins {*}[ports ${group}_valid ${group}_ready ${group}_data*]
}
spread_pins $east_pins east $east_layer $y0 $y1

# Spread the transmit bus across the payload block
spread_pins [ports tx_in*] south $floorplan(pin_layers_bus) $block_x0 $block_x1
spread_pins [ports tx_out*] north $floorplan(pin_layers_bus) $block_x0 $block_x1

# Check that every port is placed
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { error "port [$bterm getName] has no pin" }
}

# Insert taps
# TAPCELL also closes every row end, so short rows beside macros get taps at both ends.
tapcell -distance $tech(tap_distance) -tapcell_master $tech(cells,tap) -endcap_master $tech(cells,tap)

write_db $run_dir/floorplan/floorplan.odb
puts "floorplan: wrote $run_dir/floorplan/floorplan.odb"
