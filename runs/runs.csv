run,rtl,lanes,stage,wns_ps,tns_ps,hold_ps,edges_short,drc,area_um2,cells,change
synth,164f4dbdaa4a,3,synthesis,-34,,,,,17634,74584,first synthesis of the whole top; slack by the estimate of the layout
place-b0,164f4dbdaa4a,3,detailed placement,-93.06,-10141.60,17.12,,,19592,,lanes and pivot held to the strip under the wall; scan_en budget 400 ps
place-a,164f4dbdaa4a,3,detailed placement,59.92,0.00,4.35,0,,19514,80543,no regions; scan_en budget 100 ps
place-b,164f4dbdaa4a,3,detailed placement,68.22,0.00,18.44,524,,19592,81239,lanes and pivot held to the strip under the wall
place-c,164f4dbdaa4a,3,detailed placement,-11.92,-283.03,16.96,48539,,20018,,as place-b with the bank interface held to the channels
place-d,164f4dbdaa4a,3,detailed placement,-72.10,-2588.60,45.04,30532,,19908,,lanes pivot and bank interface in the strip widened 20 um west and 60 um east; bank wrappers in the channels
place-f,164f4dbdaa4a,3,detailed placement,61.56,0.00,33.84,20720,,19772,81248,lanes pivot and bank interface in the widened strip
place-e,164f4dbdaa4a,3,detailed placement,20.55,0.00,41.22,30,,19619,81854,lanes and pivot in the widened strip
place-e2,164f4dbdaa4a,3,detailed placement,55.38,0.00,41.89,0,,19619,81723,as place-e with the M6 straps taken out of the descriptor band (adopted)
place-g,0153f261d2b3,3,detailed placement,76.03,0.00,16.90,0,,19813,81504,place-e2 settings on later RTL
route-a,00c1c84f4048,2,global route,,,,13,,19030,77997,LANES=2 with the first placement's settings; first global route stopped on overflow
route-b,00c1c84f4048,2,global route,,,,152,,,,layer adjustment 0.10; overflow after the repairs at global route
route-c,00c1c84f4048,2,global route,,,,205,,,,as route-b with placement density 0.55
route-d,00c1c84f4048,2,detailed route,-82.39,,10.28,0,6266,19316,,as route-b with the middle 8 um of each bank channel kept free; route stopped after 7 rounds
route-e,00c1c84f4048,2,detailed route,-42.11,,-14.68,1,144,19367,,strip widened 40 um each side; layer adjustment 0.25; route stopped by hand
route-f,00c1c84f4048,2,detailed route,-55.92,,10.08,0,141,19228,80491,as route-e with M6 straps at 10.8 um; routed and extracted +20.99 setup +10.40 hold
route-g,00c1c84f4048,2,detailed route,-82.42,,2.67,0,70,19188,,as route-f with a hold margin of 3 ps
route-h,00c1c84f4048,2,global route,-108.75,-137.31,4.34,0,,19316,80491,as route-g with one site of padding in global placement and edge pins on M3 clear of the M5 straps
route-h,00c1c84f4048,2,fill,46.12,0.00,6.92,0,0,19316,80491,detailed route closed; extracted wires
route-h,00c1c84f4048,2,eco,47.18,0.00,3.36,0,0,19320,80509,33 clock buffers sized up; slew repair; two SRAMs clocked from the gated descriptor branch (not equivalent)
route-i,00c1c84f4048,2,global route,-63.40,-582.52,9.15,0,,19299,80896,as route-h with the SRAM taps kept off gated branches
route-i,00c1c84f4048,2,fill,8.63,0.00,9.97,0,0,19299,80896,detailed route closed; extracted wires
route-i,00c1c84f4048,2,eco,5.92,0.00,2.58,0,0,19303,80922,28 clock buffers sized up; slew repair with 15% margin; adopted
closure-a,00c1c84f4048,2,eco,-6.13,-27.44,10.80,0,0,19279,,new grid; hold to 10 ps at the tree and global route; sign-off checks setup +0.7 hold +10.3 drop 2.42% two slew pins
closure-b,00c1c84f4048,2,fill,-71.16,-2791.88,8.56,0,0,,,hold repaired at global route alone; rejected
closure-c,00c1c84f4048,2,eco,30.69,0.00,10.80,0,0,19240,,ECO removes surplus hold buffers; ECO hold margin 7 ps; second ECO round
closure-d,00c1c84f4048,2,global route,,,,,,,,both descriptor stages held at the band's edges; global route stopped on congestion
closure-e,00c1c84f4048,2,global route,-97.26,-1715.71,6.59,0,,,,second descriptor stage held at the east edge; 7366 gcell edges over the adjusted capacity; rejected
closure-f,00c1c84f4048,2,eco,23.34,0.00,10.61,0,0,19212,,port buffers held at their pins; two ECO rounds; adopted
closure-f,00c1c84f4048,2,sign-off,30.05,0.00,10.37,0,0,19212,,whole run at 4fc94be: FAIL on stale pending rows and record only; drop 2.87%
closure-g,00c1c84f4048,2,eco,10.13,0.00,10.18,0,0,,,port buffers kept from removal; one slew pin at 391 ps; rejected
closure-h,00c1c84f4048,2,detailed route,,,,0,91,,,M3 straps beside the macro side edges; 91 router violations left; rejected
release-record,00c1c84f4048,2,sign-off,30.05,0.00,10.37,0,0,19212,,whole run with --record from a clean checkout of a90cee3: SIGNOFF PASS
release-1.0,00c1c84f4048,2,sign-off,30.05,0.00,10.37,0,0,19212,,make signoff with --release from a clean checkout of d2f2990: SIGNOFF PASS
eco-trial-a,00c1c84f4048,2,port ECO,,,,0,0,,,port buffers and long port wires routed again on the 1.0 routed layout; s_axis_tvalid 14.0 fF; rejected
eco-trial-c,00c1c84f4048,2,port ECO,,,,0,0,,,spacing rule on s_axis_tvalid's port net; 5.61 fF; rejected
eco-trial-f,00c1c84f4048,2,port ECO,,,,0,0,,,hold buffers judged on the fast corner alone; slow hold 5.3 ps and 182 put back; rejected
eco-a,00c1c84f4048,2,final ECO,33.80,0.00,10.61,0,0,,,port ECO stage and a third ECO round on the 1.0 routed layout (commit 691706d); own extraction
eco-a-signoff,00c1c84f4048,2,sign-off,44.82,0.00,9.81,0,0,,,slack and electrical only on eco-a: 36 of 36 and 13 of 13
record-1.1,00c1c84f4048,2,sign-off,44.82,0.00,9.81,0,0,,79658,make signoff with --record on 51c9713: SIGNOFF PASS; own checks all pass
release-1.1,00c1c84f4048,2,sign-off,44.82,0.00,9.81,0,0,,79658,make signoff with --release from a clean checkout of 122ce65: SIGNOFF PASS; own checks all pass
trial-cts30,00c1c84f4048,2,clock tree,31.10,,9.95,,,,,leaves of 30 sinks within 40 um by hand on 11_detail: 134 fewer clock cells; clock tree estimate 7.92 mW against 8.38
trial-scan-order,00c1c84f4048,2,scan order,25.70,,9.94,,,,,chains stitched again by leaf on the 1.1 tree settings: 51 scan-shift hold buffers at the stage against about 1500
trial-rec11,00c1c84f4048,2,recovery,33.54,0.00,4.51,0,0,,,surplus hold buffers off on the 1.1 final layout: 2041 of 3760; router's power recovery changed no cell
trial-rec20,00c1c84f4048,2,recovery,30.25,0.00,0.85,0,0,,,size and threshold steps with give-back: 1015 cells resized and 2582 nets rerouted in 11.5 min; 0.03 mW over threshold steps alone
record-1.2a,00c1c84f4048,2,sign-off,39.30,0.00,6.13,0,0,11448,76426,make signoff with --record on d6a1739 (leaves of 30 sinks): SIGNOFF FAIL on clocks (port skew 62.8 ps; clock pin slew 64.3 ps at TT); 72.72 mW
check-1.2b,00c1c84f4048,2,sign-off,39.99,0.00,5.49,0,0,,,clocks slack electrical power ir only on e0c6814 (chain ends near the mean; 55 ps guard): clocks failed (slew 64.7 ps; port skew 54.3 ps); 73.14 mW
record-1.2a2,00c1c84f4048,2,sign-off,36.94,0.00,3.31,0,0,11462,76850,signoff-run with --record on 43cb8cb (leaves of 20 sinks): SIGNOFF PASS; port-wires missed scan_in[0] 9.2 fF
record-1.2,00c1c84f4048,2,sign-off,36.93,0.00,5.23,0,0,11462,76851,signoff-run with --record on 8180657: SIGNOFF PASS; 73.17 mW; drop 1.99%
release-1.2,00c1c84f4048,2,sign-off,36.93,0.00,5.23,0,0,11462,76851,make signoff with --release from a clean checkout of 3529b03: SIGNOFF PASS 30 passed; own checks all pass; final DEF equal to record-1.2
layout-1.3-1,0e12f50fb9b6,2,sign-off,-89.03,,3.59,0,,,58967,first gated layout; signoff run --only slack electrical clocks power ir: setup failed on the gate behind m_axis_tready; SRAM gate edge 387 ps; 43.25 mW
layout-1.3-2,0e12f50fb9b6,2,detailed route,,,,,492,,,placement density 0.65: detailed route stopped at 492 violations beside bank 2
record-1.3a,0e12f50fb9b6,2,sign-off,36.22,0.00,4.29,0,0,,,signoff-run with --record on frozen pins and five ECO rounds: SIGNOFF FAIL; clocks failed (port skew 57.7 ps; clock pin slew 154 ps at TT); 43.74 mW
record-1.3b,0e12f50fb9b6,2,sign-off,,0.00,,0,,,,signoff-run with --record with gate copies off macro sides and port gates on early taps: clocks failed (clock pin slew 66.0 ps at TT on 16 pins); stopped after clocks
record-1.3,0e12f50fb9b6,2,sign-off,24.94,0.00,7.69,0,0,10521,59179,signoff-run with --record at a6a8550: SIGNOFF FAIL 28 passed; clocks failed (clock pin slew 63.6 ps at TT on 14 pins); 43.55 mW; drop 1.22%
record-1.3c,0e12f50fb9b6,2,sign-off,34.42,0.00,8.32,0,0,10436,58188,signoff-run with --record at 8599f79 with the buffers behind gates at their loads and the s_axis_tvalid track guard: SIGNOFF FAIL 28 passed; clocks failed only on three stale pending rows (clock pin slew 44.7 ps at TT); 43.40 mW; drop 1.73%; s_axis_tvalid 3.89 fF
release-1.3,0e12f50fb9b6,2,sign-off,34.42,0.00,8.32,0,0,10436,58188,make signoff with --release from a clean checkout of fc50560: SIGNOFF PASS 30 passed; own checks all pass; final DEF equal to record-1.3c; 43.40 mW; 44 min
t13,0e12f50fb9b6,2,last ECO round,-51.08,-203.03,10.09,,0,,,release 1.3's netlist and flow at 937 ps (trial of the speed grade): 46 endpoints under +25 ps; ingress gate enables from s_axis_tvalid -51.5 ps; descriptor outputs -7.4 ps; flow extraction
t39,0e12f50fb9b6,2,last ECO round,-3.01,-3.01,10.24,,0,,,937 ps netlist with anchored placement and the port stage moving s_axis_tvalid's buffer; SRAM address pins and ingress enables short; 61 gate clock pins over 60 ps at TT
t40,0e12f50fb9b6,2,last ECO round,8.33,0.00,10.09,,0,,,SRAM lead 20 ps at FF; main-tree buffers into the lane strip; later taps for the stream ports' gates; gate clock pins 56.9 ps at TT
t41,0e12f50fb9b6,2,last ECO round,22.61,0.00,10.01,,0,,,ECO margin 22 ps; descriptor anchor at the east edge; one leaf across bank 3 gave 81 ps at TT
t42,0e12f50fb9b6,2,last ECO round,22.11,0.00,10.05,,0,,,reset synchronizer at the centre; leaf splits; an SRAM gate on a tap 116 um away gave 102 ps at TT
t43,0e12f50fb9b6,2,last ECO round,6.59,0.00,10.10,,0,,,SRAM gates through a buffer beside them; control copy-state enables +6.6 ps
t44,0e12f50fb9b6,2,last ECO round,-123.20,-2023.19,10.28,,0,,,t41's placement with t43's tree: a detoured enable wire left the control gates at -123 ps
t45,0e12f50fb9b6,2,last ECO round,-47.67,-47.67,10.09,,0,,,SLVT gates for the stream ports; the last round's own route detoured one wire
t45b,0e12f50fb9b6,2,last ECO round,25.86,0.00,10.09,,0,,,t45's last round again with the detour pass: +25.9 ps
t46,0e12f50fb9b6,2,last ECO round,9.62,0.00,10.09,,0,,,t42's placement with SLVT port gates; ingress enables +8.0 ps
t47,0e12f50fb9b6,2,last ECO round,10.62,0.00,10.16,,0,,,SLVT gates and detour passes in the ECO rounds; descriptor outputs +14.0 ps
final1,0e12f50fb9b6,2,sign-off,15.07,,7.58,0,,,,make final with t47's settings; signoff run --only timing clocks: slack passed; clocks failed on port skew (stage2_valid 59.0 ps late against 46.9 ps)
t48,0e12f50fb9b6,2,last ECO round,22.17,0.00,10.07,,0,,,descriptor output registers beside their pins; port enable reserve 45 ps; worst +21.5 ps on the ingress enables
record-1.4a,0e12f50fb9b6,2,sign-off,26.85,0.00,8.73,0,0,10447,57939,signoff-run with --record at 23493be on make final of 0a0a1bc at 937 ps: SIGNOFF PASS 29 passed; own checks all pass; 45.88 mW; drop 0.53% / 0.57%; port skew 29.9 ps; 56 min
release-1.4,0e12f50fb9b6,2,sign-off,26.85,0.00,8.73,0,0,10447,57939,make signoff with --release from a clean checkout of 4ee5241: SIGNOFF PASS 30 passed; own checks all pass; final DEF equal to record-1.4a; 45.88 mW; 63 min
spare1,fcf3fd235624,2,sign-off,28.55,,6.59,,,,58664,first spare layout (0b5a19a): 44 clusters; signoff run --only slack electrical clocks passed; own check spares failed at 37 um (rows sampled by segment)
anchor1,fcf3fd235624,2,global placement,,,,,,,,anchors found by query (33cd705): the index unit east of the bank interface in all eight draws; stopped
anchor2,fcf3fd235624,2,last ECO round,16.34,0.00,10.10,,0,,,anchors by query with the control and bank interface east of the wall: third draw passed; typed anchors give +29.35 ps
b2,fcf3fd235624,2,last ECO round,29.35,0.00,10.11,,0,,59234,65b9871: 49 clusters; sign-off clocks failed on port skew (u_ingress.write_valid 49.2 ps against 46.9 ps); run stopped
record-1.5,fcf3fd235624,2,sign-off,30.02,0.00,7.82,0,0,10476,58652,signoff run --record of ldl on make final of c05ef40: SIGNOFF PASS 29 passed; own checks all pass; 45.78 mW; drop 0.64% / 0.63%; clock skew 88.1 ps
record-1.5.1,fcf3fd235624,2,sign-off,30.02,0.00,7.82,0,0,10476,58652,signoff run --record of ldl_eco on make eco-final of a131582: SIGNOFF PASS 31 passed; frozen base layers; 0 cells added moved removed resized; 6 nets rerouted
release-1.5,fcf3fd235624,2,sign-off,30.02,0.00,7.82,0,0,10476,58652,make signoff with --release from a clean checkout of c1d25f7: SIGNOFF PASS ldl 30 passed; own checks all pass; final DEF equal to record-1.5; 70 min for both configurations
release-1.5.1,fcf3fd235624,2,sign-off,30.02,0.00,7.82,0,0,10476,58652,the same run: SIGNOFF PASS ldl_eco 32 passed (frozen, goals, faults); ECO own checks all pass; final DEF equal to record-1.5.1
base-1.5,fcf3fd235624,2,last ECO round,26.8,0.00,10.2,,0,,58652,make final of 0c0424d in an empty build folder; final DEF equal to record-1.5; clocks timed in phase at the pins (runs/clocks-1.6.rst)
trial-1.6,b1b699fe5adc,2,sign-off,34.08,0.00,8.50,0,0,10790,61163,make signoff --record of 5b8d386 in the working checkout: SIGNOFF FAIL (lock: tb/run_bench.sh edited; clocks: port skew 54.1 ps at SS against 46.9 ps); own check clock_gating missed three ungated groups without rows
clocks-1.6,b1b699fe5adc,2,sign-off clocks,,,,,,,62085,signoff run --only clocks on make final of 28a3476 (lane strip opened for the tree build): port skew 37.2 ps at SS; 0 of 760 port registers over
record-1.6,b1b699fe5adc,2,sign-off,25.12,0.00,8.66,0,0,10836,62085,make signoff --record from a clean checkout of 7893dd9: SIGNOFF PASS 29 passed; own checks all pass; 46.48 mW; drop 0.64% / 0.56%; clock skew 115.8 ps; 68 min
release-1.6,b1b699fe5adc,2,sign-off,25.12,0.00,8.66,0,0,10836,62085,make signoff --release from a clean checkout of 9611410: SIGNOFF PASS 30 passed (record 18 of 18); own checks all pass; final DEF equal to record-1.6; 73 min
