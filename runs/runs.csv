run,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,note
01-first-synthesis,2ca152f,synthesis,,,,,,358545,SLOTS 4 and 8 counted; SLOTS 8 chosen
02-placement,3643e96,detailed placement,-0.02,-0.05,not measured,not routed,not routed,385983,func SDC WNS -0.02 ns; ideal clocks
03-scan-stitch,working tree after 3ee3e1d,detailed placement,-0.09,-0.59,not measured,not routed,not routed,382526,16 chains stitched; func SDC WNS
04-clock-tree,see record,clock tree in a scratch session,not measured,not measured,not measured,not routed,not routed,,core skew 0.59 ns and board insertion 2.29 to 2.78 ns at slow corner; stage not yet run end to end
