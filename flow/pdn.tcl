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
# The M5 pair is centred on M3 tracks (offset 0.297, centres 0.216 apart on the 0.036 pitch), so
# that the M3 pads of the rail via stacks cover whole tracks. At offset 0.3 and spacing 0.072 each
# pad cut into the next track or stood 3 to 15 nm from it, and the router left spacing errors and
# shorts there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 5.4 -offset 0.297
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0

# Connect the layers
# pdngen's default cut arrays break the deck's via spacing above M6, so M6 to M7 and M8 to M9
# get a cut pitch of their own.
# Rows are 0.27 um apart and M4 tracks 0.048, so the M4 pads of the rail stacks are put on the
# nearest M4 track with -ongrid, or seven rows in eight leave them between two tracks.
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
