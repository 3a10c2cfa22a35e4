R17: DRC on further windows
===========================

The sign-off command's DRC check on ASAP7 runs the flow's KLayout deck on
a fifth of the die, 92 of its 459 windows of 10 um, drawn by a seed, and
says so in a note. Its report does not say which windows a run drew. Each
run leaves the window GDS files that the deck read, and
``scripts/drc_windows.py`` places each of them on the die's grid of 27 by
17 windows from the layers that the cut keeps within one window and its
halo. Given a folder without window files, or a window that no layer
locates, it prints FAIL and exits 1, as it did on an empty folder.

We ran ``signoff run signoff/laxfield_ctx.toml --only drc --seed N -j 3``
on the release 1.0 GDS with each seed in a folder of its own, beside the
sign-off runs of R16, and counted the windows of all runs together with
the default draw of R16, which the ECO configuration drew as well:

===============================  =======  ===============  =============
Run                              Windows  Not seen before  Seen in all
===============================  =======  ===============  =============
R16, default draw                92       92               92
seed 1                           92       56               148
seed 2                           92       39               187
seed 3                           92       24               211
seed 4                           92       21               232
seed 5                           92       11               243
seed 6                           92       10               253
seed 7                           92       10               263
seed 8                           92       6                269
seed 31                          92       9                278
seed 32                          92       6                284
===============================  =======  ===============  =============

Each run took 28 to 40 minutes on 3 cores. The windows seen, north at the
top (``#`` checked, ``.`` not checked):

::

   .##.######..##########.###.
   ########################.##
   #########.##############...
   ##.######################..
   .#.#.######################
   .#.###################.###.
   ..########################.
   ..#######################..
   ...##.##########.###..#....
   #...#...##.#####.##...#....
   ........#######....#..#..#.
   ...##..#.#.####.##....##...
   .....#....##.....##..#.....
   ....#..###...#...##...#.#..
   #...#.......###..###..##...
   ...##....#.#####.#....###..
   ....#...##..###.###........

Every run passed, with no marker outside the 14 rules that stock blocks
break too. The draw is far from uniform. The windows over the logic north
of the banks come up again and again, while those over the SRAM macros
along the south edge, whose cells have no layout in the kit, come up
seldom or never, so each new seed adds fewer windows than the last. After
11 runs 284 of the die's 459 windows (61.9%) had been checked. The rest of
the die was not checked, and more seeds would add few windows.

Windows are numbered (column, row) from the south-west corner. The ECO
cells lie in windows (20, 9) and (20, 10), the flush_pending
register and its gates, and (21, 13), the head_stale gates. The default
draw of the ECO configuration in run R16 included (21, 13). Seed 3, whose
draw on the release 1.0 GDS included (20, 10), was run on the ECO GDS as
well (``signoff run signoff/laxfield_ctx_eco1.toml --only drc --seed 3``).
It passed, and its draw on the ECO GDS included (20, 10). Window (20, 9)
came up in no draw.
