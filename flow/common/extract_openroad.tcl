# Extraction as sign-off does it

source [file dirname [info script]]/via_resistance.tcl
set platform $::env(PLATFORM_DIR)
set started [clock seconds]

# Read the kit, the blocks and the routed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EXTRACT_BLOCK_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Extract with the kit's rules and via resistance
kit_via_resistance $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF) in [expr {[clock seconds] - $started}] s"
