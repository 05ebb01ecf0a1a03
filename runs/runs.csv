run,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,note
01-first-synthesis,2ca152f,synthesis,,,,,,358545,SLOTS 4 and 8 counted; SLOTS 8 chosen
02-placement,3643e96,detailed placement,-0.02,-0.05,not measured,not routed,not routed,358545,func SDC WNS -0.02 ns; ideal clocks
