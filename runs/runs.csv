run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,members,change
r01,2026-12-22,uncommitted,placement,0.72,0.00,,138194,,970229,95392,24,first full flow on the complete RTL
r02,2026-12-22,uncommitted,placement,0.24,0.00,,384510,,1031275,103105,24,pick and striper held in the east spine during global placement
r03,2026-12-22,uncommitted,placement,0.09,0.00,,57163,,984342,96003,24,partial blockages in channels A to E and soft blockages at their mouths
r04,2026-12-22,uncommitted,floorplan,,,,,,,,24,write-side and read-side regions; global placement refused them
r05,2026-12-22,uncommitted,placement,0.08,0.00,,144745,,995994,95931,24,r03 with timing-driven global placement off
r06,2026-12-22,uncommitted,placement,0.22,0.00,,110602,,956515,93065,24,r03 with a 1.5 ns slew limit
r07,2026-12-22,uncommitted,placement,0.05,0.00,,22467,,804089,80557,16,r03 at 16 members
r08,2026-12-22,uncommitted,placement,0.59,0.00,,74597,,840151,84364,18,r03 at 18 members
r09,2026-12-22,uncommitted,placement,0.07,0.00,,61443,,907833,90564,20,r03 at 20 members
r10,2026-12-22,uncommitted,placement,0.27,0.00,,66787,,952539,94631,22,r03 at 22 members
r11,2026-12-22,uncommitted,placement,0.73,0.00,,139040,,966248,95420,24,r01 floorplan with placement seed 2
r12,2026-12-22,uncommitted,placement,0.81,0.00,,74826,,963997,94785,24,r03 floorplan with placement seed 2
r13,2026-12-22,uncommitted,placement,0.65,0.00,,99925,,963157,95025,24,r01 floorplan with placement seed 3
r14,2026-12-22,uncommitted,placement,0.23,0.00,,94715,,987810,98065,24,r03 floorplan with placement seed 3
r15,2026-12-22,uncommitted,placement,0.28,0.00,,32661,,830625,82930,17,r03 at 17 members with placement seed 1
r16,2026-12-22,uncommitted,placement,0.70,0.00,,33188,,791203,78432,16,r03 at 16 members with placement seed 2
r17,2026-12-22,uncommitted,placement,0.15,0.00,,459270,,1038641,103669,24,r03 and the read side held in the east spine
r18,2026-12-22,uncommitted,placement,0.10,0.00,,471854,,1036306,103136,24,r17 with placement seed 2
r19,2026-12-22,uncommitted,placement,0.09,0.00,,57163,,984342,96003,24,r03 repeated; the flow reused r01's netlist database (see r24)
r20,2026-12-22,uncommitted,placement,0.16,0.00,,31419,,802702,79728,16,r03 at 16 members on the RTL of 7f1f6e7
r21,2026-12-22,uncommitted,placement,0.99,0.00,,107547,,810975,80465,17,r03 at 17 members on the RTL of 7f1f6e7
r22,2026-12-22,uncommitted,placement,0.16,0.00,,19570,,828093,82041,17,r21 with placement seed 2
r23,2026-12-22,uncommitted,placement,0.25,0.00,,76681,,987162,97792,24,banks on the met4 and row grid; packet pins at channel C; supply nets vccd1 and vssd1; r01's netlist
r24,2026-12-22,uncommitted,placement,-0.11,-5.78,,82979,,990172,97997,24,r23 on the RTL of 7f1f6e7 after the stale-database fix
r25,2026-12-22,uncommitted,placement,0.55,0.00,,105926,,821301,81224,17,r24 on the RTL of 7a0f8dc with 17 members
r26,2026-12-22,uncommitted,clock tree,0.59,0.00,0.15,,,845910,82929,17,r25 carried through the clock tree and its repair (a trial of the stage's hooks)
r27,2026-12-22,c058bf6,global route,0.650,0.00,0.150,129936,,849506,82964,17,first run of the clock tree and global route stages; overflow along channel C
r28,2026-12-22,77f4a48,global route,0.462,0.00,0.150,76235,,862059,83284,17,narrow status read-back and chained read select (RTL)
r29,2026-12-22,77f4a48,global route,0.205,0.00,0.150,42106,,863466,83097,17,r28 with write channels at 20% density
r30,2026-12-22,77f4a48,global route,0.359,0.00,0.150,70071,,872888,84023,17,r29 with pick striper and playout in a spine region below row 3's top
r31,2026-12-22,77f4a48,global route,0.351,0.00,0.150,55735,,869411,85078,17,r30 with the region removed after global placement
r32,2026-12-22,77f4a48,global route,0.462,0.00,0.150,76235,,862059,83284,17,r28 repeated from the commit; same netlist and figures
r33,2026-12-22,77f4a48,placement,,,,,,,,17,r29 repeated from the commit; stopped once its netlist equalled r29's
r34,2026-12-22,77f4a48,global route,0.356,0.00,0.150,985546,,991263,,17,r31 and a west region for the writer's units; west strip at 80%
r35,2026-12-22,77f4a48,global route,0.230,0.00,0.150,1315930,,1036870,,17,r34 without the write channels' density limit
r36,2026-12-22,77f4a48,global route,0.205,0.00,0.150,19354,,863466,83097,17,r29's tree with layer adjustments 0.1 and 0.05; detailed routing estimate worse
r37,2026-12-22,77f4a48,global route,0.241,0.00,0.150,40860,,874196,84600,17,r31 with the spine region up to the keep-out; kept
r38,2026-12-22,77f4a48,global route,0.310,0.00,0.150,138917,,891261,,17,r37 and the register file and APB bridge in the south-west corner
r39,2026-12-22,77f4a48,global route,0.411,0.00,0.151,29903,,742008,71189,12,r29's floorplan at 12 members; overflow only in channel C
r40,2026-12-22,77f4a48,global route,0.241,0.00,0.150,40860,,874196,84600,17,r37's settings from a clean checkout by make route-checks; same figures
r41,2026-12-22,77f4a48,global route,0.322,0.00,0.150,33357,,880878,,17,r40 on a 2830 x 2186 um die with channels B C D 27 49 35 um wider (trial outside the repository)
r42,2026-12-22,77f4a48,global route,0.346,0.00,0.150,45067,,876070,,17,r40 with test_mode free in the flow mode (test-mode reset tree timed)
r43,2026-12-22,77f4a48,global route,0.409,0.00,0.150,46549,,764582,,12,r42 at 12 members
r44,2026-12-22,77f4a48,final,0.033,0.00,0.062,6943,0,750289,,12,r43 without the spine region and with the test-mode hold step; routed clean
r45,2026-12-22,77f4a48,global route,0.016,0.00,0.098,25121,,875815,,17,r44 at 17 members; 510 gcell edges short
r46,2026-12-22,77f4a48,global route,,,,,,,,17,r45 with the striper and playout in a spine region; stopped at 23044 edges short
r47,2026-12-22,77f4a48,global route,0.181,0.00,0.150,16286,,,,17,r45 with the read channels at 20%; 3344 edges short
r48,2026-12-22,77f4a48,global route,0.016,0.00,0.098,25121,,875815,,17,r45 with 100 congestion rounds; same result
r49,2026-12-22,77f4a48,global route,0.337,0.00,0.101,56361,,874632,,17,r45 with the playout held by the TDM pins and the flow's reset bound at 8.90 ns; 16791 edges short
r50,2026-12-22,77f4a48,global route,0.090,0.00,0.104,52323,,867440,,17,r49 without the playout region; 15955 edges short
r52,2026-12-22,77f4a48,global route,0.090,0.00,0.104,41036,,867440,,17,r50 with layer adjustments 0.15; 15183 edges short
r53,2026-12-22,77f4a48,global route,0.016,0.00,0.098,15573,,875815,,17,r45's tree database routed again with layer adjustments 0.15; 450 edges short
r54,2026-12-22,77f4a48,final,-0.091,-0.53,0.046,11016,0,753516,,12,r44 with the routed repair (reset pins aimed at 8.90 ns) and clkbuf_4; test-mode recovery -0.356
r55,2026-12-22,77f4a48,global route,0.084,0.00,0.096,67282,,885169,,17,r45 with clkbuf_4 and the playout held by the TDM pins; 28940 edges short
r56,2026-12-22,77f4a48,global route,0.090,0.00,0.104,52323,,867440,,17,flow of r55 without the playout region (as r50); 15955 edges short
r57,2026-12-22,77f4a48,global route,0.267,0.00,0.087,20552,,742751,,12,r56 at 12 members; clean first route stopped after the repair's reroute (GRT-0232)
r58,2026-12-22,77f4a48,global route,0.267,0.00,0.087,13906,,742751,,12,r57 with layer adjustments 0.15; stopped again after the repair's reroute
r59,2026-12-22,77f4a48,final,-1.796,-191.65,0.100,6387,0,742751,,12,r58 with no repair after global route (repair on extracted parasitics only); routed clean but far from timing
r60,2026-12-22,77f4a48,global route,0.090,0.00,0.104,41036,,867440,,17,r59 at 17 members; first route 12473 edges short
r61,2026-12-22,77f4a48,global route,0.267,0.00,0.087,,,742751,,12,repair after global route restored with congestion allowed in its reroute; stopped by a wrong check of the first route
r62,2026-12-22,77f4a48,global route,0.090,0.00,0.104,40469,,867440,,17,r61 at 17 members; first route 9442 edges short
r63,2026-12-22,77f4a48,final,-2.800,-406.93,-0.028,6387,0,742751,,12,r61 with the first-route check mended; routed clean but the routed repair found -3.99 ns and could not recover it
r64,2026-12-22,77f4a48,final,-0.092,-0.50,0.044,5211,0,753624,,12,the flow as delivered at 12 members: r44 with clkbuf_4 and the repair on extracted parasitics; routed clean
r65,2026-12-22,77f4a48,global route,0.016,0.00,0.098,24460,,876864,,17,the flow as delivered at the RTL's 17 members; first route 151 edges short (997 after the rounds)
r66,2026-12-22,7f906e5,global route,0.016,0.00,0.098,24460,,,83044,17,the CI target from a clean checkout; the same global route as r65 line for line (151 edges short on the first route)
r67,2026-12-22,7f906e5,global route,0.118,0.00,0.104,34330,,849984,,17,spine copy of the configuration over a 43-bit write bus (RTL not committed); first route 2001 edges short against 151; pick and striper placed in the west strip
r68,2026-12-22,8ab6c4d,final,-0.104,-0.28,0.045,2,0,,101656,17,bank field turned into six columns of two with a logic band above; first full-size layout to route (0 router violations)
r69,2026-12-22,8ab6c4d,global route,,,,14025,,,,17,r68 with each bank's capture registers held in its read channel by a placement region; overflow and not kept
r70,2026-12-22,e8b0c64,sign-off,-0.199,-85.75,0.031,2,0,826715,81793,17,r68 rebuilt; first whole sign-off run fails slack (read chain -0.038 ns; test-mode reset recovery -0.199 ns) and electrical and crossings and structure; DRC and LVS and IR pass
r71,2026-12-22,3b4899b,sign-off,0.018,0.00,0.095,138,0,821980,81871,17,frozen outline 2780 x 1983 um and the routed ECO in capture then functional mode; sign-off open only on one net's slew and load
r72,2026-12-22,e88c063,sign-off,0.213,0.00,0.095,138,0,821976,81870,17,ECO sizes up drivers still over their limits; SIGNOFF PASS in every mode and corner
r73,2026-12-22,uncommitted,final,0.162,0.00,0.084,130,0,,,17,r72 with a whole global route after the repair; 130 edges still short of free tracks and the test modes 0.17 ns worse; not kept
r74,2026-12-23,uncommitted,global route,,,,1608,,,,17,r72 with each bank's capture registers and chain link held by a region beside its read pins; 1608 edges short at the first route; stage stopped; not kept
r75,2026-12-23,uncommitted,global route,,,,390,,,,17,r72 with no logic rebuilt by any repair; 343 edges short after the slew repair and 390 after routing anew; stage stopped; not kept
r76,2026-12-23,668727e,global route,0.410,0.00,,34,,,,17,r72's placement with a 25% slew and load repair at the clock tree stage; 4 edges short after the slew repair and 34 after the setup repair; kept
r77,2026-12-23,uncommitted,global route,0.481,0.00,,199,,,,17,r76 with a 0.5 ns setup margin at the clock tree stage; 1768 repair buffers and 199 edges short; not kept
r78,2026-12-23,c99cef0,final,-1.280,,0.064,323,0,,,17,the SR-6 RTL with r76's flow; pick loop -0.348 ns (func) and rst_n to the north-east trackers -1.280 ns (test modes) at the slow corner; 323 edges short
r79,2026-12-23,uncommitted,global route,,,,1837,,,,17,r78 with the pick held in a region during global placement and the reset synchronizer at channel 3's mouth; 1837 edges short at the first route; stage stopped
r80,2026-12-23,uncommitted,global route,,,,1781,,,,17,r78 with only the reset synchronizer held at channel 3's mouth; 1781 edges short after the slew repair; stage stopped
r81,2026-12-23,uncommitted,global route,,,,462,,,,17,r78 with the reset synchronizer held in the band's middle above channel 3; 462 edges short after the slew repair and 1084 nets across the band's lower edge against 930 tracks; stage stopped
r82,2026-12-23,7afa810,global route,,,,273,,,,17,the pick's own offer registers; the repair's incremental routes left 1071 nets across the band's lower edge against 930 tracks and the stage stopped
r83,2026-12-23,uncommitted,final,-0.383,,-0.024,204,0,,,17,r82 with the route kept for detailed routing; pick loop -0.113 ns; test modes' reset path -0.383 ns after the capture ECO pass had taken it from +0.089 ns; port hold -0.024 ns
r84,2026-12-23,uncommitted,final,-1.053,,0.142,204,0,,,17,r83 with each ECO pass kept only if its own mode gained and hold passes at the fast corner; hold met but the functional pass cost the test modes 1.1 ns
r85,2026-12-23,31d4723,final,0.047,0.00,0.143,219,0,,,17,far bound without reset and ECO passes judged on both modes; route checks met; sign-off's slack check read the test modes' reset recovery at -0.057 ns
r86,2026-12-23,6ed2afd,sign-off,0.158,0.00,0.137,219,0,847922,84762,17,ECO passes judged by how far both modes fall short of the target; SIGNOFF PASS in every mode and corner
r87,2026-12-23,03a27fd,global route,,,,2479,,,,17,protection revision in the frozen outline with the base's channel guides; placement packed cells to a density of 0.99 and the first global route left 2479 gcell edges short; stopped in detailed routing
r88,2026-12-23,uncommitted,placement,,,,2304,,,,17,r87 with the placer's density held to 0.75 as cells swell (congestion probe)
r89,2026-12-23,uncommitted,placement,,,,3067,,,,17,r87 with no room made for wires in placement (congestion probe)
r90,2026-12-23,uncommitted,placement,,,,45,,,,17,r88 with every channel guide opened to 50% in read channels and 40% elsewhere (congestion probe)
r91,2026-12-23,uncommitted,placement,,,,272,,,,17,r88 with guides at 65% and 55%; the mouth of read channel 3 crowds (congestion probe)
r92,2026-12-23,uncommitted,placement,,,,25,,,,17,r88 with only the vertical channels opened to 50% and 40% (congestion probe)
r93,2026-12-23,uncommitted,placement,,,,0,,,,17,guides at 50% and 40% with the placer's own density limit (congestion probe)
r94,2026-12-23,ec5fd75,final,-1.975,,0.137,0,0,,,17,r93 through the whole flow; the clock tree went 19 levels deep and 0.8 ns later than the base; test-mode reset recovery -1.975 ns and the pick loop -0.415 ns
r95,2026-12-23,uncommitted,clock tree,,,,,,,,17,r94 with sink clusters of 8; 10 to 12 levels and 2.76 to 3.14 ns of latency but 374 ps of skew
r96,2026-12-23,uncommitted,final,-0.532,,0.133,7,0,,,17,r94 with sink clusters of 12 within 60 um; latency 2.85 to 3.06 ns; reset recovery -0.418 ns and the pick loop -0.532 ns; ECO passes dropped
r97,2026-12-23,uncommitted,route,,,,0,2,,,17,r96 with the test-mode reset bypass fixed at the top of channel 3; reset recovery -0.124 ns before the ECO; pick loop -0.837 ns
r98,2026-12-23,uncommitted,clock tree,,,,,,,,17,r97 with a useful skew of 0.4 ns for the tree builder; the same tree as r97; stopped
r99,2026-12-23,uncommitted,final,0.255,0.00,0.138,0,0,903638,,17,r97 with the netlist synthesized at high effort (72032 cells); every route check passes
r100,2026-12-23,c3a9964,sign-off,0.354,0.00,0.108,0,0,921530,91532,17,r99 with a buffer put back on the two input ports that setup repair left bare; SIGNOFF PASS pwb_prot in every mode and corner
r101,2026-12-23,16d80ab,sign-off,0.158,0.00,0.137,219,0,847922,84762,17,make signoff from a clean checkout with the record: base final DEF equal to r86's; SIGNOFF PASS pwb with lock run apart
r102,2026-12-23,16d80ab,sign-off,0.354,0.00,0.108,0,0,921530,91532,17,make signoff from a clean checkout with the record: protection final DEF equal to r100's; SIGNOFF PASS pwb_prot with lock run apart
r103,2026-12-23,d901168,release,0.158,0.00,0.137,219,0,847922,84762,17,release bars on r101's build with the base bench's ring tests; own runs catch 28 of 30 and 19 of 20 mutants; SIGNOFF PASS pwb
r104,2026-12-23,1080b5d,release,0.354,0.00,0.108,0,0,921530,91532,17,release bars on r102's build with the drop's bench rebased on the ring tests; own runs catch 27 of 30 and 19 of 20 mutants; SIGNOFF PASS pwb_prot
r105,2026-12-24,uncommitted,route,,,,0,8,,,17,release 1.2 trial: the base synthesized at high effort (65769 cells) with the drop's channel guides and sink clusters and the reset bypass fixed; none short after the global-route stage with 1103 repair buffers; 8 router violations at the keep-out obstructions' south edge and 22 antenna nets; stopped
r106,2026-12-24,uncommitted,global route,-2.070,,,265,,,,17,r105 with release 1.1's channel guides of 30% and 20% (7 threads); 265 edges short and 2691 repair buffers; not kept
r107,2026-12-24,uncommitted,final,0.249,0.00,0.138,0,0,826393,,17,r105 with the row under the obstructions' south edge trimmed; every route check met; sign-off's slack check read +0.125 ns functional and +0.191 ns in the test modes
r108,2026-12-24,uncommitted,final,0.277,0.00,0.141,36,0,,,17,protection revision with the base's trimmed row; 36 edges short after the global-route stage; not kept: the drop keeps release 1.1's rows
r109,2026-12-24,uncommitted,final,0.189,,0.129,0,0,,,17,r107 with the base's functional ECO pass aimed 0.5 ns past zero and run twice; sign-off's slack check read +0.317 ns functional and +0.189 ns in the test modes
r110,2026-12-24,96b6d4b,sign-off,0.189,0.00,0.129,0,2,833059,83094,17,make signoff with the record from a clean checkout: base final DEF equal to r109's; SIGNOFF FAIL pwb on drc alone (two ct.1_b markers on one via over a cell contact that the LEF leaves out)
r111,2026-12-24,96b6d4b,sign-off,,,,0,,,,17,the drop's whole run in the same make signoff (final DEF equal to release 1.1's); stopped out of memory when a second whole run was started in another checkout by mistake
r112,2026-12-24,96b6d4b,release,0.354,0.00,0.108,0,0,921530,91532,17,release bars on r110's build of the drop (final DEF equal to release 1.1's); own runs catch 27 of 30 and 19 of 20 mutants; SIGNOFF PASS pwb_prot
r113,2026-12-24,bbaebef,sign-off,0.189,0.00,0.129,0,0,833059,83094,17,whole run with the record on a clean checkout's layout with the contact repair (final DEF a2ca2bde); no edge short and 0 router violations; SIGNOFF PASS pwb
r114,2026-12-24,8dd4428,release,0.189,0.00,0.129,0,0,833059,83094,17,release bars on r113's build; own runs catch 28 of 30 and 19 of 20 mutants with lines 99.6% and branches 99.2%; SIGNOFF PASS pwb
r115,2026-12-24,e31e8ff,sign-off,0.189,0.00,0.129,0,0,833059,83094,17,make signoff from a clean checkout: base final DEF equal to r113's; every own check passed; SIGNOFF PASS pwb with the record check
r116,2026-12-24,e31e8ff,sign-off,0.354,0.00,0.108,0,0,921530,91532,17,make signoff from a clean checkout: the drop's final DEF equal to release 1.1's; SIGNOFF PASS pwb_prot
r117,2026-12-24,uncommitted,global route,,,,55,,,,17,drop with the spares and the row under the keep-out's obstructions trimmed; none short after the first route and 55 after the stage's repair; a placement density of 0.60 in place of 0.62 gave the same placement
r118,2026-12-24,uncommitted,global route,,,,13,,,,17,r117 with a 50% density guide over the band under the keep-out; the band there fell from 47.7% to 31.9% full and the edges moved west
r119,2026-12-24,uncommitted,global route,,,,1313,,,,17,r117 with the guide at 65%; the global-route stage's repair took the band at (496.8 759.0) um to 175%; third trial with the row trimmed: release 1.1's rows stay
r120,2026-12-24,uncommitted,final,-0.421,,0.078,0,0,956214,94783,17,drop with the spares on release 1.1's rows: none short; the global-route repair added 3180 buffers and 40000 um2 (61.5% of the free area) and the trackers' offer paths end at -0.421 ns
r121,2026-12-24,uncommitted,final,-0.519,,0.136,0,0,918876,91538,17,r120 without the global-route stage's repair: 59.1% of the free area; the test modes' reset tree at -1.222 ns which the capture setup pass lengthened to -1.505 ns
r122,2026-12-24,db4e405,final,-0.757,,0.126,0,0,919880,91627,17,r121 with a capture sizing pass ahead of the capture setup pass: test modes -1.222 to +0.011 ns; functional passes dropped at -0.755 ns; the drop's metal revision 0 (final DEF 8efb1f90)
r123,2026-12-24,uncommitted,final,-0.750,,0.126,0,0,,,17,r120 with the repair's end share at 10% and at 0%: the same layout both times and no gain
r124,2026-12-24,8dd4428,final,0.258,,0.138,0,0,,,17,release 1.2 rebuilt: final DEF equal to release 1.1's drop (d59b2151); its global-route repair added 1113 buffers and +0.3% area
r125,2026-12-24,uncommitted,final,-0.071,,0.111,0,0,,,17,the drop's new netlist without the spares and without the global-route repair
r126,2026-12-24,uncommitted,final,-0.246,,0.137,0,0,,,17,the drop's new netlist without the spares with the global-route repair
r127,2026-12-24,uncommitted,eco,-0.421,,,0,0,,,17,first metal revision 1 ECO on r120's database: 5 spares joined at 2.6 to 4.2 ns of slack; worst slack unchanged; no router violation; a router diode in the first try was refused
r128,2026-12-24,db4e405,sign-off,-0.759,-18.58,0.116,0,0,919880,91627,17,whole run on r122's layout: SIGNOFF FAIL pwb_prot on slack and slew (listed) and on the record; frozen passed apart (its first try read the base's DEF while it was written); IR 2.51%; 300.97 mW
r129,2026-12-24,715fa3a,sign-off,-0.759,-18.73,0.116,0,0,919880,91627,17,metal revision 1 on r122's final database with 7 spares: frozen base layers pins pin order and outline with 0 cells added removed moved or resized and 50 nets rerouted; equiv and rtl pass; SIGNOFF FAIL pwb_prot_m1 on slack and slew (listed); recorded
r130,2026-12-24,uncommitted,eco,0.203,,0.137,0,,,,17,drop with the clock-tree repair aimed 1.0 ns past zero: +1.081 ns after the tree by the estimate and +3372 um2; routed +0.203 ns functional and +0.257 ns capture by the flow's timer; the antenna check after the ECO found 28 rerouted nets
r131,2026-12-24,uncommitted,eco,-0.714,,,,,,,17,the routed ECO on r122's database with the tool's area price at 20: capture sizing as before and the functional pass dropped for the capture mode's loss; no gain and not kept
r132,2026-12-24,uncommitted,eco,-0.131,,,,,,,17,r130 with the tree repair at 1.3 ns: routed -0.131 ns functional and -0.403 ns capture before the ECO; stopped
r133,2026-12-24,uncommitted,sign-off,0.131,,0.076,0,2,,,17,r130 with antenna rounds after each ECO route: antennas 0; sign-off's slack and electrical checks alone: bank 2's output 31 at 29.2 fF over 27.56 and 11 pins at 1.233 ns slew on a port's net; two router violations at a cell under the keep-out's obstruction
r134,2026-12-24,uncommitted,cts,,,,,,,,17,probe on r130's tree database: moving every cell with a pin under the keep-out's obstructions moved 42 cells up to 322 um; only cells beside router violations move since
r135,2026-12-24,uncommitted,sign-off,0.137,,0.076,0,0,,,17,the keep-out pass (one cell) and a limits pass with the design repair: slew and load met but the test modes' reset bound at -1.060 ns (341 endpoints)
r136,2026-12-24,uncommitted,sign-off,0.136,,0.089,0,0,,,17,the limits pass kept only with both modes' slack positive: dropped in the functional (-1.19 ns) and capture (-0.95 ns) forms; bank 2's load and 9 slew pins left
r137,2026-12-24,uncommitted,sign-off,0.177,,0.089,0,0,,,17,buffers on nets behind SRAM outputs and input ports and a listing at 0.9 ns in the driver repair: load met; 7 pins at 1.117 ns behind a gate of bank 8
r138,2026-12-24,uncommitted,sign-off,0.166,,0.089,0,0,,,17,and buffers behind logic gates: sign-off's slack and electrical checks pass (test modes +0.567 ns); the base rebuilt with the script at each step to its final DEF a2ca2bde
r139,2026-12-24,c436732,final,0.222,,0.137,0,0,,,17,r138's layout rebuilt at c436732: final DEF d65713c6 as r138's; metal revision 1 on it with 7 spares (final DEF 7958cd0b); route checks of both pass
r140,2026-12-24,c436732,sign-off,0.166,,0.089,0,0,923658,92965,17,whole run on r139's layout with --record: SIGNOFF PASS pwb_prot 30 passed; 59.44% of the free area with spares; IR 2.51%; 299.7 mW
r141,2026-12-24,c436732,sign-off,,,,,,,,17,metal revision 1 on r139's database: the electrical check failed (a join 141 um from its logic at 1.466 ns of slew); stopped
r142,2026-12-24,c436732,sign-off,0.166,,0.089,0,0,923658,92965,17,release run of r140's layout: SIGNOFF PASS pwb_prot 31 passed
r143,2026-12-24,b1d6f94,sign-off,0.167,,0.089,0,0,923658,92965,17,metal revision 1 with the nearest spares and a buffered wake (10 spares) with --record: SIGNOFF PASS pwb_prot_m1 30 passed; frozen 0 cells added removed moved or resized and 148 nets rerouted; final DEF e9c649dc
r144,2026-12-24,b1d6f94,sign-off,0.167,,0.089,0,0,923658,92965,17,release run of metal revision 1 (r143's layout): SIGNOFF PASS pwb_prot_m1 31 passed
r145,2026-12-25,uncommitted,eco,-0.283,,,,,,,17,first layouts of the realigner and APB bridge repairs: base +0.467 ns functional by the flow's timer; the drop -0.283 ns on the trackers' sweep (two compares in series into offer_slot)
r146,2026-12-25,2b98181,eco,0.499,,0.122,0,,,,17,the sweep compares slot b with slot a and with the offer at once: drop +0.499 functional and +0.762 capture by the flow's timer; base +0.352 and +0.352
r147,2026-12-25,2b98181,sign-off,0.159,,0.134,0,,850990,,17,sign-off's physical checks alone on r146's base: all pass
r148,2026-12-25,2b98181,sign-off,0.386,,0.105,0,,935430,,17,sign-off's physical checks alone on r146's drop: all pass; cell area 935430 um2 is 60.2% of the free area against the goal of at most 60%
r149,2026-12-25,b0bc21a,route,-1.02,,,24,6,,,17,the drop with the empty return taking E from new arrivals: 24 gcell edges short and 17% of the die over capacity; the routed ECO stopped on the layout's faults
r150,2026-12-25,uncommitted,eco,-1.10,,,1197,,,,17,probe: the wait's settling term taken from registers alone: 1197 gcell edges short; not kept
r151,2026-12-25,364d4b6,final,-0.126,,0.109,0,0,,,17,settling from registers and the scan's stale drop registered: no edge short and no router violation; -0.126 ns on 14 tracker offer registers by the flow's timer; base +0.214 and +0.268
r152,2026-12-25,1bf0777,final,-0.126,,,,0,,,17,metal revision 1 on r151's database A after the join plan reads inverted inputs and the second tie of a group: 10 spares; 18 nets routed again
r153,2026-12-25,364d4b6,sign-off,0.262,,0.130,0,0,851452,83822,17,whole run on r151's base with --record: SIGNOFF PASS pwb 29 passed; IR 2.49%; 294.6 mW; mutants 27 of 30 and 19 of 20
r154,2026-12-25,364d4b6,sign-off,0.262,,0.130,0,0,851452,83822,17,release run of r153's layout: SIGNOFF PASS pwb 30 passed
r155,2026-12-25,364d4b6,sign-off,,,,0,,,,17,whole run on r151's drop: slack equiv frozen routing lvs ir and power pass; electrical 5 pins at up to 1.009 ns; clock slew 159.9 ps at 28 pins (tt); its function checks read a stale testbench copy; drc and goals unfinished at the time of the record
r156,2026-12-25,1bf0777,sign-off,,,,,,,,17,metal revision 1's layout checks alone: frozen 4 of 4 and antenna pass; equiv found no synthesis netlist (not built)
r157,2026-12-25,364d4b6,function,,,,,,,,17,the drop's function checks on the committed testbench: bench 16 of 16; coverage fails on the extra bench's prot_far_reset
r158,2026-12-25,0bc0ac8,cts,1.016,,,,,938460,,17,drop trial: the timing-driven placement's repairs not kept; 34000 um2 less placed and more added after; area after the tree without spares
r159,2026-12-25,0bc0ac8,cts,0.982,,,,,937808,,17,drop trial: the repairs give spare slack back for area; 881713 um2 placed and 31000 um2 added by the repair after the tree
r160,2026-12-25,0bc0ac8,cts,0.998,,,,,930910,,17,drop trial: a lower price of area for speed; the placement's repairs 1400 um2 smaller
r161,2026-12-25,uncommitted,final,0.204,,0.133,0,0,924942,,17,drop trial: the repair after the tree aims 0.6 ns past zero: 6729 um2 after the tree; 59.52% of the free area; capture +0.351; clock pins up to 134 ps at the typical corner by the flow
r162,2026-12-25,uncommitted,place,,,,,,,,17,drop trial at 0.8 ns; stopped before routing once r161 had closed
r163,2026-12-25,uncommitted,eco,,,-0.251,,0,,,17,probe: a clock-slew ECO pass on r151's database took 28 leaf drivers two sizes up; 26 cells moved up to 373 um; hold -0.251 ns at the typical corner; not kept
r164,2026-12-25,1bce1be,final,0.204,,0.133,0,0,924942,,17,the drop at the committed margin with r161's figures; metal revision 1 on it with 10 spares and no router violation; both route checks pass with no pending row
r165,2026-12-25,1bce1be,function,,,,,,,,17,base function checks with schedule_skip in the bench: bench 16 of 16; lines 99.6%; branches 99.3%; mutants 27 of 30 and 19 of 20; survivor 24 stays
r166,2026-12-25,1bce1be,sign-off,0.167,,0.063,0,0,924942,91897,17,the drop's whole run with --record: SIGNOFF OPEN pwb_prot 28 passed; open coverage and mutants on the extra bench's prot_far_reset; 59.52%; clock pins up to 115.6 ps; IR 2.51%; 300.7 mW
r167,2026-12-25,1bce1be,sign-off,,,,,,,,17,metal revision 1's whole run on r164: electrical fails on spare_g24_and2/A and remap21381/Y at 1.127 ns; stopped after 15 minutes
r168,2026-12-25,uncommitted,final,-0.001,,,,0,,,17,probe: metal revision 1 with a spare buffer behind each join driver over 0.9 ns; the buffers stood 102 to 151 um away and the drivers read 1.20 to 1.92 ns; not kept
r169,2026-12-25,1bce1be,final,0.204,,0.133,,0,924942,,17,metal revision 1 built again with the committed ECO script after r168
r170,2026-12-25,1bce1be,sign-off,0.167,,0.063,0,0,924942,91897,17,metal revision 1's whole run with --record: SIGNOFF OPEN pwb_prot_m1 27 passed; open coverage and mutants on prot_far_reset and electrical on the listed join pin at 1.127 ns
r171,2026-12-25,1d8fa95,function,,,,,,,,17,base function checks with the reworked schedule_skip: bench 16 of 16; lines 99.6%; branches 99.3%; mutants 28 of 30 and 19 of 20; survivor 24 caught
r172,2026-12-25,ce59887,final,0.204,,0.133,,0,924942,,17,metal revision 1 with joins chosen for slew room: three of four stall clears moved; 10 spares; no router violation
r173,2026-12-25,ce59887,sign-off,0.167,,,,,,,17,metal revision 1: sign-off's electrical slack frozen equiv routing and antenna checks alone; all pass; the three slew pending rows stale
r174,2026-12-25,ce59887,sign-off,0.167,,0.063,0,0,924942,91897,17,metal revision 1's whole run with --record on r172's layout: SIGNOFF OPEN pwb_prot_m1 28 passed; open coverage and mutants on prot_far_reset; electrical passes
r175,2026-12-25,d835582,ci,,,,,,,,17,CI's test command from a clean clone with an empty HOME: passes in about 30 minutes; the base's drop's and metal revision 1's final DEFs rebuilt byte for byte
r176,2026-12-25,eec6dd7,ci,,,,,,,,17,CI's test command from a clean clone with an empty HOME after the ECO's nearest-spare proc: passes in about 28 minutes; the same three final DEFs
r177,2026-12-25,8235ee7,function,,,,,,,,17,base function checks with the half-space repair and release 1.3's bench: bench 16 of 16; lines 99.6%; branches 99.3%; mutants 28 of 30 and 19 of 20
r178,2026-12-25,8235ee7,function,,,,,,,,17,the drop's function checks: prot_far_reset passes with 3 words lost; lines 99.6%; branches 98.5%; mutants 27 of 30 and 19 of 20; coverage and mutants fail only on their four stale pending rows
r179,2026-12-25,8235ee7,final,0.383,,0.134,,0,,,17,base layout: capture +0.062 by the flow's timer; 2 gcell edges short after the global-route stage
r180,2026-12-25,8235ee7,sign-off,-0.112,,0.113,,,,,17,sign-off's slack check alone on r179: recovery from rst_n to tracker 0's flops misses in shift and capture at 7 endpoints
r181,2026-12-25,uncommitted,eco,0.253,,,,0,,,17,trials of a branch pass for the reset tree on r179's ECO database: taps on the mux -2.311; one chain per tree buffer -0.026; shared chains +0.253 capture by the flow's timer
r182,2026-12-25,8235ee7,final,,,,,,,,17,drop layout: the flow's antenna check fails on fkey_data[146] (met3 side-area ratio 561 against 400 in front of a hold delay cell)
r183,2026-12-25,e77ef52,final,0.382,,0.134,,0,,,17,base with the branch pass first: capture +0.344 by the flow's timer
r184,2026-12-25,e77ef52,sign-off,0.175,,0.112,,,,,17,sign-off's slack check alone on r183: passes
r185,2026-12-25,e77ef52,final,0.055,,0.136,,1,,,17,drop with the antenna buffer: antenna passes; the keep-out pass dropped at -0.661 ns; one met1 spacing violation at the keep-out; 1 gcell edge short
r186,2026-12-25,uncommitted,eco,0.411,,,,0,,,17,drop with the keep-out pass kept: the functional passes take capture to -0.216 and the limits pass stands at -0.199
r187,2026-12-25,uncommitted,sign-off,-0.116,,,,0,,,17,drop with the branch pass after the functional passes: capture +0.175 by the flow's timer; sign-off's slack check misses at u_apb.core_ready and 11 recovery endpoints
r188,2026-12-25,4a3a136,sign-off,-0.039,,0.109,,0,,,17,branch pass on any path's last buffer: base +0.342 capture and +0.418 functional by the flow and +0.169 at sign-off's slack check; drop +0.348 and -0.039
r189,2026-12-25,e1b0fed,sign-off,0.112,,0.108,,0,,,17,drop with the capture sizing pass at 0.6 ns: capture +0.500 and functional +0.411 by the flow's timer; sign-off's slack check passes; metal revision 1 on it with 10 spares and no router violation
r190,2026-12-25,badf83c,sign-off,,,,,,,,17,whole runs stopped: the base's electrical check finds one bank pin at 1.012 ns slew; the drop's 18 pins up to 1.286 ns behind limit buffers that hold repair sized down to buf_1; the drop's other checks pass but drc and goals; these did not finish before the run was stopped
r191,2026-12-25,be08822,sign-off,0.171,,0.112,0,0,867573,86544,17,the base's whole run with --record: SIGNOFF PASS pwb 29 passed; +0.474 functional; IR 2.49%; 296.0 mW; clock pins up to 115.2 ps; port skew 0.236; mutants 28 of 30 and 19 of 20
r192,2026-12-25,be08822,sign-off,0.112,,0.108,,,,,17,the drop's whole run with --record: stopped by the machine out of memory with three whole runs side by side after 17 checks passed (electrical and slack among them; +0.163 shift and capture); mutants routing drc lvs gatesim clocks sdc power ir and goals not reached
r193,2026-12-25,be08822,sign-off,,,,,,,,17,metal revision 1's whole run: gatesim fails on a synthesis netlist left from the RTL before the half-space repair; stopped; the netlist built again
r194,2026-12-25,be08822,sign-off,,,,,,,,17,metal revision 1's whole run again: 8 checks passed when it was stopped to leave the machine to CI
r195,2026-12-25,ab10817,ci,,,,,,,,17,CI's test command from a clean clone with an empty HOME: passes in about 35 minutes; function checks of all three revisions pass (drop and metal revision 1: 27 of 30 and 19 of 20 mutants); the three final DEFs of be08822 rebuilt byte for byte
r196,2026-12-26,uncommitted,sign-off,0.024,,,,,,,17,drop laid out with the first form of the wait and bridge repairs: sign-off's slack check +0.024 functional after a buf_8 behind an a2111oi_0 in the pick's start-up scan dropped five ECO passes; electrical fails at an input buffer's net (1.097 ns); one antenna violation on a striper net
r197,2026-12-26,06de618,sign-off,0.279,,0.122,,,,,17,drop with logic gates sized up by the ECO's limits step and antenna buffers on any net and drivers listed from 0.85 ns: electrical and slack pass; +0.250 shift and capture
r198,2026-12-26,ca36e67,function,,,,,,,,17,base bench with wait_after_stale and apb_pulse_write: 16 of 16; both fail on the RTL of eb980e3 (spacings up to WAIT_LIMIT + 14; 35 refused writes took effect)
r199,2026-12-26,06de618,sign-off,0.250,,0.122,,0,943230,,17,the drop's whole run on r197's layout with a stale protection bench copy: every physical check passes; goals fail at 60.699% of the free area; bench coverage mutants and gatesim fail on the stale copy
r200,2026-12-26,ca36e67,eco,-0.160,,,,,,,17,drop with an alone stale head let lose a word in its discard pick: the ECO's functional passes end at -0.160 on the pick loop by the flow's timer
r201,2026-12-26,7f58e9e,probe,,,,,,,,17,pace probes of the wait after a stale discard: four bundles up to 16 cycles at WAIT_LIMIT 1 and 2 and 27 at 16; a later stored fragment 14 cycles at WAIT_LIMIT 2; no held word lost in about 4300 cases
r202,2026-12-26,7f58e9e,sign-off,0.393,,0.096,,,,,17,base: electrical fails on a limit buffer sized down to buf_1 (1.041 ns); with a last drivers pass slack and electrical pass at +0.516 functional
r203,2026-12-26,7f58e9e,sign-off,0.202,,0.099,,,,,17,drop: slack and electrical pass at +0.202 functional and +0.360 shift and capture
r204,2026-12-26,7f58e9e,sign-off,0.393,,0.096,,0,878554,89284,17,the base's whole run: SIGNOFF FAIL pwb 28 passed; mutants 25 of 30 with three survivors in the tracker's offer_alone term
r205,2026-12-26,uncommitted,eco,,,,,,,,17,drop area trials: a recover_power pass at 0.45 and 0.24 ns sizes nothing down; spend_slack sizes 2 cells down; clock-tree repair margins 0.30 and 0.45 ns end -0.55 and -3.6 functional; an area price of 0.6 or 0.3 leaves placement unchanged; base global-route trials at density 0.58 and 100 congestion rounds end congested as before
r206,2026-12-26,35c8b12,sign-off,0.393,,0.096,,0,878554,89284,17,the base's whole run with --record: SIGNOFF PASS pwb 29 passed; +0.516 functional; mutants 28 of 30 and 19 of 20; IR 2.49%; 296.9 mW
r207,2026-12-26,35c8b12,sign-off,0.202,,0.099,1,0,948171,94711,17,the drop's whole run: SIGNOFF FAIL pwb_prot 29 passed; goals fail at 61.018% of the free area; record fails on the figures that moved; mutants 27 of 30 and 19 of 20
r208,2026-12-26,35c8b12,sign-off,0.202,,0.099,1,0,948171,94711,17,metal revision 1's whole run: SIGNOFF FAIL pwb_prot_m1 29 passed; goals fail at 61.018% of the free area; record fails on the figures that moved; 9 spares; mutants 27 of 30 and 19 of 20
r209,2026-12-26,b7d6f7e,ci,,,,,,,,17,CI's test command from a clean clone with an empty HOME: fails on the drop's floorplan check (60.7% placed against 57% within 3 points); function checks of all three revisions pass
r210,2026-12-26,d5c3773,ci,,,,,,,,17,CI's test command from a clean clone with an empty HOME after listing the drop's floorplan utilization: passes in about 36 minutes; the three final DEFs of 7f58e9e rebuilt byte for byte
r211,2026-12-26,uncommitted,cts,,,,,,948122,,17,drop area trials to the clock tree's repair on the repaired RTL: top synthesis effort 951401; density 0.70 945033; guides 60/50 945767; sink clusters 20 within 100 um 940909; joined registers with density 0.70 and clusters 926768; none near the 60% goal once routed
r212,2026-12-26,uncommitted,sign-off,-0.041,,0.110,0,0,,,17,base with the first form of the stale-discard repair: sign-off's slack check fails recovery from rst_n to u_tx_fifo.ptx_data in shift and capture (25 endpoints) where the flow's timer read +0.084
r213,2026-12-26,cd06de3,sign-off,0.234,,0.092,0,0,,,17,base with the flow mode charging 3.5 ns of the tree's latency to rst_n before the tree: slack and electrical pass
r214,2026-12-26,uncommitted,eco,-0.845,,,37,,,,17,drop with the first forms of the repair: 37 and 31 gcell edges short in the read channel between bank columns 2 and 3; every functional ECO pass dropped; one ECO stopped on a full disk
r215,2026-12-26,uncommitted,groute,,,,0,,952496,,17,drop trial without the copies' compare with E: no gcell edge short; total congestion 6559 against 9815
r216,2026-12-26,f49ab04,sign-off,0.264,,0.141,0,0,,,17,base with the final form of the repair: sign-off's slack and electrical checks pass; all eight ECO passes kept
r217,2026-12-26,f49ab04,route,-1.160,-564.1,0.064,113,,,,17,drop with the final form at 50% read-channel guides: 113 gcell edges short in the same read channel; routed setup -1.160 ns by the flow; stopped
r218,2026-12-26,uncommitted,groute,,,,0,,951065,,17,drop trials: read-channel guides at 40% leave no edge short and move the tightest area out of the channel; a routability target of 0.9 leaves none short with the channel still tightest
r219,2026-12-26,f49ab04,sign-off,0.264,,0.141,0,0,882832,88423,17,the base's whole run: SIGNOFF FAIL pwb 28 passed; drc fails on one met3 hole of 0.096 um2 (m3.7) closed by net _03868_
r220,2026-12-26,0e87093,final,-0.753,,0.120,0,0,957814,,17,drop with read channels at 40%: no gcell edge short; routed setup -1.955 ns by the flow and -0.753 ns after the ECO with every functional pass dropped; 61.64% of the free area; metal revision 1 on it with 10 spares
r221,2026-12-26,266b9f8,sign-off,0.264,,0.141,0,0,882832,88423,17,the base's whole run with --record after the hole's net was routed again: SIGNOFF PASS pwb 29 passed; IR 2.49%; 295.5 mW; clock pins up to 121.6 ps; mutants 27 of 30 and 18 of 20
r222,2026-12-26,0e87093,sign-off,-0.467,,0.105,0,,,,17,sign-off's slack and electrical checks alone on the drop: functional setup -0.467 ns at 22 endpoints on tracker 7's sweep; 34 pins over the slew limit and 4 over their load limit
r223,2026-12-26,0626e4a,ci,,,,,,,,17,CI's test command from a clean clone with an empty HOME: passes in about 36 minutes; the base's contact repair routes two nets at once (final DEF d9b0eb20) where the layout of r221 had them routed one after the other; drop fa010c70 and metal revision 1 976f1cd5 as built here
r224,2026-12-26,2fd31f4,sign-off,0.264,,0.141,0,0,882832,88423,17,the base's whole run with --record on CI's base (final DEF d9b0eb20): SIGNOFF PASS pwb 29 passed; mutants 27 of 30 and 19 of 20; one survivor in member 15's kept_near
r225,2026-12-27,f1e6cd1,final,-0.753,,0.120,0,0,957814,,17,all three layouts built again on this machine: CI's final DEFs (base d9b0eb20; drop fa010c70; metal revision 1 976f1cd5); the drop's ECO had moved 50 sized cells over 12 rows; tracker 7's offer_new 275 um
r226,2026-12-27,uncommitted,sign-off,-0.467,,0.105,0,,,,17,drop with sized cells kept within 12 rows; slack electrical and clocks checks alone: 18 endpoints; 14 pins over the slew limit and 1 over its load limit on input601; 5 clock pins at 153.85 ps on gated inv_1 leaves
r227,2026-12-27,uncommitted,eco,-0.589,,,0,,,,17,skew pass trials on r226's ECO database: delay buffers left up to 227 um from their registers took the flow's timer to -0.589 ns and -0.115 ns after a timing pass; with the 12-row rule 24 of 28 buffers are taken out
r228,2026-12-27,uncommitted,sign-off,-0.431,,0.105,0,,,,17,drop with the skew timing and shift hold passes and the clock slew target; clocks pass; 4 pins over the slew limit and 1 over its load limit on input601 after the drivers pass was dropped for 6 ps
r229,2026-12-27,uncommitted,sign-off,-0.424,,0.105,0,,,,17,drop with the drivers allowance of 0.02 ns: 1 pin over the slew limit (rebuffer1394/A 1.017 ns); clocks pass
r230,2026-12-27,uncommitted,sign-off,-0.424,,0.105,0,,,,17,metal revision 1 on r229's drop: the same slack electrical and clocks figures
r231,2026-12-27,uncommitted,final,,,,0,0,882832,88423,17,the base's ECO again with the new rules: final DEF d9b0eb20 unchanged
r232,2026-12-27,2cbbe94,sign-off,-0.398,,0.105,0,0,958630,97339,17,the drop's whole run: SIGNOFF FAIL pwb_prot 27 passed; electrical failed only on the stale pending row; open slack (18 endpoints) goals (61.69%) and record; clocks up to 134.6 ps; IR 2.51%; 303.1 mW; mutants 26 of 30 and 19 of 20; route checks -0.729 ns
r233,2026-12-27,2cbbe94,sign-off,-0.398,,0.105,0,0,958630,,17,metal revision 1's whole run on r232's drop: SIGNOFF OPEN pwb_prot_m1 28 passed; open slack (18 endpoints) goals (61.69%) and record; clocks up to 134.6 ps; frozen base layers unchanged; mutants 26 of 30 and 19 of 20
r234,2026-12-27,31ba123,ci,,,,,,,,17,CI's test command from a clean clone with an empty HOME: passes in about 48 minutes; final DEFs base d9b0eb20; drop e1b8e4e9; metal revision 1 e54b06b9 as in r231 to r233
r235,2026-12-27,uncommitted,eco,,,,,,,,17,the repeater insertion of flow/eco.tcl made one procedure: a drivers pass with repeaters on the drop's routed database writes a byte-identical database with the script before and after (17 end-of-wire and 16 halfway repeaters)
r236,2026-12-27,9d580b1,route,0.159,,0.126,0,4,953900,96480,17,the drop laid out with the stale copy's repair and the flow before cca3be9: 61.39%; 4 router violations against the keep-out's obstruction left since the keep-out pass was dropped (its drivers step took the slack to -0.065 ns); 1 clock net over its antenna rule; every functional ECO pass dropped
r237,2026-12-27,9d580b1,cts,0.486,,0.150,1140,,945084,,17,trial on the drop: sink clusters of 20 within 100 um and the repair after the tree to 0.4 ns; no area saved; 1140 gcell edges short at global route
r238,2026-12-27,9d580b1,cts,0.109,,0.150,,,991284,,17,trial on the drop: estimates from the max extraction rules from placement on and the repair after the tree to 0.3 ns; 47000 um2 more after the tree
r239,2026-12-27,9d580b1,cts,-0.118,,0.144,64,,944147,,17,trial on the drop: setup repairs in placement and after the tree that change only cells of failing paths; no area saved; 64 gcell edges short
r240,2026-12-27,9d580b1,eco,0.144,,,,,,,17,trial on r236's routed database: a power recovery pass with a 0.2 ns margin changed no cell
r241,2026-12-27,uncommitted,route,0.156,,0.126,0,0,953577,96363,17,the drop with the keep-out pass sizing no drivers and a clock net's antenna cured at its gate: no router or antenna violation; sign-off's slack check +0.101 ns functional on bank 6's read path into the playout; electrical passes
r242,2026-12-27,cca3be9,sign-off,0.073,,0.123,0,0,904807,90747,17,the base's whole run with --record on the layout built with ed2856c: SIGNOFF PASS pwb 29 passed; +0.156 ns functional and +0.073 ns in the test modes; IR 2.49%; 298.4 mW; clock pins up to 123.5 ps; mutants 27 of 30 and 19 of 20
r243,2026-12-27,uncommitted,eco,0.156,,,,,,,17,trial on r241's routed database: a functional sizing pass aiming 0.3 ns changed no cell at the default price of area and at ten times it
r244,2026-12-27,uncommitted,eco,-0.080,,,,,,,17,trial on r241's routed database: a paths pass taking stages of 0.4 ns or more two sizes up changed 79 cells and loaded a writer path's drivers; dropped
r245,2026-12-27,cca3be9,eco,0.162,,0.126,0,0,953630,96363,17,the drop with the paths pass (stages of 0.6 ns or more one size up; 14 cells): no router or antenna violation; 61.37%
r246,2026-12-27,cca3be9,sign-off,0.215,,0.120,0,,953630,,17,slack and electrical checks alone on r245: +0.215 ns functional; +0.164 ns in the test modes; electrical passes
r247,2026-12-27,cca3be9,sign-off,0.164,,0.120,0,0,953630,96363,17,the drop's whole run on r245: SIGNOFF OPEN pwb_prot 29 passed; open goals (61.37%) and record; +0.215 ns functional and +0.164 ns in the test modes; clocks up to 114.0 ps; IR 2.52%; 301.5 mW; mutants 26 of 30 and 19 of 20; bench runs 51 s
r248,2026-12-27,cca3be9,sign-off,0.164,,0.120,0,0,953630,,17,metal revision 1's whole run on r247's drop: SIGNOFF OPEN pwb_prot_m1 29 passed; open goals (61.37%) and record; +0.216 ns functional; frozen base layers unchanged; 10 spares used; mutants 26 of 30 and 19 of 20
r249,2026-12-27,252ae9e,ci,,,,,,,,17,CI's test command from a clean clone with an empty HOME: passes in about 28 minutes; final DEFs base f356e1ef; drop 014c81af; metal revision 1 e69cf891 as in r242 r247 and r248
