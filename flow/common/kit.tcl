# ASAP7 views

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_vts {L SL}
set kit_ram_master fakeram_256x128

# Corner names of the cell Liberty files
array set kit_corner_tag {slow SS typical TT fast FF}

proc kit_cell_lefs {} {
  global kit_dir kit_vts
  set files {}
  foreach vt $kit_vts {
    lappend files $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

proc kit_liberty_files {corner} {
  global kit_lib_dir kit_vts kit_corner_tag
  set tag $kit_corner_tag($corner)
  set files {}
  foreach vt $kit_vts {
    set name [dict get {L LVT SL SLVT R RVT} $vt]
    lappend files \
      $kit_lib_dir/asap7sc7p5t_AO_${name}_${tag}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_INVBUF_${name}_${tag}_nldm_220122.lib.gz \
      $kit_lib_dir/asap7sc7p5t_OA_${name}_${tag}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_SIMPLE_${name}_${tag}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
  }
  return $files
}

# Read LEF and one corner's Liberty
proc kit_read {corner} {
  global kit_dir kit_tech_lef kit_ram_master kit_lib_dir
  read_lef $kit_tech_lef
  foreach lef [kit_cell_lefs] {
    read_lef $lef
  }
  read_lef $kit_dir/lef/$kit_ram_master.lef
  foreach lib [kit_liberty_files $corner] {
    read_liberty $lib
  }
  # The SRAM has a typical view only, used at every corner.
  read_liberty $kit_lib_dir/$kit_ram_master.lib
}

# Load placement wire values
proc kit_set_wire_rc {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  set_wire_rc -signal -layers {M4 M5}
  set_wire_rc -clock -layer M5
}

# Read LEF and the Liberty of several corners, one timing corner each
proc kit_read_corners {corners} {
  global kit_dir kit_tech_lef kit_ram_master kit_lib_dir
  define_corners {*}$corners
  read_lef $kit_tech_lef
  foreach lef [kit_cell_lefs] {
    read_lef $lef
  }
  read_lef $kit_dir/lef/$kit_ram_master.lef
  foreach corner $corners {
    foreach lib [kit_liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $kit_lib_dir/$kit_ram_master.lib
  }
}
