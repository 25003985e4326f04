r67: a spine copy of the configuration
======================================

At 17 members the first global route of r65 left 151 gcell edges short. One
cause named in r56 is the register file in the south-west: of its 1,198
configuration outputs, 326 go only to the pick, the striper and the playout
and 111 go to both sides, so several hundred configuration wires cross the
bank field.

Change
------

The pick, the striper and the playout now read their own copy of the
configuration (``pwb_config_copy``): every bundle's ``BUNDLE_CTRL``,
``PLAYOUT_DELAY``, ``WAIT_LIMIT``, ``MAX_LEAD`` and ``PATTERN``, and every
``MEMBER_CTRL``. The register file registers each write to a bundle or member
word onto a 43-bit bus (valid, word address, data) at edge 1, one pipe stage
carries it across, and the copy loads at edge 3 behind its own clock gates, one
cycle after the register file. The register file keeps its copy for read-back,
the writer and the flush timers.

The lag is held at one cycle on purpose. A disabled bundle's flush starts one
cycle after the register file's enable falls, and the pick counts a restart
whenever it sees its bundle enabled, flushing and playing. With one cycle of
lag the pick sees the enable fall together with the flush and counts nothing,
and with two it would count a spurious restart. A member's flush starts with
the register file's new value, so the pick already holds the member inactive
when its new bundle or enable arrives there.

Checks
------

* Lint (``verilator --lint-only -Wall``) at 12, 17 and 24 members shows only
  the two warnings of the committed RTL (``scan_in`` unused, ``HDR_COPY``
  unused). Cell and macro models were stubbed for the lint.
* The project benches pass: ``signoff run signoff/pwb.toml --only
  lock,design,bench``, 16 of 16 bench items, 9,931 cycles.
* A throwaway testbench of the register file, the bus stage, the copy and
  the flush timers (kept out of the project) wrote every copied word and
  every ``MEMBER_CTRL``, then changed every member and disabled every
  bundle. The copy matched the register file after each write and changed
  three cycles after the access, one after the register file. No member
  changed in the copy without flushing, and no bundle was seen flushing
  while its copied enable was still high. With two bus stages the same run
  flagged all four bundles. The project benches never disable a playing
  bundle and read ``RESTARTS`` afterwards, so they would not notice.
* Synthesis: 66,970 cells against 65,845 (1,125 more, 479 of them
  registers), with 0.19 ns to spare by its estimate.

Result
------

Global route fails at the first route with 2,001 gcell edges short, against
151 for the committed RTL. We reran the committed RTL with the same flow
(``build/pwb_cfg/base``). Its global route log matches r65's line for line
apart from the thread count and run times, so the difference comes from the
RTL and not from the flow::

    [WARNING GRT-9012] 14% of the die asks for more than detailed routing can fill, up to 307% near (1904.4, 1090.2) um. With 14068 tracks over 115% and 2001 gcell edges short of free tracks
    [WARNING GRT-1285] 936 nets must cross the edge of the area from (503.7, 952.2) to (1876.8, 1090.2) um, but at these settings the router counts 853 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

==============================================  ============  ============
figure                                          r65 (rerun)   r67
==============================================  ============  ============
first global route, gcell edges short           151           2,001
its first pass, gcell edges short               34,610        39,258
first global route, total overflow (tracks)     24,437        34,330
tightest gcell                                  169% at       307% at
                                                (497, 925)    (1904, 1090)
setup after the tree, estimate                  0.097 ns      0.118 ns
hold after the test-mode step, estimate         0.102 ns      0.104 ns
movable cell area after the tree                845,656 um2   849,984 um2
==============================================  ============  ============

The timing and area figures come from the clock-tree stage's reports, because
the route checks did not run. They are not comparable with r65's row in the
run table, which took them from the route checks.

The placer did not put the copy or its readers in the spine. In r65 part of
the register file was placed in the spine beside the pick. With that pull gone,
the pick, the striper, the playout and the copy all went into the west strip
(x medians of placed cells):

=================  ===========  ===========
unit               r65 (rerun)  r67
=================  ===========  ===========
register file      373 um       356 um
configuration copy                81 um
pick               961 um       164 um
striper            443 um       254 um
playout            463 um       438 um
=================  ===========  ===========

The overflow moved from near the west mouth of channel C to its middle and east
end (307% at x 1904 um, and 936 nets for 853 tracks across the channel
between x 504 and 1877 um). We did not trace which nets fill it. A rough
count of the nets that run the length of that stretch found about 300 in
either run, with trackers, their group buses and the writer in place of the
register file's words, so the configuration wires left the channel and
others took their place. Nothing in the RTL holds the spine units in the
spine, so the copy alone does not make 17 members route with this flow.

Not checked
-----------

* Detailed routing and the route checks, because global route failed.
* Equivalence, gate-level simulation and mutants on the new RTL.
* Only one placement of the new RTL was tried. Earlier runs moved the
  overflow between 510 and 29,000 short edges on small changes (r56), so one
  run does not show that the copy makes routing worse in general, only that it
  does not make 17 members route with this flow.
