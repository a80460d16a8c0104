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


Release 1.2: seed runs on layout run 16
---------------------------------------

Release 1.2 is the base for metal-only changes, so the seed runs were made
again on its final layout (layout run 16, SHA-256 ``6d2bf3395cb2ccc2...``),
in the clean checkout of sign-off run 9. Seed 1 ran with 4 jobs, seeds 2
and 3 with 3, seeds 4 and 5 with 2, side by side with the release run.
Seed 6 was not run, for lack of time, so five draws stand beside sign-off's
own (``make drc-windows DRC_SEEDS="1 2 3 4 5"``, ``runs/drc_windows.txt``).

======================= ======= ====== ======== =========== ========= =======
run                     seed    jobs   minutes  new windows covered   markers
======================= ======= ====== ======== =========== ========= =======
sign-off run 9          default all    33       108         20.0 %    47,985
drc_seed_1              1       4      29       74          33.7 %    47,762
drc_seed_2              2       3      49       47          42.4 %    46,307
drc_seed_3              3       3      49       38          49.4 %    47,312
drc_seed_4              4       2      58       32          55.4 %    46,531
drc_seed_5              5       2      62       13          57.8 %    47,149
======================= ======= ====== ======== =========== ========= =======

The six draws checked 312 of the 540 windows (57.8 %). Every run passed,
with no judged marker. The markers fell in 13 rules: the twelve of layout
run 10 other than GATE.ACTIVE.S.4, which no draw met here, and GATE.S.1
(11 to 22 markers a run), which sign-off counts among the classes that
stock blocks break too. The spare groups add no class of marker. What was
not checked: the 228 windows that no draw reached, and the memory macros'
own layouts.



Release 1.2: seed runs on layout run 17
---------------------------------------

The new base of release 1.2 (layout run 17, SHA-256 ``296b35b5...``) got
the same five draws. They ran in the working tree on its build of layout
run 17, whose final DEF and GDS equal those of sign-off run 12, seeds 1 to
4 with 3 jobs each on cores 8 to 13 and seed 5 with 6, side by side with
sign-off run 12, the release run of release 1.2 and a CI run.
``make drc-windows DRC_SEEDS="1 2 3 4 5"`` read them with sign-off run 12's
own draw of release 1.2 (``runs/drc_windows.txt``).

======================= ======= ====== ======== =========== ========= =======
run                     seed    jobs   minutes  new windows covered   markers
======================= ======= ====== ======== =========== ========= =======
sign-off run 12         default all    44       108         20.0 %    46,624
drc_seed_1              1       3      62       73          33.5 %    46,358
drc_seed_2              2       3      61       48          42.4 %    44,406
drc_seed_3              3       3      56       39          49.6 %    45,149
drc_seed_4              4       3      55       31          55.4 %    45,571
drc_seed_5              5       6      43       13          57.8 %    46,036
======================= ======= ====== ======== =========== ========= =======

The six draws checked 312 of the 540 windows (57.8 %), as on the first
cut. Every run passed, with no judged marker. The markers fell in the same
13 rules as on layout run 16, all in the classes that stock blocks break
too. What was not checked: the 228 windows that no draw reached, the
memory macros' own layouts, and release 1.2.1's changed layout beyond the
draws of sign-off run 12 and its release run.


Release 1.3: seed runs on layout run 23
---------------------------------------

Release 1.3's base (layout run 23, SHA-256 ``b1c352ba2471a3c1...``) got
the same five draws in the clean checkout of sign-off run 14, on its build.
Seeds 1 and 2 ran with 2 jobs each beside sign-off run 14, ``make
slack-1500`` and the release run. A first start of seeds 3 to 5 beside the
release run was stopped after 20 minutes; they ran again from the start,
with 4 jobs each, once the release run had ended. ``make drc-windows
DRC_SEEDS="1 2 3 4 5"`` read them with sign-off run 14's own draw
(``runs/drc_windows.txt``).

======================= ======= ====== ======== =========== ========= =======
run                     seed    jobs   minutes  new windows covered   markers
======================= ======= ====== ======== =========== ========= =======
sign-off run 14         default all    32       108         20.0 %    47,646
drc_seed_1              1       2      58       78          34.4 %    48,578
drc_seed_2              2       2      58       44          42.6 %    47,360
drc_seed_3              3       4      23       34          48.9 %    47,281
drc_seed_4              4       4      22       31          54.6 %    48,331
drc_seed_5              5       4      23       13          57.0 %    48,495
======================= ======= ====== ======== =========== ========= =======

The six draws checked 308 of the 540 windows (57.0 %), against 312 on
release 1.2's base. Every run passed, with no judged marker, and the
markers fell in 14 rules, all in the classes that stock blocks break too:
the 13 of layout run 17 and GATE.ACTIVE.S.4, which one window of sign-off
run 14's draw met once, as layout run 10's draws did. What was not checked:
the 232 windows that no draw reached, and the memory macros' own layouts.

Release 1.4: seed runs on layout run 25
---------------------------------------

Release 1.4's base (layout run 25) got the same five draws, each as
``signoff run signoff/oxlip_rdp.toml --only drc --seed N -j J``, on the
working build of the layout. That build's final DEF equals the one that
the clean checkout of sign-off run 15 built (SHA-256 ``137a2f49f56c739b...``
for both); the two GDS files differ only in the structures' date fields
(1,926 bytes, all in BGNSTR records). Seeds 1, 3 and 5 ran one after the
other with 4 jobs on cores 8-11, seeds 2 and 4 with 3 jobs on cores
12-14, beside sign-off run 15. ``make drc-windows`` read them with sign-off
run 15's own draw from the 1.41 GHz whole run (``runs/drc_windows.txt``).

======================= ======= ====== ======== =========== ========= =======
run                     seed    jobs   minutes  new windows covered   markers
======================= ======= ====== ======== =========== ========= =======
sign-off run 15         default all    55 (a)   108         20.0 %    46,317
drc_seed_1              1       4      36       76          34.1 %    45,893
drc_seed_2              2       3      36       46          42.6 %    45,712
drc_seed_3              3       4      29       33          48.7 %    46,517
drc_seed_4              4       3      35       30          54.3 %    47,080
drc_seed_5              5       4      29       19          57.8 %    47,283
======================= ======= ====== ======== =========== ========= =======

(a) minutes from the start of the whole run to the drc check's result.

The six draws checked 312 of the 540 windows (57.8 %), against 308 on
release 1.3's base. Every run passed, with no judged marker, and the
markers fell in the 14 rules of release 1.3's draws, all in the classes
that stock blocks break too. The script first stopped on seed 2: its one
GATE.ACTIVE.S.4 marker was a rule that this release's whole run had not
met. Release 1.3's whole run had met it once, and sign-off counts it among
the stock classes, so ``make drc-windows`` now takes the rules of release
1.3's report (``runs/drc_windows_13.txt``, as that release's ``make
drc-windows`` wrote it) as seen before (``--earlier``). A rule seen in
neither still stops it. What was not checked: the 228 windows that no draw
reached, and the memory macros' own layouts.
