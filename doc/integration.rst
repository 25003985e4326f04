Rankweil-PWB integration notes
==============================

Rankweil-PWB is delivered as one hard block, ``pwb``, for sky130hd. It is 2780 x 1983 um with a
keep-out in its north-east corner for the SoC PLL, and it contains twelve
sky130_sram_2kbyte_1rw1r_32x512_8 macros. The ports and registers are defined in the interface note
(*Rankweil-PWB interface*), and the design behind them in the specification (*Rankweil-PWB
specification*).

Revisions
---------

The block comes in two revisions with one outline, one pin list and one pin order. The base
revision ships first. The protection revision adds hitless member protection and replaces it once
the protection behaviour is approved. Either drops into the same place in the SoC, with the same
power feeds, clocks, resets and port budgets.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - item
     - base revision
     - protection revision
   * - ``CAPS`` bits 31:24
     - 0
     - 1
   * - ``CAPS`` bits 15:12 (metal revision)
     - 0
     - 0 in metal revision 0, 1 in metal revision 1
   * - write that flushes a member of a stalled bundle
     - the bundle stays stalled until another member offers
     - metal revision 1 ends the stall within 8 cycles (interface note, *Metal revisions*)
   * - any write while a bundle is stalled
     - no effect on the stall
     - metal revision 1 gives every stalled bundle its scheduler turns for 12 or 13 cycles, so a
       bundle playing beside one can miss up to seven output cycles per write (interface note,
       *Metal revisions*)
   * - spare cells
     - none
     - 56 groups of 14 or 15 cells (798 cells, prefix ``spare_``), inputs tied, outputs open
   * - protection registers (marked (P) in the interface note)
     - read zero, writes ignored
     - as the interface note gives them
   * - behaviour with ``PROT_CTRL.enable`` low in every bundle
     - (no such control)
     - exactly the base revision's at every port, but for the two rows above in metal revision 1
   * - outline, keep-out, pins, bank places, power grid
     - 2780 x 1983 um, as below
     - the same, taken from the base layout and compared with it by the floorplan check and by
       sign-off's frozen check
   * - hand-off folder
     - ``build/handoff/pwb``
     - ``build/handoff/pwb_prot`` (metal revision 0) and ``build/handoff/pwb_prot_m1`` (metal
       revision 1)

The two revisions differ inside: the protection revision has about 10% more cells and, with its
spare cells, fills 59% of the free area against 53.6% (release 1.2's base), and its timing
differs. Its layout of release 1.3 is the tapeout database of its base layers (metal revision 0).
It keeps release 1.1's cell row under the south edge of the keep-out's obstructions (y = 1583.04 to
1585.76 um), where the base's row ends at x = 2084 um, and its flow differs from the base's in the
clock-tree repair's margin and in its routed ECO passes. Metal revision 1 is made on it by a change
of the li1 and metal layers alone. None of this changes what the SoC sees at the block's edge
beyond ``CAPS`` and the stall rule above. The timing views of each revision are its own, so the
SoC must be timed with the views of the revision and metal revision that it instantiates. The
sign-off results of all three are in the README's table of targets.

Placement in the SoC
--------------------

The block sits with its west edge towards the uplink MAC and the header parser, its east edge
towards the TDM framer, and its south edge towards the APB interconnect. The PLL goes in the
keep-out, x >= 2085 um and y >= 1586.4 um in block coordinates (695 x 396.6 um). The block has no cells
and no routing below met5 there, and its own obstructions on li1 to met4 reach 1 um further west
and south, to x = 2084 um and y = 1585.4 um. The SoC may route met1 to met4 over the keep-out only for
the PLL's own use. The block's met5 power straps cross the keep-out (see *Power*).

The block uses met1 to met4 for signals and met5 for power. SoC signal routing must not cross the
block on met1 to met4. The block's met5 carries its own power straps, so SoC met5 meets it only at
the feed points (see *Power*).

Pins by edge
------------

All pins are on the block's boundary. West and east pins are on met3, south pins on met2. Each
group is held to the span below, and the pins stand at least one routing track apart within it. The
west edge below y = 1442 um and the north edge carry no pins.

.. list-table::
   :header-rows: 1
   :widths: 10 46 10 34

   * - edge
     - signals
     - pins
     - span (um)
   * - west
     - ``fkey_data[319:0]``, ``fkey_valid``, ``fkey_ready``, ``fres_label[19:0]``,
       ``fres_member[4:0]``, ``fres_none``, ``fres_valid``, ``fres_ready``
     - 350
     - y 1442 to 1783
   * - west
     - ``prx_data[31:0]``, ``prx_last``, ``prx_valid``, ``prx_ready``, ``ptx_data[31:0]``,
       ``ptx_last``, ``ptx_valid``, ``ptx_ready``
     - 70
     - y 1783 to 1973
   * - east
     - ``tdm_in_data[31:0]``, ``tdm_in_bundle[1:0]``, ``tdm_in_last``, ``tdm_in_valid``,
       ``tdm_in_ready``, ``tdm_out_data[31:0]``, ``tdm_out_bundle[1:0]``, ``tdm_out_lost``,
       ``tdm_out_valid``, ``tdm_out_ready[3:0]``
     - 77
     - y 1442 to 1574
   * - east
     - ``clk``
     - 1
     - y 1578 to 1582, next to the keep-out
   * - south
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pready``,
       ``apb_pslverr``, ``pclk``, ``presetn``
     - 19
     - x 8 to 38
   * - south
     - ``apb_pwdata[31:0]``
     - 32
     - x 459 to 494
   * - south
     - ``apb_prdata[31:0]``
     - 32
     - x 915 to 950
   * - south
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 19
     - x 1371 to 1406
   * - north
     - none
     - 0
     -

The LEF abstract gives each pin's exact position. The south spans lie at the feet of the four
western routing channels of the bank field, all within x = 8 to 1406 um, so the APB interconnect
should reach them along the western half of the south edge. The framer's pins should face the short
east span, because its paths have the tightest external budget.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``pclk``
     - ``test_mode``
     - ``scan_en``
     - use
   * - func
     - 9.30 ns (107.5 MHz)
     - 40 ns (25 MHz), asynchronous to ``clk``
     - 0
     - 0
     - operation
   * - shift
     - 40 ns
     - ignored
     - 1
     - 1
     - scan load and unload
   * - capture
     - 40 ns
     - ignored
     - 1
     - 0
     - scan capture

``clk`` enters on the east edge just below the keep-out and drives the block's clock tree from
there, so the SoC should bring it to that pin with the least skew to the framer's clock. In test
mode a clock mux inside the block puts the ``pclk`` flops on ``clk``, so the tester drives ``clk``
only. Scan has eight chains from ``scan_in[i]`` to ``scan_out[i]``, balanced by flop count, shifting
at 25 MHz. ``test_mode`` and ``scan_en`` must be tied low or driven low in functional operation.

Resets
------

Both resets are active low, asserted asynchronously and released through synchronizers on their
own clocks, two edges after the pin rises. In test mode the synchronizers are bypassed and the
pins act directly.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - effect
   * - ``rst_n`` alone
     - Clears the whole core, configuration included. Packets, keys and words in flight are lost.
       ``prx_ready``, ``fkey_ready``, ``tdm_in_ready``, ``ptx_valid``, ``fres_valid`` and
       ``tdm_out_valid`` are low during the reset. The APB side stays up. It raises its flag of the
       core reset at the first ``pclk`` edge after ``rst_n`` falls and lowers it at the third after
       ``rst_n`` rises. An access whose ``apb_pready`` rises at or before the first edge is served
       normally, and every other access until the flag is lowered completes with ``apb_pslverr``
       and no effect.
   * - ``presetn`` alone
     - Resets the ``pclk`` side of the APB bridge only. ``apb_pready`` is low during the reset.
       Configuration and traffic continue. An access cut by the reset has its full effect or
       none.
   * - both
     - Release in either order. The first APB access should start after both are released and
       three ``pclk`` edges have passed.

Software must configure the block again after every core reset, because the configuration is
held in the core.

Bring-up
--------

After both resets are released:

#. Read ``CAPS`` (0x000) and take ``MEMBERS`` from bits 7:0. Member registers above it read zero.
#. Write the hash seed, ``HASH_SEED0`` to ``HASH_SEED10`` (0x040 to 0x068).
#. Write ``ECMP_MASK`` (0x004). ``fres_none`` stays high until a bit is set.
#. For each bundle b in use, write ``PLAYOUT_DELAY``, ``WAIT_LIMIT``, ``MAX_LEAD``, ``PATTERN``
   and ``LATE_LIMIT`` at 0x100 + 0x40 b.
#. For each member m, write ``MEMBER_CTRL`` at 0x400 + 0x20 m with its bundle, ``enable``,
   ``rx_active`` and ``tx_active``. Each change flushes the member for 32 cycles.
#. Write ``BUNDLE_CTRL.enable`` for each bundle in use. The bundle enters start-up and plays once
   its first fragment has been held for ``PLAYOUT_DELAY`` cycles.

In the protection revision, protection is off after reset and the block behaves as the base
revision. To protect a bundle, write its ``LOP_TIME``, ``COPY_INTERVAL`` and ``RESTORE`` first, within
the settings that the interface note gives (*Protection revision*, *Settings*), then set
``PROT_CTRL.enable`` with the tag that the far end uses. Both ends of every member of the bundle must
run the protection revision with protection on.

Enable the bundles last. A member changed after its bundle is enabled is flushed, and a bundle
already in start-up may take its expected number from the other members without it.

The delays are counted in ``clk`` cycles of 9.30 ns:

* ``PLAYOUT_DELAY`` (20 bits, up to 9.75 ms) should cover the largest differential delay among the
  bundle's members plus the time to receive one fragment on the slowest member. Each member's
  ring holds 16 fragments, so the delay must also stay below the time in which the fastest member
  fills 16 slots.
* ``WAIT_LIMIT`` (16 bits, up to 0.61 ms) bounds the wait for a word whose member holds nothing.
  Each missing word waits this long, so it should stay below a sixteenth of the bundle's fragment
  period (about 70 cycles for 24 members at 64k words a second each). 0 waits without limit.
* ``MAX_LEAD`` (16 bits, in words) should exceed the playout delay expressed in words at the
  bundle's rate, so that normal jitter never triggers a re-synchronization. 0 turns it off.
* ``LATE_LIMIT`` (8 bits) restarts a bundle after that many late fragments in a row. 0 turns it off.

Power
-----

The block has one supply pair, ``vccd1`` and ``vssd1``. The macros' ``vccd1`` and ``vssd1`` pins and
the cells' power pins connect to them. The grid uses met1 rails, met4 vertical straps and met5
horizontal straps across the full width, including over the keep-out. The met5 straps are 1.6 um
wide and stand in pairs, ground first, 3.4 um apart on a 27.2 um pitch. There are 73 ``vccd1`` and
73 ``vssd1`` straps, and they are the block's power pins. The SoC feeds the grid on met5 at both
ends of every strap, on the west and east edges (x = 5.52 and 2774.26 um for a full-width strap),
where its met5 trunks join the block. The sign-off IR-drop run takes its sources 1 um inside these
ends.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - supply
     - 1.80 V nominal, 1.60 V at the slow corner
   * - SRAM current, for IR drop
     - 6 mA each, 72 mA for twelve (estimate)
   * - static IR drop inside the block
     - at most 3% of the rail on each of ``vccd1`` and ``vssd1``, measured from the met5 feed
       points

The 3% is the block's share. The SoC's own drop to the feed points adds to it, so the SoC budget
must leave room for it.

Timing at the ports
-------------------

Every port has a register beside its pin, and no path runs from an input to an output of the
block. The budgets are those the block is signed off with, referenced to the mean arrival of the
port's clock at the block's registers (``clk``, or ``pclk`` for ``apb_*``).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (max)
     - output delay (max)
   * - ``prx_*``, ``ptx_*``
     - ``clk``
     - 4.2 ns
     - 4.6 ns
   * - ``fkey_*``, ``fres_*``
     - ``clk``
     - 4.2 ns
     - 4.2 ns
   * - ``tdm_in_*``, ``tdm_out_*``
     - ``clk``
     - 3.3 ns
     - 3.3 ns
   * - ``apb_*``
     - ``pclk``
     - 18 ns
     - 18 ns

The mean clock arrival at the registers lags the clock pin by the latency below, which an SoC budget
referenced to the pin must add. The figures are the base revision's whole sign-off run r153; the
protection revision's tree is built by the same script in the same outline.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``
     - ``pclk``
   * - slow (ss, 1.60 V, 100 C)
     - 3.52 ns
     - 1.88 ns
   * - typical (tt, 1.80 V, 25 C)
     - 1.95 ns
     - 1.06 ns
   * - fast (ff, 1.95 V, -40 C)
     - 1.29 ns
     - 0.71 ns

Hold is checked with a minimum input and output delay of zero. The setup uncertainty is 0.30 ns and
the hold uncertainty 50 ps. In shift and capture modes every port is timed on ``clk`` at 40 ns.

``rst_n`` and ``presetn`` assert asynchronously and are released through synchronizers, so only
the wire from each pin is bounded, to one core period, and they have no hold check. ``scan_in`` and
``scan_out`` have 40% of the ``clk`` period each way. ``test_mode`` and ``scan_en`` are held static
within each mode.

The framer must absorb up to four words of a bundle after it lowers that bundle's
``tdm_out_ready`` bit, and the block's playout uses all five cycles of the framer's skid budget.

Hand-off views
--------------

``make handoff`` writes the views of each revision from its final routed database, those of the base
into ``build/handoff/pwb``, those of the protection revision's metal revision 0 into
``build/handoff/pwb_prot`` and those of its metal revision 1 into ``build/handoff/pwb_prot_m1``. The
file names are the same in every folder, because every revision is the module ``pwb``. Metal
revision 1's GDS takes every base layer (wells, diffusion, implants, poly and the local
interconnect contacts) from metal revision 0 unchanged, and differs from it only in li1, mcon,
met1, via, met2, via2, met3, via3 and met4 (``make m1-layer-diff``). Masks for metal revision 1
are those layers alone.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``pwb.gds``
     - the routed block with the SRAM macros merged, pins on the datatypes the kit's decks read
   * - LEF
     - ``pwb.lef``
     - abstract: outline, pins and obstructions on the occupied layers
   * - Liberty
     - ``pwb_slow.lib``, ``pwb_typical.lib``, ``pwb_fast.lib``
     - timing model of the block's ports in the functional mode, each written in a session with its
       corner alone and with the clock tree's latency inside the arcs
   * - netlist
     - ``pwb.v``
     - Verilog without power pins
   * - SPEF
     - ``pwb_slow.spef``, ``pwb_typical.spef``, ``pwb_fast.spef``
     - extracted with the kit's maximum, nominal and minimum rules and its via resistances
   * - SDC
     - ``pwb_func.sdc``, ``pwb_shift.sdc``, ``pwb_capture.sdc``
     - each mode's constraints as read on the routed layout at the slow corner, with the port
       budgets referred to a register clock pin at the mean clock arrival

Figures that rest on the SRAM's timing view are estimates, because that view exists at the typical
corner only, and so are the slow and fast models.

The models' arcs are tables over the transition at each port, so the driving cell that the
constraints give every input (``sky130_fd_sc_hd__buf_4``, the clock port's included) is not inside
them, and the top's own drivers count once. We checked this on the base revision's layout: a slow
model written from the functional constraints with that driving cell left out came out identical
to the one written with it, while the same session's timing report showed the cell's 0.15 ns at
``clk`` vanish.
