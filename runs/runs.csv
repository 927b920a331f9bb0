run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
slice-synth-1,2026-12-21,txr_slice,synthesis,13,,,,,4464.5,66cfda5,"24045 cells at QUEUES 128, estimated slack, area with the banks"
slice-place-1,2026-12-21,txr_slice,place,13.4,0.0,0.6,,,5017.0,66cfda5,"ideal clocks, hold at the fast corner, area with the banks"
top-synth-1,2026-12-21,txr_top,synthesis,3,,,,,1835.6,66cfda5,"10926 cells with 8 slices, estimated slack, area without slices"
top-place-1,2026-12-21,txr_top,place,-78.3,-228.7,15.4,,,2519.5,66cfda5,"misses on inspect_queue into the slices, ideal clocks, area without slices"
