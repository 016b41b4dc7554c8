run,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
001,wmu_bank,detailed placement failed (stand-in netlist),,,,,,,001-bank-stub-floorplan.rst
002,wmu_bank,detailed placement,-99.8,-29907,-6.7,3370,,5182,002-bank-first-placement.rst
003,wmu_bank,placement with setup repair,-37.7,-169,15.6,70,,5169,003-bank-channel-and-split-stacks.rst
004,wmu_bank,placement with setup repair,-34.7,-134,15.6,85,,5144,004-bank-placement-without-routability.rst
005,wmu_bank,clock tree with repair,-183.8,-860,5.4,,,5941,005-bank-first-clock-tree.rst
006,wmu_bank,global route with repair (detailed route stopped after its first pass),-177.2,-981,3.0,0,,5998,006-bank-global-route.rst
007,wmu_top,placement with setup repair,-432.7,-1771446,16.2,0,,10166,007-top-first-placement.rst
