r26: the clock tree at 17 members
==================================

The flow ends at placement, but its clock-tree hook (``flow/cts.tcl``) reads
the constraints again once the tree exists, so that port budgets count from
the mean clock arrival, and then repairs setup and hold. We ran the stock
clock-tree stage once on r25's placement to try that hook on the real design.

::

    [INFO CTS-0010]  Clock net "clk" has 12078 sinks.
    [INFO CTS-0018]     Created 1498 clock buffers.
    [INFO CTS-0901]  Latency 3769.1 - 3996.4 ps, skew 227.3 ps, largest slew at a register 166.5 ps
    [INFO RSZ-0046] Found 457 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 137 hold buffers.

========================  ==========  =============
figure                    r25 placed  r26 tree
========================  ==========  =============
setup WNS, slow corner    0.55 ns     0.59 ns
hold WNS, after repair    not timed   0.15 ns
cells, taps left out      81,224      82,929
cell area with taps       821,301     845,910 um2
========================  ==========  =============

The cell count after the tree and its repair, 82,929, is within 1.2% of the
planned 82,000.

Two points for the stages after placement:

* The tree builder traces ``clk`` through the APB clock mux, so the APB flops
  hang under the ``clk`` tree, and ``pclk`` is reported with one sink, the
  mux input. Functional timing reaches those flops from ``pclk`` through the
  same buffers, but sign-off's clock checks for ``pclk`` are unverified.
* Latency at the registers is about 3.9 ns. That is what the port budgets of
  the west-edge outputs have to absorb.

Not checked: routing, and timing with extracted parasitics.
