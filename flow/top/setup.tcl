# Top level set-up

set_thread_count 4

set platform $::env(PLATFORM_DIR)
set out_dir $::env(TOP_OUT)
file mkdir $out_dir $out_dir/reports

# Read the kit and the slice abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)

# Read the slow corner
foreach vt {LVT SLVT} {
    foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                   SEQ_${vt}_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
read_liberty $::env(SLICE_LIB)

# Keep repair off the weak and the scan cells
proc top_dont_use {} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
}

# Set wire values
proc top_wire_rc {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
}
