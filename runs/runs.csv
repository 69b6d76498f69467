run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,utilization_pct
port-01-plan-outline,2026-12-23,5d2d00e,3_2_place_detail,49.13,0.00,-10.00,1,,31278,5904,68.4
port-02-first-outline,2026-12-23,5d2d00e,3_2_place_detail,47.45,0.00,-9.83,11,,31555,5935,51.6
port-03-fifo-depth-3,2026-12-23,5d2d00e,3_2_place_detail,49.11,0.00,-10.00,6,,30977,5841,51.1
port-04-fifo-depth-6,2026-12-23,5d2d00e,3_2_place_detail,37.22,0.00,-9.96,11,,32557,6232,52.9
port-05-ci-flow,2026-12-23,cc2a43e,3_2_place_detail,37.96,0.00,-9.92,9,,31522,5979,51.8
port-06-hold-trial,2026-12-23,cc2a43e,clock tree and hold at FF (trial),,,3.69,,,34030,11928,53.2
port-07-fifo-depth-3-ci,2026-12-23,2ec3a3e,3_2_place_detail,38.42,0.00,-9.89,1,,31382,5849,51.2
