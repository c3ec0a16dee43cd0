run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth-1,2026-12-20,942800f,dte_bank_group,synthesis,2,0,,,,18540,3409.0,first synthesis of the partition RTL at WINDOW_DEPTH 8; slack is the synthesis estimate; 8 SRAMs add 6879.7 um2
synth-1,2026-12-20,942800f,dte_top,synthesis,4,0,,,,21292,3309.6,first synthesis of the top with the partitions as black boxes; slack is the synthesis estimate
depth-8,2026-12-20,d4a03a6,dte_bank_group,synthesis,,,,,,18674,3458.5,window depth trial at 8 (8 SRAMs add 6879.7 um2)
depth-9,2026-12-20,d4a03a6,dte_bank_group,synthesis,,,,,,19782,3657.3,window depth trial at 9; nearest 20000; chosen
depth-10,2026-12-20,d4a03a6,dte_bank_group,synthesis,,,,,,20354,3814.5,window depth trial at 10
