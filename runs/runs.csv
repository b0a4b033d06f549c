run,date,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
