# Fetlar-QFP fill and final database

source flow/load.tcl
read_db $run_dir/route/detail.odb

# Fill every row
filler_placement $tech(cells,fill)
global_connect
check_placement

# Write the final database and its DEF
file mkdir $run_dir/final
write_db $run_dir/final/final.odb
write_def $run_dir/final/final.def
write_verilog $run_dir/final/final.v
puts "finish: wrote $run_dir/final/final.odb"
