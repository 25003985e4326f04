r02, r04, r17, r18: units held in their regions
================================================

The specification places the pick, the striper and the playout in the east
spine and the trackers in the west strip and channels A and C. In r01 the
placer did the opposite: 151k um2 of trackers went to the east spine and the
pick spread along channel C. These runs held units in regions during global
placement only, and released the regions before repair and legalization,
because repair buffers join no region and legalization would push them out.

Runs
----

* r02 held the pick and the striper in the east spine (x 2600 um to the core
  edge, below the keep-out). The trackers moved west as intended, but every
  wire between the pick and the rest converged on the mouths of channels B to
  D::

      Total   1580216   1421305   89.94%   48 / 18 / 384510
      Tightest area (2553.0, 1104.0) (2580.6, 1131.6) um: 2754% ... 64.9% of the die is above 100%.

* r04 put every unit of the write side (hasher, writer, transmit FIFO,
  registers, trackers, arbiters) in the west strip and channels A and C, and
  the read side in the spine. Global placement refused it, because the cells
  left outside the regions (pipes, bank registers, top-level glue) did not fit
  the remaining channels B, D and E::

      [ERROR GPL-0301] Utilization 370.632 % exceeds 100% in region top-level.

  Without the channel limits of r03 the figure was still 150.8%.

* r17 and r18 repeated r02 on top of the channel limits of r03, with the
  playout added to the region, for two placement seeds. The overflow was the
  worst of all runs.

Diagnosis
---------

The pick exchanges about 890 wires with the register file (configuration of
every member and bundle, and its per-bundle counters), 275 with the striper
and 117 with the trackers. The register file sits in the south-west corner by
the APB pins. Held in the spine, all of these wires cross the die through the
same few channel mouths. The trackers likewise exchange 2,731 wires with the
register file (their counters), which the specification does not count.

Results
-------

====  ===========================  ======  ========  ===========  =======
run   regions                      WNS ns  overflow  die > 100%   cells
====  ===========================  ======  ========  ===========  =======
r01   none                         0.72    138,194   32%          95,392
r02   pick, striper in spine       0.24    384,510   64.9%        103,105
r04   write and read side          --      --        --           --
r17   r03 and read side in spine   0.15    459,270   60.4%        103,669
r18   r17, seed 2                  0.10    471,854   60.9%        103,136
====  ===========================  ======  ========  ===========  =======

r04 stopped in global placement, as above. No region is kept. The register-file wiring is reported to the RTL owners:
a narrow, registered read-back bus for the counters of the trackers and the
pick would let the pick sit compactly in the spine.
