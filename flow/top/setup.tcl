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

# Setup slack that the repairs aim to keep
# The kit update raises wire capacitance by 12%, and its ECO may only resize, buffer, swap and
# skew, so the first closure keeps at least 20 ps at SS, with a few more for the router.
set top_setup_margin 25

# Time the crossings between the clocks with more uncertainty
# Sign-off's extraction reads the long clk_core branches up to 15 ps later than the router's, and
# clk_axi's balance chain alike in both: reset_core_q to u_axi_slave.axi_rdata[5] read +27.9 ps in
# the flow and +14.0 ps at sign-off on pnr-top-10, its launch clock 15.1 ps later there, and hold
# from clk_axi into clk_core read +15.4 ps in the flow and +6.9 ps at sign-off. The layout's
# repairs take 15 ps more setup uncertainty from clk_core to clk_axi and 5 ps more hold
# uncertainty from clk_axi to clk_core, on top of the constraints' own figures, and its reports
# none.
proc top_crossing_margin {{setup_extra 15.0} {hold_extra 5.0}} {
    set file [open $::env(TOP_SDC)]
    set text [read $file]
    close $file
    foreach {check from to extra} [list setup clk_core clk_axi $setup_extra hold clk_axi clk_core $hold_extra] {
        set pattern "set_clock_uncertainty -$check (\[0-9.\]+) -from \\\[get_clocks $from\\\] -to \\\[get_clocks $to\\\]"
        if {![regexp $pattern $text -> uncertainty]} {
            error "the constraints give no $check uncertainty from $from to $to"
        }
        set_clock_uncertainty -$check [expr {$uncertainty + $extra}] -from [get_clocks $from] -to [get_clocks $to]
    }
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
