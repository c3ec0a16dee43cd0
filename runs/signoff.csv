name,figure,value
dte_bank_group,cell_area_um2,5343.07
dte_bank_group,core_area_um2,20808.6
dte_bank_group,die_area_um2,22080.2
dte_bank_group,die_aspect,1.22129
dte_bank_group,excepted_endpoints,0
dte_bank_group,exceptions,4
dte_bank_group,hold_slack_ns,0.016336
dte_bank_group,period_ns,0.909
dte_bank_group,power_mw,60.8217
dte_bank_group,setup_slack_ns,0.071254
dte_bank_group,timed_endpoints,33604
dte_bank_group,wire_length_um,390886
