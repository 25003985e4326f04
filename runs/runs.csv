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
