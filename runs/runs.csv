run,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
001,wmu_bank,detailed placement failed (stand-in netlist),,,,,,,001-bank-stub-floorplan.rst
002,wmu_bank,detailed placement,-99.8,-29907,-6.7,3370,,5182,002-bank-first-placement.rst
003,wmu_bank,placement with setup repair,-37.7,-169,15.6,70,,5169,003-bank-channel-and-split-stacks.rst
004,wmu_bank,placement with setup repair,-34.7,-134,15.6,85,,5144,004-bank-placement-without-routability.rst
005,wmu_bank,clock tree with repair,-183.8,-860,5.4,,,5941,005-bank-first-clock-tree.rst
006,wmu_bank,global route with repair (detailed route stopped after its first pass),-177.2,-981,3.0,0,,5998,006-bank-global-route.rst
007,wmu_top,placement with setup repair,-432.7,-1771446,16.2,0,,10166,007-top-first-placement.rst
008,wmu_top,placement with setup repair (bank clock-tree abstract),-278.6,-534000,15.0,,,11970,008-top-placement-with-repair.rst
009,wmu_bank,global route with repair (new RTL; BUFx12 tree; HB1 hold repair),-12.7,-171,-1.8,0,,5821,009-bank-clock-tree-and-hold-repair.rst
010,wmu_top,placement with setup repair (registered link ports),-262.6,-362543,0.1,,,12310,010-top-placement-registered-ports.rst
011,wmu_bank,detailed route and GDS (hand-off views; no ECO),-50.1,-3937,-2.4,,0,5821,011-bank-detailed-route.rst
012,wmu_top,clock tree on the run 008 placement (before repair; stopped in setup repair),-582.2,-975662,-117.5,,,,012-top-clock-tree-on-run-008.rst
014,wmu_top,placement with setup repair (preplaced registers; experiment),-361.1,-300242,0.0,,,12808,014-top-preplaced-registers.rst
016,wmu_top,clock tree with hold repair; global route stopped with overflow,-419.1,-671940,-131.5,66698,,14255,016-top-clock-tree-and-global-route.rst
018,wmu_top,placement with setup repair (routed bank views),-197.1,-323806,0.1,,,12866,018-top-placement-on-routed-bank-views.rst
019,wmu_bank,whole sign-off of the run 011 database (verdict FAIL),-50.1,-4096,-2.4,,0,5821,019-bank-sign-off.rst
020,wmu_top,clock tree with hold repair (140 um spine); global route stopped with overflow,-412.2,-887231,-95.8,,,,020-top-wider-spine-clock-tree.rst
022,wmu_top,clock tree stopped in hold repair (port registers at their pins; RSZ-0060),-447.9,,-274.4,,,,022-top-preplaced-port-registers.rst
023,wmu_top,placement with setup repair (third-round RTL; port registers and dispatch slices preplaced; branch),-223.9,,,,,,025-top-third-round-placements.rst
024,wmu_top,placement with setup repair (row-merged arbiters),-97.0,-77242,,,,,024-top-row-merged-arbiters.rst
024,wmu_top,clock tree with hold repair; global route stopped after five overflow rounds,-275.0,-291331,-79.4,45784,,,024-top-row-merged-arbiters.rst
025,wmu_top,placement with setup repair (third-round RTL; port registers preplaced; branch),-299.4,-472500,,,,,025-top-third-round-placements.rst
026,wmu_top,placement with setup repair (third-round RTL; no hook; branch),-253.2,-426260,,,,,025-top-third-round-placements.rst
027,wmu_bank,global route with repair margins (rebuild of run 021's settings on a new machine),-41.9,-3151,5.0,0,,,027-bank-rebuild-and-sign-off.rst
027,wmu_bank,detailed route and GDS; whole sign-off of its database (verdict OPEN: ir; slack; electrical),-50.8,-5399,-0.4,,0,6094,027-bank-rebuild-and-sign-off.rst
028,wmu_top,placement with setup repair (bank regions; output port registers at their pins; early bank views),-366.8,-17718,,,,,028-top-bank-regions.rst
029,wmu_top,placement with setup repair (bank regions; second-round RTL; early bank views),-302.2,-25294,,,,,028-top-bank-regions.rst
030,wmu_top,placement with setup repair (bank regions; third-round RTL; early bank views),-70.7,-7621,,,,,028-top-bank-regions.rst
030,wmu_top,clock tree with hold repair (stopped at RSZ-0064 after 12971 buffers),-293.9,-264008,-74.1,,,,028-top-bank-regions.rst
031,wmu_top,placement with setup repair (commit 7dce9bf again; routed bank views of run 027),-153.3,-14712,,,,,028-top-bank-regions.rst
032,wmu_top,clock tree with hold repair (run 031 placement; stopped in global route),-374.9,-505483,-92.1,913795,,,032-top-clock-tree-and-global-route.rst
033,wmu_top,placement with setup repair (far heads and output buffers at pins; branch),-137.0,-8420,,,,,033-top-far-heads-and-port-buffers.rst
034,wmu_bank,ECO repair on the routed database of run 027 (detailed route stopped),-15.9,-35,2.1,,,,034-bank-eco-on-routed-database.rst
035,wmu_top,placement with setup repair (late pop selects and gate groups; branch),-84.7,-41814,,,,,035-top-late-pop-select.rst
036,wmu_top,clock tree with hold repair (run 035 placement),-296.5,,-42.8,,,,036-top-clock-tree-with-gate-groups.rst
037,wmu_top,placement with setup repair (queue ring and far-head regions),-4.4,,,,,,037-top-ring-regions.rst
038,wmu_top,clock tree with hold repair (run 037 placement),-242.3,,3.8,,,,038-top-clock-tree-on-run-037.rst
039,wmu_top,placement and clock tree (heads loaded through a mux; branch),-143.3,,2.6,,,,039-top-head-mux-load.rst
040,wmu_top,global route with five extra rounds (run 038 tree; clock rules off; detailed route stopped at half its first round),,,,200426,,,040-top-global-route.rst
041a,wmu_top,clock tree with useful skew at the head gates (run 037 placement; branch),-140.6,-200213,-187.0,,,,041-top-head-gate-skew.rst
041b,wmu_top,clock tree with useful skew and scan-input hold buffers (run 037 placement; branch),-140.2,-200462,3.2,,,,041-top-head-gate-skew.rst
042,wmu_top,clock tree and global route with 25% placement regions (branch; placed at -16.0),-254.1,-274863,-28.7,196090,,,042-top-region-density.rst
043,wmu_top,detailed route first round on run 040 (stopped in the second round; 46.2 GB peak),,,,,564587,,043-top-detailed-route.rst
044,wmu_bank,detailed route and GDS with the macro grid's halo at 0.3 um; whole sign-off (verdict FAIL on the stale electrical row; open: ir; slack),-45.2,,-1.9,0,0,6064,044-bank-grid-halo-rebuild.rst
045,wmu_top,clock tree and global route on a 200 um spine (early bank views),-519.7,-401509,-32.0,53584,,,045-top-wider-spine-and-head-columns.rst
046,wmu_top,clock tree and global route with head columns for the southern rows (early bank views),-288.7,-286084,-49.0,19507,,,045-top-wider-spine-and-head-columns.rst
047,wmu_top,clock tree and global route (two-slot head; 200 um spine; head columns; routed bank views of run 044),-251.4,-642562,-41.9,1254,,,047-top-two-slot-head-on-routed-views.rst
048,wmu_top,detailed route of run 047 (first round killed for memory at 60% and at 90%; on jemalloc with swap it ended at a 45.5 GB peak; later rounds running at landing; bank ECO route stopped at 1.09 million violations),,,,,60805,,048-top-detailed-route-memory.rst
049,wmu_top,detailed route (11 rounds; 47.8 GB peak) and GDS of run 047; flow's final report with extracted parasitics; first whole sign-off run,-449.8,-1320043,-44.5,,243,,049-top-routed-first-pass.rst
050,wmu_bank,placement clock tree and global route with registered MBIST writes and the writeback head at its pins (branch bank-timing; detailed route running),-15.8,-54,,,,,050-bank-output-heads-and-mbist-writes.rst
051,wmu_bank,synthesis to views and whole sign-off with registered MBIST writes and the writeback head at its pins (25 checks pass; clocks fail on the result head's skew; slack and VSS drop open),-34.9,-2261,-2.1,0,0,,051-bank-timing-on-main.rst
052,wmu_bank,ECO stage on run 051 with every signal net rerouted from the guides (clean route; timing worse; not handed off),-56.8,-2283,-9.4,,0,,051-bank-timing-on-main.rst
053,wmu_top,placement and clock tree on run 051's bank views (one pop copy per queue),-268.7,-810796,-90.6,,,,053-top-far-pop-copies.rst
054,wmu_top,placement clock tree and global route with near and far pop copies on run 051's bank views,-219.3,-457991,3.5,1257,,,053-top-far-pop-copies.rst
055,wmu_bank,clock tree to views with the result head on the tree builder's branch (clocks check passes; slack -42.5 ps in sign-off),-42.5,-4254,-5.1,0,0,,051-bank-timing-on-main.rst
056,wmu_top,detailed route (11 rounds; 48.1 GB peak) and GDS of run 054 on run 055's bank views; flow's final report with extracted parasitics; whole sign-off,-386.6,-1045077,-132.0,,216,,056-top-routed-and-signed-off.rst
057,wmu_bank,synthesis to views and whole sign-off with the pop as the last select and early forward compares and a decoded atomic op (four threads; 24 checks pass; clocks fail on the writeback head's skew; electrical fails on 46 slew pins; slack and IR open),-35.9,-3513,1.1,0,0,,057-bank-late-selects.rst
058,wmu_bank,clock tree to views and sign-off with sized scan flops and fanout 40 and the writeback head's gate on its branch (eight threads),-32.2,-541,-2.9,0,0,,057-bank-late-selects.rst
059,wmu_bank,synthesis to views on the new machine at eight threads (commit f254c97; reproduces run 058),-32.2,-565,-4.1,0,0,,059-bank-scan-order-and-head-points.rst
060,wmu_bank,placement clock tree and global route with the quarter forward copy and a scan order by leaf at each run's mean place (stopped in detailed route),,,,0,,,059-bank-scan-order-and-head-points.rst
061,wmu_bank,clock tree with the scan order by leaf within reach (stopped at global route; result head 27 ps late),-19.0,-369,1.5,,,,059-bank-scan-order-and-head-points.rst
062,wmu_bank,clock tree to views and whole sign-off with the output heads at the mean and the hold left by repair (25 checks pass; slack and electrical open),-9.9,-29,4.5,0,0,5770,059-bank-scan-order-and-head-points.rst
063,wmu_top,placement and clock tree with setup repair after the tree on run 059's bank views (commit fbcbc55),-167.7,-461517,3.9,,,,063-top-tree-stage.rst
064,wmu_bank,synthesis to views with a core 4.8 um narrower and the placed scan order in its own table (global route allows three gcells of overflow; route clean),-37.6,-2614,7.2,3,0,5899,059-bank-scan-order-and-head-points.rst
065,wmu_top,placement clock tree and global route with the controllers' shift repeaters and repair_design after the tree on run 062's bank views (commit a80d46e; placement parasitics),-221.5,-465998,-18.9,1394,,,063-top-tree-stage.rst
066,wmu_bank,ECO stage on run 064 with the extraction in its own session and only the touched nets rerouted (clean in five rounds; clock pin on a nearer leaf; sign-off setup -0.7 ps and 3 slew pins),-4.5,-5,5.4,,0,5904,066-bank-eco.rst
067,wmu_top,synthesis to GDS on run 064's bank views and whole sign-off (167 router violations; sign-off setup -359.5 ps and IR 6.2% open; DRC 3 rules; clocks routing and LVS not reported at landing),-359.5,-986500,-55.3,995,167,20179,067-top-routed.rst
068,wmu_bank,ECO stage rerun from the committed scripts with the platform's dont-use cells barred; whole sign-off (26 pass; setup -20.9 ps and slew on 10 pins open),-20.9,-209,6.0,,0,5810,066-bank-eco.rst
069,wmu_bank,synthesis through the ECO stage to views on a new machine at eight threads; whole sign-off (26 pass; reproduces run 068),-20.9,-209,6.0,3,0,5810,069-rebuild-and-config-wait.rst
070,wmu_top,synthesis to GDS on run 069's views with the configuration wait and the flat checks on the routed top (98 router violations; final report setup -298.0 ps; sign-off not run),-298.0,-538354,-44.5,1009,98,20072,069-rebuild-and-config-wait.rst
071,wmu_bank,synthesis through the ECO stage to views on a new machine at eight threads; whole sign-off (26 pass; reproduces runs 068 and 069),-20.9,-209,6.0,,0,5810,071-scan-head-and-shift-phases.rst
072,wmu_top,trial against early views of run 071's placed bank with the scan head rule and the shift delays; stopped in its tree stage (scan_shift_top on its placement: the four top chains one cycle early),,,,,,,071-scan-head-and-shift-phases.rst
073,wmu_top,on run 071's views with the scan head rule and the shift delays; stopped in its tree stage (shift offsets 305.6 ps apart before and 21.2 after),,,,,,,071-scan-head-and-shift-phases.rst
074,wmu_top,synthesis to GDS on run 071's views with the start registers out of the top's chains and the shift delays (global route in one session and the rest in the next; 259 router violations; final report setup and hold; whole sign-off and own checks on the routed top),-305.1,-638671,-36.9,1000,259,20056,074-top-routed.rst
075,wmu_top,ECO stage on run 074 four times (repair to -115.8 ps by its own estimate; no run finished its reroute: memory in the first and DRT-1231 in round 2 of the second and fourth; the retry stopped at landing),,,,,,,075-top-eco.rst
