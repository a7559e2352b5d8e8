run,date,commit,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,note
001-trial-placement,2026-12-20,71fa8c8,global placement,-47.9,-565.6,-2.1,,,9957,"first full-size synthesis 66,578 cells; placed func timing at SS, ideal clocks, no repair"
