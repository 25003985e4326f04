r27: the stages after placement on the committed RTL
=====================================================

r27 is the first run of the new stages (``make cts groute``) on the RTL of
c058bf6 at 17 members. The clock tree and its repair work as planned. Global
route fails with overflow over 29% of the die, so detailed routing was not
started.

Clock tree
----------

::

    [INFO CTS-0010]  Clock net "clk" has 12078 sinks.
    [INFO CTS-0901]  Latency 3829.2 - 3990.8 ps, skew 161.6 ps, largest slew at a register 162.2 ps
    [INFO CTS-0010]  Clock net "pclk" has 1 sinks.
    [INFO RSZ-0046] Found 417 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 111 hold buffers.

The tree builder follows ``clk`` through the APB clock mux, so the mux output
gets its own subtree and ``pclk`` reports one sink, the mux input. We timed
the tree in the functional mode with the SDC read after the tree:

* ``pclk`` reaches 85 registers, all in ``u_apb``, with a latency of 1.81 to
  2.12 ns and 0.31 ns of skew, so the APB flops have a built tree of their own
  behind the mux.
* ``scan_en`` drives two buffers (``inv_12`` and ``buf_4``) that fan out to
  the scan flops, so it has a buffer tree.
* The eight ``scan_out_gate_N`` cells are in place, each with the last flop
  of its chain on A and the ``scan_en`` tree on B. The tie cell of the RTL's
  ``scan_out`` is gone. Repair rebuilt some of the gates' outputs with an
  inverter pair, which keeps the function.

After the clock tree and its repair (flow SDC, slow corner, placement
parasitics), setup slack is 0.650 ns and hold slack 0.150 ns, the hold margin.

Global route
------------

::

    [WARNING GRT-9012] 29% of the die asks for more than detailed routing can fill, up to 506% near (2553.0, 1090.2) um.
    [WARNING GRT-1285] 2712 nets must cross the edge of the area from (662.4, 641.7) to (2830.0, 1090.2) um,
      but at these settings the router counts 1741 tracks across it
    [INFO GRT-9038] Overflow: 129936 tracks on 87613 gcell edges, 62089 edges short of tracks.

The overflow lies in channel C over its whole length, at the east end of
channel C in the spine, and less in channels B and D. The SRAM's LEF
obstructs met1 to met4 over 97 to 99% of its area, so the bank field is closed
to every signal layer. The 1,741 tracks that GRT-1285 counts are the
horizontal met1 and met3 tracks of the five channels together (about 395 um
of height), and every east-west net has to pass there.

==================  ===========  ===========
figure              r25 placed   r27 global route
==================  ===========  ===========
setup WNS           0.55 ns      0.650 ns (after the tree)
hold WNS            not timed    0.150 ns
overflow (tracks)   105,926      129,936
cells, taps out     81,224       82,964
==================  ===========  ===========

The probe of r25 counts overflow in another way (the stock probe's total at
0.2 on all layers), so the two overflow figures compare only roughly.

Not checked: detailed routing and everything after it. The RTL with the
narrow status read-back and the chained read select landed during this run
(77f4a48), so the next runs use it.
