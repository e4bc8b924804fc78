# Fetlar-QFP repair on the routed design

source flow/load.tcl
read_db $run_dir/route/detail.odb
set ::clock_tree_built 1
read_constraints $design(func_sdc)
set_propagated_clock [all_clocks]
set_wires_and_cells
set block [ord::get_db_block]

# Time the routed wires
# Extraction fills the database only, so its SPEF is written and read back for timing. The kit has
# one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
write_spef $run_dir/route/detail.spef
read_spef $run_dir/route/detail.spef
report_stage route_extracted

# Note every cell, its master and place
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair slew, capacitance, setup and hold
# New buffers' nets have no extracted wires, so the resizer estimates them (EST-0027).
global_route -start_incremental
allow_vt $place(repair_vt)
repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
repair_timing -setup -setup_margin 0 -max_passes $eco(repair_passes) -repair_tns 100 -skip_buffer_removal -verbose
if {[catch {repair_timing -hold -hold_margin 0 -max_buffer_percent $eco(hold_buffer_percent) -verbose} message]} {
    write_db $run_dir/route/eco-failed.odb
    error "hold repair stopped with [sta::endpoint_violation_count min] endpoints short: $message"
}

# Legalize only new and resized cells
# Every other cell is locked, so that its wires stay valid.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] ne "FIRM"} { $inst setPlacementStatus LOCKED }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
check_placement
puts "route: [llength $changed] cells new or resized by the repair"

# Reroute the nets of changed cells
set dirty [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { dict set dirty $net 1 }
    }
}
foreach net [dict keys $dirty] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "route: [dict size $dirty] nets to reroute"
global_route -end_incremental -congestion_report_file $reports/route_eco.congestion.rpt
detailed_route -droute_end_iter $route(drc_iterations) -output_drc $reports/route_eco.drc.rpt -verbose 1

# Count what the router left
set markers 0
if {[file exists $reports/route_eco.drc.rpt]} {
    set channel [open $reports/route_eco.drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "route: $markers DRC markers after the repair's detailed routing"

# Time the result with its new wires
extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
write_spef $run_dir/route/eco.spef
read_spef $run_dir/route/eco.spef
report_stage route_eco

write_db $run_dir/route/eco.odb
puts "route: wrote $run_dir/route/eco.odb"
