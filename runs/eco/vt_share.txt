FIGURE cells 93010
FIGURE cells_L 79814
FIGURE cells_SL 13196
FIGURE slvt_share_pct 14.2
PASS slvt_share 14.2 % of 93010 cells, 32 % at most
