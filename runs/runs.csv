run,level,commit,stage reached,WNS,TNS,hold WNS,overflow,DRC,cells,area um2,record
