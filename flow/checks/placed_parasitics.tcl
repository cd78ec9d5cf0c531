# Placement parasitics of one level

source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/common/kit.tcl
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
set def $::env(PARASITICS_DEF)
set spef $::env(PARASITICS_SPEF)
foreach file [list $def $::env(PARASITICS_SDC)] {
  if {![file exists $file]} {
    puts "parasitics: FAIL no file $file"
    exit 1
  }
}

# Read the kit, the slice abstract at the top, and the placed layout
kit_read slow
if {[info exists ::env(PARASITICS_BLOCK_LEF)]} {
  read_lef $::env(PARASITICS_BLOCK_LEF)
  read_liberty $::env(PARASITICS_BLOCK_LIB)
}
read_def $def
read_sdc $::env(PARASITICS_SDC)

# Estimate wires from the placement and write them out with the netlist
# Both come from this one read of the layout, because the flow can rewrite its DEF and
# netlist while a check runs, and a SPEF that misses its netlist leaves nets without wires.
kit_set_wire_rc
file mkdir [file dirname $spef]
estimate_parasitics -placement -spef_file $spef
write_verilog $::env(PARASITICS_NETLIST)
foreach file [list $spef $::env(PARASITICS_NETLIST)] {
  if {![file exists $file] || [file size $file] == 0} {
    puts "parasitics: FAIL nothing written to $file"
    exit 1
  }
}
puts "parasitics: estimated from $def into $spef and $::env(PARASITICS_NETLIST)"
