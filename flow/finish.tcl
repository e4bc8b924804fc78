# Fetlar-QFP fill and final database

source flow/load.tcl
read_db $run_dir/route/trimmed.odb

# Fill every row
# The filler placer fills next to each cell with fillers of its implant, so it needs the fill
# cells of every Vt in use: the set-up's list is LVT, and its RVT and SLVT twins are added.
set fill_cells {}
foreach cell $tech(cells,fill) {
    foreach suffix {_L _R _SL} {
        lappend fill_cells [regsub {_L$} $cell $suffix]
    }
}
filler_placement $fill_cells
global_connect
check_placement

# Give each net that shares an instance's name a name of its own
# A Verilog module has one scope for nets and instances, so a netlist with both would not
# compile; the scan enable tree's buffers and nets were named alike.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "finish: $renamed nets renamed apart from instances"

# Write the final database and its DEF
file mkdir $run_dir/final
write_db $run_dir/final/final.odb
write_def $run_dir/final/final.def
# The netlist leaves out the fill cells, which have no function and no simulation model.
write_verilog -remove_cells $fill_cells $run_dir/final/final.v
puts "finish: wrote $run_dir/final/final.odb"
