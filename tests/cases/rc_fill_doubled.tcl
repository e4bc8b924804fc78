# Fill table with every factor at 2

set rc_fill(layers) {M2 M3 M4 M5 M6 M7}
foreach layer $rc_fill(layers) {
    set rc_fill($layer,unit) 0.2
    set rc_fill($layer,own) {0.0 1.0}
    set rc_fill($layer,adjacent) {0.0 1.0}
    set rc_fill($layer,factor) {{2.0 2.0} {2.0 2.0}}
}
