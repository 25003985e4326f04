r42 to r45: the test-mode reset, test-mode hold and the spine region
=====================================================================

``make route-checks`` on r40 timed every mode at both corners on the
clock-tree database and found two misses that the flow could not see.

Test-mode reset
---------------

::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: g_write_channel[2].u_write_pipe.stage[79]$_DFF_PP0_ (recovery check against rising-edge clock clk)
       0.000    4.224 ^ input external delay
       0.440    5.361 ^ _09892_/X (sky130_fd_sc_hd__mux2_8)
       0.518    6.203 ^ rebuffer15315/X (sky130_fd_sc_hd__buf_4)
       ...      (17 more buffers, most of them buf_1 and buf_2)
              12.928   data arrival time
               9.637   data required time
              -3.291   slack (VIOLATED)

In the shift and capture modes ``rst_n`` bypasses the reset synchronizers and
drives every flop's reset within the 9.30 ns bound on asynchronous inputs,
which the limits fix. The flow mode held ``test_mode`` at 0, so repair only
saw the synchronizer's own path, which had slack, and had strung the reset
net into chains of small buffers. The flow mode now leaves ``test_mode`` free
(``constraints/pwb.sdc``), so that placement and repair time both ways to the
resets. The sign-off modes are unchanged.

Test-mode hold
--------------

With that, r42 met setup in every mode, but missed hold by 17 ps at the fast
corner in shift and capture mode::

    u_expected_pipe.stage[97]/Q -> u_apb.held_wdata[11]/SCD   clock 1.607 ns at launch, 1.888 ns at capture
    slack -0.017

In the test modes the APB flops take ``clk`` through the clock mux, about
0.28 ns after the core flops, and the flow times them on ``pclk``. A step after
the tree (``flow/test_hold.tcl``) now repairs hold on the shift mode's
constraints with a 0.10 ns margin. On r42's database it found 18 endpoints,
added 7 buffers and took three seconds.

The spine region
----------------

r43 and r44 ran 12 members with and without the spine region, and r45 ran 17
members without it, all with both fixes:

====  =======  ======  ===============  ==================  ===========  ========
run   members  region  overflow tracks  edges short         die > 100%   setup
====  =======  ======  ===============  ==================  ===========  ========
r40   17       yes     40,860           12,041              13.6%        0.241 ns
r42   17       yes     45,067           17,408              15.6%        0.346 ns
r43   12       yes     46,549           20,774              15.3%        0.409 ns
r44   12       no      6,943            0                   6.4%         0.855 ns
r45   17       no      25,121           510                 13.9%        0.016 ns
====  =======  ======  ===============  ==================  ===========  ========

Setup is the functional mode at the slow corner after the tree, the test-mode
hold step included. The global route passes when no gcell edge is short of
tracks. The track count also takes in the closer tracks that the router lays
on upper layers when the regular ones are full (GRT-9013), which is why r44
passes with 6,943.

The region had taken the pick, striper and playout to the spine, but it
pulled the register file to the free rows under the keep-out, and the
configuration wires then crowded channel D and the spine's mouths. Without
it, both sizes came out far better once the reset net was repaired as a tree,
so the region was dropped.

Not checked: r42 and r43 were not routed further.
