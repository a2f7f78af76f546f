run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,commit,note
place-1,bsi_partition,placement,-4.2,-14.6,not run,not run,not run,6327.3,46851,ff4f9f2,SS with 5% derate and 30 ps uncertainty; the failing paths start at the static part_index
place-1,bsi_top,placement,-45.5,-88.3,not run,not run,not run,3074.6,22149,c7dbf29,floorplan check removed for this run (121 unconstrained endpoints); worst path beam_id[1] from a mid-die scheduler register
lanes,bsi_partition,synthesis,,,,,,,38473 / 41124 / 43976,ff4f9f2,CFAR_LANES 2 / 3 / 4
