run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
001,acq_tile,detailed placement,25.5,0.0,-0.1,,,4878,223dea1
