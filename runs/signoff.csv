name,figure,value
fre_channel,cell_area_um2,355383
fre_channel,core_area_um2,1.06302e+06
fre_channel,die_area_um2,1.09029e+06
fre_channel,excepted_endpoints,3288
fre_channel,exceptions,14
fre_channel,hold_slack_ns,0.075598
fre_channel,max_delays_ns,48.695
fre_channel,period_ns,8.695
fre_channel,power_mw,17.3395
fre_channel,setup_slack_ns,0.628645
fre_channel,timed_endpoints,29792
fre_channel,wire_length_um,1.17106e+06
