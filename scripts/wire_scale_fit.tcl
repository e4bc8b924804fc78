# Placement estimate of a routed design's wires, for the wire-scale fit
# Writes the unscaled placement estimate of every net of FIT_DB to FIT_OUT/placement.spef, as the
# repair after the tree sees it; scripts/wire_scale_fit.py compares it with the extracted SPEF.

source $::env(TECH_DIR)/tech.tcl
set database $::env(FIT_DB)
set out $::env(FIT_OUT)
set_thread_count $::env(NUM_THREADS)
file mkdir $out
foreach lib $tech(lib,SS,LVT) { read_liberty $lib }
foreach lib $tech(lib,SS,RVT) { read_liberty $lib }
foreach lib $tech(lib,SS,SLVT) { read_liberty $lib }
foreach lib $tech(macro_libs) { read_liberty $lib }
if {![file exists $database]} { error "no database at $database" }
read_db $database
source $tech(rc)
estimate_parasitics -placement -spef_file $out/placement.spef
if {![file exists $out/placement.spef]} { error "no SPEF written to $out/placement.spef" }
puts "wire-scale: wrote $out/placement.spef"
