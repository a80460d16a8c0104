DRC over further windows
========================

Sign-off's DRC check cuts the die into 540 windows (45 columns of 9.907 um
by 12 lines of 9.540 um) and runs the deck on 108 of them, drawn by seed and
weighted towards windows with more wiring. Sign-off run 6 and the release
run used the default draw. Six more draws ran on the same final layout
(layout run 10), each as its own run::

   signoff run signoff/oxlip_rdp.toml --only drc --seed N -j J --out build/signoff/drc_seed_N

``make drc-seeds`` runs them one after another; here they ran side by side
with 4 to 7 jobs each, pinned to their own cores. ``make drc-windows``
(``scripts/drc_windows.py``) then places each run's window cuts on the grid
and writes ``runs/drc_windows.txt``: the windows of each run, those new to
it, the share of the die covered so far, and the markers by rule. It stops
on a run whose drc check failed or counted a judged marker, on a rule that
no earlier run showed, and on a cut that it can't place. ``make
drc-windows-fault`` gives it a run whose report counts one judged marker,
and it refuses that run.

======================= ======= ====== ======== =========== ========= =======
run                     seed    jobs   minutes  new windows covered   markers
======================= ======= ====== ======== =========== ========= =======
sign-off run 6          default all    37       108         20.0 %    47,001
drc_seed_1              1       4      41       80          34.8 %    46,636
drc_seed_2              2       5      51       47          43.5 %    46,368
drc_seed_3              3       5      53       33          49.6 %    47,679
drc_seed_4              4       4      57       32          55.6 %    47,866
drc_seed_5              5       7      17       14          58.1 %    48,224
drc_seed_6              6       7      16       15          60.9 %    48,126
======================= ======= ====== ======== =========== ========= =======

Seeds 1 to 4 shared the machine with the whole sign-off runs, so their
times are long. Together the seven draws checked 329 of the 540 windows
(60.9 %). Each later draw added fewer windows, because the draw favours
the windows with the most wiring. The windows of each run are listed in
``runs/drc_windows.txt``.

Every run passed, with no judged marker. All markers fell in the same 13
rules that stock blocks break too (seed 6 met 12 of them): the via
enclosure rules V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2 and V7.M8.AUX.2, the
metal spacing rules M1.S.2, M4.S.3, M4.S.4, M4.S.5 and M5.S.5, and
LIG.S.4-5, LIG.LISD.S.7, V0.S.1 and GATE.ACTIVE.S.4. No new class of marker
appeared, so nothing was changed in the flow.

What was not checked: the 211 windows that no draw reached, and the memory
macros' own layouts, which the deck takes as their LEF pins.
