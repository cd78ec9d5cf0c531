# Slice timing view of one corner

source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/common/kit.tcl
set corner $::env(SLICE_CORNER)
set final_dir $::env(SLICE_FINAL)
set views $::env(SLICE_VIEWS)

# Load the routed slice with its extracted wires
kit_read $corner
read_def $final_dir/pme_slice.def
set ::clock_tree_built 1
read_sdc $views/pme_slice.views.sdc
read_spef $final_dir/pme_slice.spef

# Write the view
# OpenSTA's model counts each port's own register clock into its setup and hold arcs. The
# router's writer left the hold arcs up to 134 ps short of the slice's own timing, which hid
# hold misses at the top's slice pins (run record pnr-top-07).
write_timing_model -library_name pme_slice_$corner $views/pme_slice_$corner.lib
puts "views: wrote $views/pme_slice_$corner.lib"
