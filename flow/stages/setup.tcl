# Timing views, corners and wire parasitics, loaded by every stage once its design is read
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# The kit's FF and SS views of a few cells differ in their arcs, which is no concern here.
source $platform/liberty_suppressions.tcl
suppress_message STA 1111

# Liberty at SS and FF, three threshold flavors. A stage may load one corner alone, the typical
# one too.
if {![info exists corners]} {
    set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
    set kit_corner [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {L R SL} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_${date}.lib*]
        }
    }
    foreach lib [dict get $block_libs $corner] {
        read_liberty -corner $corner $lib
    }
}

# Cells the flow never picks. DFFHQx4 has no scan twin, the rest are the kit's own list. Of the
# clock gates only ICGx4_ASAP7_75t_L, which gates the register files' clocks, may stay.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx1* ICGx2* ICGx3* ICGx4DC* ICGx4_ASAP7_75t_R ICGx4_ASAP7_75t_SL ICGx5* ICGx6* ICGx8* DFFHQx4*}

source $platform/setRC.tcl
