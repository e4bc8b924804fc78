# SLVT share of placed cells

source $::env(TECH_DIR)/tech.tcl
set database $::env(SLVT_DB)
set limit 28.0

# Read the layout
# A small DEF serves as well, for the check's own test cases.
if {![file exists $database]} { error "no database at $database" }
if {[file extension $database] eq ".def"} {
    read_lef $tech(tech_lef)
    foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
puts "slvt-share: read $database"

# Count placed standard cells by threshold voltage
# Fill, decap and tap cells are left out, by the technology set-up's lists and by LEF class.
set physical [concat $tech(cells,fill) $tech(cells,tap)]
set counts [dict create L 0 R 0 SL 0 other 0]
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $physical} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} { error "no placed standard cell in $database" }
if {$unplaced} { puts "slvt-share: $unplaced cells are not placed and are left out" }

# Report the share
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "slvt-share: %d cells: LVT %d, RVT %d, SLVT %d, other %d" $cells \
          [dict get $counts L] [dict get $counts R] [dict get $counts SL] [dict get $counts other]]
if {$share > $limit} {
    puts [format "slvt-share: FAIL SLVT %.2f%% of placed cells, over the specification's %.0f%%" $share $limit]
    exit 1
}
puts [format "slvt-share: PASS SLVT %.2f%% of placed cells, within the specification's %.0f%%" $share $limit]
