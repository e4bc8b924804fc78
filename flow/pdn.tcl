# Fetlar-QFP power grid

source flow/load.tcl
read_db $run_dir/scan/scan.odb

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the top mesh
# M7 straps are sparse to leave tracks for the transmit bus over the payload macros. M9 straps
# are the supply pins.
# M5 straps sit centred on M5 tracks, so their pitch is a multiple of the 0.048 track pitch. At
# 5.4 every second pair left two M5 tracks beside each strap too close to use.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0

# Connect the layers
# pdngen's default cut arrays break the deck's via spacing above M6, so M6 to M7 and M8 to M9
# get a cut pitch of their own.
# Put the rail stacks' M3 and M4 pads on routing tracks with -ongrid. Rows are 0.27 um apart and
# the M3 and M5 track pitches differ, so without it the pads cover parts of the next tracks and
# the router leaves spacing errors and shorts against them.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the SRAM supply pins
# The macros' VDD and VSS are M4 bars, picked up by the M5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $tech(macros) -halo [lrepeat 4 $floorplan(macro_halo)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check every supply
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} { puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
        }
    }
}
if {$unconnected} { error "$unconnected supply pins are not connected" }
puts "pdn: every supply pin is connected"

write_db $run_dir/pdn/pdn.odb
puts "pdn: wrote $run_dir/pdn/pdn.odb"
