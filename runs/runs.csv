run,date_utc,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,record
syn-01,2026-12-19T22:59Z,pme_slice,synthesis,10,0,,,,26101.8,32101,4e15bf5,runs/syn-01.rst
syn-01,2026-12-19T22:59Z,pme_top,synthesis,3,0,,,,1905.1,12896,4e15bf5,runs/syn-01.rst
syn-02,2026-12-19T23:22Z,pme_slice,synthesis,2,0,,,,25274.1,25603,2f5a36d,runs/syn-02.rst
syn-02,2026-12-19T23:22Z,pme_top,synthesis,3,0,,,,1904.7,12906,2f5a36d,runs/syn-02.rst
