stage,WNS,TNS,hold,overflow,DRC count,area,commit,record
synthesis,-1.267,-302.04,,,,2160538,working copy before b56b182,runs/synthesis_first.rst
synthesis,-1.050,-212.08,,,,2136822,3b8ad35,runs/placement_first.rst
placement,0.71,0.00,-0.66,0,,3292368,3b8ad35,runs/placement_first.rst
placement,0.71,0.00,-0.66,0,,3292368,42c0047 (CI on a clean clone),runs/placement_first.rst
cts,0.41,0.00,0.05,0,,2606974,8fa8077 (global route; skew 0.67 ns fails),runs/cts_first.rst
synthesis,,,,,,2135450,f0272fa (CI on a clean clone),runs/placement_first.rst
placement,0.29,0.00,-0.69,0,,,f0272fa (CI on a clean clone),runs/placement_first.rst
cts,0.26,0.00,0.09,0,,,0a49b72 (global route; clk skew bounded to 0.15 ns),runs/route_first.rst
route,0.066,0.00,0.049,0,0,2634033,0a49b72 (router's extraction; clock check passes),runs/route_first.rst
signoff,0.119,0.00,0.055,0,0,2634033,0a49b72 (sign-off run 1: FAIL on rtl structure power ir record),runs/signoff_first.rst
signoff,0.119,0.00,0.055,0,0,2634033,098a0ef (sign-off run 2: OPEN on size),runs/signoff_first.rst
signoff,0.156,0.00,0.053,0,0,2616022,6695229 (sign-off run 3: FAIL on rtl electrical; both pending),runs/signoff_first.rst
route,0.145,0.00,0.031,0,0,2634300,d142c1c (router's timer on the extraction per corner; designed control trees and tie cells),runs/closure_a.rst
signoff,,,,,,,87ebf6e (sign-off run 4: stopped; netlist unreadable for rtl structure crossings equiv; 8 pins at 1.514 ns),runs/closure_a.rst
signoff,0.278,0.00,0.049,0,0,2634300,d142c1c (sign-off run 5: FAIL on record only),runs/closure_a.rst
eco,0.565,0.00,0.035,0,0,,d142c1c (stepping B ECO; router's timer; 0 pins over 1.0 ns; 0.10% moved or resized),runs/eco_first.rst
signoff,0.278,0.00,0.049,0,0,2634300,baf7882 (sign-off run 6 with --record: SIGNOFF PASS),runs/closure_a.rst
signoff,0.681,0.00,0.036,0,0,,baf7882 (stepping B run B1 with --record: SIGNOFF PASS pic_b),runs/eco_first.rst
signoff,0.278,0.00,0.049,0,0,2634300,de2f426 (release run on a clean clone: SIGNOFF PASS pic with --release; stopped in stepping B's own checks to rerun on the extended test),runs/release_1_0.rst
signoff,0.278,0.00,0.049,0,0,2634300,8cd2485 (release 1.0: make release on a clean clone; SIGNOFF PASS pic with --release),runs/release_1_0.rst
signoff,0.681,0.00,0.036,0,0,,8cd2485 (release 1.0: make release on a clean clone; SIGNOFF PASS pic_b with --release),runs/release_1_0.rst
synthesis,-1.351,-568.33,,,,2139717,2ebc81a (RTL 1.1),runs/rtl_1_1.rst
route,0.858,0.00,0.027,0,0,2654389,working tree after 2ebc81a (first 1.1 layout; scan_en slew 1.124 ns),runs/layout_1_1.rst
route,0.282,0.00,0.029,0,0,2652471,c0fc674 (second 1.1 layout; control trees sized for their wire),runs/layout_1_1.rst
signoff,0.485,0.00,0.043,0,0,2656291,c0fc674 (1.1 sign-off run A1 with --record: SIGNOFF PASS pic),runs/release_1_1.rst
eco,0.531,0.00,0.034,0,0,,c0fc674 (1.1 stepping B ECO; router's timer; 0 pins over 1.0 ns; 0.08% moved or resized),runs/layout_1_1.rst
signoff,0.717,0.00,0.054,0,0,2657061,c0fc674 (1.1 sign-off run B1 with --record: SIGNOFF PASS pic_b),runs/release_1_1.rst
signoff,0.485,0.00,0.043,0,0,2656291,cc6eece (release 1.1: make release on a clean clone; SIGNOFF PASS pic with --release),runs/release_1_1.rst
signoff,0.717,0.00,0.054,0,0,2657061,cc6eece (release 1.1: make release on a clean clone; SIGNOFF PASS pic_b with --release),runs/release_1_1.rst
placement,0.76,0.00,-0.62,0,,3340547,working tree after 85606c5 (derivative floorplan 1: the main design's scripts on the small die; 2212 gcell edges over the adjusted capacity),runs/derivative_floorplans.rst
cts,0.761,0.00,0.070,0,,2654351,working tree after 85606c5 (derivative floorplan 1 at global route; 3373 edges over; fails the congestion bar),runs/derivative_floorplans.rst
placement,0.50,0.00,-0.68,0,,3341485,working tree after 85606c5 (derivative floorplan 2: east column on the south edge; 3322 edges over),runs/derivative_floorplans.rst
cts,0.325,0.00,0.074,0,,,working tree after 85606c5 (derivative floorplan 2 with area recovery at global route; 1971 edges over),runs/derivative_floorplans.rst
cts,0.337,0.00,0.065,0,,2691880,working tree after 85606c5 (derivative floorplan 3: history fence at 55%; 763 edges over),runs/derivative_floorplans.rst
route,0.083,0.00,0.043,0,0,,working tree after 85606c5 (first fenced layout; router's timer; clock skew 0.589 ns fails),runs/derivative_floorplans.rst
signoff,0.465,0.00,0.053,0,0,2661400,956423e (derivative trial sign-off: FAIL on electrical (scan-enable slew 1.6 ns) and record),runs/derivative_floorplans.rst
route,0.170,0.00,0.045,0,0,2681000,0acbd04 (derivative: settled placement and sharper clock tree; router's timer; clock 2.908 / 0.483 ns; 692 edges over),runs/derivative_floorplans.rst
route,0.249,0.00,0.027,0,0,2686530,d75225c (derivative: control trees after the last placement; router's timer; clock 2.565 / 0.506 ns; 813 edges over),runs/derivative_floorplans.rst
signoff,0.467,0.00,0.050,0,0,2686530,d75225c (derivative sign-off run C1 with --record: SIGNOFF PASS pic_compact; 61.03 mW),runs/derivative_floorplans.rst
signoff,0.485,0.00,0.043,0,0,2656291,42877ef (release 1.2: make release on a clean clone; SIGNOFF PASS pic with --release; routed DEF byte-identical to release 1.1's),runs/release_1_2.rst
signoff,0.717,0.00,0.054,0,0,2657061,42877ef (release 1.2: make release on a clean clone; SIGNOFF PASS pic_b with --release; routed DEF byte-identical to release 1.1's),runs/release_1_2.rst
signoff,0.467,0.00,0.050,0,0,2686530,42877ef (release 1.2: make release on a clean clone; SIGNOFF PASS pic_compact with --release),runs/release_1_2.rst
signoff,0.713,0.00,0.054,0,0,2710028,c2b510d (stepping B with 164 spare clusters: sign-off run 1.3-B1 in the working tree without the release bars; SIGNOFF PASS pic_b; 61.25 mW),runs/spares_b.rst
signoff,0.713,0.00,0.054,0,0,2710028,bed9ce5 (stepping C: sign-off run 1.3-C1 with --record in the working tree without the release bars; SIGNOFF PASS pic_c; five masks; 61.26 mW),runs/stepping_c.rst
signoff,0.713,0.00,0.054,0,0,2710028,6dc8857 (stepping B with spares: sign-off run 1.3-B2 with --record in the working tree on run 1.3-B1's layout; SIGNOFF PASS pic_b; stepping B's rows of runs/signoff.csv written again),runs/spares_b.rst
signoff,0.485,0.00,0.043,0,0,2656291,94da1b1 (release 1.3: make release on a clean clone; SIGNOFF PASS pic with --release; routed DEF byte-identical to release 1.1's),runs/release_1_3.rst
signoff,0.713,0.00,0.054,0,0,2710028,94da1b1 (release 1.3: make release on a clean clone; SIGNOFF PASS pic_b with --release; routed DEF byte-identical to run 1.3-B1's, with spares),runs/release_1_3.rst
signoff,0.713,0.00,0.054,0,0,2710028,94da1b1 (release 1.3: make release on a clean clone; SIGNOFF PASS pic_c with --release; routed DEF byte-identical to run 1.3-C1's; five masks),runs/release_1_3.rst
signoff,0.467,0.00,0.050,0,0,2686533,94da1b1 (release 1.3: make release on a clean clone; SIGNOFF PASS pic_compact with --release; routed DEF byte-identical to release 1.2's),runs/release_1_3.rst
route,0.584,0.00,0.029,0,0,,77a0607 (stepping A of RTL 1.2 with the pin table; router's timer; clock 2.804 / 0.532 ns),runs/release_1_4.rst
route,0.119,0.00,0.004,0,0,,77a0607 (derivative of RTL 1.2 with the pin table; router's timer at 60 ps hold uncertainty; clock 2.496 / 0.435 ns),runs/release_1_4.rst
signoff,0.784,0.00,0.038,0,0,2684621,77a0607 (release 1.4: sign-off run 1.4-A1 with --record in the working tree; SIGNOFF OPEN pic on the window goal; 62.97 mW),runs/release_1_4.rst
signoff,0.918,0.00,0.042,0,0,2738630,77a0607 (release 1.4: sign-off run 1.4-B1 with --record and -j 8 in the working tree; SIGNOFF OPEN pic_b on the window goal; 62.98 mW),runs/release_1_4.rst
signoff,0.516,0.00,0.028,0,0,2697138,77a0607 (release 1.4: sign-off run 1.4-D1 with --record in the working tree; SIGNOFF OPEN pic_compact on the window goal; 62.18 mW),runs/release_1_4.rst
signoff,0.918,0.00,0.042,0,0,2738630,77a0607 (release 1.4: sign-off run 1.4-C1 with --record and -j 8 in the working tree; SIGNOFF OPEN pic_c on the window goal and 9 pins over 1.0 ns slew; seven masks; 62.99 mW),runs/release_1_4.rst
signoff,0.918,0.00,0.042,0,0,2738630,bc6ee35 (release 1.5: sign-off run 1.5-B1 with --record and -j 8 in the working tree on release 1.4's layout built again; SIGNOFF OPEN pic_b on the window goal at 2557 cycles; 62.98 mW),runs/release_1_5.rst
signoff,0.918,0.00,0.042,0,0,2738630,bc6ee35 (release 1.5: sign-off run 1.5-C1 with --record and -j 8 in the working tree on release 1.4's layout built again; SIGNOFF OPEN pic_c on the window goal and 9 pins over 1.0 ns slew; 62.99 mW),runs/release_1_5.rst
signoff,0.516,0.00,0.028,0,0,2697138,bc6ee35 (release 1.5: sign-off run 1.5-D1 with --record in the working tree on release 1.4's layout built again; SIGNOFF OPEN pic_compact on the window goal at 2557 cycles; 62.18 mW),runs/release_1_5.rst
signoff,0.784,0.00,0.038,0,0,2684621,bc6ee35 (release 1.5: sign-off run 1.5-A1 with --record in the working tree on release 1.4's layout built again; SIGNOFF OPEN pic on the window goal at 2557 cycles; 62.97 mW),runs/release_1_5.rst
signoff,0.918,0.00,0.042,0,0,2738630,3eaae3f (release 1.6: sign-off run 1.6-C1 with --record and -j 8 in the working tree on the layout of stepping C that c5fa7f2 builds; SIGNOFF OPEN pic_c on the window goal alone; 63.00 mW),runs/release_1_6.rst
