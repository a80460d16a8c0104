FIGURE cells 93859
FIGURE cells_L 80544
FIGURE cells_SL 13315
FIGURE slvt_share_pct 14.2
PASS slvt_share 14.2 % of 93859 cells, 32 % at most
