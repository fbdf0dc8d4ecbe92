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
slice-17,2026-12-23,msc_slice,route,14.2,0.0,11.2,0,653,5052.7,33829,new RTL (28805 cells and 6345 flops from synthesis) on a core of 1984 sites; figures at global route after repair; router left 653 violations on M4 and M5 at both line buffers' pin edges where M5 tracks crossed the pins; extraction stopped with RCX-0577 on 69 shorts
top-07,2026-12-23,msc_top,place,-217.6,-184917.3,-8.8,30695,,4471.3,36160,merge stages fenced over their slices in the lowest 16 um of the strip; first top run timed into the slices (slice-16 views); overflow on M4 and M6 in the lowest 35 um; SLVT 35.1%
top-08,2026-12-23,msc_top,place,-129.5,-99464.0,-7.9,11773,,4169.9,33011,fences 28 to 72 um above the foot of the strip; worst path is the skid register's round trip through every merge stage; SLVT 41.6%
top-09,2026-12-23,msc_top,place,-128.1,-81374.9,-7.9,998,,4170.4,33410,global-route reserve 30% on M2 and M3 and 15% on M4 to M7; setup repair RVT and LVT then SLVT; SLVT 41.9%
top-10,2026-12-23,msc_top,place,-337.6,-274258.3,-7.9,1278,,4220.2,33452,trial: setup repair without SLVT; not kept
top-11,2026-12-23,msc_top,place,-197.0,-156498.2,-7.9,1332,,4369.5,35242,trial: one setup pass with SLVT then SLVT given back; SLVT 24.0%; not kept
top-12,2026-12-23,msc_top,place,-131.0,-90766.2,-7.9,1190,,4159.4,33281,setup repair RVT and LVT then SLVT then SLVT given back to LVT above 20 ps of slack; SLVT 26.1%
top-13,2026-12-23,msc_top,place,-215.9,-165303.5,2.7,1046,,4184.3,32756,trial: soft blockage over the lowest 4 um of the strip; not kept
top-14,2026-12-23,msc_top,place,-167.6,-137151.1,-0.1,210,,4195.0,33830,fences 12 to 52 um above the foot of the strip; SLVT 17.5%
top-15,2026-12-23,msc_top,route,-581.8,-585046.8,-54.0,1698,2,6350.2,53102,first tree and route on top-14; timed global route over on 1559 edges but not stopped; repair_design on global routes added 20284 buffers; near-memory input hold -51 ps at slice 0
top-16,2026-12-23,msc_top,cts,-273.3,-179339.7,9.6,,,4881.5,41891,constraints read after the wires at the tree; route stopped at the timed global route (1559 edges over)
top-17,2026-12-23,msc_top,cts,-273.3,-179339.7,9.6,70,,4881.5,41891,global route without timing; route stopped on 65 edges over the adjusted capacity
top-18,2026-12-23,msc_top,place,-155.5,,,9043,,,,strip 4 um above the slices on the new slice abstract (108.216 um; die 938.84 x 239.22 um); timed placement; route stopped on 2242 edges
top-19,2026-12-23,msc_top,cts,-218.7,-111660.5,9.9,85,,4918.6,41426,placement for routes (place: -181.5 ps and 18 tracks over); route stopped on 85 edges over; one track each beside the M7 via stacks
top-20,2026-12-23,msc_top,route,-833.1,-1228181.9,-40.7,5816,,6905.3,55935,trial: route stops only on edges without free tracks; setup and hold repair on global routes added 14500 cells and left 5816 edges over; stopped by hand; not kept
top-21,2026-12-23,msc_top,route,-505.1,-806244.3,-44.5,85,2,4918.6,41426,no repair on global routes; router left 2 violations at the clk pin (M5 width table and minimum area); GDS written; SLVT 22.7%
slice-18,2026-12-23,msc_slice,final,5.8,0.0,6.3,0,0,5018.6,33530,line buffer seam moved 4 sites east to 54.324 um so the nearest M5 track lies 16 nm outside both pin edges; router clean; 2 gcell edges over the adjusted capacity with free tracks; ECO found no miss; views and GDS written; sign-off setup 27.9 ps hold 7.5 ps drop 0.52% skew 9.3 ps power 61.0 mW; 15 checks pass and antenna is not applicable; a repeat gave the same DEF and netlist
slice-19,2026-12-23,msc_slice,final,18.9,0.0,4.8,0,0,5108.1,35392,trial: make final-slice picked up uncommitted RTL edits in rtl/slice (30667 cells and 6375 flops from synthesis; 2005 sites); seam moved 1 site; router clean; not signed off; build folder rebuilt from the committed RTL afterwards
top-22,2026-12-23,msc_top,route,-502.5,-803603.7,-46.9,85,0,4918.6,41426,clk pin 24 nm wide; router clean; routed slice registers up to 31 ps after the top's mean
top-23,2026-12-23,msc_top,route,-500.3,-708135.0,-84.4,13,0,5043.6,41819,slice views read while the slice flow rewrote them; routed offsets -52 to +71 ps; not kept
top-24,2026-12-23,msc_top,route,-487.4,-797068.6,-34.2,85,0,4907.8,41426,routed clock tree evened out (repair_clock_tree); slice registers -10 to +21 ps from the top's mean at both corners
top-25,2026-12-23,msc_top,final,-646.7,-1081874.4,-19.7,1245,0,4863.1,41745,hand-off run on the RTL of 07:04 (18588 cells from synthesis); untimed global route 1245 edges over the adjusted capacity with free tracks; router clean; placement -150.1 ps with SLVT 28.3%; routed slice registers -10 to +6 ps from the top's mean; 2.4 million fillers; GDS with the slice's own
top-26,2026-12-23,msc_top,place,-72.0,-33513.9,-9.6,109,,4311.1,33829,RTL with each merge stage's select registered beside its slice (commit of 07:40); worst paths now slice 0 and 7 to the output register across half the strip and the broadcast into slice 0; SLVT 15.3%; 109 tracks over at global route with free tracks
slice-20,2026-12-23,msc_slice,signoff,26.7,0.0,6.9,0,0,5099.7,35093,whole sign-off of the RTL with constant part-selects (30124 cells from synthesis); 25 checks pass; drop 0.53% skew 8.9 ps power 61.5 mW utilization 57.2%; gatesim fails only the failing-macro run on flattened names (fixed after the run); mutants open 23/30 and 10/20; figures recorded in runs/signoff.csv
top-27,2026-12-23,msc_top,place,-55.5,-256.6,-9.6,,,4400.4,33216,repair priced at 20% of area for 1% of period (was the tool's default 1.2%) and SLVT recovery to 24%; TNS from -33.5 ns to -0.26 ns; worst paths now the 32-bit hit and miss counters
top-28,2026-12-23,msc_top,place,-32.8,-167.5,-9.6,,,4381.9,33348,trial: counters in two 16-bit halves (not kept); the 16-bit ripple still missed by 27 ps; broadcast into slice 0 at -32.8 ps
top-29,2026-12-23,msc_top,route,-352.1,-348869.5,-80.7,71,0,5481.4,42365,counters in 8-bit groups with carry registers; every switching port buffered; placement -20.4 ps and tree -16.0 ps; routed the strip buses carry about twice the estimated capacitance (0.25 fF/um over 1.5 to 2 times the estimated length) and slices 0 to 3 are clocked 40 to 60 ps after slices 4 to 7; routed repair by the layout tool's own ECO ended at -391.5 ps
top-30,2026-12-23,msc_top,cts,-332.5,,,,,,,trial on the RTL of top-29 with the near-memory buffer band and signal wires calibrated on top-29's routed strip (0.38 fF/um); placement -299.9 ps with SLVT 32.8% and tree -332.5 ps with SLVT 36.4%; misses on the response chain (521 ends; -300 ps) and request broadcast (-296) and on the far chains and MBIST controls (-102 to -61); the route was lost with the machine
slice-21,2026-12-23,msc_slice,final,16.8,0.0,6.4,0,0,5099.7,35093,slice-20's RTL laid out again on a new machine; same cell count; not signed off
top-31,2026-12-23,msc_top,place,-211.8,-9180.8,8.2,5271,,7216.3,52653,RTL with relay registers in both chains and one copy per half of the request payload and far-response data and MBIST controls (the send still combinational); calibrated wires; worst path the send valid from the input register into slice 0
top-32,2026-12-23,msc_top,place,-419.8,-19556.9,5.4,3083,,7225.1,49199,send registered per slice (hit latency 7); worst paths now the one core reset register at the west edge into receive registers beside the slices
top-33,2026-12-23,msc_top,place,-108.1,-2811.6,6.3,2985,,7194.6,48953,a core reset copy for each half's merge stages and relays and no reset on the receive registers; 357 ends miss; worst the slices' ready flags into the MBIST state (-108) and slice 7's select into take_allowed (-82)
top-34,2026-12-23,msc_top,cts,-371.5,-99973.1,9.6,858,,7651.5,60367,ready and idle flags ANDed before one receive register; placement -373.5 ps with the received valids drifted toward the slices (valid_received into merge stage 0's enable); stopped at routing
slice-22,2026-12-23,msc_slice,final,30.4,0.0,2.9,0,0,5096.5,35309,evictor fix (a page miss could open with both evictors busy and lose dirty lines); whole sign-off started and stopped for the next fix
top-35,2026-12-23,msc_top,place,-588.0,-104425.4,,,,,,trial: an inclusive fence 49 um wide plus 160 um above the merge fences for 5156 centre registers; repair ended at -588 ps and the run was stopped
top-36,2026-12-23,msc_top,place,-202.5,-15793.1,,,,,,trial: timing-driven global placement; -311 ps before repair (slice 7's select into take_allowed) and -202.5 ps after; stopped; placement for routes kept
slice-23,2026-12-23,msc_slice,final,24.4,0.0,8.2,0,0,5125.0,34572,livelock fix (lookups that retry no longer hold off the evictor and far reads) on top of slice-22's
top-37,2026-12-23,msc_top,place,-263.4,-9539.4,7.4,695,,7249.1,49063,take allowance without an adder after the take and the round-robin pointer loaded from the selects; received valids still drifted toward the slices (-239 ps into merge stage 0's enable)
top-38,2026-12-23,msc_top,place,-226.7,-3266.9,6.9,,,7392.8,49015,85 decision registers pinned in a block at the centre of the strip through global placement; enable return and statistics paths met; worst the slices' ready and idle flags ANDed into one register (-227) and slice 0's select into the round-robin pointer (-127)
top-39,2026-12-23,msc_top,final,-21.0,-4094.5,-51.5,3089,0,8399.8,61524,hand-off run on the RTL of commit c4fa8db with the slice of slice-23; placement -141.6 ps (calibrated wires) and tree -283.1 ps; routed -218.1 ps before and -28.9 ps after the routed clock repair (skew 154.6 ps); ECO -21.0 ps setup and -51.5 ps hold (BC -43.1 ps) on the near-memory inputs into slice 7; router clean; SLVT 19.1%
top-40,2026-12-23,msc_top,signoff,-19.0,-2993.0,-54.3,,0,8399.8,61524,whole sign-off of top-39; only the near-memory feedthroughs miss (setup -19.0 ps into slice 6 and hold -54.3 ps SS and -44.1 ps FF into slice 7); DRC (475 of 2375 windows) LVS crossings grid power electrical corners bench and coverage pass; gate-level runs stopped at time 0 on the slice's evictor assertion (fixed after); the placement legality check stopped inside the tool; IR drop and routing checks had not finished when the figures were taken
top-41,2026-12-23,msc_top,eco,-49.8,-1112.3,-41.8,396,0,8603.6,63485,slice clocks balanced at the tree stage (pins 378 to 410 ps against an aim of 385) and trimmed after routing (commit cdaf092) on the placement of top-39; tree stage -193.9 ps against -283.1; the routed clock repair moved the top registers 32 ps earlier and the slices by up to 58 ps so setup missed into slice 0 (-49.8 ps) and hold into slice 6 (-41.8 ps FF); not adopted
top-42,2026-12-23,msc_top,signoff,-19.0,-2993.0,-54.3,,0,8399.8,61524,whole sign-off of the layout of top-39 at commit 404df9d in all three modes; slack as in top-40 (near-memory feedthroughs only); gate-level runs 24 of 24; IR drop 6.06% VDD and 7.30% VSS against 2.25%; DRC (475 of 2375 windows) LVS crossings grid power electrical corners macros bench and coverage pass; routing check passes when run alone on the same layout; the whole run ended in SIGNOFF FAIL on levels (stale slice report) and record (no --record) besides the listed items
slice-24,2026-12-24,msc_slice,final,24.4,0.0,8.2,0,0,5125.0,34572,rebuilt from a clean build folder at commit 0ab00c1 (RTL of the freeze); every figure equals slice-23's; the synthesized netlist proved equivalent to the RTL
slice-25,2026-12-24,msc_slice,signoff,31.8,0.0,8.5,,0,5125.0,34572,whole sign-off of slice-24 with --record at commit 0ab00c1: SIGNOFF OPEN with 26 checks passing (drop 0.53%; power 60.0 mW; gate-level runs 24 of 24; DRC and LVS clean); open: mutants 25 of 30 (83.3% against 85%); renews the slice report that the top's levels check reads
top-43,2026-12-24,msc_top,final,-37.3,-3033.6,-74.1,306,0,8522.9,61998,rebuilt from a clean build folder at commit e39ba45 with the slice of slice-24: M8 and M9 straps 2 um every 12 um and 16 um bump pads (five supply points each); placement -141.6 ps (calibrated wires) and tree -282.8 ps as in top-39; routed -42.8 ps and hold -73.6 ps (FF -50.3 ps); slices 0 and 7 clocked 78 and 103 ps late after the ECO; SLVT 18.5%
top-45,2026-12-24,msc_top,final,-13.4,-2220.3,-14.2,360,0,8636.9,60697,slice clock feeds (commit c6fd9bd) on the placement of top-43: tree stage -184.3 ps; routed -29.9 ps and hold -20.4 ps (FF -29.5 ps); ECO with feed trims by threshold voltage and an own hold and setup repair; hold at SS +13.1 ps and at FF -14.2 ps; only near-memory feedthroughs miss (slices 0 1 6 7 late at FF); SLVT 15.0%; the hand-off flow; the sign-off command's slack check alone: setup -7.1 ps at SS and hold -10.6 ps at TT and -26.0 ps at FF (57 of 63 items); electrical passes
top-44,2026-12-24,msc_top,signoff,-18.8,-1821.0,-79.0,,0,8522.9,61998,whole sign-off of top-43 at commit e39ba45 with --record (4.4 h): SIGNOFF FAIL with 21 checks passing; drop 3.10% VDD and 3.05% VSS against 2.25% (6.06% and 7.30% in top-42); only near-memory feedthroughs miss timing (hold -79.0 ps SS and -54.1 ps FF into slice 7); clocks fails on one port register 48.4 ps after the mean; levels open on the slice's OPEN report; power 514.2 mW; DRC (475 of 2375 windows) LVS routing gatesim mutants pass
slice-26,2026-12-24,msc_slice,signoff,31.8,0.0,8.5,,0,5125.0,34572,whole sign-off of slice-24 with the testbench of commit ccf69ce and --record: SIGNOFF PASS with 27 checks (mutants 27 of 30 and 16 of 20 control; drop 0.525%; gate-level runs 24 of 24; DRC and LVS clean)
top-46,2026-12-24,msc_top,signoff,-7.1,,-26.0,,0,8636.9,60697,whole sign-off of the layout of top-45 at commit a509346 with --record (4.3 h): SIGNOFF FAIL with 22 checks passing; levels passes on the slice's PASS report; clocks fails only on the stale port-skew pending row; drop 3.10% and 3.05% (old mesh); equiv rtl placement open on the command's own faults
top-47,2026-12-24,msc_top,final,-26.4,-2305.7,-17.0,,0,8600.0,63370,commit 95ee0ab rebuilt from the floorplan: M8 and M9 straps every 6 um per rail and bump pads on three straps; wire extraction in OpenROAD as at sign-off; feed stages at most 60 um; sign-off checks alone: drop 1.27% VDD and 1.12% VSS (split 1.80%); slack setup -26.3 ps SS (slice 7 MBIST result) and hold -2.6 SS -9.8 TT -17.1 FF into slice 0; clocks electrical drc lvs grid routing pass; flat timing setup -23.2 hold -25.6 FF
top-48,2026-12-24,msc_top,eco,-26.4,-2305.7,-17.0,,0,8600.0,63370,the ECO of top-47 again with the layout tool's setting for closing ends within reach: identical figures; not kept
top-50,2026-12-24,msc_top,final,-18.9,-560.2,-33.2,,0,8686.9,66933,measured wire values (0.264 fF/um and 34.2 ohm/um from top-47's extraction) with feed stages of at most 40 um headed at the root and late repeater sizing; placement -72.8 ps; tree -107.5 ps; routed -86.7 ps; slices 0 and 7 late at both corners after the routed repair (slice 0 hold -33.2 ps FF); not adopted
top-51,2026-12-24,msc_top,place,9.0,0.0,5.5,,,6687.3,46750,top-50 with the 11 late nets of 25 um or more given M6 and M7 at placement: placed +9.0 ps and tree -4.7 ps; routed -102.8 ps; the ECO stage stopped when extraction met a wire ending on a pin moved by the sizing of 636 buffers; not adopted
top-52,2026-12-24,msc_top,final,-15.8,-1079.3,-16.3,,0,8106.5,60159,hand-off layout (flow of commit 601f6d5): placement of top-51 (+9.0 ps) with top-47's feeds; tree -8.1 ps; routed -52.4 ps; 26 slow-edged buffers upsized on 8 late paths; only near-memory feedthroughs of slices 0 and 7 miss (setup -15.8 ps SS and hold -16.3 ps FF); 99.5% of the promoted nets' wire on M6 and M7; port registers within -9.6 and +12.8 ps
top-53,2026-12-24,msc_top,final,-20.7,-258.2,-21.0,,0,8605.3,63426,top-47's flow with the placed slack read on the measured values (-38.6 ps; -141.6 ps on 0.38 fF/um) and the sizing step; tree and routes as top-47; worse than top-52 on setup and hold; not adopted
top-49,2026-12-24,msc_top,signoff,-26.3,,-17.1,,0,8600.0,63370,whole sign-off of the layout of top-47 at commit ff085a9 with --record: ended by the kernel for lack of memory after 4 h beside two other sign-off runs; no verdict and no record; 20 checks passed (bench coverage mutants gatesim lvs drc clocks crossings electrical and others); slack equiv rtl placement open as pending; routing power ir levels goals not reported
slice-27,2026-12-24,msc_slice,final,24.4,0.0,8.2,0,0,5125.0,34572,rebuilt on a new machine from an empty build folder at commit a57687f: every figure equals slice-24's
slice-28,2026-12-24,msc_slice,signoff,31.8,0.0,8.5,,0,5125.0,34572,whole sign-off of slice-27 with --record: SIGNOFF PASS with 27 checks in 35 minutes; the figures written to runs/signoff.csv equal slice-26's
top-54,2026-12-24,msc_top,final,-15.8,-1079.3,-16.3,,0,8106.5,60159,rebuilt on a new machine from an empty build folder at commit a57687f with slice-27: every figure equals top-52's (placed +9.0 ps; tree -8.1 ps)
top-55,2026-12-24,msc_top,final,-40.5,-1825.4,-38.7,,0,7964.2,61622,top-54's flow with SLVT clock buffers (root; tree; feeds; the clock pin's repeater): tree +3.3 ps with 6.3% SLVT; routed -127.6 ps on the strip's buses; slices 0 and 7 short on host and near-memory windows; not adopted
top-56,2026-12-24,msc_top,final,-17.6,-611.5,-24.9,,0,8351.0,62297,top-55 with a 40 ps setup margin in the repair after the tree: tree -4.3 ps (12.5% SLVT); routed -60.8 ps; middle slices' input windows +8 to +15 ps but slice 0 hold -24.9 ps (FF); not adopted
top-57,2026-12-25,msc_top,final,-6.8,-381.8,-11.5,,0,8106.5,60159,hand-off layout (flow of commit 1fa5e03): top-54 with the ECO's near-memory input buffers given the threshold voltage that leaves each slice pin the most slack (624 then 218 swaps; footprints and wires unchanged); 17.9% SLVT; sign-off slack alone: setup -5.6 ps (SS) and hold -0.8 ps (TT) and -11.5 ps (FF); electrical passes
top-58,2026-12-25,msc_top,final,-6.8,-381.8,-11.5,,0,8106.5,60159,top-57's routed design with the final stage of commit 466db26: rows at every height of the core cut by the slices and their halos under one hard placement blockage; no cell moves; sign-off placement legality passes (was a 'tool:' row)
top-59,2026-12-25,msc_top,route,-95.4,-9732.1,-43.4,,0,8236.5,62055,near band patch: near-memory inputs registered in the near band (RTL commit 1042c8b) and clocked from each slice's feed by one drop buffer; scan at the chains' tails; tree 0.0 ps but band registers 81.7 ps ahead of the mean at SS (sign-off allows 30); stopped before the ECO
top-60,2026-12-25,msc_top,eco,-61.7,-9967.1,2.1,,0,8937.2,71421,near band patch: three drop buffers trimmed to 25 ps ahead of the mean; chains end on a clk flip-flop; tree 0.0 ps with port registers -45.4 to +43.4 ps off the mean; routed -72.7 ps; port-to-band setup misses after hold padding at the tree; not adopted
top-61,2026-12-25,msc_top,cts,0.0,0.0,9.7,,,8745.6,60677,near band patch: band leaves with equal shares; the drop trim ran out of slower cells 37 ps short of its aim; stopped at the tree
top-62,2026-12-25,msc_top,eco,-59.0,-24302.1,-4.9,,0,8887.2,69574,near band patch: five drop stages; tree 0.0 ps with band registers within 8.9 ps of the mean; routed -76.8 ps: outer feeds up to 40 ps later than estimated; slice 0's strip paths and band inputs short after the ECO; not adopted
top-63,2026-12-25,msc_top,cts,-42.6,-513.7,9.4,,,8475.2,64865,near band patch: band registers on the top's own tree without a placement group; tree insertion 463 to 695 ps (top-54: 379 to 590); stopped at the tree
top-64,2026-12-25,msc_top,eco,-56.1,-21292.0,-3.9,,0,8850.0,69076,near band patch: top-62 with the ECO trimming each band's drop again on the routed wires and taking back 56 surplus hold buffers; 2.9 ps gained; not adopted
top-65,2026-12-25,msc_top,route,-134.8,-18734.7,-29.2,,0,7294.8,52955,scan patch: top-58's flow with the top's flip-flops stitched at the tails of the chains (runs/patches/scan-tails.patch); tree -2.4 ps; routed -134.8 ps on the strip's response buses; ECO stopped for memory; sign-off equiv and rtl pass on its routed netlist; not adopted
slice-29,2026-12-25,msc_slice,signoff,,,,,,5125.0,34572,sign-off placement and goals alone (--record) on the layout of slice-27 after the die-area goal was added to the limits: placement passes and die_area_um2 16406 meets 16407
slice-30,2026-12-25,msc_slice,signoff,31.8,0.0,8.5,,0,5125.0,34572,whole sign-off (--record) on the layout of slice-27 under the current limits with the die-area goal: SIGNOFF PASS with 28 checks; figures as slice-28
top-66,2026-12-25,msc_top,eco,-2.4,-7.7,-14.8,,0,8053.0,59346,ECO stage on top-57's routed design with the top's tree and clock gates given their SLVT twins (784 cells) and two SLVT buffers ahead of the tree's first level; feeds trimmed to the new aim; sign-off slack and clocks alone: setup passes at every corner and hold misses only on slice 0's near-memory pins (-14.5 ps FF; -3.1 ps TT); every near-memory pin of slices 0 and 1 has a window of at least +6.8 ps
top-67,2026-12-25,msc_top,eco,-842.6,-23956.8,-6.8,,0,8058.7,59426,top-66 with a delay buffer at each hold-short slice input pin: the near band under slice 0 is full and legalizing moved the buffers up to 200 um away; not adopted
top-68,2026-12-25,msc_top,eco,-2.4,-10.5,-6.8,,0,8048.8,59346,top-66 with each hold-short slice input pin's port buffer given the best of 15 cells in two passes (158 then 7 changed): slice 0's near-memory hold -6.8 ps; slice 4's near-memory outputs now the worst
top-69,2026-12-25,msc_top,eco,-2.4,-10.5,-1.9,,0,8042.3,59346,top-68 with the slices' output pins' port buffers too (370 changed): hold -1.9 ps at the fast corner on slice 0's near-memory pins, between the cells offered
top-70,2026-12-25,msc_top,eco,-5.0,-72.6,0.8,,0,8047.0,59346,one ECO stage on top-57's routed design (commit bf831da): top-66's tree and feeds then three passes that give each hold-short slice port pin the best of 30 port buffer cells with a 5 ps margin (453 then 10 then 0 changed); legalizing and routing the new footprints left slice 0's near-memory pins up to 5.0 ps short of setup
top-71,2026-12-25,msc_top,ports,-6.6,-47.1,0.6,,0,8045.0,59346,top-70 with two more footprint passes over the pins short on either side: the same drift after routing; not adopted
top-72,2026-12-25,msc_top,ports,-5.0,-58.1,0.8,,,8047.0,59346,top-70 with the pins short on either side given only their port buffer's threshold voltage twin (134 changed; no wire changed): the twins' steps are too coarse for windows of 1.7 to 4.6 ps
top-73,2026-12-25,msc_top,ports,-2.4,-9.8,0.8,,,8047.0,59346,top-72 with the feeds trimmed once more for each slice's own paths (slice 0 one stage slower) and the twins again (the ports stage of commit bf831da): flow timer setup -2.4 ps on the reset release to far_req_valid (passed at +1.2 ps by sign-off in top-66) and -1.9 ps on slice 0's outputs; hold +0.8 ps
top-74,2026-12-25,msc_top,ports,-2.4,-6.6,0.8,,,8047.0,59346,top-73 with hold buffers on register paths short of setup given their threshold voltage twins (8 changed; commit 7619f37; the flow on main): sign-off slack check alone meets every setup and hold item in every mode and corner (setup +2.2 ps SS; hold +1.8 ps FF and +10.8 ps TT); flat timing setup -3.7 ps SS and hold -6.1 ps FF with offsets 59.1 and 73.4 ps; whole sign-off not run
slice-31,2026-12-26,msc_slice,final,17.5,0.0,6.2,0,0,5185.9,35305,mended RTL (refused writes free the staging register; turns among in-flight entries; fail bits cleared in reset) with the flow of commit 385c9fa: frozen outline of 1993 sites (54.6% at the floorplan); four scan chains of 1601; the hand-off slice of this pass
slice-32,2026-12-26,msc_slice,signoff,28.1,0.0,6.1,,0,5185.9,35305,whole sign-off of slice-31 with --record at commit a038494: SIGNOFF FAIL with 27 checks passing; ir fails on VSS 0.824% (5.77 mV at the line buffer's macro clock buffer on a rail fed from one side)
slice-33,2026-12-26,msc_slice,final,29.2,0.0,6.1,0,0,,,slice-31's flow with each macro clock buffer centred on the nearest VSS rail feed (rebuilt from the clock tree): sign-off ir alone passes with VDD 0.525% and VSS 0.519%; no other check run; not the slice of top-75
top-75,2026-12-26,msc_top,final,-12.2,-139.1,-10.3,0,0,8195.5,64517,mended top RTL (STATUS[4] from the results under done; snapshot and results held through rst_n) on slice-31's views with the flow of commit 385c9fa: routed -77.4 ps on the outer slices' strip paths; ECO -18.9 ps and hold -6.5 ps; ports stage -12.2 ps (reset release to far_req_valid and near-memory outputs of slices 3 and 4) and hold -10.3 ps at BC (near-memory outputs of slices 3 and 4); 13.7% SLVT
top-76,2026-12-26,msc_top,signoff,3.1,,5.0,,0,8195.5,64517,whole sign-off of top-75 with --record at commit d113be9: SIGNOFF FAIL with 24 checks passing (slack 63 of 63: setup +3.1 ps SS and hold +5.0 ps FF; routing; drc; lvs; clocks; ir VDD 2.07% VSS 2.24%; power 513.4 mW); crossings fails on u_apb_registers.ack_last without an entry (passes alone once listed); levels fails on the slice's FAIL; equiv; rtl and goals open on their rows; IR split 3.068% against 3%
slice-34,2026-12-26,msc_slice,final,29.2,0.0,6.1,0,0,5179.4,35299,slice-31 rebuilt from the clock tree stage with each macro clock buffer centred on the nearest VSS rail feed (flow of commit 5ceb604; slice-31's placement kept); figures equal slice-33's; 4.4% SLVT
slice-35,2026-12-26,msc_slice,signoff,,,,,,5179.4,35299,whole sign-off of slice-34 with --record at commit 5ceb604: ir passes (the VSS row reported as no longer failing); electrical fails on port_buffers (near_rd_data[16] wired straight to its flip-flop: the placement's setup repair removed the port buffers of 16 near_rd_data pins); stopped after 1678 s with gatesim passed and mutants running once the slice was laid out again
slice-36,2026-12-26,msc_slice,final,29.9,0.0,6.8,0,0,5213.5,35540,whole slice flow from placement at commit e7ae2f9: each stage buffers again the ports that its setup repair left facing logic (16 at placement; none later; none in the final database); 3.6% SLVT; the hand-off slice of this pass
slice-37,2026-12-26,msc_slice,signoff,30.5,,6.2,,0,5213.5,35540,whole sign-off of slice-36 with --record at commit 772b097: SIGNOFF PASS with 28 checks passing; ir VDD 0.525% and VSS 0.519%; power 60.0 mW
top-77,2026-12-26,msc_top,eco,,,,,,,,slice feeds built in SLVT at the clock tree stage and window trims allowed to add or remove SLVT stages (flow of commit 0897b86 on slice-36's views): with the top's tree in SLVT and two stages of delay ahead of it the feeds reached the slices 41 to 79 ps after the aim and could not speed up; least slack of slice 0's paths -62.1 ps after the tree step's window trim; stopped in the ECO
top-78,2026-12-26,msc_top,eco,,,,,,,,feeds built in LVT again and window trims that give a feed SLVT twins throughout and SLVT stages (flow of commit 4061b5c): placement +7.3 ps; clock tree -22.2 ps and hold +9.7 ps; route -118.7 ps and hold -42.8 ps with no router violation; with the fixed two stages of tree delay the outer feeds stayed 53 ps after the aim; least slack of slice 0 -94.2 ps after the tree step's window trim; stopped in the ECO (the message of commit d7dac1a calls it top-77)
top-79,2026-12-26,msc_top,final,-3.9,-22.3,-8.9,0,0,8317.0,60175,top-78's floorplan to route with the ECO of commit d7dac1a: the ECO delays the top's tree by six SLVT stages until the latest SLVT feed is 1.1 ps before the aim; ports stage -3.9 ps (setup) and -8.9 ps (hold at BC); both on slice 0's near-memory inputs; every other slice's least slack +1.9 to +5.6 ps; 14.1% SLVT; the hand-off top of this pass
top-80,2026-12-26,msc_top,signoff,-5.3,,-8.9,,0,8317.0,60175,whole sign-off of top-79 with --record at commit 9a88d9b: SIGNOFF FAIL with 25 checks passing; slack fails setup -5.3 ps SS (21 endpoints) and hold -8.9 ps FF (80 endpoints) in func and mbist; every one a near-memory input of slice 0; crossings; levels; routing; drc; lvs; clocks; ir VDD 2.069% VSS 2.244%; power 514.5 mW pass; equiv; rtl and goals open on their rows; IR split 2.769% against 3%
slice-38,2026-12-26,msc_slice,final,16.2,0.0,7.7,0,0,5213.8,35707,whole slice flow from synthesis on the RTL of commit 5c651bb (request queue picks the oldest response and write) with the slice flow of commit e7ae2f9; placement +41.6 ps; 4.5% SLVT; the hand-off slice of this pass
slice-39,2026-12-26,msc_slice,signoff,17.7,,7.6,,0,5213.8,35707,whole sign-off of slice-38 with --record at commit 5c651bb: SIGNOFF PASS with 28 checks passing; power 60.0 mW; bench hit bandwidth 76.72 GB/s; mutant survivor 32 in the write pick's age order (a bench run was added for it)
slice-40,2026-12-26,msc_slice,signoff,17.7,,7.6,,0,5213.8,35707,whole sign-off of slice-38 with --record at commit 89e46d1 (bench with write_stream): SIGNOFF PASS with 28 checks passing; ir VDD 0.525% and VSS 0.519%; power 60.0 mW; mutant survivor 32 still alive (its netlist mutation drops one slot pair of the write pick's age order)
top-81,2026-12-26,msc_top,final,-26.6,-32.0,0.6,0,0,8328.6,63177,whole top flow from the floorplan (top flow of commit d7dac1a) on slice-38's views: placement +10.1 ps; the ECO delays the tree by five SLVT stages; far_rsp_valid into the far arbiter's slice 0 valid register -26.6 ps and the core reset release to far_req_valid -5.4 ps; slice 0's near-memory inputs met; 24.1% SLVT; the hand-off top of this pass
top-82,2026-12-26,msc_top,signoff,-27.9,,0.0,,0,8328.6,63177,whole sign-off of top-81 with --record at commit 7c6613e: SIGNOFF OPEN with 25 checks passing; slack open on its rows (setup -27.9 ps SS on 5 endpoints: far_rsp_valid into the far arbiter and four near-memory inputs by 0.3 to 1.3 ps); hold met (0.04 ps FF); equiv; rtl and goals open on their rows; ir VDD 2.070% VSS 2.246%; power 515.2 mW; IR split 2.771% against 3%
slice-41,2026-12-26,msc_slice,signoff,,,,,,,,the sign-off's function checks alone (--only lock;design;bench;coverage;mutants) at commit cb1bb06: all pass; survivor 32 caught by the reworked write_stream; survivors 0; 15; 24; 97; 104 and 106 remain
slice-42,2026-12-26,msc_slice,final,16.2,0.0,7.7,0,0,5213.8,35707,slice-38 made again from synthesis at commit 2ebe34b (the same RTL and slice flow) on a replaced build machine; the same figures as slice-38 at every stage; 4.5% SLVT; the hand-off slice that runs top-83 and top-84 read
slice-43,2026-12-26,msc_slice,signoff,17.7,,7.6,,0,5213.8,35707,whole sign-off of slice-42 with --record at commit 2ebe34b: SIGNOFF PASS with 28 checks passing; the figures of run slice-40 (power 60.0 mW; bench hit bandwidth 76.72 GB/s; ir VDD 0.525% and VSS 0.519%)
top-83,2026-12-27,msc_top,final,-1.2,-2.7,0.0,0,0,8329.6,63184,whole top flow from synthesis at commit 3feaccb on slice-42's views (top-81's flow and the moves stage of commit 6b94cc9): stages up to the ECO repeat top-81 (-26.6 ps); the moves stage moves u_far_arbiter.slice_rsp_valid[0] to its decode gates and clocks the core reset synchronizer 119.5 ps earlier; setup -1.2 ps on near-memory inputs of slices 0 and 7 alone; 24.1% SLVT; the hand-off top of this pass (first made on an earlier machine whose build was lost)
top-84,2026-12-27,msc_top,signoff,-0.027,,0.2,,0,8329.6,63184,whole sign-off of top-83 with --record at commit 3feaccb after slice-43: SIGNOFF FAIL with 24 checks passing; clocks fails on the core reset synchronizer that the moves stage clocked from clknet_6_3_0 (port skew 86.6 ps at SS against 41.65; clock slew 77.6 ps at TT against 60); slack open on one endpoint (setup -0.027 ps SS; near_rd_meta[0] into slice 0); hold met (+0.2 ps FF); equiv; rtl and goals open on their rows; ir VDD 2.070% VSS 2.246%; power 515.2 mW; IR split 2.771% against 3%
slice-44,2026-12-27,msc_slice,final,16.2,0.0,7.7,0,0,5213.8,35707,slice-42 made again from synthesis on the files of commit 52aa167 (the same RTL and slice flow) on a replaced build machine; the same final figures as slice-42; 4.5% SLVT; made for the gate-level runs of slice-45 and top-86
slice-45,2026-12-27,msc_slice,signoff,,,,,,,,the sign-off's function checks and gate-level runs alone (--only lock;design;bench;gatesim;coverage;mutants) at commit a4303f7 on slice-44; the bench with the APB read data check of commit 0c8c521: all six pass; survivors 0; 15; 24; 97; 104 and 106 as before
top-85,2026-12-27,msc_top,final,-1.2,-2.7,0.0,0,0,8329.6,63184,top-83 made again from synthesis on the files of commit 52aa167 (the top flow of commit 3feaccb) on slice-44's views; the same final figures as top-83 (WC setup -1.2 ps; BC hold 0.0 ps; 24.1% SLVT); made for the gate-level runs of top-86
top-86,2026-12-27,msc_top,signoff,,,,,,,,the sign-off's function checks alone (--only lock;design;bench;coverage;mutants) on the bench of commit 0c8c521 and gatesim on top-85 at commit a4303f7 (the same RTL; bench and configuration): all six pass; bench hit bandwidth 76.72 GB/s; survivors 0; 30; 31 and 99 as in top-84; the APB read data fault of tests/mutants/apb-prdata-reset.patch caught by reset_apb
slice-46,2026-12-27,msc_slice,signoff,17.7,,7.6,,0,5213.8,35707,whole sign-off of slice-44 with --record at commit 06d4815: SIGNOFF PASS with 28 checks passing; the figures of run slice-43 (power 60.0 mW; bench hit bandwidth 76.72 GB/s; ir VDD 0.525% and VSS 0.519%); the slice run that top-88's levels check reads
top-87,2026-12-27,msc_top,final,0.2,0.0,0.6,0,0,8329.8,63187,the top flow at commit 91f595d from the ECO database of run top-85 (moves; ports and final stages run): the core reset synchronizer clocked from clknet_leaf_10 through three BUFx2 SLVT; 25.0 ps before the port-register mean at WC and 18.6 at BC; clock slew 29.9 ps; four detoured nets of its release routed again (54.4 to 58.2 um from 58.4 to 101.7 um); release into far_req_valid +61.8 ps (flow) and +15.8 ps (flat); flat setup +3.4 ps; flat hold -5.4 ps; 24.1% SLVT
top-88,2026-12-28,msc_top,signoff,-1.277,,0.3,,0,8329.8,63187,whole sign-off of top-87 with --record at commit 91f595d after slice-46: SIGNOFF FAIL with 24 checks passing; every port skew and clock slew item passes (port registers within 29.2 ps of the mean at SS; clock slew at most 29.3 ps at TT) and clocks fails only on the nine pending rows of run top-84's misses (removed by commit 384d4ea); slack open on four near-memory inputs (setup -1.277 ps SS on near_rd_meta[0] of slice 0; 2.8 ps in all; worse than top-84's -0.027 ps); hold met (+0.3 ps FF); equiv; rtl and goals open on their rows; ir VDD 2.070% VSS 2.246%; power 515.2 mW; IR split 2.771% against 3%
