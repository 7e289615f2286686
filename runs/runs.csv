run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
mbx_slice_place_1,detailed placement,-72.3,-8999,-3.0,0.16% tiles,not routed,6653,20833
mbx_slice_place_2,detailed placement,-25.2,-1802,-2.5,0.18% tiles,not routed,6655,20936
