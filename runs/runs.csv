run,date,level,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,commit,note
tile-1,2026-12-20,eq_tile,placement,0.0,0.0,18.4,-,-,2544.9,c3f450a,TAPS 3; 19681 cells; 60.48 um die; SS func ideal clock
top-1,2026-12-20,eq_top,placement,0.0,0.0,-43.4,-,-,4355.3,608930d,30916 cells; 549.5 x 188.2 um; SS func ideal clock; hold not yet repaired
