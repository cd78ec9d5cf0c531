run,date_utc,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,record
syn-01,2026-12-19T22:59Z,pme_slice,synthesis,10,0,,,,26101.8,32101,4e15bf5,runs/syn-01.rst
syn-01,2026-12-19T22:59Z,pme_top,synthesis,3,0,,,,1905.1,12896,4e15bf5,runs/syn-01.rst
syn-02,2026-12-19T23:22Z,pme_slice,synthesis,2,0,,,,25274.1,25603,2f5a36d,runs/syn-02.rst
syn-02,2026-12-19T23:22Z,pme_top,synthesis,3,0,,,,1904.7,12906,2f5a36d,runs/syn-02.rst
pnr-slice-01,2026-12-19T23:32Z,pme_slice,place,-20.9,-20.9,7.9,,,26328.4,29245,634666c,runs/pnr-slice-01.rst
pnr-slice-01,2026-12-19T23:33Z,pme_slice,global_route,-857.6,-56866.6,7.7,61126,,26328.4,29245,634666c,runs/pnr-slice-01.rst
pnr-top-01,2026-12-19T23:40Z,pme_top,place,-85.5,-479.6,-6.5,,,3582.9,22274,3fc10ad,runs/pnr-top-01.rst
pnr-slice-02,2026-12-20T01:16Z,pme_slice,place,-117.8,-1059.1,8.8,,,26949,32850,9dfc8ee,runs/pnr-slice-02.rst
pnr-slice-02,2026-12-20T01:17Z,pme_slice,global_route,-403.6,-44544.2,8.4,37,,26949,32850,9dfc8ee,runs/pnr-slice-02.rst
pnr-slice-03,2026-12-20T01:19Z,pme_slice,cts,-11.7,-729.6,-9.6,,,27322,36466,9dfc8ee,runs/pnr-slice-03.rst
pnr-slice-03,2026-12-20T01:21Z,pme_slice,global_route,-307.2,-14534.2,-8.4,37,,27540,38821,9dfc8ee,runs/pnr-slice-03.rst
pnr-slice-03,2026-12-20T01:25Z,pme_slice,route,-160.6,-9042.2,-4.9,0,0,27540,38821,9dfc8ee,runs/pnr-slice-03.rst
pnr-top-02,2026-12-20T00:38Z,pme_top,place,-54.8,-158.8,-0.1,,,3602.2,21658,a05c25c,runs/pnr-top-02.rst
pnr-top-03,2026-12-20T01:07Z,pme_top,cts,-57.8,-252.4,10.0,,,4012.2,25722,a05c25c,runs/pnr-top-03.rst
pnr-top-03,2026-12-20T01:08Z,pme_top,global_route,-276.8,-19650.0,-116.2,,,4012.2,25722,a05c25c,runs/pnr-top-03.rst
pnr-top-03,2026-12-20T01:12Z,pme_top,final,-68.0,-681.4,-23.1,,0,4012.2,25722,a05c25c,runs/pnr-top-03.rst
pnr-top-04,2026-12-20T01:49Z,pme_top,place,-57.7,-194.0,-5.6,,,3613.0,21696,a05c25c,runs/pnr-top-04.rst
pnr-top-04,2026-12-20T01:50Z,pme_top,cts,-63.3,-292.4,10.0,,,3629.4,23335,a05c25c,runs/pnr-top-04.rst
pnr-top-04,2026-12-20T01:51Z,pme_top,global_route,-185.0,-15301.3,-49.2,0,,3629.4,23335,a05c25c,runs/pnr-top-04.rst
pnr-top-04,2026-12-20T02:00Z,pme_top,route,-106.8,-877.1,-25.6,,0,3629.4,23335,a05c25c,runs/pnr-top-04.rst
pnr-top-04,2026-12-20T02:07Z,pme_top,final,-106.9,-940.9,5.2,,0,3639.9,23554,a05c25c,runs/pnr-top-04.rst
pnr-slice-04,2026-12-20T06:48Z,pme_slice,place,2.6,0,,,,25684.1,28634,e6cb3f5,runs/pnr-slice-04.rst
pnr-slice-04,2026-12-20T06:49Z,pme_slice,cts,4.0,0,-4.8,,,,,e6cb3f5,runs/pnr-slice-04.rst
pnr-slice-04,2026-12-20T06:50Z,pme_slice,global_route,-177.6,-1615.0,-13.2,0,,,,e6cb3f5,runs/pnr-slice-04.rst
pnr-slice-04,2026-12-20T06:53Z,pme_slice,final,-29.5,-84.3,2.5,,26,,40976,e6cb3f5,runs/pnr-slice-04.rst
pnr-top-05,2026-12-20T07:28Z,pme_top,place,31.8,0,-30.1,,,,,76af52e,runs/pnr-top-05.rst
pnr-top-05,2026-12-20T07:29Z,pme_top,cts,0.7,0,10.1,,,3742.4,24372,76af52e,runs/pnr-top-05.rst
pnr-top-05,2026-12-20T07:30Z,pme_top,global_route,-146.5,,-83.3,,,,,76af52e,runs/pnr-top-05.rst
pnr-top-05,2026-12-20T07:36Z,pme_top,final,-41.6,-270.7,5.1,,0,3748.6,24566,76af52e,runs/pnr-top-05.rst
pnr-slice-05,2026-12-20T12:12Z,pme_slice,place,2.6,0,25.1,,,,28634,8a34d9c,runs/pnr-slice-05.rst
pnr-slice-05,2026-12-20T12:12Z,pme_slice,cts,4.0,0,-4.7,,,,,8a34d9c,runs/pnr-slice-05.rst
pnr-slice-05,2026-12-20T12:14Z,pme_slice,global_route,-180.6,-2598.2,-14.3,,,,,8a34d9c,runs/pnr-slice-05.rst
pnr-slice-05,2026-12-20T12:55Z,pme_slice,final,-0.1,-0.1,10.8,,,,41440,8a34d9c,runs/pnr-slice-05.rst
pnr-top-06,2026-12-20T12:56Z,pme_top,place,37.2,0,21.8,,,,,1d22078,runs/pnr-top-06.rst
pnr-top-06,2026-12-20T12:56Z,pme_top,cts,5.1,0,10.0,,,,,1d22078,runs/pnr-top-06.rst
pnr-top-06,2026-12-20T14:17Z,pme_top,global_route,-85.1,,-48.0,,,,,1d22078,runs/pnr-top-06.rst
pnr-top-06,2026-12-20T14:17Z,pme_top,final,3.1,0,5.0,,,3874.4,24495,1d22078,runs/pnr-top-06.rst
pnr-top-07,2026-12-20T14:33Z,pme_top,place,72.5,0,21.9,,,,,bb68f5b,runs/pnr-top-07.rst
pnr-top-07,2026-12-20T14:38Z,pme_top,cts,13.3,0,10.0,,,,,bb68f5b,runs/pnr-top-07.rst
pnr-top-07,2026-12-20T14:52Z,pme_top,global_route,-56.3,,-65.0,,,,,bb68f5b,runs/pnr-top-07.rst
pnr-top-07,2026-12-20T14:52Z,pme_top,final,4.8,0,5.4,,,3947.6,25210,bb68f5b,runs/pnr-top-07.rst
pnr-slice-06,2026-12-20T19:48Z,pme_slice,place,2.6,0,25.1,,,,28634,7541237,runs/pnr-slice-06.rst
pnr-slice-06,2026-12-20T19:48Z,pme_slice,cts,4.0,0,-4.7,,,,,7541237,runs/pnr-slice-06.rst
pnr-slice-06,2026-12-20T19:48Z,pme_slice,global_route,-180.6,-2598.2,-14.3,1,,,,7541237,runs/pnr-slice-06.rst
pnr-slice-06,2026-12-20T19:48Z,pme_slice,final,0.3,0,5.6,,,5207.7,41440,7541237,runs/pnr-slice-06.rst
pnr-top-08,2026-12-20T18:40Z,pme_top,final,19.7,0,5.5,,,3907.8,24808,e59afa3,runs/pnr-top-08.rst
pnr-top-08,2026-12-20T19:52Z,pme_top,final,6.3,0,5.1,,,3923.2,25058,a966593,runs/pnr-top-08.rst
pnr-top-08,2026-12-20T20:49Z,pme_top,final,2.8,0,15.8,,,4059.6,26837,ef79caa,runs/pnr-top-08.rst
pnr-top-08,2026-12-20T21:01Z,pme_top,final,2.7,0,16.2,,,4059.6,26837,101f8ab,runs/pnr-top-08.rst
pnr-slice-07,2026-12-21T00:35Z,pme_slice,final,3.3,0,5.6,,,5207.7,41440,f416b17,runs/pnr-slice-07.rst
pnr-top-09,2026-12-21T01:27Z,pme_top,final,-5.0,-24.4,11.1,,,4077.8,27007,b4d934a,runs/pnr-top-09.rst
pnr-top-09,2026-12-21T01:49Z,pme_top,final,8.2,0,11.1,,,4077.8,27007,8b40607,runs/pnr-top-09.rst
pnr-slice-08,2026-12-21T08:56Z,pme_slice,final,14.9,0,7.6,,,5147.4,41015,346dd2f,runs/pnr-slice-08.rst
pnr-top-10,2026-12-21T10:01Z,pme_top,final,14.9,0,15.4,,,3759.4,25636,346dd2f,runs/pnr-top-10.rst
pnr-slice-08,2026-12-21T13:05Z,pme_slice,final,14.9,0,7.6,,,5147.4,41015,6870b48,runs/pnr-top-11.rst
pnr-top-11,2026-12-21T13:46Z,pme_top,final,26.4,0,14.1,,,3914.0,25433,6870b48,runs/pnr-top-11.rst
eco-slice-01,2026-12-21T13:12Z,pme_slice,eco,6.5,0,7.3,,,,41140,6870b48,runs/eco-slice-01.rst
eco-top-01,2026-12-21T14:17Z,pme_top,eco,12.5,0,14.1,,,3915.9,25453,63c4e58,runs/eco-top-01.rst
pnr-slice-09,2026-12-22T03:02Z,pme_slice,final,8.1,0,6.6,,,5341.2,42983,457657f,runs/pnr-slice-09.rst
pnr-top-12,2026-12-22T03:24Z,pme_top,final,27.5,0,7.3,,,4035.7,26437,457657f,runs/pnr-top-12.rst
pnr-top-12,2026-12-22T04:23Z,pme_top,final,26.5,0,7.4,,,4037.3,26450,457657f,runs/pnr-top-12.rst
eco-slice-02,2026-12-22T03:47Z,pme_slice,eco,9.8,0,4.4,,,,,41152aa,runs/eco-slice-02.rst
eco-top-02,2026-12-22T04:46Z,pme_top,eco,11.5,0,14.1,,,,,dd5053e,runs/eco-top-02.rst
pnr-top-13,2026-12-23T00:28Z,pme_top,final,26.3,0,0.8,,0,4041.3,26492,c2162a5,runs/pnr-top-13.rst
eco-top-03,2026-12-23T02:48Z,pme_top,eco,11.6,0,14.2,,,,,7490cd4,runs/eco-top-03.rst
pnr-top-14,2026-12-24T19:32Z,pme_top,final,26.7,0,0.7,,0,4042.9,26501,3133e9e,runs/pnr-top-14.rst
eco-top-04,2026-12-24T19:55Z,pme_top,eco,10.8,0,14.2,,,,,0b8cee1,runs/eco-top-04.rst
