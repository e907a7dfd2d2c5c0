DRC with the kit deck's extra rules
===================================

Whole and release runs leave out the extra rules of the kit's DRC deck, as
the sign-off command does for a release of over 10,000 cells. The extra
rules were run once with a configuration of the project's own, a copy of
``signoff/tce.toml`` with ``[decks] extra_rules = true`` kept in the build
folder, and ``signoff run ... --only drc`` on a snapshot of the routed base
(``-D build=...``): the synthesis netlist, the routed DEF and the GDS.

The extra rules run on one core in one KLayout process that holds about
9 GB; the main rules run in tiles beside it.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Base
     - Cores
     - Outcome
   * - 1
     - routed base before the gate copies were removed (previous session)
     - 4
     - extra rules killed by the kernel's out-of-memory handler after
       3,460 s, beside a whole sign-off run
   * - 2
     - commit eef24de's base, then the base with the via resistance fix
       alone
     - 2
     - stopped by hand twice (after about 30 and 15 minutes), each time
       because the base was rebuilt
   * - 3
     - commit cf0231f's base (the released base: its DEF is byte for byte
       the release run's)
     - 2
     - extra rules killed by the out-of-memory handler after 2,366 s,
       beside CI's dry run and the release clone's rebuild; the run item
       errored, and no rule count came out
   * - 4
     - the same
     - 1
     - extra rules killed by the out-of-memory handler after 46 minutes,
       beside the release run of ``tce``, which the handler was pointed
       away from; the rest of the run was stopped by hand
   * - 5
     - the same
     - 4
     - passed in 5,558 s, run alone from 17:14 UTC; see below

In every attempt that got that far, the ``gds/wires`` and ``gds/cells``
items passed (the GDS is the database's). The main rules, 590 KLayout
rules, give 0 markers on the same layout in the release run
(``runs/signoff.rst``).

Fifth attempt
-------------

With nothing else heavy on the machine, the run split the extra rules into
six KLayout scripts (``extra0`` to ``extra5``) beside the main rules'
scripts (``front``, ``back``, ``wells``). Counts per report, read from the
KLayout report databases that the run wrote (categories are the rules that
the script reports):

.. list-table::
   :header-rows: 1

   * - Report
     - Rules reported
     - Markers
   * - front (main rules)
     - 41
     - 0
   * - back (main rules)
     - 540
     - 0
   * - wells (main rules)
     - 9
     - 260, all ``NW.b1``
   * - extra1, extra2, extra3
     - 1 each
     - 0
   * - extra4
     - 2
     - 0
   * - extra5
     - 88
     - 0
   * - extra0 (181 outputs in its script)
     - 179
     - 0

The 260 ``NW.b1`` markers all lie inside the two grid SRAMs of ingress A and
B (``u_ingress_a.u_grid.u_macro`` and ``u_ingress_b.u_grid.u_macro``, 130
each, every one 1.66 um wide), which are the kit's macros and which
sign-off takes as black boxes; none lies in the block's own cells or
wiring. The release runs report the same 260 markers in their ``wells``
report and pass their drc check (0 counted markers of 590 rules). The grid
SRAM of ingress C, the same part placed facing the other way, has none.
Whether the markers come from the macro's own drawing in that orientation
was not examined further, and nothing was changed for them.

Result: ``PASS  drc  3 of 3 items passed, 5558 s``, with the item ``deck``
reading "ran 862 KLayout rules" and no counted marker. The extra rules add
272 rules to the 590 of a release run, and none of them marks the routed
base. The ECO revision was not run with the extra rules; it changes 0.12% of
the cells and 338 nets of the same base, and its release run passed the 590
main rules.

Release 1.1
-----------

The extra rules were not run to the end on either revision of release 1.1.
Three attempts were made with the same configuration (``[decks]
extra_rules = true``, ``--only drc``, ``-j 2``) on snapshots of the routed
builds, and none gave a rule count:

.. list-table::
   :header-rows: 1

   * - Layout
     - Outcome
   * - base of commit 09d338d (spares and decap fill, before the tree fix)
     - stopped by hand after about 40 minutes, because the tree fix of
       commit 8c200c6 changed the layout
   * - both revisions of commit 7bc5db9, side by side
     - stopped by hand after 13 minutes, with 40 of 47 GB in use beside
       the record runs
   * - both revisions of commit 190ad30 (the release's layout, DEFs byte
       for byte the release build's), beside a release run, with the
       out-of-memory handler pointed at them
     - ended after about 12 minutes, when the disk filled and every run on
       the machine failed

The extra rules need about 1.5 hours a revision, alone, and a whole
sign-off run does not leave room for them beside it. The release runs of
1.1 check the 590 main rules on both revisions (``runs/signoff.rst``), and
the decap fill was also checked with the main rules on its own layouts
(``runs/decap_fill.rst``). The extra rules on 1.1 stay open.

A fourth attempt ran both revisions of 1.1's release build side by side
(``-j 4`` each, ``-D build=`` the release build). It was lost when the
out-of-memory handler stopped the ``extra0`` and ``extra3`` scripts of both
runs while two equivalence proofs and scan simulations ran beside them, so
again no rule count came out. The extra rules on 1.1 stay open. Release
1.2 keeps 1.1's base layers (sign-off's frozen check on both revisions), so
the run on 1.2 below covers the same base layers with 1.2's metal.

Release 1.2
-----------

The extra rules ran on the metal-changed base revision, ``tce``, with a copy
of ``signoff/tce.toml`` carrying ``[decks] extra_rules = true`` and
``signoff run ... --only drc -j 4`` on the main build's metal-changed
layout (metal stage and its inputs unchanged since commit b732c22). Its DEF
and GDS digests (``scripts/layout_digest.py``) are given below for
comparison with the release build. Most of the run had
only record runs beside it.

Result: ``PASS  drc  3 of 3 items passed, 5316 s``, 862 KLayout rules, no
counted marker. Counts per report, read from the report databases:

.. list-table::
   :header-rows: 1

   * - Report
     - Rules reported
     - Markers
   * - front (main rules)
     - 41
     - 0
   * - back (main rules)
     - 540
     - 0
   * - wells (main rules)
     - 9
     - 260, all ``NW.b1``
   * - extra0
     - 179
     - 0
   * - extra1, extra2, extra3
     - 1 each
     - 0
   * - extra4
     - 2
     - 0
   * - extra5
     - 88
     - 0

The 260 ``NW.b1`` markers are those of release 1.0, inside the grid SRAMs of
ingress A and B, which sign-off takes as black boxes.

A first run on the pin-move revision ``tce_eco`` of 1.2 started beside the
release run and CI's dry run, marked as the first process for the
out-of-memory handler to stop, and the handler stopped two of its KLayout
scripts after about 25 minutes. A second run, with nothing else on the
machine, used a copy of ``signoff/tce_eco.toml`` with ``[decks] extra_rules
= true``, ``signoff run ... --only drc -j 4`` and a snapshot of the main
build's metal-changed pin-move layout (digests below). Result: ``PASS  drc
3 of 3 items passed, 5412 s``, with the same counts per report as the base
revision: 862 KLayout rules, no counted marker, and the 260 ``NW.b1``
markers inside the grid SRAMs.

The count of every rule of both runs, read from their report databases by
``scripts/drc_rule_counts.py``, is in ``runs/drc_rules_1_2_tce.csv`` and
``runs/drc_rules_1_2_tce_eco.csv``. ``NW.b1`` in ``wells`` is the only rule
with markers in either.

Digests of the layouts checked (GDS times left out)::

   a02d083f5336b7e97397e01b19666fc3756b8793a976e530f975e764aa88928a  metal.def
   592f79c08a545a16c9820548ada5e62d379a5eaf6b699b67049d72dceb0b7739  metal.gds
   90ecf0b40629d1d40e6d72d698a0797cc62e423ca4c3368c58a0c0d5e453b342  eco_metal.def
   2cdc701a1b4c260f195d3cdf94c863918722286ddf3266bdeb0e0b9fd4fef619  eco_metal.gds

The release clone of commit 94827e6 rebuilt both metal-changed revisions
with the same DEF and GDS digests as the main build, so the layout checked is the release's.

Release 2.0
-----------

The main build of commit 2ac8a41 was rebuilt on a new machine, and its
routed base and pin-move layouts were copied to a snapshot folder (digests
below). Each revision then ran with a copy of its configuration with
``[decks] extra_rules = true``, ``signoff run ... --only drc -j 4`` and its
own ``--out``, one after the other. The sign-off's slack checks of both
revisions and the layout stages of the 170 MHz grade's decision run
(``runs/grade_170.rst``, each stage a minute or two at 8 threads) ran on the
machine beside the base revision's run, which took 94 minutes, against 89
for 1.2's base revision. Release 2.0's release run recorded no layout
digests, so that these are the released layouts rests on the rebuild of the
same commit at the same thread count, whose layout pictures equal the
committed ones.

Result on the base revision, ``tce``: ``PASS  drc  3 of 3 items passed,
5656 s``, 862 KLayout rules, no counted marker. The 260 ``NW.b1`` markers lie
inside the grid SRAMs of ingress A and B (130 each, both placed ``FS``), as
in every earlier release.

Result on the pin-move revision, ``tce_eco``, run with nothing else heavy on
the machine (00:21 to 01:53 UTC; sign-off's SDC check of ``tce_eco`` at two
threads and light analyses ran beside it): ``PASS  drc  3 of 3 items
passed, 5514 s``, 862 rules, no counted marker, and the same 260 ``NW.b1``
markers inside the grid SRAMs of ingress A and B.

The count of every rule is in ``runs/drc_rules_2_0_tce.csv`` and
``runs/drc_rules_2_0_tce_eco.csv``, written by ``scripts/drc_rule_counts.py``
from the runs' report databases.

Digests of the layouts checked (GDS times left out)::

   a24346905207b123d876a382745bef7184289ce81e6cb2fe3aaf33bafe66314b  base.def
   0f12befef3dad3a62e10998917f34247c4d3ece179ab62005eeb767864f0fbce  base.gds
   42047e9217fc99537bc248de712eb4b33c6efc42797ae8782ed3b465351438a8  eco.def
   b82cf5d9240e3410af780dea6bebc36c4b457fc27a8a9ee10596dca9c0ee7784  eco.gds

Release 2.2: the NW.b1 markers in grids A and B
-----------------------------------------------

Every earlier release's sign-off run listed 260 ``NW.b1`` markers in its
``wells`` report, 130 in each of the grid SRAMs of ingress A and B and none
elsewhere, and counted none of them, since both lie inside black-box
macros. The runs below looked for the cause on the 2.0 layout, rebuilt from
commit d2676e5 at 8 threads in a build folder of its own.

``signoff run signoff/tce.toml -j 4 --only drc`` on that build (``-D
build=...``) gave ``PASS drc 3 of 3 items passed, 2734 s`` and again 260
``NW.b1`` markers in ``wells.lyrdb``, all with y from 312.85 to 386.19 um
(the array of each ``FS`` grid, under its ``VDDARRAY!`` pins) and 1.66 um
wide, between the array's n-well columns (``scripts/drc_markers.py`` on the
report). The supply vias differ nowhere between the three grids:
``scripts/macro_supply_vias.py`` on the routed DEF finds 4 Via4 cuts on each
of the 32 ``VDDARRAY!`` pins, 2 to 7 on each ``VDD!`` pin and 8 on each
``VSS!`` pin of grids A, B (``FS``) and C (``N``), and no supply pin of any
of the 13 macros without a cut.

The kit deck itself, run whole on the same GDS with ``run_drc.py``, marks
nothing there:

.. list-table::
   :header-rows: 1

   * - Run of the kit deck
     - Input
     - Outcome
   * - ``--table=nwell`` (deep mode, one part)
     - whole GDS
     - 0 markers, 636 s
   * - ``--table=nwell``
     - clips round grid A with delay A, round grid C, and round the whole
       south strip
     - 0 markers each
   * - main rules (``--disable_extra_rules --no_density --mp=4``)
     - whole GDS
     - 36 of 37 tables finished, the angle table stopped after 45 minutes;
       9,728 ``metal1_pin_Offgrid`` markers inside the 11 single-port
       macros (the kit's Metal1 pin shapes, layer 8/2, which make no mask)
       and no other marker, ``NW.b1`` included

The markers come from the layout that sign-off derives from the GDS, not
from the GDS. Its ``wells`` run is not tiled: its command line
(``drc/wells.log.cmd`` of the run) runs the kit deck whole, tables
``nwell`` and ``nbulay``, deep mode, on ``drc/checked.gds``, a flat layout
that sign-off writes, in which the kit's macros are black boxes. The tce
record run of release 2.2 (``runs/signoff.rst``) left that file in its
folder. ``scripts/macro_frame_layers.py`` cuts every SRAM instance out of a
GDS, moves it back into its master's frame and counts the merged shapes of
each layer, and the difference to the first instance of the same master:

.. list-table::
   :header-rows: 1

   * - Instances (placement)
     - Routed GDS of the build
     - Sign-off's derived layout
   * - grids A and B (``FS``, 2 um above delays A and B)
     - 142 NWell, 54,795 Metal1, 126,369 Cont, 15,261 Activ shapes; the
       same as grid C
     - 132 NWell, 587 Metal1, no Activ, Cont, Via1, Via2 or Via3
   * - grid C (``N``, no macro beside it)
     - as grids A and B
     - no NWell, no Metal1
   * - delays A and B (``N``, 2 um below grids A and B)
     - the same in both
     - 68 NWell, 468 Metal1
   * - eight window macros (``N`` and ``FS``, 20 um apart or more)
     - the same in all eight
     - no NWell, no Metal1

In the routed GDS the instances of each master are alike on every layer up
to Metal4 and on NWell; only Via4 and Metal5, the block's power grid, lie
differently over them. In the derived layout a macro keeps, where it faces
another macro across the south strip's 2 um stack gap, its Metal1 within
about 2.4 um of that edge (grid A: 313.135 to 315.255 um against its edge
at 312.85 um; delay A: 309.815 to 310.56 um against 310.85 um) and every
n-well shape that reaches that band, whole: the array's n-well columns of
grids A and B, 73.34 um tall. None of the taps, contacts and vias that tie
those columns to ``VDDARRAY!`` are kept, so the deck takes each column for
a net of its own and marks ``NW.b1`` in each 1.66 um gap between two
columns: 130 in each grid, at y 312.85 to 386.19 um. Grid C and the window
macros face no macro that close and keep no n-well; the orientation plays
no part. The mirrored grids rotated (``S``) would face the delays in the
same way, so the trial layout of that kind was dropped.

No change to the layout would remove a shape that the GDS does not hold,
so these markers stay in sign-off's report as long as the grids stand 2
um from the delays. They are a row of ``tb/pending`` whose reason starts
with ``tool:``, and the project's own check stands in for sign-off's
inside the macros.

The project's own check, ``make drc_markers`` and ``make drc_markers_eco``,
runs the deck's main rules whole on each revision's GDS and fails on any
marker, inside the macros too. It leaves out the off-grid and angle tables,
as sign-off's main rules do. Its bad input, ``make drc_markers_bad``, draws
two n-well boxes 1 um apart inside grid A on a clip of the routed base, and
the check fails on 14 ``NW.b`` markers inside that macro; the same clip
without the boxes gives none.

Release 2.2: the extra rules
----------------------------

Copies of ``signoff/tce.toml`` and ``signoff/tce_eco.toml`` with ``[decks]
extra_rules = true``, kept in the build folder, ran ``signoff run ...
--only drc`` on the main build of release 2.2 with a guard that stops a run
when the machine's available memory falls below 6 GB, so that a whole
sign-off run beside it is not lost. The base revision's run at ``-j 3``
beside the whole record run of ``tce_eco`` was stopped by the guard at
23:27 UTC, 15 minutes in. Both revisions' runs at ``-j 2`` beside the CI
dry run of commit 3ad14ee were stopped by the guard at 03:18 UTC, 32
minutes in, while the CI run's two sign-off slack checks ran. No result of
the extra rules exists for 2.2.
