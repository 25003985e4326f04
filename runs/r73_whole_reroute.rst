r73: a whole global route after the repair
==========================================

In r72 the first global route leaves no gcell edge short of free tracks.
The repair that follows buffers and resizes cells, and the incremental
routes of the changed nets then leave 138 gcell edges with more wires than
free tracks, up to 166% of what detailed routing can fill near
(2318.4, 1380.0) um, at the top of channel 5. Detailed routing resolved them
with no violation, but its guides should carry no overflow. The router's
own report suggested that a whole global route might ease what the
incremental routes left.

r73 added a whole global route of the repaired design at the end of the
global-route stage, ahead of the antenna diodes, to the scripts of 090126c.
It left 130 edges short of free tracks, at the same spot, now up to 174%.
The demand therefore comes from the repaired netlist in this placement and
not from the incremental routing. Most crowded edges lie in the upper parts
of the read channels 1, 3 and 5 (y 1200 to 1440 um). In channel 5 almost
every net on them is a bank's read data on its way from the capture logic
beside the bank to the bank's read-chain gates (a22o cells), which the
placer put in the logic band at y 1430 to 1480 um. Banks 7, 8 and 11 send
their words up the channel so, in chains of repair buffers and inverters. Routing the repaired nets anew also moved them off the
routes that the repair had timed, and the estimated setup slack fell from
+0.234 ns to -1.272 ns. After detailed routing and the ECO stage the test
modes lost 0.17 ns.

==============================================  ===================  ===================
figure                                          r72                  r73
==============================================  ===================  ===================
edges over free tracks at detailed routing      138                  130
hottest area, near (2318.4, 1380.0) um          166%                 174%
estimated setup after the global-route stage    +0.234 ns            -1.272 ns
route checks, setup, functional, slow           +0.341 ns            +0.327 ns
route checks, setup, shift and capture, slow    +0.333 ns            +0.162 ns
route checks, hold, worst (shift, fast)         +0.084 ns            +0.084 ns
router violations                               0                    0
==============================================  ===================  ===================

The change was not kept. A cure has to take demand out of the upper read
channels, for instance by holding each bank's read-chain gates beside the
bank, and so changes the signed-off placement. A placement region for each
bank's capture logic (r69) already overflowed. The 138 edges stay open. The
route checks now count them and fail on them, and signoff/pending lists them
under route_checks.short_edges. Before that row was added the check failed
on r72's log with 138, and it fails with no figure when the log holds no
verdict after its last route. No sign-off run was made on r73.
