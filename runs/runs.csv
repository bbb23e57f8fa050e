run,commit,date,stage,lanes,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,record
synth-l4,a2ef42f,2026-12-23,synthesis,4,,,,,,4475440,177673,runs/synth-l4.rst
place-l3,d0e5d68,2026-12-23,global route,3,-15.349,-26960.5,,0,,3108676,145770,runs/place-l3.rst
place-r2,599725f,2026-12-23,detailed placement,3,-13.181,-22919.3,,,,,145685,runs/place-r2.rst
place-b3,122be74,2026-12-23,global route,3,-13.343,-22904.8,,0,,,,runs/place-b3.rst
place-t1,3f4bdcb,2026-12-24,global route,3,-2.736,-1131.8,,0,,,150624,runs/place-t1.rst
place-i1,991bea2,2026-12-24,global route,3,-0.094,-1.08,,0,,,140145,runs/place-i1.rst
place-f1,5ae79ef,2026-12-24,global route,3,-0.186,-0.594,,0,,3118176,140412,runs/place-f1.rst
route-f1,3a4da53,2026-12-24,global route,3,-1.793,-28.98,,0,,3407858,,runs/route-f1.rst
bench-v1,ea9ba7d,2026-12-24,bench,3,,,,,,,,runs/bench-v1.rst
eco-t1,fbb1e21,2026-12-24,ECO edits (trial database without wiring),3,,,,,,,,runs/eco-t1.rst
cts-t1,1b95e9c,2026-12-24,post-tree repair,3,-0.046,-0.110,0.095,,,3253077,,runs/cts-t1.rst
bench-v2,74b4151,2026-12-25,bench,3,,,,,,,,runs/bench-v2.rst
virus-v1,0f1c3e3,2026-12-25,bench,3,,,,,,,,runs/virus-v1.rst
route-s1,6e12d67,2026-12-25,detailed route (stopped in pass 7),3,0.083,0.000,0.043,0,70,3330877,,runs/route-s1.rst
virus-v2,9512c36,2026-12-25,bench (synthesized netlist),3,,,,,,,,runs/virus-v2.rst
route-s2,a389687,2026-12-25,sign-off run (drc and lvs run again alone),3,-3.816,-498.1,-0.204,0,27390,3328330,152802,runs/route-s2.rst
route-s3,a1104b7,2026-12-25,sign-off run in two parts (drc and lvs beside),3,-0.423,-1.264,-0.065,0,0,3363520,154540,runs/route-s3.rst
route-s4,1e61709,2026-12-25,timing ECO and sign-off timing checks,3,-0.022,-0.022,-0.051,0,,3369513,,runs/route-s4.rst
eco-t2,e2e45cd,2026-12-26,power-virus ECO on route-s4's routed database (finishing-stage timing; virus power and ir),3,-0.416,-3.758,-1.946,,0,,,runs/eco-t2.rst
route-s5,2921f89,2026-12-26,make signoff from the global route (verdict FAIL on two stale rows; open slack clocks electrical rtl routing),3,-0.023,-0.023,0.039,0,0,3372322,,runs/route-s5.rst
route-s5 ECO rerun,569372e,2026-12-26,timing ECO again on route-s5's routes and sign-off slack (met),3,met,0,met,0,0,3372577,,runs/route-s5.rst
eco-t3 timing ECO,3100d13,2026-12-26,timing ECO with the SRAM input slew repair on route-s5's routes (stage's own extraction),3,0.075,0,0.045,0,0,,,runs/eco-t3.rst
eco-t3 power ECO,e1bf363,2026-12-26,power ECO with its timing round on route-s5's final database (sign-off slack met; virus IR VDD 0.894% VSS 0.768%),3,0.108,0,0.039,,0,3372650,,runs/eco-t3.rst
route-s6,0853d82,2026-12-26,make signoff from an empty build folder in 6 h 04 min (verdict FAIL on two stale rows; open electrical rtl routing record),3,0.043,0,0.037,0,0,3372024,,runs/route-s6.rst
route-s6 ECO rerun,3100d13,2026-12-26,timing ECO with the SRAM input repair on route-s6's routes (stage's own extraction),3,0.043,0,0.041,0,0,,,runs/route-s6.rst
route-s7,b4252ff,2026-12-26,make signoff on route-s6 routes from the timing ECO on in 2 h 48 min (verdict OPEN; no check failed; open electrical (spi_miso) rtl routing record),3,0.043,0,0.037,0,0,3372088,,runs/route-s7.rst
route-s7 ECO a,7df73a0,2026-12-26,power ECO on route-s7's database (failed: router refused diagonal wires left by in-session extraction; DRT-1010),3,0.041,0,0.041,,,,,runs/route-s7.rst
route-s7 ECO b,6818a9d,2026-12-26,power ECO on route-s7's database (built; its sign-off found a VDD-VSS short between two spare TopMetal1 straps; first sign-off killed for memory),3,,,,,,3372274,,runs/route-s7.rst
route-s7 ECO c,f949e06,2026-12-26,power ECO on route-s7's database with the strap spacing test (virus IR VDD 0.894% VSS 0.767%; 28 checks passed incl. drc lvs; failed rtl routing electrical record as the frozen design),3,0.102,0,0.037,,0,3372274,,runs/route-s7.rst
route-s7 layer probe,b4252ff,2026-12-26,global route of route-s6's input with Metal2/3/4/5 adjustments 0.65/0.45/0.10/0.10 (overflow 0 after extra rounds; wire +5%; setup 8 ns worse; not taken),3,-10.640,,,0,,,,runs/route-s7.rst
route-s7 slew probe,b4252ff,2026-12-26,design repair to a 1.0 ns slew target on route-s6's placement (stopped: no iteration in 80 min; killed for memory; not taken),3,,,,,,,,runs/route-s7.rst
release-r1,69897c9,2026-12-26,sign-off with --record of route-s7's frozen database (26 passed; failed only the record row that it asked to remove; open rtl routing electrical),3,0.043,0,0.037,,0,2794791,155110,runs/release-r1.rst
release-r1 ECO,a09aab2,2026-12-27,power ECO built again on route-s7's database (same 6_final.odb as f949e06's) and its sign-off with --record (SIGNOFF OPEN: 28 passed; open rtl routing electrical; virus IR VDD 0.894% VSS 0.767%),3,0.102,0,0.037,,0,2794978,,runs/release-r1.rst
rebuild-r1 a,ecce89f,2026-12-27,flow from an empty build folder (global route differed from route-s6's: the setup repair stopped on its 10 min budget after 3 rounds where route-s6 ran 4; stopped),3,-0.038,,,,,,,runs/rebuild-r1.rst
rebuild-r1 b,41cb35e,2026-12-27,"flow from an empty build folder with the setup repair bounded by rounds (to the GDS in 16,005 s; final database the same file as route-s7's; GDS the same apart from dates)",3,,,,0,0,,,runs/rebuild-r1.rst
bench-v3,7587e34,2026-12-28,"bench, coverage and mutants on the mended RTL of 6b646b6 with the directed cases in the search run (bench 8 of 8, 34.3 s with the flow beside; lines 100%, branches 99.7%; mutants 28 of 30 and 15 of 20)",3,,,,,,,,runs/route-s8.rst
route-s8 a,6b646b6,2026-12-27,"flow from an empty build folder on the mended RTL, to the timing ECO with one round (hold -0.022 ns at lane 2's coherent SRAM A_DIN[0] on the ECO's extraction; stopped)",3,0.073,0,-0.022,0,0,,129592,runs/route-s8.rst
route-s8 b,3329f38,2026-12-28,"timing ECO again with rounds on its own extraction (two rounds), finishing and GDS; flow's own timing",3,0.104,0,0.050,0,0,,129592,runs/route-s8.rst
route-s8 c,e9c6029,2026-12-28,"clock slew ECO (one leaf buffer to sg13g2_buf_16), finishing, GDS and make signoff with --record: the frozen command fails only on the clock slew pending row that it no longer needs (open: rtl, routing, electrical); own checks pass but check-antenna (3 nets over 200)",3,0.098,0,0.030,0,0,2792100,129592,runs/route-s8.rst
route-s8 eco,e9c6029,2026-12-28,"power ECO on route-s8's database and its sign-off: virus IR 0.908% (VDD 10.9 mV), SIGNOFF OPEN (open: rtl, routing, electrical); check-antenna marks the frozen design's 3 nets; no clock buffer moved",3,0.110,0,0.031,0,0,2792244,,runs/route-s8.rst
route-s8 d,25f6173,2026-12-28,"antenna ECO (14 diodes on six nets, one SRAM input buffer), finishing and GDS; sign-off timing group: slack 36 of 36, clocks 22 of 22, electrical open on its row; strict antenna deck: no violation of 31 rules",3,0.097,0,0.030,0,0,,,runs/route-s8.rst
route-s8 e,03e98dd,2026-12-28,"make signoff with --record on the antenna ECO's database: frozen command SIGNOFF OPEN (26 passed; open: rtl, routing, electrical); every own check passes, check-antenna included; 12,131 s",3,0.097,0,0.030,0,0,2792189,129592,runs/route-s8.rst
route-s8 eco2,03e98dd,2026-12-28,"power ECO on the antenna ECO's database and its sign-off: virus IR 0.908% (VDD 10.9 mV), SIGNOFF OPEN (28 passed; open: rtl, routing, electrical); own checks pass, check-antenna included; no clock buffer moved",3,0.113,0,0.031,0,0,2792334,,runs/route-s8.rst
route-s9 a,eac78f4,2026-12-29,"core rings 5 um apart: flow from synthesis in an empty folder (1 h 45 min at 14 threads), make signoff with --record (10,230 s): SIGNOFF OPEN (26 passed; open: routing, electrical, the latter with two loop-engine pins 2 to 4 ps over the slow slew limit beside the spi_miso row); rtl passes; check-topmetal2 passes (6,283 polygons)",3,0.018,0,0.013,0,0,2787664,129556,runs/route-s9.rst
route-s9 eco-a,eac78f4,2026-12-29,"power ECO on the first finish and its sign-off: virus IR 0.900% (VDD 10.8 mV), SIGNOFF OPEN (28 passed; open: routing, electrical with the same two pins); check-topmetal2 passes (7,295 polygons)",3,0.105,0,0.013,0,0,2787884,,runs/route-s9.rst
route-s9 b,3d3fa3b,2026-12-29,"timing ECO also buffers the driver of a standard-cell pin within 0.1 ns of its slew limit; stages from the timing ECO on (2,690 s) and make signoff with --record (12,307 s): SIGNOFF OPEN (26 passed; open: routing, electrical on the spi_miso row only); rtl passes; every own check passes, check-topmetal2 (6,283 polygons) included",3,0.017,0,0.013,0,0,2787679,129556,runs/route-s9.rst
route-s9 eco-b,3d3fa3b,2026-12-29,"power ECO on the second finish and its sign-off: virus IR 0.900% (VDD 10.8 mV), SIGNOFF OPEN (28 passed; open: routing, electrical); own checks pass, check-topmetal2 (7,295 polygons) included; no clock buffer moved",3,0.134,0,0.013,0,0,2787942,,runs/route-s9.rst
