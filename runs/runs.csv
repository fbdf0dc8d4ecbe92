run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
slice-01,2026-12-23,msc_slice,place,46.0,0.0,2.9,11,,1217.7,8030,flow brought up on a stand-in netlist with the slice's ports and six macros; not the design
slice-02,2026-12-23,msc_slice,place,-48.2,-10429.8,2.4,56,,5717.0,39282,first placement of the RTL (33217 cells from synthesis); setup repair with -skip_pin_swap; 7065 flops
slice-03,2026-12-23,msc_slice,place,-17.9,-40.8,2.4,71,,5784.3,39992,same netlist; setup repair free to swap pins; SLVT 24.5%
slice-04,2026-12-23,msc_slice,place,41.8,0.0,3.2,50,,5771.1,39796,RTL with shorter in-flight and fill paths (36035 cells); SLVT 7.6%; netlist equivalent; early sign-off partial pass
slice-05,2026-12-23,msc_slice,place,39.0,0.0,3.1,29,,5921.2,41765,RTL of 37544 cells; cell straps stop 1 um from macros; no rail without vias; SLVT 7.1%
slice-06,2026-12-23,msc_slice,place,38.4,0.0,3.1,18,,5940.0,41915,trial on the netlist of slice-05 with the line buffers flush with the south edge; near-port slack unchanged; band kept for hold buffers at the macro pins
slice-07,2026-12-23,msc_slice,equivalence,,,,,,,,not equivalent at cfg_hit: the RTL was edited between synthesis and the reference netlist; synthesis now copies the sources and the check reads that copy
slice-08,2026-12-23,msc_slice,place,36.4,0.0,3.7,20,,5968.2,42118,RTL of 38040 cells; netlist equivalent; SLVT 9.2%; die 121.34 x 150.93 um; 7250 flops over the scan limit of 6400
slice-09,2026-12-23,msc_slice,place,42.5,0.0,3.1,14,,5892.3,40690,from a clean build folder; RTL of 36709 cells and 7293 flops; netlist equivalent; SLVT 7.2%; die 120.58 x 150.93 um
slice-10,2026-12-23,msc_slice,place,39.4,0.0,3.6,54,,5851.4,40453,RTL of 36211 cells and 7311 flops; netlist equivalent; SLVT 5.4%; die 119.77 x 150.93 um
slice-11,2026-12-23,msc_slice,place,41.2,0.0,3.2,3,,4885.8,33528,RTL with 8 in-flight entries (30224 cells and 6343 flops); four chains of 1586 flops within the limit; netlist equivalent; SLVT 4.1%; die 108.70 x 150.93 um
top-01,2026-12-23,msc_top,place,-18.8,-18.8,4.5,404720,,3237.1,18790,first top placement; strip 80 um; density 0.60; cells packed at the middle; global route far from closing; slices untimed (no view); ideal clocks
top-02,2026-12-23,msc_top,place,-20.8,-20.8,9.3,402272,,3350.7,20419,same netlist with a strip of 160 um; overflow unchanged; strip height ruled out as the limit
top-03,2026-12-23,msc_top,place,53.9,0.0,-5.9,33481,,3506.6,22613,strip 80 um; density 0.30 and routability-driven placement; top flops stitched on the 32 chains; constraints changed during the run
top-04,2026-12-23,msc_top,place,29.0,0.0,-5.2,29001,,3537.4,22951,as top-03 with the reset-to-handshake bounds in the constraints; early sign-off fails sdc on the limits' missing driver and load and shift scan budgets
top-05,2026-12-23,msc_top,place,70.7,0.0,-7.0,28502,,3191.0,20562,make place-top on newer RTL (15145 cells from synthesis) and a 108.7 um slice; die 942.4 x 237.3 um; floorplan channel and SLVT checks pass
top-06,2026-12-23,msc_top,place,52.2,0.0,-5.9,29478,,3207.6,20791,make place-top with the final constraints (lock-up latches bounded from their cells); floorplan channel and SLVT checks pass on both levels; slices untimed (no view)
slice-12,2026-12-23,msc_slice,route,16.8,0.0,10.1,0,4,5085.3,34949,first clock tree and route; figures at global route after repair; router left 4 violations at the stacked tag macros' lowest pins and the clk pin; fill stopped without LVT and SLVT fillers
slice-13,2026-12-23,msc_slice,route,29.4,0.0,4.6,0,0,5068.3,35324,tag macros two rows above the sector macros; clk pin 24 nm wide; fillers of every flavour; figures on extracted wires
slice-14,2026-12-23,msc_slice,eco,-9.6,-45.2,12.7,0,0,5118.7,35961,trial: hold ECO to a 10 ps margin on the routed slice-13; 637 buffers broke setup of the near-memory read inputs; not kept
slice-15,2026-12-23,msc_slice,route,29.4,0.0,5.2,0,2,5074.1,35435,trial: hold margin 15 ps at global route; hold gained 0.6 ps and the router left 2 violations; not kept
slice-16,2026-12-23,msc_slice,final,31.1,0.0,3.2,0,0,5068.3,35324,constraints read again on extracted wires; ECO repairs misses only and found none; views and GDS written; sign-off setup 32.4 ps hold 3.5 ps drop 0.52% skew 12.8 ps; macros left empty in the GDS after M4.S.2 at the line buffer pins; bench and gate-level runs fail outside the layout
