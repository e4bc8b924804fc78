# Fetlar-QFP global placement

source flow/load.tcl
read_db $run_dir/pdn/pdn.odb
read_constraints $design(func_sdc)
set_wires_and_cells

# Remove synthesis buffers
# Synthesis leaves only the buffers of port feedthroughs and constants, and repair after
# placement buffers every net afresh.
remove_buffers

# Buffer the ports
buffer_ports -inputs -outputs

# Buffer scan_en by hand
# buffer_ports leaves out inputs under case analysis, and insert_buffer does not name its cell.
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_en_buffer]
set buffered [odb::dbNet_create $block scan_en_buffered]
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $buffered
global_connect

# Hold scan_en out of repair
# It reaches every flop, and repair on a net of that size runs for hours. It gets its own tree
# once the flops have places.
set_dont_touch [get_nets scan_en_buffered]

# Place globally
# The timing-driven mode repairs the whole design at each of its steps, which on this block takes
# longer than the placement itself. Timing is repaired after it.
global_placement -routability_driven -density $place(density)

# Lift the channel density limits
# Detailed placement takes a blockage with a density limit as a full one, which would shut every
# row in the pair channels, so the limits stop once the cells have their global places.
set lifted 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
        incr lifted
    }
}
puts "place: lifted $lifted channel density limits"

# Build the scan enable tree
# The flops are binned by place into a square grid with about 48 flops a bin. Each bin gets a
# BUFx4 at the centre of its flops, and each column of bins hangs on a BUFx8 of its own.
unset_dont_touch [get_nets scan_en_buffered]
set loads {}
foreach iterm [$buffered getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
}
set core [$block getCoreArea]
set side [expr {int(ceil(sqrt(ceil([llength $loads] / 48.0))))}]
set bins [dict create]
foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set column [expr {min($side - 1, ($x - [$core xMin]) * $side / [$core dx])}]
    set row [expr {min($side - 1, ($y - [$core yMin]) * $side / [$core dy])}]
    dict lappend bins $column,$row $iterm
}
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set column_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
for {set column 0} {$column < $side} {incr column} {
    set column_net [odb::dbNet_create $block scan_en_column_$column]
    set column_buffer [odb::dbInst_create $block $column_master scan_en_column_$column]
    [$column_buffer findITerm A] connect $buffered
    [$column_buffer findITerm Y] connect $column_net
    set column_x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $side}]
    $column_buffer setLocation [expr {int($column_x)}] [expr {[$core yMin] + [$core dy] / 2}]
    $column_buffer setPlacementStatus PLACED
    for {set row 0} {$row < $side} {incr row} {
        if {![dict exists $bins $column,$row]} continue
        set leaf_net [odb::dbNet_create $block scan_en_leaf_${column}_$row]
        set leaf [odb::dbInst_create $block $leaf_master scan_en_leaf_${column}_$row]
        set sum_x 0
        set sum_y 0
        set members [dict get $bins $column,$row]
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $leaf_net
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        [$leaf findITerm A] connect $column_net
        [$leaf findITerm Y] connect $leaf_net
        $leaf setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $leaf setPlacementStatus PLACED
    }
}
global_connect
puts "place: scan_en tree of $side columns for [llength $loads] loads"

estimate_parasitics -placement
report_stage place_global

write_db $run_dir/place/global.odb
puts "place: wrote $run_dir/place/global.odb"
