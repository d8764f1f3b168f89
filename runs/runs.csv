run,design,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,notes
p1,RTL before integration,placed,-6.804,-1722.7,-0.551,,,1070538,58.74,stock placement; placed_timing at slow corner with ideal clocks
p2,RTL before integration,placed,0.586,0,-0.580,,,1124685,59.80,timing-driven placement and setup repair after placement
p3,integrated RTL,placed,0.673,0,-0.440,,,1111892,59.55,capture registers held beside the pin channels
c1,integrated RTL,cts,,,,,,,,spine with the gated nets listed: insertion 3.032 ns skew 0.968 ns (estimated wires)
c2,integrated RTL,cts,,,,,,,,tree builder alone: insertion 2.486 ns skew 0.370 ns (estimated wires)
c3,integrated RTL,cts,,,,,,,,spine kept with equal branches and padded heads: insertion 2.899 ns skew 0.445 ns
c4,integrated RTL,cts,0.378,0,0.100,,,,,spine kept with branches by length: insertion 2.555 ns skew 0.435 ns; slack after repair
b1,integrated RTL,placed,0.673,0,-0.440,,,1111892,59.55,make place; check-floorplan fails the core chain lengths (952 > 600); early PARTIAL with all items passed
b2,integrated RTL,routed,0.031,0,0.016,60 tracks on 59 edges,0,1153741,60.36,sign-off slack; memory clock pins on leaves: clock slew and memory pin slew over limits; routed clock 2.657 ns / 0.455 ns
b3,integrated RTL,routed,-0.161,-1.617,-0.017,336 tracks on 333 edges,0,,61,memory clock buffers and 10 % repair margins; routed clock 2.740 ns / 0.491 ns; 2 pins over capacitance
b4,integrated RTL,routed,0.281,0,-0.051,270 tracks on 265 edges,0,,61,setup and hold margins 0.3 / 0.15 ns and 20 % limit margins; routed clock 2.714 ns / 0.630 ns; 2 pins over slew
b5,integrated RTL,routed,0.202,0,0.071,588 tracks on 546 edges,0,1207900,61.4,clock tree evened out and repair on the routed layout; routed clock 2.628 ns / 0.470 ns; 2 pins over slew
b6,integrated RTL,routed,0.202,0,0.071,728 tracks on 597 edges,0,1208120,61.42,routed repair with the limit margins (before the last edits of the flow files); sign-off timing layout and crossings checks all pass; routed clock 2.631 ns / 0.473 ns; placed WNS 0.701 ns
b7,integrated RTL,routed,0.090,0,0.126,31 tracks on 31 edges,0,1205286,61.37,whole flow rerun with the files as they stand; sign-off timing layout and crossings checks all pass; routed clock 2.469 ns / 0.374 ns; placed WNS 0.546 ns
f1,integrated RTL,routed,,,,,0,,52,trial outline 3170 x 1980 um in its own variant: flow's final report worst slack +0.51 ns and 52% utilization
b8,integrated RTL,routed,0.024,0,0.047,5 tracks on 5 edges,0,1199006,51.84,outline 3170 x 1980 um; chains end on reset flops; routed clock 2.459 ns / 0.445 ns; whole sign-off run: every check passed but record (no recorded figures yet)
e1,integrated RTL,routed,0.387,0,0.140,none reported,0,,,ECO on b8 with the cones repaired on placement estimates: 32 added 21 moved 36 resized 137 removed (hold buffers of the output paths); slack from the flow's extraction with the ECO SDC; changes not needed and dropped
e2,integrated RTL,routed,0.023,0,0.047,none reported,0,1199006,51.84,ECO on b8: 69 m_axis pins to the north edge with repair on global routes; no cell added moved or resized; wiring of 69 nets changed; sign-off slack and electrical pass; routed clock 2.459 ns / 0.445 ns
b9,held table entry,routed,0.069,0,0.095,0 at the end (1 track on 1 edge during repair),0,1204165,51.92,clean checkout of 4ecc529; chains of 951 to 952 flops; routed clock 2.438 ns / 0.377 ns; whole sign-off SIGNOFF PASS with --record; extra DRC rules on their own: no marker but LU.c and LU.c1 unfinished after 6 h 10 min; antenna rules with diodes per layer: no marker; rebuilt from a clean checkout of 5f36a87 on a replaced machine: same DEF as the extra DRC second run and the same sign-off figures; SIGNOFF PASS; extra DRC second run: no marker on every finished part; LU.c and LU.c1 and the 179-rule part stopped after 4 h 25 min; LU.c and LU.c1 in strips (make latchup; final run at 32913ff): no marker on any of the 20 strips
e3,held table entry,routed,0.069,0,0.095,none reported,0,1204170,51.92,ECO on b9: 69 pins to the north edge and their nets rerouted; one antenna diode added by the router; whole sign-off SIGNOFF PASS with --record; routed clock 2.438 ns / 0.377 ns; extra DRC rules on their own: no marker but LU.c and LU.c1 unfinished after 4 h 43 min; antenna rules with diodes per layer: no marker; rebuilt from a clean checkout of 5f36a87 on a replaced machine: same DEF as the extra DRC second run and the same sign-off figures; SIGNOFF PASS; extra DRC second run: no marker on every finished part; LU.c and LU.c1 and the 179-rule part stopped after 4 h 8 min; LU.c and LU.c1 in strips (final run at 32913ff): no marker; the two strips that the ECO changed run on their own; the other 18 taken from the base after an exclusive or of their rule layers
b10,mended RTL,routed,0.234,0,0.023,0 at the end (1 track on 1 edge in the last iterations),0,1205262,51.94,clean checkout of c00f604 (queue of four pilot entries; idle load needs a quiet input; store hold after a one-carrier symbol); chains of 981 to 982 flops; routed clock 2.348 ns / 0.405 ns; whole sign-off SIGNOFF PASS with --record; release bars passed; antenna rules with diodes per layer: no marker; LU.c and LU.c1 in strips: no marker
e4,mended RTL,routed,0.234,0,0.023,none reported,0,1205262,51.94,ECO on b10 by make eco: 69 pins to the north edge and their nets rerouted; no cell added moved resized or removed (0 of 78910 disturbed); 3664 clock-tree cells equal; whole sign-off SIGNOFF PASS with --record; routed clock 2.348 ns / 0.405 ns; slowest output transition 1.38 ns (m_axis_tdata[59]); release bars passed; antenna rules with diodes per layer: no marker; LU.c and LU.c1 in strips: no marker (all 20 strips as the base)
