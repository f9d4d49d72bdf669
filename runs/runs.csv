run,rtl,lanes,stage,wns_ps,tns_ps,hold_ps,edges_short,drc,area_um2,cells,change
synth,164f4dbdaa4a,3,synthesis,-34,,,,,17634,74584,first synthesis of the whole top; slack by the estimate of the layout
place-b0,164f4dbdaa4a,3,detailed placement,-93.06,-10141.60,17.12,,,19592,,lanes and pivot held to the strip under the wall; scan_en budget 400 ps
place-a,164f4dbdaa4a,3,detailed placement,59.92,0.00,4.35,0,,19514,80543,no regions; scan_en budget 100 ps
place-b,164f4dbdaa4a,3,detailed placement,68.22,0.00,18.44,524,,19592,81239,lanes and pivot held to the strip under the wall
place-c,164f4dbdaa4a,3,detailed placement,-11.92,-283.03,16.96,48539,,20018,,as place-b with the bank interface held to the channels
place-d,164f4dbdaa4a,3,detailed placement,-72.10,-2588.60,45.04,30532,,19908,,lanes pivot and bank interface in the strip widened 20 um west and 60 um east; bank wrappers in the channels
place-f,164f4dbdaa4a,3,detailed placement,61.56,0.00,33.84,20720,,19772,81248,lanes pivot and bank interface in the widened strip
place-e,164f4dbdaa4a,3,detailed placement,20.55,0.00,41.22,30,,19619,81854,lanes and pivot in the widened strip
place-e2,164f4dbdaa4a,3,detailed placement,55.38,0.00,41.89,0,,19619,81723,as place-e with the M6 straps taken out of the descriptor band (adopted)
place-g,0153f261d2b3,3,detailed placement,76.03,0.00,16.90,0,,19813,81504,place-e2 settings on later RTL
