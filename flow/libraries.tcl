# Timing libraries

set platform $::env(PLATFORM_DIR)

# Read one corner a session, the slow one unless CORNER names another
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner [dict get {slow SS fast FF typical TT} $::env(CORNER)]
}

foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]] 0]
    }
}
if {$::env(LEVEL) eq "holm_twe"} {
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty $::env(LANE_LIB)
}
