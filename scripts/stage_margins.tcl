# Stage setup margins against extracted slack

source $::env(MARGIN_SETTINGS)
source $::env(TECH_DIR)/tech.tcl
set stage $::env(MARGIN_STAGE)
set database $::env(MARGIN_DB)
set out $::env(MARGIN_OUT)
set sdc $::env(MARGIN_SDC)
set_thread_count $::env(NUM_THREADS)
suppress_message STA 1212
suppress_message STA 1111
set endpoint_count 1000
set share_limit 0.95
set margin_limit 80.0
file mkdir $out

# Read the slow corner
foreach vt {LVT RVT SLVT} {
    foreach lib $tech(lib,SS,$vt) {
        read_liberty $lib
    }
}
foreach lib $tech(macro_libs) {
    read_liberty $lib
}
if {![file exists $database]} { error "no database at $database" }
read_db $database
set block [ord::get_db_block]
puts "stage-margins: $stage, read $database"

# Read the constraints
# Placement is timed with ideal clocks, as the flow times it. Later stages have the tree.
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# Annotate parasitics as the stage estimates them
source $tech(rc)
switch -glob $stage {
    final {
        # Extraction fills the database only: timing sees its parasitics once they are read
        # back.
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
        write_spef $out/final.spef
        read_spef $out/final.spef
    }
    place - cts {
        estimate_parasitics -placement
    }
    *route {
        if {![grt::have_routes]} { error "$database holds no global-route guides" }
        source flow/rc_neighbours.tcl
        estimate_neighbour_parasitics $tech(rc_fill) $out/$stage.spef
    }
    default {
        error "unknown stage $stage"
    }
}

# Write the worst endpoints of the extracted design
if {$stage eq "final"} {
    set ends [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack]
    set channel [open $out/final.tsv w]
    set written 0
    foreach end [lrange $ends 0 [expr {$endpoint_count - 1}]] {
        puts $channel "[get_full_name [[$end vertex] pin]]\t[sta::time_sta_ui [$end slack]]"
        incr written
    }
    close $channel
    if {$written == 0} { error "no constrained endpoint" }
    puts "stage-margins: final, $written worst endpoints written to $out/final.tsv"
    puts [format "stage-margins: final, worst slack %.1f ps" [sta::time_sta_ui [[lindex $ends 0] slack]]]
    exit 0
}

# Find the stage's margin
set key $::env(MARGIN_KEY)
if {![info exists $key]} { error "$::env(MARGIN_SETTINGS) sets no $key" }
set margin [set $key]
puts "stage-margins: $stage, margin $key = $margin ps"

# Compare each endpoint
# The stage is safe at an endpoint where its slack less its margin is no better than the extracted slack.
if {![file exists $out/final.tsv]} { error "no extracted endpoints in $out/final.tsv" }
set channel [open $out/final.tsv]
set lines [split [string trim [read $channel]] \n]
close $channel
set held 0
set missing 0
set worst_gap -1e9
set worst_name ""
set table [open $out/$stage.tsv w]
puts $table "endpoint\tstage_ps\textracted_ps\tstage_less_margin_minus_extracted_ps"
foreach line $lines {
    lassign [split $line \t] name final_slack
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]] }
    if {$pin eq "NULL"} { set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]] }
    if {$pin eq "" || $pin eq "NULL"} {
        incr missing
        continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
        incr missing
        continue
    }
    set gap [expr {$slack - $margin - $final_slack}]
    if {$gap <= 0} { incr held }
    if {$gap > $worst_gap} {
        set worst_gap $gap
        set worst_name $name
    }
    puts $table [format "%s\t%.1f\t%.1f\t%.1f" $name $slack $final_slack $gap]
}
close $table
set total [llength $lines]
if {$missing} { puts "stage-margins: $stage, $missing endpoints are missing or unconstrained here and count as not held" }
set share [expr {double($held) / $total}]
puts [format "stage-margins: %s, worst endpoint %s, stage slack less margin %+.1f ps from extracted" $stage $worst_name $worst_gap]

# Judge the stage
set figure [format "%s margin %s ps held on %d of %d endpoints (%.1f%%)" $stage $margin $held $total [expr {100 * $share}]]
if {$margin > $margin_limit} {
    puts "stage-margins: FAIL $figure, but the margin is over the specification's $margin_limit ps"
    exit 1
}
if {$share < $share_limit} {
    puts "stage-margins: FAIL $figure, under the specification's 95%"
    exit 1
}
puts "stage-margins: PASS $figure, within the specification's 95%"
