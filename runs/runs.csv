run,commit,level,stage reached,setup WNS slow (ps),setup TNS slow (ps),hold WNS fast (ps),route overflow,DRC count,cell area at floorplan (um2),record
lane-study-plan,working tree before 9364d1e,fhgw_lane,detailed placement,27.1,0,9.1,0,not routed,5888,runs/floorplan_study.rst
lane-study-split,working tree before 9364d1e,fhgw_lane,detailed placement,20.7,0,9.8,0,not routed,5888,runs/floorplan_study.rst
lane-study-inset,working tree before 9364d1e,fhgw_lane,detailed placement,30.7,0,6.6,0,not routed,5888,runs/floorplan_study.rst
lane-ci,9364d1e,fhgw_lane,detailed placement,27.1,0,9.1,not judged,not routed,5888,make ci from a clean checkout
top-place,working tree before 9364d1e,fhgw_top,detailed placement,16.5,0,4.5,not judged,not routed,not recorded,README.md
