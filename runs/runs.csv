run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,note
c262d4a3e1e6,mpr_part,placement,-166.5,-4128.7,-1.7,,,21503,no setup repair after placement
7fc53b6cb023,mpr_part,placement,0.0,0.0,-1.7,,,21563,setup repair after placement; 54.9% of 88.45 x 132.84 um
c8e837e4fcda,mpr_part,clock tree,26.5,0.0,15.0,,,,insertion 313.2 ps; spread 34.9 ps; hold 25.4 ps SS and 15.0 ps FF
fc85b982949f,mpr_top,placement,-54.3,-64.8,0.0,,,,m_axi_rready output budget; no setup repair
7cf93e2ca4aa,mpr_top,placement,0.0,0.0,0.0,,,30037,setup repair after placement
