r101 to r104: release 1.1, a clean rebuild and the release runs
================================================================

Release 1.1 changes no RTL, constraint or layout script of either revision. It
repairs ``make signoff`` on a clean checkout, brings the design's own runs of
both revisions past the release bar for mutants, and brings the protocol model
to the offers by sequence number. The runs below rebuilt both layouts from
nothing and judged them, first with the normal bars and then with the release
bars.

* r101 and r102 are one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
  clone of 16d80ab, with ``build/`` a link to an empty folder under
  ``/var/cache`` and an empty ``HOME``. It took 8,118 s: 12 minutes for both
  flows side by side, 60 minutes for the base's whole sign-off run (r101) and
  62 minutes for the protection revision's (r102). Both final DEFs came out
  equal to the signed-off ones, and every own check passed. The record wrote
  the same figures that ``runs/signoff.csv`` already held, so the file did not
  change. The clone had no specification lock beside it, so both runs show
  ``lock`` as not applicable; ``signoff run --only lock`` on each
  configuration then passed in the same clone.
* r103 is ``signoff run signoff/pwb.toml --release`` on that build, after
  pulling d901168 (the base bench's new tests), 3,868 s.
* r104 is ``signoff run signoff/pwb_prot.toml --release`` on that build, after
  pulling 1080b5d and ``make prot-tb`` (the drop's bench rebased on the new
  base bench), 4,719 s beside a CI run. Nothing that either sign-off configuration reads changed
  between d901168 and 1080b5d except the drop's bench patch and its run list.

Before 16d80ab, ``make signoff`` stopped within a second on a clean
checkout. The base's antenna check named ``$(ROUTED_DONE)`` as its
prerequisite before the Makefile gave the base's value, and make expands
prerequisites as it reads a rule, so under ``-j2`` the check ran first, on a
routed database that did not exist yet (``ORD-0007``). The defaults are now set
before the first rule, and ``make --warn-undefined-variables -n`` over the
targets of ``make signoff``, ``handoff`` and ``ci`` reports no variable.

Final DEFs
----------

==================  ==========================================================================
revision            sha256 of ``final.def`` (r101 and r102)
==================  ==========================================================================
base                ``ae7465e9fc470e2fb2c1cbc3ec31a466b8854921d7713aed2f35326cf7338bae`` (r86's)
protection          ``d59b2151ad9c1d797aed77b0ec3a63b654a1e26432db19b957464e42bc392db6`` (r100's)
==================  ==========================================================================

Verdicts
--------

::

    r101  SIGNOFF PASS pwb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    r102  SIGNOFF PASS pwb_prot: 29 passed; not applicable: lock, rebuilt, levels, faults, record
          (lock, each configuration, --only)  PASS  lock
    r103  SIGNOFF PASS pwb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    r104  SIGNOFF PASS pwb_prot: 31 passed; not applicable: rebuilt, levels, faults

The own checks of ``make signoff`` on r101 and r102::

    check-scan final: PASS, 8 chains, 13765 flops, 1921 shift cycles, lengths as reported
    check-reset-x final: PASS, 18 control outputs known in all 474 samples; data outputs known
    every protection address reads zero in the base revision
    check-scan final: PASS, 8 chains, 15194 flops, 2100 shift cycles, lengths as reported
    check-reset-x final: PASS, 18 control outputs known in all 474 samples; data outputs known

The floorplan checks passed on both, the drop's against the base's placed DEF,
and the four-state reset check passed on the RTL, synthesized, placed and final
netlists of each.

Mutants
-------

At a release only the design's own runs count. The draw depends on the RTL
alone, so every run below judged the same mutants.

=====================================  ===========  ===========  ===========  ===========
caught, all draw and control draw      base before  base after   drop before  drop after
=====================================  ===========  ===========  ===========  ===========
own runs (design.json, design_prot)    24/30, 19/20 28/30, 19/20 23/30, 17/20 27/30, 19/20
every bench list                       27/30, 19/20 28/30, 19/20 26/30, 19/20 27/30, 19/20
=====================================  ===========  ===========  ===========  ===========

"Before" is r101 and r102 (the benches of 16d80ab). "After" is r103 for the
base and, for the drop, a function check (``--only
lock,design,bench,coverage,mutants``) at c5f460c, whose bench r104 runs
unchanged. The bars are 26 of 30 and 14 of 20.

* The base bench's ``ring_slots`` catches the four tracker mutants that only
  the directed bench caught or that survived: a consider flag stuck, a slot's
  clock gate stuck, the sweep's serial compare and tracker 7's free bitmap with
  its reserve condition inverted. In the drop's runs it catches the first three
  too.
* The drop's ``prot_reset_base`` catches ``u_pick.prot_enable[3]`` stuck at 1.
  ``prot_copy_interval`` and ``prot_copy_delay_step`` no longer stand alone in
  a further list for the two timer mutants, which the own runs now catch.
* Four survivors remain: write channel 3's pipe register, the commit
  pipeline's member field and tracker 16's sweep bit without reset in both
  revisions, and the striper's copy of ``PROT_CTRL.enable`` without reset in
  the drop. No sequence at the ports can show them, and the testbench note
  gives the argument for each. ``ring_reset`` and ``prot_reset_base`` reset
  the core in mid-traffic and pass on copies of the RTL made with each of
  these changes.

Coverage by the own runs stays above the bars: lines 99.6% and branches 99.2%
on the base (r103), 99.6% and 98.4% on the drop (function check at c5f460c).

Not run or not met
------------------

* The drop's twelve runs take 67 to 80 s on this machine while other runs share
  it, against the bench's 40 s guideline. The overrun slows gate-level
  simulation and mutants and fails nothing.
* r101 and r102 were judged without the lock, which the later ``--only lock``
  runs and r103 and r104 cover.
