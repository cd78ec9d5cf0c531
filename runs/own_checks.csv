figure,value,limit,level,run,source
scan_chains_failed,0,0,pme_slice,2026-12-19T23:57Z,build/pme_slice/place.v
scan_flops_shifted,3768,3768,pme_slice,2026-12-19T23:57Z,build/pme_slice/place.v
scan_chains_failed,0,0,pme_top,2026-12-19T23:57Z,build/pme_top/place.v build/pme_slice/place.v
scan_flops_shifted,33497,33497,pme_top,2026-12-19T23:57Z,build/pme_top/place.v build/pme_slice/place.v
vt_slvt_pct,37.6,32,pme_slice,2026-12-19T23:57Z,build/pme_slice/place.v
vt_banned_cells,0,0,pme_slice,2026-12-19T23:57Z,build/pme_slice/place.v
vt_slvt_pct,19.9,32,pme_top,2026-12-19T23:57Z,build/pme_top/place.v
vt_banned_cells,0,0,pme_top,2026-12-19T23:57Z,build/pme_top/place.v
flat_func_fast_unannotated_drivers,1305,0,pme_top,2026-12-19T23:57Z,"build/checks/flat/pme_top_placed.v build/checks/flat/pme_slice_placed.v, estimated parasitics"
flat_func_fast_setup_wns_ps,163.9,0,pme_top,2026-12-19T23:57Z,"build/checks/flat/pme_top_placed.v build/checks/flat/pme_slice_placed.v, estimated parasitics"
flat_func_fast_setup_tns_ps,0.0,0,pme_top,2026-12-19T23:57Z,"build/checks/flat/pme_top_placed.v build/checks/flat/pme_slice_placed.v, estimated parasitics"
flat_func_fast_hold_wns_ps,-5.6,0,pme_top,2026-12-19T23:57Z,"build/checks/flat/pme_top_placed.v build/checks/flat/pme_slice_placed.v, estimated parasitics"
flat_func_fast_hold_tns_ps,-243.2,0,pme_top,2026-12-19T23:57Z,"build/checks/flat/pme_top_placed.v build/checks/flat/pme_slice_placed.v, estimated parasitics"
flat_func_slow_unannotated_drivers,1305,0,pme_top,2026-12-19T23:57Z,"build/checks/flat/pme_top_placed.v build/checks/flat/pme_slice_placed.v, estimated parasitics"
flat_func_slow_setup_wns_ps,-61.7,0,pme_top,2026-12-19T23:57Z,"build/checks/flat/pme_top_placed.v build/checks/flat/pme_slice_placed.v, estimated parasitics"
flat_func_slow_setup_tns_ps,-803.1,0,pme_top,2026-12-19T23:57Z,"build/checks/flat/pme_top_placed.v build/checks/flat/pme_slice_placed.v, estimated parasitics"
flat_func_slow_hold_wns_ps,0.0,0,pme_top,2026-12-19T23:57Z,"build/checks/flat/pme_top_placed.v build/checks/flat/pme_slice_placed.v, estimated parasitics"
flat_func_slow_hold_tns_ps,0.0,0,pme_top,2026-12-19T23:57Z,"build/checks/flat/pme_top_placed.v build/checks/flat/pme_slice_placed.v, estimated parasitics"
flat_shift_fast_unannotated_drivers,1305,0,pme_top,2026-12-19T23:57Z,"build/checks/flat/pme_top_placed.v build/checks/flat/pme_slice_placed.v, estimated parasitics"
flat_shift_fast_setup_wns_ps,5327.6,0,pme_top,2026-12-19T23:57Z,"build/checks/flat/pme_top_placed.v build/checks/flat/pme_slice_placed.v, estimated parasitics"
flat_shift_fast_setup_tns_ps,0.0,0,pme_top,2026-12-19T23:57Z,"build/checks/flat/pme_top_placed.v build/checks/flat/pme_slice_placed.v, estimated parasitics"
flat_shift_fast_hold_wns_ps,-5.6,0,pme_top,2026-12-19T23:57Z,"build/checks/flat/pme_top_placed.v build/checks/flat/pme_slice_placed.v, estimated parasitics"
flat_shift_fast_hold_tns_ps,-243.2,0,pme_top,2026-12-19T23:57Z,"build/checks/flat/pme_top_placed.v build/checks/flat/pme_slice_placed.v, estimated parasitics"
flat_shift_slow_unannotated_drivers,1305,0,pme_top,2026-12-19T23:57Z,"build/checks/flat/pme_top_placed.v build/checks/flat/pme_slice_placed.v, estimated parasitics"
flat_shift_slow_setup_wns_ps,5111.8,0,pme_top,2026-12-19T23:57Z,"build/checks/flat/pme_top_placed.v build/checks/flat/pme_slice_placed.v, estimated parasitics"
flat_shift_slow_setup_tns_ps,0.0,0,pme_top,2026-12-19T23:57Z,"build/checks/flat/pme_top_placed.v build/checks/flat/pme_slice_placed.v, estimated parasitics"
flat_shift_slow_hold_wns_ps,0.2,0,pme_top,2026-12-19T23:57Z,"build/checks/flat/pme_top_placed.v build/checks/flat/pme_slice_placed.v, estimated parasitics"
flat_shift_slow_hold_tns_ps,0.0,0,pme_top,2026-12-19T23:57Z,"build/checks/flat/pme_top_placed.v build/checks/flat/pme_slice_placed.v, estimated parasitics"
scan_chains_failed,0,0,pme_slice,2026-12-20T03:10Z,build/pme_slice/final/pme_slice.v
scan_flops_shifted,4044,4044,pme_slice,2026-12-20T03:10Z,build/pme_slice/final/pme_slice.v
scan_chains_failed,0,0,pme_top,2026-12-20T03:10Z,build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v
scan_flops_shifted,35705,35705,pme_top,2026-12-20T03:10Z,build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v
vt_slvt_pct,41.3,32,pme_slice,2026-12-20T03:10Z,build/pme_slice/final/pme_slice.v
vt_banned_cells,0,0,pme_slice,2026-12-20T03:10Z,build/pme_slice/final/pme_slice.v
vt_slvt_pct,15.4,32,pme_top,2026-12-20T03:10Z,build/pme_top/final/pme_top.v
vt_banned_cells,0,0,pme_top,2026-12-20T03:10Z,build/pme_top/final/pme_top.v
scan_chains_failed,0,0,pme_slice,2026-12-20T10:11Z,build/pme_slice/final/pme_slice.v
scan_flops_shifted,4364,4364,pme_slice,2026-12-20T10:11Z,build/pme_slice/final/pme_slice.v
scan_chains_failed,0,0,pme_top,2026-12-20T10:11Z,build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v
scan_flops_shifted,38265,38265,pme_top,2026-12-20T10:11Z,build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v
vt_slvt_pct,15.6,32,pme_slice,2026-12-20T10:11Z,build/pme_slice/final/pme_slice.v
vt_banned_cells,0,0,pme_slice,2026-12-20T10:11Z,build/pme_slice/final/pme_slice.v
vt_slvt_pct,21.6,32,pme_top,2026-12-20T10:11Z,build/pme_top/final/pme_top.v
vt_banned_cells,0,0,pme_top,2026-12-20T10:11Z,build/pme_top/final/pme_top.v
flat_func_fast_unannotated_drivers,0,0,pme_top,2026-12-20T10:11Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_setup_wns_ps,247.0,0,pme_top,2026-12-20T10:11Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_setup_tns_ps,0.0,0,pme_top,2026-12-20T10:11Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_hold_wns_ps,0.0,0,pme_top,2026-12-20T10:11Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_hold_tns_ps,0.0,0,pme_top,2026-12-20T10:11Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_unannotated_drivers,0,0,pme_top,2026-12-20T10:11Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_setup_wns_ps,-23.0,0,pme_top,2026-12-20T10:11Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_setup_tns_ps,-812.9,0,pme_top,2026-12-20T10:11Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_hold_wns_ps,19.0,0,pme_top,2026-12-20T10:11Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_hold_tns_ps,0.0,0,pme_top,2026-12-20T10:11Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_unannotated_drivers,0,0,pme_top,2026-12-20T10:11Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_setup_wns_ps,9034.3,0,pme_top,2026-12-20T10:11Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_setup_tns_ps,0.0,0,pme_top,2026-12-20T10:11Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_hold_wns_ps,0.0,0,pme_top,2026-12-20T10:11Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_hold_tns_ps,0.0,0,pme_top,2026-12-20T10:11Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_unannotated_drivers,0,0,pme_top,2026-12-20T10:11Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_setup_wns_ps,8764.3,0,pme_top,2026-12-20T10:11Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_setup_tns_ps,0.0,0,pme_top,2026-12-20T10:11Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_hold_wns_ps,19.0,0,pme_top,2026-12-20T10:11Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_hold_tns_ps,0.0,0,pme_top,2026-12-20T10:11Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
scan_chains_failed,0,0,pme_slice,2026-12-20T14:22Z,build/pme_slice/final/pme_slice.v
scan_flops_shifted,4364,4364,pme_slice,2026-12-20T14:22Z,build/pme_slice/final/pme_slice.v
scan_chains_failed,0,0,pme_top,2026-12-20T14:22Z,build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v
scan_flops_shifted,38265,38265,pme_top,2026-12-20T14:22Z,build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v
vt_slvt_pct,15.8,32,pme_slice,2026-12-20T14:22Z,build/pme_slice/final/pme_slice.v
vt_banned_cells,10,0,pme_slice,2026-12-20T14:22Z,build/pme_slice/final/pme_slice.v
vt_slvt_pct,16.7,32,pme_top,2026-12-20T14:22Z,build/pme_top/final/pme_top.v
vt_banned_cells,0,0,pme_top,2026-12-20T14:22Z,build/pme_top/final/pme_top.v
flat_func_fast_unannotated_drivers,0,0,pme_top,2026-12-20T14:22Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_setup_wns_ps,249.4,0,pme_top,2026-12-20T14:22Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_setup_tns_ps,0.0,0,pme_top,2026-12-20T14:22Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_hold_wns_ps,-24.7,0,pme_top,2026-12-20T14:22Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_hold_tns_ps,-47.3,0,pme_top,2026-12-20T14:22Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_unannotated_drivers,0,0,pme_top,2026-12-20T14:22Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_setup_wns_ps,-3.3,0,pme_top,2026-12-20T14:22Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_setup_tns_ps,-9.4,0,pme_top,2026-12-20T14:22Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_hold_wns_ps,3.3,0,pme_top,2026-12-20T14:22Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_hold_tns_ps,0.0,0,pme_top,2026-12-20T14:22Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_unannotated_drivers,0,0,pme_top,2026-12-20T14:22Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_setup_wns_ps,9036.7,0,pme_top,2026-12-20T14:22Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_setup_tns_ps,0.0,0,pme_top,2026-12-20T14:22Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_hold_wns_ps,-24.7,0,pme_top,2026-12-20T14:22Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_hold_tns_ps,-47.3,0,pme_top,2026-12-20T14:22Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_unannotated_drivers,0,0,pme_top,2026-12-20T14:22Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_setup_wns_ps,8784.0,0,pme_top,2026-12-20T14:22Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_setup_tns_ps,0.0,0,pme_top,2026-12-20T14:22Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_hold_wns_ps,3.3,0,pme_top,2026-12-20T14:22Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_hold_tns_ps,0.0,0,pme_top,2026-12-20T14:22Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
scan_chains_failed,0,0,pme_slice,2026-12-20T21:09Z,build/pme_slice/final/pme_slice.v
scan_flops_shifted,4364,4364,pme_slice,2026-12-20T21:09Z,build/pme_slice/final/pme_slice.v
scan_chains_failed,0,0,pme_top,2026-12-20T21:09Z,build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v
scan_flops_shifted,38265,38265,pme_top,2026-12-20T21:09Z,build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v
vt_slvt_pct,17.5,32,pme_slice,2026-12-20T21:09Z,build/pme_slice/final/pme_slice.v
vt_banned_cells,230,0,pme_slice,2026-12-20T21:09Z,build/pme_slice/final/pme_slice.v
vt_slvt_pct,15.9,32,pme_top,2026-12-20T21:09Z,build/pme_top/final/pme_top.v
vt_banned_cells,0,0,pme_top,2026-12-20T21:09Z,build/pme_top/final/pme_top.v
flat_func_fast_unannotated_drivers,0,0,pme_top,2026-12-20T21:09Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_setup_wns_ps,249.4,0,pme_top,2026-12-20T21:09Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_setup_tns_ps,0.0,0,pme_top,2026-12-20T21:09Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_hold_wns_ps,5.6,0,pme_top,2026-12-20T21:09Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_hold_tns_ps,0.0,0,pme_top,2026-12-20T21:09Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_unannotated_drivers,0,0,pme_top,2026-12-20T21:09Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_setup_wns_ps,-15.7,0,pme_top,2026-12-20T21:09Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_setup_tns_ps,-30.9,0,pme_top,2026-12-20T21:09Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_hold_wns_ps,0.8,0,pme_top,2026-12-20T21:09Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_hold_tns_ps,0.0,0,pme_top,2026-12-20T21:09Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_unannotated_drivers,0,0,pme_top,2026-12-20T21:09Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_setup_wns_ps,9036.7,0,pme_top,2026-12-20T21:09Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_setup_tns_ps,0.0,0,pme_top,2026-12-20T21:09Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_hold_wns_ps,5.6,0,pme_top,2026-12-20T21:09Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_hold_tns_ps,0.0,0,pme_top,2026-12-20T21:09Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_unannotated_drivers,0,0,pme_top,2026-12-20T21:09Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_setup_wns_ps,8771.6,0,pme_top,2026-12-20T21:09Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_setup_tns_ps,0.0,0,pme_top,2026-12-20T21:09Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_hold_wns_ps,0.8,0,pme_top,2026-12-20T21:09Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_hold_tns_ps,0.0,0,pme_top,2026-12-20T21:09Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
scan_chains_failed,0,0,pme_slice,2026-12-21T02:07Z,build/pme_slice/final/pme_slice.v
scan_flops_shifted,4364,4364,pme_slice,2026-12-21T02:07Z,build/pme_slice/final/pme_slice.v
scan_chains_failed,0,0,pme_top,2026-12-21T02:07Z,build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v
scan_flops_shifted,38265,38265,pme_top,2026-12-21T02:07Z,build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v
vt_slvt_pct,17.6,32,pme_slice,2026-12-21T02:07Z,build/pme_slice/final/pme_slice.v
vt_banned_cells,258,0,pme_slice,2026-12-21T02:07Z,build/pme_slice/final/pme_slice.v
vt_slvt_pct,15.4,32,pme_top,2026-12-21T02:07Z,build/pme_top/final/pme_top.v
vt_banned_cells,0,0,pme_top,2026-12-21T02:07Z,build/pme_top/final/pme_top.v
flat_func_fast_unannotated_drivers,0,0,pme_top,2026-12-21T02:07Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_setup_wns_ps,251.5,0,pme_top,2026-12-21T02:07Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_setup_tns_ps,0.0,0,pme_top,2026-12-21T02:07Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_hold_wns_ps,5.6,0,pme_top,2026-12-21T02:07Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_hold_tns_ps,0.0,0,pme_top,2026-12-21T02:07Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_unannotated_drivers,0,0,pme_top,2026-12-21T02:07Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_setup_wns_ps,-0.2,0,pme_top,2026-12-21T02:07Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_setup_tns_ps,-0.4,0,pme_top,2026-12-21T02:07Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_hold_wns_ps,12.6,0,pme_top,2026-12-21T02:07Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_hold_tns_ps,0.0,0,pme_top,2026-12-21T02:07Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_unannotated_drivers,0,0,pme_top,2026-12-21T02:07Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_setup_wns_ps,9038.8,0,pme_top,2026-12-21T02:07Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_setup_tns_ps,0.0,0,pme_top,2026-12-21T02:07Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_hold_wns_ps,5.6,0,pme_top,2026-12-21T02:07Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_hold_tns_ps,0.0,0,pme_top,2026-12-21T02:07Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_unannotated_drivers,0,0,pme_top,2026-12-21T02:07Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_setup_wns_ps,8787.1,0,pme_top,2026-12-21T02:07Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_setup_tns_ps,0.0,0,pme_top,2026-12-21T02:07Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_hold_wns_ps,12.6,0,pme_top,2026-12-21T02:07Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_hold_tns_ps,0.0,0,pme_top,2026-12-21T02:07Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
scan_chains_failed,0,0,pme_slice,2026-12-21T10:17Z,build/pme_slice/final/pme_slice.v
scan_flops_shifted,4364,4364,pme_slice,2026-12-21T10:17Z,build/pme_slice/final/pme_slice.v
scan_chains_failed,0,0,pme_top,2026-12-21T10:17Z,build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v
scan_flops_shifted,38265,38265,pme_top,2026-12-21T10:17Z,build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v
vt_slvt_pct,17.2,32,pme_slice,2026-12-21T10:17Z,build/pme_slice/final/pme_slice.v
vt_banned_cells,0,0,pme_slice,2026-12-21T10:17Z,build/pme_slice/final/pme_slice.v
vt_slvt_pct,18.4,32,pme_top,2026-12-21T10:17Z,build/pme_top/final/pme_top.v
vt_banned_cells,0,0,pme_top,2026-12-21T10:17Z,build/pme_top/final/pme_top.v
flat_func_fast_unannotated_drivers,0,0,pme_top,2026-12-21T10:17Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_setup_wns_ps,275.1,0,pme_top,2026-12-21T10:17Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_setup_tns_ps,0.0,0,pme_top,2026-12-21T10:17Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_hold_wns_ps,7.6,0,pme_top,2026-12-21T10:17Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_hold_tns_ps,0.0,0,pme_top,2026-12-21T10:17Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_unannotated_drivers,0,0,pme_top,2026-12-21T10:17Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_setup_wns_ps,25.8,0,pme_top,2026-12-21T10:17Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_setup_tns_ps,0.0,0,pme_top,2026-12-21T10:17Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_hold_wns_ps,7.0,0,pme_top,2026-12-21T10:17Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_hold_tns_ps,0.0,0,pme_top,2026-12-21T10:17Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_unannotated_drivers,0,0,pme_top,2026-12-21T10:17Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_setup_wns_ps,9062.4,0,pme_top,2026-12-21T10:17Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_setup_tns_ps,0.0,0,pme_top,2026-12-21T10:17Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_hold_wns_ps,7.6,0,pme_top,2026-12-21T10:17Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_hold_tns_ps,0.0,0,pme_top,2026-12-21T10:17Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_unannotated_drivers,0,0,pme_top,2026-12-21T10:17Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_setup_wns_ps,8813.1,0,pme_top,2026-12-21T10:17Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_setup_tns_ps,0.0,0,pme_top,2026-12-21T10:17Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_hold_wns_ps,7.0,0,pme_top,2026-12-21T10:17Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_hold_tns_ps,0.0,0,pme_top,2026-12-21T10:17Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
scan_chains_failed,0,0,pme_slice,2026-12-21T14:18Z,build/pme_slice/final/pme_slice.v
scan_flops_shifted,4364,4364,pme_slice,2026-12-21T14:18Z,build/pme_slice/final/pme_slice.v
scan_chains_failed,0,0,pme_top,2026-12-21T14:18Z,build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v
scan_flops_shifted,38265,38265,pme_top,2026-12-21T14:18Z,build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v
vt_slvt_pct,17.2,32,pme_slice,2026-12-21T14:18Z,build/pme_slice/final/pme_slice.v
vt_banned_cells,0,0,pme_slice,2026-12-21T14:18Z,build/pme_slice/final/pme_slice.v
vt_slvt_pct,16.3,32,pme_top,2026-12-21T14:18Z,build/pme_top/final/pme_top.v
vt_banned_cells,0,0,pme_top,2026-12-21T14:18Z,build/pme_top/final/pme_top.v
flat_func_fast_unannotated_drivers,0,0,pme_top,2026-12-21T14:18Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_setup_wns_ps,275.1,0,pme_top,2026-12-21T14:18Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_setup_tns_ps,0.0,0,pme_top,2026-12-21T14:18Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_hold_wns_ps,7.6,0,pme_top,2026-12-21T14:18Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_hold_tns_ps,0.0,0,pme_top,2026-12-21T14:18Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_unannotated_drivers,0,0,pme_top,2026-12-21T14:18Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_setup_wns_ps,25.4,0,pme_top,2026-12-21T14:18Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_setup_tns_ps,0.0,0,pme_top,2026-12-21T14:18Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_hold_wns_ps,13.3,0,pme_top,2026-12-21T14:18Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_hold_tns_ps,0.0,0,pme_top,2026-12-21T14:18Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_unannotated_drivers,0,0,pme_top,2026-12-21T14:18Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_setup_wns_ps,9062.4,0,pme_top,2026-12-21T14:18Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_setup_tns_ps,0.0,0,pme_top,2026-12-21T14:18Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_hold_wns_ps,7.6,0,pme_top,2026-12-21T14:18Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_hold_tns_ps,0.0,0,pme_top,2026-12-21T14:18Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_unannotated_drivers,0,0,pme_top,2026-12-21T14:18Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_setup_wns_ps,8812.7,0,pme_top,2026-12-21T14:18Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_setup_tns_ps,0.0,0,pme_top,2026-12-21T14:18Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_hold_wns_ps,13.3,0,pme_top,2026-12-21T14:18Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_hold_tns_ps,0.0,0,pme_top,2026-12-21T14:18Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
scan_chains_failed,0,0,pme_slice,2026-12-21T14:36Z,build/eco/pme_slice/final/pme_slice.v
scan_flops_shifted,4364,4364,pme_slice,2026-12-21T14:36Z,build/eco/pme_slice/final/pme_slice.v
scan_chains_failed,0,0,pme_top,2026-12-21T14:36Z,build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v
scan_flops_shifted,38265,38265,pme_top,2026-12-21T14:36Z,build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v
vt_slvt_pct,18.6,32,pme_slice,2026-12-21T14:36Z,build/eco/pme_slice/final/pme_slice.v
vt_banned_cells,0,0,pme_slice,2026-12-21T14:36Z,build/eco/pme_slice/final/pme_slice.v
vt_slvt_pct,16.3,32,pme_top,2026-12-21T14:36Z,build/eco/pme_top/final/pme_top.v
vt_banned_cells,0,0,pme_top,2026-12-21T14:36Z,build/eco/pme_top/final/pme_top.v
flat_func_fast_unannotated_drivers,0,0,pme_top,2026-12-21T14:36Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_setup_wns_ps,255.1,0,pme_top,2026-12-21T14:36Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_setup_tns_ps,0.0,0,pme_top,2026-12-21T14:36Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_hold_wns_ps,7.3,0,pme_top,2026-12-21T14:36Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_hold_tns_ps,0.0,0,pme_top,2026-12-21T14:36Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_unannotated_drivers,0,0,pme_top,2026-12-21T14:36Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_setup_wns_ps,6.5,0,pme_top,2026-12-21T14:36Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_setup_tns_ps,0.0,0,pme_top,2026-12-21T14:36Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_hold_wns_ps,10.4,0,pme_top,2026-12-21T14:36Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_hold_tns_ps,0.0,0,pme_top,2026-12-21T14:36Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_unannotated_drivers,0,0,pme_top,2026-12-21T14:36Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_setup_wns_ps,9042.4,0,pme_top,2026-12-21T14:36Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_setup_tns_ps,0.0,0,pme_top,2026-12-21T14:36Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_hold_wns_ps,7.3,0,pme_top,2026-12-21T14:36Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_hold_tns_ps,0.0,0,pme_top,2026-12-21T14:36Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_unannotated_drivers,0,0,pme_top,2026-12-21T14:36Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_setup_wns_ps,8793.8,0,pme_top,2026-12-21T14:36Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_setup_tns_ps,0.0,0,pme_top,2026-12-21T14:36Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_hold_wns_ps,10.4,0,pme_top,2026-12-21T14:36Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_hold_tns_ps,0.0,0,pme_top,2026-12-21T14:36Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
scan_chains_failed,0,0,pme_slice,2026-12-22T04:53Z,build/pme_slice/final/pme_slice.v
scan_flops_shifted,4366,4366,pme_slice,2026-12-22T04:53Z,build/pme_slice/final/pme_slice.v
scan_chains_failed,0,0,pme_top,2026-12-22T04:53Z,build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v
scan_flops_shifted,38281,38281,pme_top,2026-12-22T04:53Z,build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v
vt_slvt_pct,18.2,32,pme_slice,2026-12-22T04:53Z,build/pme_slice/final/pme_slice.v
vt_banned_cells,0,0,pme_slice,2026-12-22T04:53Z,build/pme_slice/final/pme_slice.v
vt_slvt_pct,25.6,32,pme_top,2026-12-22T04:53Z,build/pme_top/final/pme_top.v
vt_banned_cells,0,0,pme_top,2026-12-22T04:53Z,build/pme_top/final/pme_top.v
flat_func_fast_unannotated_drivers,0,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_setup_wns_ps,274.3,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_setup_tns_ps,0.0,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_hold_wns_ps,-0.0,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_hold_tns_ps,-0.0,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_unannotated_drivers,0,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_setup_wns_ps,21.4,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_setup_tns_ps,0.0,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_hold_wns_ps,0.5,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_hold_tns_ps,0.0,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_unannotated_drivers,0,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_setup_wns_ps,4266.5,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_setup_tns_ps,0.0,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_hold_wns_ps,-0.0,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_hold_tns_ps,-0.0,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_scan_en_setup_slack_ps,4266.5,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_scan_en_hold_slack_ps,231.4,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_scan_in_setup_slack_ps,5200.2,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_scan_in_hold_slack_ps,22.3,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_unannotated_drivers,0,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_setup_wns_ps,3484.2,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_setup_tns_ps,0.0,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_hold_wns_ps,0.5,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_hold_tns_ps,0.0,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_scan_en_setup_slack_ps,3484.2,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_scan_en_hold_slack_ps,420.0,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_scan_in_setup_slack_ps,4973.4,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_scan_in_hold_slack_ps,34.0,0,pme_top,2026-12-22T04:53Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
scan_chains_failed,0,0,pme_slice,2026-12-23T01:58Z,build/pme_slice/final/pme_slice.v
scan_flops_shifted,4366,4366,pme_slice,2026-12-23T01:58Z,build/pme_slice/final/pme_slice.v
scan_chains_failed,0,0,pme_top,2026-12-23T01:58Z,build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v
scan_flops_shifted,38281,38281,pme_top,2026-12-23T01:58Z,build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v
vt_slvt_pct,18.2,32,pme_slice,2026-12-23T01:58Z,build/pme_slice/final/pme_slice.v
vt_banned_cells,0,0,pme_slice,2026-12-23T01:58Z,build/pme_slice/final/pme_slice.v
vt_slvt_pct,25.4,32,pme_top,2026-12-23T01:58Z,build/pme_top/final/pme_top.v
vt_banned_cells,0,0,pme_top,2026-12-23T01:58Z,build/pme_top/final/pme_top.v
flat_func_fast_unannotated_drivers,0,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_setup_wns_ps,274.3,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_setup_tns_ps,0.0,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_hold_wns_ps,2.6,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_hold_tns_ps,0.0,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_unannotated_drivers,0,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_setup_wns_ps,21.4,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_setup_tns_ps,0.0,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_hold_wns_ps,5.5,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_hold_tns_ps,0.0,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_unannotated_drivers,0,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_setup_wns_ps,4280.6,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_setup_tns_ps,0.0,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_hold_wns_ps,2.6,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_hold_tns_ps,0.0,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_scan_en_setup_slack_ps,4280.6,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_scan_en_hold_slack_ps,224.7,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_scan_in_setup_slack_ps,5181.7,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_scan_in_hold_slack_ps,13.7,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_unannotated_drivers,0,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_setup_wns_ps,3487.8,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_setup_tns_ps,0.0,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_hold_wns_ps,5.5,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_hold_tns_ps,0.0,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_scan_en_setup_slack_ps,3487.8,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_scan_en_hold_slack_ps,411.5,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_scan_in_setup_slack_ps,4923.5,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_scan_in_hold_slack_ps,28.1,0,pme_top,2026-12-23T01:58Z,"build/pme_top/final/pme_top.v build/pme_slice/final/pme_slice.v, extracted parasitics"
scan_chains_failed,0,0,pme_slice,2026-12-23T07:10Z,build/eco/pme_slice/final/pme_slice.v
scan_flops_shifted,4366,4366,pme_slice,2026-12-23T07:10Z,build/eco/pme_slice/final/pme_slice.v
scan_chains_failed,0,0,pme_top,2026-12-23T07:10Z,build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v
scan_flops_shifted,38281,38281,pme_top,2026-12-23T07:10Z,build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v
vt_slvt_pct,19.5,32,pme_slice,2026-12-23T07:10Z,build/eco/pme_slice/final/pme_slice.v
vt_banned_cells,0,0,pme_slice,2026-12-23T07:10Z,build/eco/pme_slice/final/pme_slice.v
vt_slvt_pct,25.3,32,pme_top,2026-12-23T07:10Z,build/eco/pme_top/final/pme_top.v
vt_banned_cells,0,0,pme_top,2026-12-23T07:10Z,build/eco/pme_top/final/pme_top.v
flat_func_fast_unannotated_drivers,0,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_setup_wns_ps,258.2,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_setup_tns_ps,0.0,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_hold_wns_ps,10.0,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_fast_hold_tns_ps,0.0,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_unannotated_drivers,0,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_setup_wns_ps,9.0,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_setup_tns_ps,0.0,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_hold_wns_ps,11.3,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_func_slow_hold_tns_ps,0.0,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_unannotated_drivers,0,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_setup_wns_ps,4229.8,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_setup_tns_ps,0.0,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_hold_wns_ps,10.0,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_hold_tns_ps,0.0,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_scan_en_setup_slack_ps,4229.8,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_scan_en_hold_slack_ps,235.1,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_scan_in_setup_slack_ps,5147.9,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_fast_scan_in_hold_slack_ps,12.5,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_unannotated_drivers,0,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_setup_wns_ps,3412.9,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_setup_tns_ps,0.0,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_hold_wns_ps,11.3,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_hold_tns_ps,0.0,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_scan_en_setup_slack_ps,3412.9,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_scan_en_hold_slack_ps,430.0,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_scan_in_setup_slack_ps,4876.5,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
flat_shift_slow_scan_in_hold_slack_ps,31.4,0,pme_top,2026-12-23T07:10Z,"build/eco/pme_top/final/pme_top.v build/eco/pme_slice/final/pme_slice.v, extracted parasitics"
