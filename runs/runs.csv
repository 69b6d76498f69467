run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,utilization_pct
port-01-plan-outline,2026-12-23,5d2d00e,3_2_place_detail,49.13,0.00,-10.00,1,,31278,5904,68.4
port-02-first-outline,2026-12-23,5d2d00e,3_2_place_detail,47.45,0.00,-9.83,11,,31555,5935,51.6
port-03-fifo-depth-3,2026-12-23,5d2d00e,3_2_place_detail,49.11,0.00,-10.00,6,,30977,5841,51.1
port-04-fifo-depth-6,2026-12-23,5d2d00e,3_2_place_detail,37.22,0.00,-9.96,11,,32557,6232,52.9
port-05-ci-flow,2026-12-23,cc2a43e,3_2_place_detail,37.96,0.00,-9.92,9,,31522,5979,51.8
port-06-hold-trial,2026-12-23,cc2a43e,clock tree and hold at FF (trial),,,3.69,,,34030,11928,53.2
port-07-fifo-depth-3-ci,2026-12-23,2ec3a3e,3_2_place_detail,38.42,0.00,-9.89,1,,31382,5849,51.2
top-01-planted-chains,2026-12-23,a9688ae,placed,-376.0,-11124.2,,31324,,28079,4340.5,
top-02-bands-and-column,2026-12-23,cc2a43e,placed,-529.2,-15240.3,,186,,30035,4633.9,
top-03-gates-to-registers,2026-12-23,e46a3a0,placed,-384.3,-12704.7,,1250,,29947,4630.6,69.6
port-08-routed,2026-12-23,245a143,6_final,28.49,0.00,10.31,4,0,34907,6208,52.8
port-09-signoff-1,2026-12-23,245a143,sign-off (whole),36.70,0.00,9.95,,0,34907,6138,52.8
top-05-rtl-stages,2026-12-24,824ebd5,placed,62.9,0.0,,767,,32349,5076.0,69.8
top-06-rtl-stages-pin-budgets,2026-12-24,824ebd5,placed,-37.9,-133.5,,,,31753,5005.6,69.8
port-10-m5-straps,2026-12-24,cc35c45,6_final,35.10,0.00,14.21,9,0,35591,6282,53.1
port-11-signoff-only,2026-12-24,cc35c45,sign-off (slack electrical clocks),43.60,0.00,13.80,,,,,
top-07-repeaters-west,2026-12-24,5320641,placed,70.4,0.0,,800,,32995,5210.0,69.8
top-08-repeaters-west-pin-budgets,2026-12-24,5320641,placed,-26.3,-249.8,,,,32748,5182.5,69.8
port-12-signoff-2,2026-12-24,cc35c45,sign-off (whole),43.60,0.00,13.80,,0,35591,6209,53.1
top-09-views-0037,2026-12-24,64f9e3e,placed,66.3,0.0,3.4,,,32835,5188.3,69.8
top-10-global-route-repair,2026-12-24,64f9e3e,global route (2 repair rounds),-33.1,-116.0,3.3,896,,32997,5215.9,69.8
top-11-try-spine-72.9,2026-12-24,5320641 + spine 72.9 um (not kept),global route (no repair),-109.2,-1373.0,3.3,734,,33488,5285.7,68.3
top-12-try-m2-long-nets,2026-12-24,5320641 + long nets on M2-M7 (not kept),global route (no repair),-82.2,-774.8,4.1,96,,33532,5270.2,69.9
top-13-try-m2-spine-nets,2026-12-24,5320641 + spine nets on M2-M7 (not kept),global route (no repair),-111.5,-844.6,4.0,140,,32935,5204.5,69.8
top-14-try-step-110,2026-12-24,5320641 + repeaters every 110 um (not kept),global route (no repair),-80.3,-1726.3,3.6,312,,35875,5739.8,70.0
port-13-sram-clock,2026-12-24,a9caa50,6_final,35.25,0.00,13.67,15,0,34937,6237,52.9
port-14-signoff-only,2026-12-24,a9caa50,sign-off (slack electrical clocks),46.74,0.00,13.65,,,,,
top-15-cts-trial,2026-12-24,64f9e3e + tree builder (not kept),clock tree (trial),-336.8,-15228.7,-103.8,,,,,
port-15-signoff-4,2026-12-24,a9caa50,sign-off (whole),46.74,0.00,13.65,,0,34937,6164,52.9
port-16-signoff-record,2026-12-24,a9caa50,sign-off (whole; PASS),46.74,0.00,13.65,,0,34937,6164,52.9
top-16-cts,2026-12-24,78df183,clock tree (estimated wires),4.90,0.00,-19.00,,,41770,6073.3,70.2
top-17-route-global,2026-12-24,6ab6987,global route (repaired),-123.60,-2054.40,-68.00,262,,42407,6151.4,70.2
top-18-final,2026-12-24,6ab6987,final (extracted),-15.30,-15.30,-65.90,262,197,42407,6151.4,70.2
top-19-cts,2026-12-24,9ad3c4e,clock tree (estimated wires),-9.00,-9.00,-26.10,,,43305,6183.9,70.2
top-20-final,2026-12-24,9ad3c4e,final (extracted),-11.30,-11.30,-49.70,229,247,43318,6187.7,70.2
top-21-try-trunk-60um,2026-12-24,e853a62 + trunk and relays every 60 um (not kept),clock tree (estimated wires),-82.2,-152.9,-51.1,,,44592,6314.3,70.2
top-22-try-gr-slew-hold-repair,2026-12-24,e853a62 + slew and hold repair at global route (not kept),routed (extracted; no final extraction: 2 shorts),-122.0,,6.0,,220,51880,6873.4,70.4
top-23-try-6-threads,2026-12-24,e853a62 + repair on extracted wires at 6 threads (not kept),final (extracted),-96.4,,-12.4,,250,50949,6887.8,70.5
top-24-try-m5-0.12,2026-12-24,e853a62 + M5 straps of 0.12 um at 6 threads (not kept),final (extracted),-63.1,-430.8,-16.0,,0,47164,6589.9,70.3
top-25-repair-4-threads,2026-12-24,e853a62 + repair on extracted wires at 4 threads,final (extracted),-11.0,-39.2,-27.8,,233,46203,6475.4,70.3
top-26-try-trunk-60um-route,2026-12-24,e853a62 + trunk every 60 um at 8 threads (not kept),final (extracted),-128.1,-2757.9,-36.5,,184,52320,6928.6,70.5
top-27-eco,2026-12-24,949d426,final after ECO (extracted; MAC ready hold not repaired),-17.9,-21.5,-3.8,216,145,46818,6496.7,70.3
top-28-signoff-3,2026-12-24,48cb64e,final after ECO (sign-off SS setup and FF hold),-80.7,,-61.6,216,190,46633,6481.7,70.3
top-29-abstract-wide-covers,2026-12-24,e9bf6a5 without the M5 design rule width (not kept),routed (ECO stopped at RSZ-3017),,,,20,11009,,,
top-30-abstract-covers,2026-12-24,54adbc7,final after ECO (extracted),5.6,0.0,7.7,875,0,46045,6513.0,70.3
top-31-ir-grid,2026-12-24,363c7a8,final after ECO (flow figures; sign-off ir VDD 1.80% VSS 2.01%),-103.4,-8583.6,6.0,284,152,50301,6812.3,70.4
top-32-clock-structure,2026-12-24,939f08e,cts,3.3,0.00,2.0,,,42805,6269.9,70.2
top-33-signoff-4,2026-12-24,b69ab0d,final after ECO (sign-off SS setup and FF hold),-3.8,,-63.7,937,0,46516,6547.2,70.3
top-34-clock-tree-routed,2026-12-24,8d8e651,final after ECO (sign-off SS setup and FF hold; slack and clocks groups only),-7.4,,-17.9,290,0,46690,6673.6,70.4
port-revb-signoff,2026-12-24,bcb0e39,revision B ECO (sign-off SS setup and FF hold),33.0,0.0,13.6,,0,34937,6164.2,52.9
top-35-signoff-5,2026-12-25,30501b8,final after ECO (sign-off SS setup and FF hold),-23.9,,-6.2,26,0,46786,6648.8,70.4
top-36-corners-eco,2026-12-25,e572201,final after ECO at the corners (flow timer on OpenROAD extraction; not sign-off),-6.3,,5.6,,0,48820,,
top-37-signoff-6-part,2026-12-25,e572201,final after ECO at the corners (sign-off slack check; whole run not ended),-6.2,,3.6,,0,48820,,
top-38-trim-trial-v6,2026-12-25,8da17e0,copy of the layout of e572201 with the clock mend two ECO rounds and the trim (flow timer on OpenROAD extraction; not sign-off),7.7,0.0,5.7,,0,,,
top-39-signoff-7,2026-12-25,8da17e0,final after clock mend ECO rounds and trim (sign-off SS setup and FF hold),-44.0,-743.5,3.2,2097,0,,7625.6,
top-40-finish,2026-12-25,c4c023a,final after two finish rounds (enable trees clock leaves slew and port buffers; flow timer on OpenROAD extraction),1.6,0.0,0.5,,0,,,
top-41-signoff-8,2026-12-25,c4c023a,final after two finish rounds (sign-off SS setup and FF hold),1.6,0.0,0.2,,0,,7634,
top-42-signoff-revb-1,2026-12-25,c4c023a,revision B top: revision A's routed top with the revision B partition (sign-off SS setup and FF hold),1.6,0.0,0.2,,0,,7634,
top-43-colstep-finish,2026-12-25,8331ef4,final after two finish rounds with the 110 um west-column step (flow timer on OpenROAD extraction),-11.8,-31.7,-16.4,,0,,,
top-44-wide-trim,2026-12-25,35dd1dc,final after the wide trim (flow timer on OpenROAD extraction),1.7,0.0,5.1,,0,,,
top-45-signoff-9,2026-12-25,35dd1dc,final after the wide trim (sign-off SS setup and FF hold),1.9,0.0,5.1,,0,,7585,
top-46-signoff-revb-2,2026-12-25,35dd1dc,revision B top: revision A's routed top with the revision B partition (sign-off SS setup and FF hold),1.9,0.0,5.1,,0,,7585,
top-47-last-mend,2026-12-25,c67bade,final after the last mend: enable trunk and detoured wires (flow timer on OpenROAD extraction),3.7,0.0,5.4,,0,,,
top-48-signoff-10,2026-12-25,c67bade,final after the last mend (sign-off SS setup and FF hold; failed only on two stale pending rows),3.7,0.0,5.4,,0,,7587,
top-49-signoff-11,2026-12-26,c67bade,final after the last mend (sign-off SS setup and FF hold; SIGNOFF PASS),3.7,0.0,5.4,,0,,7587,
top-50-signoff-revb-3,2026-12-26,c67bade,revision B top: revision A's routed top with the revision B partition (sign-off SS setup and FF hold; SIGNOFF PASS),3.7,0.0,5.4,,0,,7587,
port-17-rebuild-signoff,2026-12-26,761c347,sign-off of the partition rebuilt from an empty build folder (sign-off SS setup and FF hold; PASS),16.6,0.0,11.8,,0,,6168.9,
port-revb-signoff-3,2026-12-26,761c347,revision B ECO with mac_tready at -60 to 500 ps (sign-off SS setup and FF hold; PASS),15.3,0.0,11.2,,0,,6168.9,
top-51-rebuild-final,2026-12-26,ab45fc4,final stage of the rebuild from an empty build folder (stopped: 1734 router markers; not extracted),,,,349,1734,57019,7518.0,70.7
top-52-route-close,2026-12-26,ac03836,final after the final stage's second route calls (flow timer on OpenROAD extraction),5.0,0.0,4.4,349,0,,,
top-53-signoff-12,2026-12-26,3582cd7,final after the second route calls (sign-off SS setup and FF hold; SIGNOFF PASS),4.9,0.0,4.5,349,0,,7581.5,
