# Fetlar-QFP scan flip-flops

source flow/load.tcl
read_db $run_dir/floorplan/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} { error "no scan_en port" }
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}

# Swap each flip-flop for its scan twin
# The twins add SE and SI, so the instance is rebuilt under the same name with the same
# connections. SE takes scan_en, and SI takes the flop's own QN until the chains are stitched.
# The transmit bus's first stage drives 27 to 31 fF across the payload macros, where no repeater
# can stand, so its flops take the x4 twin.
set twin [dict create {*}$tech(cells,scan_pairs)]
set strong_master [$db findMaster $scan(strong_flop)]
set swapped [dict create]
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $twin $old_master]} continue
    set new_master [$db findMaster [dict get $twin $old_master]]
    set name [$inst getName]
    if {[string match $scan(strong_pattern) $name]} { set new_master $strong_master }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $new_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    set output [[$scan_flop findITerm QN] getNet]
    if {$output eq "NULL"} { error "$name drives nothing" }
    [$scan_flop findITerm SI] connect $output
    dict incr swapped "$old_master -> [$new_master getName]"
}

# Report the swap
set total 0
dict for {pair count} $swapped {
    puts [format "scan: %6d  %s" $count $pair]
    incr total $count
}
puts "scan: $total flip-flops swapped"
if {$total == 0} { error "no flip-flop was swapped" }

# Check that no plain flop is left
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} { error "[$inst getName] ($master) has no scan twin" }
}

write_db $run_dir/scan/scan.odb
puts "scan: wrote $run_dir/scan/scan.odb"
