run,date_utc,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,record
syn-01,2026-12-19T22:59Z,pme_slice,synthesis,10,0,,,,26101.8,32101,4e15bf5,runs/syn-01.rst
syn-01,2026-12-19T22:59Z,pme_top,synthesis,3,0,,,,1905.1,12896,4e15bf5,runs/syn-01.rst
syn-02,2026-12-19T23:22Z,pme_slice,synthesis,2,0,,,,25274.1,25603,2f5a36d,runs/syn-02.rst
syn-02,2026-12-19T23:22Z,pme_top,synthesis,3,0,,,,1904.7,12906,2f5a36d,runs/syn-02.rst
pnr-slice-01,2026-12-19T23:32Z,pme_slice,place,-20.9,-20.9,7.9,,,26328.4,29245,634666c,runs/pnr-slice-01.rst
pnr-slice-01,2026-12-19T23:33Z,pme_slice,global_route,-857.6,-56866.6,7.7,61126,,26328.4,29245,634666c,runs/pnr-slice-01.rst
pnr-top-01,2026-12-19T23:40Z,pme_top,place,-85.5,-479.6,-6.5,,,3582.9,22274,3fc10ad,runs/pnr-top-01.rst
