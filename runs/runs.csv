run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
place-21c5f28,21c5f28,placement,0.059,0.000,-0.007,0.0999,,21694,placement_first.rst
place-6eb57e1,6eb57e1,placement,0.051,0.000,-0.006,0.0984,,20138,placement_two_modes.rst
