run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
flow_standin_bringup,placement,0.147,0.00,-0.213,,,1602511
flow_first_real_placement,placement,-2.304,-269.68,-0.242,,,2421812
flow_first_real_placement,global route,0.352,0.00,0.103,539,,2485645
flow_rtl_pipelining,placement,0.056,0.00,-0.266,,,2484222
