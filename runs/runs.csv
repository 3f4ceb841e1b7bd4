run,date_utc,queue_depth,stage,synth_cells,synth_registers,placed_instances,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record
first-placement-q8,2026-12-20,8,placement (ideal clocks),89794,19501,105852,21849,58,-0.8,-1.4,16.2,not routed,not routed,placement-first.rst
placement-q4,2026-12-20,4,placement (ideal clocks),81548,18229,96486,20626,58,-24.9,-54.9,21.2,not routed,not routed,placement-first.rst
placement-q4-keepout,2026-12-20,4,placement (ideal clocks),81548,18229,96507,20620,58,-13.8,-106.4,19.0,not routed,not routed,placement-first.rst
trial-tree-q4,2026-12-20,4,clock tree (trial),81548,18229,see record,see record,see record,see record,see record,see record,not routed,not routed,trial-tree.rst
cts-q4-own,2026-12-20,4,clock tree (own hooks),82325,18334,see record,see record,63.3,13.5,0.0,-187.2,not routed,not routed,clock-tree.rst
route-q4-first,2026-12-20,4,routed and streamed,82325,18334,115335,15526,63.9,0.0,0.0,-4.6 (FF),18 at global route,0,route-first.rst
eco-q4-second,2026-12-20,4,timing ECO on the second routed run,82139,18334,111486,15284,see record,0.0,0.0,met (func FF),not recorded,0,eco-first.rst
eco-q4-third,2026-12-20,4,timing ECO on the third routed run,81617,18334,98266,14273,see record,0.0,0.0,met (func); -48 (shift FF),4 at global route,0,eco-first.rst
eco-q4-fourth,2026-12-20,4,timing ECO on the fourth routed run with the divider on QN and three ctl_clk muxes,81895,18334,97249,14198,60.1,0.0,0.0,met (func SS and FF) with shift not run,2 at global route,0,clock-tree-second.rst
eco-q4-fifth,2026-12-20,4,routed; sign-off without the exception audit,81887,18334,97241,14198,59.9,35.6 (SS func),0.0,-33.2 (shift FF),see eco record,0,signoff-second.rst
eco-q4-sixth,2026-12-20,4,routed; whole sign-off in both modes,81887,18334,97723,14254,60.1,5.8 (SS func),0.0,12.6 (FF),see eco record,0,signoff-third.rst
eco-q4-seventh,2026-12-20,4,routed with the crossbar fix; layout and timing checks,81859,18338,98597,14279,60.2,12.9 (SS func),0.0,12.4 (FF),see eco record,0,signoff-third.rst
eco-q4-eighth,2026-12-20,4,routed with SRAM clock branches and the fixed outline; layout and timing checks,81859,18338,98688,14291,60.2,19.7 (SS func),0.0,12.3 (FF),see eco record,not run,clock-tree-third.rst
signoff-fourth,2026-12-20,4,whole sign-off of eco-q4-eighth with the release bars; 28 checks pass and every own check; record fails on 9 unrecorded figures,81859,18338,98688,14291,60.2,19.7 (SS func),0.0,12.3 (FF),0 at the router,0,signoff-fourth.rst
signoff-fifth,2026-12-21,4,whole sign-off of eco-q4-eighth with --record; 28 checks pass and every own check; 16 figures recorded,81859,18338,98688,14291,60.2,19.7 (SS func),0.0,12.3 (FF),0 at the router,0,signoff-fifth.rst
eco-crossbar-layout,2026-12-21,4,crossbar ECO of release 1.1 on the routed eco-q4-eighth; timing and own checks,81548,18338,98672,see record,see record,16.3 (SS func),0.0,12.1 (FF),see eco record,0 at the router,eco-crossbar-layout.rst
signoff-sixth,2026-12-21,4,whole sign-off of eco-q4-eighth with the release bars; SIGNOFF PASS with 29 checks and every own check; record compared,81859,18338,98688,14291,60.2,19.7 (SS func),0.0,12.3 (FF),0 at the router,0,signoff-sixth.rst
ci-alone,2026-12-21,4,CI test (bash .ci/run with an empty home) of clean clones alone on the machine: cf6aae3 ci: 7 passed in 933 s; 034dcf7 ci: 7 passed in 949 s,,,,,,,,,,,README.md
signoff-seventh,2026-12-21,4,whole sign-off of the crossbar ECO layout with its own configuration and --record; SIGNOFF PASS with 29 checks (frozen and goals among them) and every own check on the ECO layout; 18 figures recorded,81540,18338,see eco record,14290,60.2,20.4 (SS func),0.0,11.8 (FF shift),0 at the router,0,signoff-seventh.rst
signoff-eighth,2026-12-21,4,comparing run of releases 1.0.1 and 1.1 with the release bars (make signoff SIGNOFF_FLAGS=--release from a clean clone of a70bc6a; 218 min); SIGNOFF PASS for ddrc (29) and ddrc_eco_crossbar (30) with both records agreeing and every own script on both layouts,81540,18338,see eco record,14290,60.2,20.4 (SS func),0.0,11.8 (FF shift),0 at the router,0,release-1.1.rst
grade-3733-first,2026-12-21,4,LPDDR4-3733 grade at 933 MHz: release 1.1 RTL through the unchanged flow with the grade's SDC; placed -61.2 ps and after the tree +5.0 ps at SS; routed +32.3 ps by the flow's SPEF; frozen failed on 1984 moved pins,82364,18338,,18466 (synth),,32.3 (SS func flow SPEF),0.0,12.5 (FF func flow),0 at the router,not run,grade-3733-first.rst
grade-3733-second,2026-12-21,4,grade with release 1.1's pins placed in the floorplan; flow SPEF -70.0 ps (scan chain 14 began at a head-of-tree divider flop) and -22.9 ps on 19 port endpoints,82364,18338,,,,-70.0 (SS func flow SPEF),-208.0,5.0 (FF func flow),0 at the router,not run,grade-3733-first.rst
grade-3733-third,2026-12-21,4,grade with head-of-tree flops kept from the chain ends; every class positive; sign-off --only frozen slack electrical pass (setup +8.8 ps SS and hold +11.6 ps FF at 933 MHz); own scripts pass; views 10 of 12 agree,82364,18338,,,,8.8 (SS func),0.0,11.6 (FF),0 at the router,not run,grade-3733-first.rst
ci-5fe9f4f,2026-12-21,4,CI test (bash .ci/run with an empty home) of a clean clone of 5fe9f4f alone on the machine: ci: 9 passed and 0 failed in 867 s (14.5 minutes) with the grade checks,,,,,,,,,,,README.md
signoff-ninth,2026-12-22,4,whole sign-off of the LPDDR4-3733 grade with --record from a clean clone of 2100d4b (8 jobs; 208 minutes with the layout builds): SIGNOFF PASS ddrc_3733 29 passed; every own script passed; power 51.30 mW; SLVT 8.12%; worst live functional setup +39.1 ps SS,82356,18338,98355,14227.5,60.0,8.8 (SS func),0.0,11.6 (FF),0 at the router,0 judged,signoff-ninth.rst
ci-6425a26,2026-12-22,4,CI test (env -i with PATH and an empty HOME; bash .ci/run) of a clean clone of 6425a26 alone on the machine: ci: 10 passed and 0 failed in 826 s (13.8 minutes) with the views scripts tests,,,,,,,,,,,README.md
release-1.3-a7d6432,2026-12-22,4,3600 grade of release 1.3 with the divider inverter pair taken out (commit a7d6432; working tree; 4 threads); signoff run --only of 13 layout and timing checks passed; clock report insertion 401.0 ps SS,82253,18371,97916,14433,60.1,45.2 (SS func),0.0,7.6 (FF shift),0 at the router,pass (drc check),signoff-tenth.rst
ci-1a15021,2026-12-22,4,CI test (env -i with PATH and an empty HOME; bash .ci/run) of a clean clone of 1a15021 beside the sign-off's two exception audits: ci: 10 passed and 0 failed in 1039 s (17.3 minutes),,,,,,,,,,,README.md
signoff-tenth,2026-12-22,4,whole sign-off of release 1.3 with --record from a clean clone of 5d1a770 (both grades side by side; 7 jobs each; 239 min with the layout builds): SIGNOFF FAIL ddrc 27 passed and ddrc_3733 28 passed; both failed sdc on the scan_in[14] port entry only; 3600 clock report failed at SS (insertion 426.4 ps); power 52.31 and 54.04 mW,82245,18371,98477,not read,60.2,32.4 (SS func),0.0,12.1 (FF shift),0 at the router,0 judged,signoff-tenth.rst
signoff-eleventh,2026-12-23,4,whole sign-off of release 1.3 with --record from a clean clone of 294f082 (both grades side by side; 7 jobs each; 171 min after the layout builds): SIGNOFF PASS ddrc 28 passed and ddrc_3733 29 passed; every own script passed; insertion 415.1 and 410.5 ps SS; power 52.34 and 54.29 mW; row-hit column commands 1024 in every window,82473,18371,98907,14309,60.2,19.7 (SS func),0.0,8.8 (FF shift),0 at the router,0 judged,signoff-eleventh.rst
ci-04d0fa7,2026-12-23,4,CI test (env -i with PATH and an empty HOME; bash .ci/run) of a clean clone of 04d0fa7 beside the sign-off's exception audits: ci: 10 passed and 0 failed in 839 s (14.0 minutes),,,,,,,,,,,README.md
ci-94924df,2026-12-23,4,CI test (env -i with PATH and an empty HOME; bash .ci/run) of a clean clone of 94924df alone on the machine: ci: 10 passed and 0 failed in 902 s (15.0 minutes),,,,,,,,,,,README.md
