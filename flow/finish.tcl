# Fetlar-QFP fill and final database

source flow/load.tcl
read_db $run_dir/route/detail.odb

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

# Write the final database and its DEF
file mkdir $run_dir/final
write_db $run_dir/final/final.odb
write_def $run_dir/final/final.def
write_verilog $run_dir/final/final.v
puts "finish: wrote $run_dir/final/final.odb"
