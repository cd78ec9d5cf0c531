# Top level set-up

set_thread_count 8

set platform $::env(PLATFORM_DIR)
set out_dir $::env(TOP_OUT)
file mkdir $out_dir $out_dir/reports

# Read the kit and the slice abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)

# Read the corners, the slow one alone unless TOP_CORNERS names more
# The slice's view of each corner lies beside its slow view, named by the corner.
set top_corners [expr {[info exists ::env(TOP_CORNERS)] ? $::env(TOP_CORNERS) : "slow"}]
if {[llength $top_corners] > 1} {
    define_corners {*}$top_corners
}
foreach corner $top_corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    set files {}
    foreach vt {LVT SLVT} {
        lappend files $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    lappend files [string map [list _slow.lib _$corner.lib] $::env(SLICE_LIB)]
    foreach file $files {
        if {[llength $top_corners] > 1} {
            read_liberty -corner $corner $file
        } else {
            read_liberty $file
        }
    }
}

# Keep repair off the weak and the scan cells
proc top_dont_use {} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
}

# Keep more setup and hold at the slices' pins in the repairs
# The slices' timing views carry none of the constraints' 5% derate on the slice's own clock
# tree and input paths, which flat timing across the hierarchy applies. On u_slice6's
# cfg_wdata[156] in pnr-top-08, the view's setup arc was -165.6 ps where the derated paths inside
# the slice gave -146.9 ps, so the views read setup 18.7 ps better than the flat check did
# (-15.7 ps there). Hold at the slices' inputs read about 15 ps better (the flat check on
# pnr-top-05's first layout: -10.1 ps at FF where the views gave +5.2 ps). The repairs therefore
# aim 20 ps higher for setup and 15 ps higher for hold at every slice. This is a repair target
# only; the final timing and sign-off read the constraints as written.
proc top_slice_margins {} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name == pme_slice" *] -filter "name == clk_core"]
    set_clock_uncertainty -setup 48.3 $pins
    set_clock_uncertainty -hold 23 $pins
}

# Set wire values
proc top_wire_rc {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Run a step of the layout tool's own where its hook file has one
# The hook file stays with the tools. Without it these steps are left out.
proc tool_hook {step args} {
    if {[info commands hook_top_$step] ne ""} {
        hook_top_$step {*}$args
    }
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}
