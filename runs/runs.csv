run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,commit
table_group_01,table_group,global placement,-170.2,-9354.5,,,,3282,50.9,166a87e
table_group_02,table_group,detailed placement,-3.2,-8.8,10.7,0,,3277,51.4,166a87e
table_group_02b,table_group,detailed placement,-41.7,-1509.6,11.1,0,,3350,51.8,166a87e
