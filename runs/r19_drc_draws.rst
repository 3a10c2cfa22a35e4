R19: DRC draws screened, and the seeds that add most windows checked
====================================================================

Run R17 checked 284 of the die's 459 windows of 10 um in eleven draws of
the sign-off DRC check, each new seed adding fewer windows than the one
before. This run finds out which windows each seed draws before spending
a whole DRC run on it, and then runs the check on the seeds that add most.
All runs here are on the release 1.1 GDS (the ECO database) of commit
23ae99b.

Screening the draws
-------------------

The check writes the GDS of all 92 windows of its draw within two minutes
of starting, before its deck runs on the first of them.
``scripts/drc_draw.sh`` starts the check for a seed in a folder of its
own, stops it once the deck has started, places the windows on the die's
grid with ``scripts/drc_windows.py`` and keeps only their list. A screened
draw is not a check: only a run that the sign-off command completes counts
as checking its windows. The script screened the default draw and seeds 1
to 240, about two minutes on one core each, in twelve lists side by side
(``make drc-draws`` screens the same seeds one after another).

Two comparisons show that a screened draw is the draw that a whole run
checks. The screened draws of R17's eleven runs (the default draw, seeds 1
to 8, 31 and 32), taken on the release 1.1 GDS, give the same 284 windows
as R17's map, which R17 took from whole runs on the release 1.0 GDS, so
the draw does not depend on which of the two GDS files it is taken from.
Each of the 48 whole runs below checked exactly the windows that its
screened draw gave. The scripts were seen to fail on bad inputs:
``drc_draw.sh`` on a configuration that does not exist (the deck did not
start), ``drc_pick.py`` on an empty list of draws, and
``drc_draw_weight.py`` on an empty DEF all print FAIL and exit 1.

What the draw favours
---------------------

``scripts/drc_draw_weight.py`` sets the 241 screened draws against the
routed ECO database (``make drc-draws`` runs it after the screening):

::

   241 draws, 10 macros, 77101 logic cells
   correlation of draws with logic cells: 0.97
   no macro: 284 windows, 68.3 draws and 247 logic cells each, 6 never drawn
   up to half over macros: 27 windows, 56.6 draws and 183 logic cells each, 0 never drawn
   more than half over macros: 148 windows, 8.4 draws and 14 logic cells each, 18 never drawn
   never drawn: 24 windows

A window is drawn about as often as it holds logic cells (every placed
cell but filler, decap and tap cells and the macros, counted at its
origin). Each of the 24 windows that no draw took holds no logic cell:
18 lie more than half over an SRAM or register-file macro (column 6 from
row 0 to 7 and column 20 from row 0 to 6, each over one SRAM and the
channel beside it, which holds no cell, and (2, 7), (7, 1) and (24, 2)),
and 6 hold only filler cells, one at the south-west corner and five along
the east edge. On this evidence no seed of the check would draw them, and
they stay unchecked.

The seeds run
-------------

``scripts/drc_pick.py`` took the windows that R17's runs and seeds 33,
13 and 66 of this one had checked and picked seeds one at a time, each the
screened draw that added most windows not yet covered. Its list of 51
seeds, in order of gain, would reach all 435 windows that any screened
draw took. The seeds were run in that order, each with

::

   signoff run signoff/laxfield_ctx_eco1.toml --only drc --seed N -j 3 --out build/signoff/drc/seedN

five or six side by side on the machine's 15 cores (``make drc-seeds``
with the seeds in ``DRC_SEEDS``), until the time set aside for them ran
out. Every run passed: 0 violations in the judged rules, with the markers
of the rules that stock blocks break too counted and not judged. The
windows counted with R17's:

=============  =======  ===============  ===========  ========  =============
Run            Windows  Not seen before  Seen in all  Minutes   Stock markers
=============  =======  ===============  ===========  ========  =============
R17's 11 runs  92 each  -                284          28 to 40  -
seed 33        92       3                287          27        49,481
seed 13        92       12               299          26        48,203
seed 66        92       7                306          22        48,256
seed 160       92       9                315          22        45,417
seed 81        92       7                322          22        46,022
seed 198       92       6                328          23        50,251
seed 174       92       6                334          23        47,190
seed 190       92       5                339          24        46,086
seed 93        92       4                343          26        48,546
seed 83        92       4                347          25        49,929
seed 80        92       5                352          25        47,420
seed 113       92       5                357          23        48,527
seed 199       92       4                361          26        47,858
seed 192       92       4                365          19        48,613
seed 185       92       4                369          18        47,322
seed 171       92       4                373          18        48,139
seed 169       92       4                377          19        50,077
seed 44        92       3                380          18        48,502
seed 29        92       3                383          23        47,895
seed 240       92       3                386          22        49,273
seed 228       92       3                389          22        48,652
seed 208       92       3                392          22        48,809
seed 11        92       3                395          21        47,366
seed 82        92       2                397          21        49,018
seed 70        92       2                399          20        46,426
seed 61        92       2                401          21        49,858
seed 27        92       2                403          22        49,098
seed 236       92       2                405          23        50,190
seed 232       92       2                407          20        49,271
seed 213       92       2                409          20        49,816
seed 202       92       2                411          19        47,553
seed 137       92       2                413          20        49,344
seed 97        92       1                414          21        50,967
seed 9         92       1                415          20        50,171
seed 87        92       1                416          20        47,206
seed 78        92       1                417          20        49,378
seed 77        92       1                418          20        49,784
seed 74        92       1                419          20        49,358
seed 72        92       1                420          20        49,181
seed 68        92       1                421          20        50,659
seed 54        92       1                422          19        49,047
seed 48        92       1                423          19        47,467
seed 47        92       1                424          19        49,882
seed 231       92       1                425          20        49,915
seed 46        92       1                426          21        49,082
seed 26        92       1                427          20        49,071
seed 25        92       1                428          20        48,914
seed 238       92       1                429          19        48,330
=============  =======  ===============  ===========  ========  =============

The windows checked in all, north at the top (``#`` checked, ``.`` not
checked):

::

   ##########################.
   ###########################
   ###########################
   #########################.#
   ###########################
   ###########################
   ##########################.
   #########################.#
   ###########################
   ##.###.#################.##
   ######.#############.######
   ######.#############.####.#
   ######.#.###########.##.###
   ######.###.#########.######
   ######.#############.###.#.
   ######..########.###.######
   #.####.#############.######

After 48 runs (seeds 33, 13 and 66 and 45 of the 51 picks), 429 of the
die's 459 windows (93.5%) had been checked, all of them passing. The 30
windows left are the 24 that no screened draw took and 6 that the last six
picks would have added, one each, and that were not run: seed 23 (16, 1),
seed 210 (23, 4), seed 178 (8, 4), seed 176 (26, 10), seed 163 (24, 7) and
seed 153 (10, 3). Seed 33 was run first, before the screening, seeds 13
and 66 next, picked from the first 73 screened draws, and the rest in
the final list's order, in which the table counts them. The runs
took 18 to 27 minutes each, and the counts of markers in the stock rules
differ from draw to draw because the windows do.

The ECO windows
---------------

The ECO cells lie in windows (20, 9) and (20, 10), the flush_pending
register and its gates, and (21, 13), the head_stale gates. Whole runs on
the release 1.1 GDS have now checked all three: (20, 9) in 13 of the 48
runs, the first of them seed 66, (20, 10) in 15, the first seed 174, and
(21, 13) in 16 and in the default draw of run R16. R17's remark that (20, 9)
came up in no draw held for the two draws that R17 took on the release
1.1 GDS; on the release 1.0 GDS, seeds 31 and 32 had drawn it.
