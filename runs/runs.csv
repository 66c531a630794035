run,level,stage reached,core_clk WNS (ns),TNS (ns),hold WNS (ns),overflow,DRC,std cell area (um2),utilization (%),cells,record
chan_synth_1,ultx_chan,synthesis,,,,,,7613,,62429,chan_synth_1.rst
top_synth_1,ultx_top,synthesis,,,,,,9923,,79104,top_synth_1.rst
chan_place_1,ultx_chan,global placement,-0.181,-46.126,-0.017,0.10,,9150,53.2,77988,chan_place_1.rst
chan_place_2,ultx_chan,detailed placement,0.030,0.000,-0.014,0.10,,7354,47.4,55961,chan_place_2.rst
top_floorplan_1,ultx_top,floorplan,,,,,,,,,top_floorplan_1.rst
chan_synth_2,ultx_chan,synthesis,,,,,,6769,,51652,chan_place_3.rst
chan_place_3,ultx_chan,detailed placement,0.056,0.000,-0.014,0.10,,7372,51.9,55853,chan_place_3.rst
chan_abstract_1,ultx_chan,timing views,,,,,,,,,chan_abstract_1.rst
top_synth_2,ultx_top,synthesis,,,,,,4482,,35096,top_synth_2.rst
top_place_1,ultx_top,detailed placement,-0.289,-5.479,0.003,0.10,,5132,52.7,47522,top_place_1.rst
top_place_2,ultx_top,detailed placement,-0.112,-2.490,0.001,0.10,,5131,52.7,47560,top_place_1.rst
chan_cts_trial_1,ultx_chan,detailed route (stopped),,,,0,,,,,chan_cts_trial_1.rst
top_place_3,ultx_top,detailed placement,0.023,0.000,,,,5204,52.8,47939,top_place_3.rst
chan_place_4,ultx_chan,detailed placement,0.023,0.000,,,,7374,52.0,55862,chan_place_4.rst
chan_cts_1,ultx_chan,global route,0.000,0.000,-0.005,0,,,,,chan_cts_1.rst
top_cts_1,ultx_top,clock tree,-0.047,,-0.086,,,,,,top_cts_1.rst
chan_route_1,ultx_chan,GDS,,,,0,0,,,,chan_route_1.rst
chan_signoff_1,ultx_chan,sign-off (FAIL),-0.002,,-0.170,0,0,8008,,51642,chan_signoff_1.rst
top_route_1,ultx_top,GDS,-0.089,,-0.010,0,0,,,,top_route_1.rst
top_signoff_1,ultx_top,sign-off (FAIL),-0.143,,-0.172,0,0,5421,53.7,41673,top_signoff_1.rst
chan_eco_1,ultx_chan,ECO (stopped),,,,,,,,,chan_eco_1.rst
chan_route_2,ultx_chan,GDS,,,,0,0,,,,chan_route_2.rst
chan_eco_2,ultx_chan,ECO swap and GDS,,,,0,0,,,,chan_eco_2.rst
chan_signoff_2,ultx_chan,sign-off (FAIL),-0.002,,-0.189,0,0,8039,,51642,chan_signoff_2.rst
top_route_2,ultx_top,GDS,,,,0,0,,,,top_route_2.rst
checks_2,both,project checks,-0.120,,-0.019,,,,53.7,,checks_2.rst
top_signoff_2,ultx_top,sign-off (FAIL),-0.122,,-0.113,0,0,5393,53.7,41267,top_signoff_2.rst
make_signoff_1,both,sign-off runs and checks of both levels (FAIL verdicts),,,,0,0,,,,make_signoff_1.rst
chan_route_3,ultx_chan,ECO and GDS,,,,0,0,,54.9,,chan_route_3.rst
chan_signoff_3,ultx_chan,sign-off (OPEN),-0.002,,-0.073,0,0,,54.9,48205,chan_signoff_3.rst
top_route_3,ultx_top,GDS,,,,0,0,,54.1,44741,top_route_3.rst
checks_3,both,project checks,-0.058,,-0.018,,,,54.1,,checks_3.rst
top_signoff_3,ultx_top,sign-off (FAIL on stale pending rows; open otherwise),-0.059,,-0.013,0,0,,54.1,32779,top_signoff_3.rst
make_signoff_2,both,both levels to GDS; channel sign-off FAIL; top sign-off running,,,,0,0,,,,make_signoff_2.rst
tree_trials_1,ultx_chan,clock tree (27 trial sessions on the third pass's placement),,,,,,,,,tree_chan_7.rst
tree_chan_1,ultx_chan,floorplan (stopped: fwd_clk has no pin on revision 1),,,,,,,,,tree_chan_7.rst
tree_chan_2,ultx_chan,clock tree (stopped: a setting not exported),,,,,,,,,tree_chan_7.rst
tree_chan_3,ultx_chan,clock tree (stopped in the report: no port arrival),,,,,,,,,tree_chan_7.rst
tree_chan_4,ultx_chan,clock tree,,,,,,,,,tree_chan_7.rst
tree_chan_5,ultx_chan,clock tree,0.010,0.000,0.008,,,,,,tree_chan_7.rst
tree_chan_6,ultx_chan,clock tree,0.010,0.000,0.008,,,,,,tree_chan_7.rst
tree_chan_7,ultx_chan,clock tree (sizing replayed to the held tree),,,,,,,,,tree_chan_7.rst
tree_chan_8,ultx_chan,global route (of tree_chan_6),,,,0,,,,,tree_chan_7.rst
tree_chan_9,ultx_chan,clock tree (replay: four distribution levels),,,,,,,,,tree_chan_7.rst
tree_chan_10,ultx_chan,clock tree (replay: four ways at the first level),,,,,,,,,tree_chan_7.rst
tree_chan_11,ultx_chan,clock tree (replay: one level below the gates),,,,,,,,,tree_chan_7.rst
tree_top_1,ultx_top,clock tree (stopped: shift clock's mux not found behind its port buffer),,,,,,,,,tree_top_15.rst
tree_top_2,ultx_top,clock tree (stopped: a lane register held off its clock),,,,,,,,,tree_top_15.rst
tree_top_3,ultx_top,clock tree (stopped by hand after a setting changed),,,,,,,,,tree_top_15.rst
tree_top_4,ultx_top,clock tree (stopped: RSZ-3006 at a kept forwarded clock gate),,,,,,,,,tree_top_15.rst
tree_top_5,ultx_top,clock tree,-0.196,,-0.220,,,,,,tree_top_15.rst
tree_top_6,ultx_top,clock tree (stopped: trunk taken into its own tree),,,,,,,,,tree_top_15.rst
tree_top_7,ultx_top,clock tree (stopped: DPL-0033 at the lane cells),,,,,,,,,tree_top_15.rst
tree_top_8,ultx_top,clock tree (stopped: a setting not exported),,,,,,,,,tree_top_15.rst
tree_top_9,ultx_top,clock tree (stopped: DPL-0033 at the lane cells),,,,,,,,,tree_top_15.rst
tree_top_10,ultx_top,clock tree,-0.143,,-0.077,,,,,,tree_top_15.rst
tree_top_11,ultx_top,clock tree (stopped: RSZ-3006 at a kept lane register),,,,,,,,,tree_top_15.rst
tree_top_12,ultx_top,clock tree,-0.133,,-0.096,,,,,,tree_top_15.rst
tree_top_grt_1,ultx_top,global route (of tree_top_10),,,,0,,,,,tree_top_15.rst
tree_top_13,ultx_top,clock tree,-0.114,,-0.090,,,,,,tree_top_15.rst
tree_top_14,ultx_top,clock tree,-0.112,,-0.098,,,,,,tree_top_15.rst
tree_top_15,ultx_top,clock tree,-0.112,,-0.098,,,,,,tree_top_15.rst
tree_chan_12,ultx_chan,clock tree (replay: distribution at its heads' box centre),,,,,,,,,tree_chan_7.rst
tree_chan_13,ultx_chan,clock tree (replay: box centre and smaller sizes),,,,,,,,,tree_chan_7.rst
tree_chan_14,ultx_chan,clock tree (replay: smaller sizes),,,,,,,,,tree_chan_7.rst
tree_chan_15,ultx_chan,clock tree (replay: distribution buffers sized),,,,,,,,,tree_chan_7.rst
tree_top_trials_1,ultx_top,clock tree (15 trunk trials on tree_top_14's placement),,,,,,,,,tree_top_15.rst
tree_chan_16,ultx_chan,clock tree,0.007,0.000,0.007,,,,,,tree_chan_7.rst
tree_top_grt_2,ultx_top,global route (of tree_top_15),,,,0,,,,,tree_top_15.rst
tree_top_16,ultx_top,clock tree (stopped: lane levelling found no registers on its root),,,,,,,,,tree_top_15.rst
tree_top_17,ultx_top,clock tree (stopped: ODB-0370 at the kept lane group buffer),,,,,,,,,tree_top_15.rst
tree_top_18,ultx_top,clock tree,-0.127,,-0.112,,,,,,tree_top_15.rst
chan_eco_3a,ultx_chan,ECO on chan_route_4 (stopped in detailed route),,,,,,,,,chan_eco_3.rst
chan_eco_3b,ultx_chan,ECO on chan_route_4 (6 cells; stopped in detailed route),,,,,,,,,chan_eco_3.rst
chan_route_4,ultx_chan,GDS and views,0.008,0.000,0.007,0,0,8017,,51742,chan_route_4.rst
chan_signoff_4,ultx_chan,sign-off (FAIL: two items open and three stale rows),0.000,,-0.0054,0,0,8017,,51742,chan_signoff_4.rst
tree_top_19,ultx_top,clock tree (floorplan and placement again with clock wiring from M5),-0.132,,-0.115,,,,,,tree_top_15.rst
tree_top_grt_3,ultx_top,global route (of tree_top_19),,,,0,,,,,tree_top_15.rst
top_route_4,ultx_top,GDS (30 violations left by detailed route),-0.120,-14.909,-0.102,0,35,,,36055,top_route_4.rst
tree_chan_17,ultx_chan,clock tree (placement again with clock wiring from M5),0.008,0.000,0.007,,,,,,tree_chan_7.rst
tree_chan_grt_2,ultx_chan,global route of tree_chan_17 (stopped: GRT-0232 congestion),,,,,,,,,tree_chan_7.rst
checks_4,chip,flat checks (timing and clocks FAIL; lanes PASS),-0.074,-0.218,-0.0422,,,,,,checks_4.rst
top_signoff_4,ultx_top,sign-off (FAIL; lanes met at both corners),-0.074,,-0.158,0,30,,,36043,top_signoff_4.rst
top_shift_5,ultx_top,sign-off timing of top_route_4 with the lane pins' shift exception (shift output hold met; shift port skew 1 register over),-0.074,-0.218,-0.0089,,,,,,top_shift_5.rst
top_shift_5_flat,chip,flat timing of the fourth pass with the lane pins' shift exception (shift hold -16.8 ps slow and -34.9 ps fast at the stream registers),-0.074,-0.218,-0.0422,,,,,,top_shift_5.rst
tree_chan_18,ultx_chan,clock tree (branches to nine tenths of their range; every delay buffer kept),0.0002,0.000,0.0031,,,,,,tree_chan_8.rst
tree_chan_19,ultx_chan,clock tree (branches to the median; every delay buffer kept),0.0068,0.000,0.0086,,,,,,tree_chan_8.rst
tree_chan_20,ultx_chan,clock tree (branches to the median; delay buffers kept where nearer),0.0218,0.000,0.0095,,,,,,tree_chan_8.rst
tree_chan_21,ultx_chan,clock tree (branches to nine tenths; delay buffers kept where nearer),0.0075,0.000,0.0096,,,,,,tree_chan_8.rst
tree_chan_22,ultx_chan,clock tree (nine tenths; delay buffers kept short of the arrival; leaves bounded to 40 um),0.0446,0.000,0.0091,,,,,,tree_chan_8.rst
tree_chan_23,ultx_chan,clock tree (tree_chan_22 with branches walked through any buffer),0.0446,0.000,0.0091,,,,,,tree_chan_8.rst
tree_top_20,ultx_top,clock tree (median branch; slew held; memory leaves),-0.0707,-0.180,-0.0550,,,,,,tree_top_16.rst
tree_top_21,ultx_top,clock tree (latest branch; leaves and middles bounded),-0.0745,-0.226,0.0116,,,,,,tree_top_16.rst
tree_top_22,ultx_top,clock tree (stopped in the tree step),,,,,,,,,tree_top_16.rst
tree_top_23,ultx_top,clock tree (latest branch; leaves bounded; branches walked through any buffer),-0.0713,-0.274,0.0116,,,,,,tree_top_16.rst
tree_top_30,ultx_top,clock tree (stopped in repair: RSZ-3006 at scan_en),,,,,,,,,tree_top_17.rst
tree_top_31,ultx_top,clock tree (smp_clk registers on their own buffer; lanes out of repair),-0.080,-0.225,-0.055,,,,,,tree_top_17.rst
tree_top_grt_4,ultx_top,global route of tree_top_31 (stopped in pin access),,,,,,,,,tree_top_17.rst
tree_top_32,ultx_top,clock tree (last lockup latch on the root; no buffer removal),-0.080,-0.214,0.0116,,,,,,tree_top_17.rst
tree_top_grt_5,ultx_top,global route of tree_top_32,-0.0867,-0.281,0.0111,0,,,,,tree_top_17.rst
tree_chan_grt_3,ultx_chan,global route (of tree_chan_23),,,,0,,,,,tree_chan_8.rst
handoff_1,chip,hand-off folder of the fourth pass (PASS: 32 views),,,,,,,,,model_check_1.rst
model_check_1,ultx_chan,timing view against flat timing (FAIL: lane outputs beyond the smp_clk tree and no scan_in arcs in shift mode),,,,,,,,,model_check_1.rst
tree_top_33,ultx_top,clock tree (grid memory clock pins at 33 ps of hold uncertainty; commit f76ea47),-0.0713,-0.321,0.0116,,,,,,tree_top_17.rst
top_gearbox_5,ultx_top,sign-off slack on the fourth pass's routed top with the gearbox's two cycles,-0.0091,-0.0117,-0.0089,,,,,,top_gearbox_5.rst
chan_route_5,ultx_chan,GDS and views (make signoff from a clean clone),0.0335,0.000,0.0012,0,0,7836,54.2,51742,chan_route_5.rst
chan_signoff_5,ultx_chan,sign-off (PASS),0.0335,0.000,0.0012,0,0,7836,54.2,51742,chan_signoff_5.rst
top_route_5,ultx_top,GDS (make signoff from a clean clone; detailed route 0 violations),,,0.0118,0,0,,,36043,top_route_5.rst
tree_top_40,ultx_top,clock tree (stopped: FLW-0987 found no register behind the smp_clk mux),,,,,,,,,tree_top_18.rst
tree_top_41,ultx_top,clock tree (shift clock's branch behind 4 delay stages; shift port registers within 90.2 ps of the mean),-0.0007,-0.0009,0.0121,,,,,,tree_top_18.rst
tree_top_42,ultx_top,clock tree (tree_top_41 again on the committed script; same figures),-0.0007,-0.0009,0.0121,,,,,,tree_top_18.rst
top_signoff_5,ultx_top,sign-off without DRC (FAIL: setup at 14 precoder endpoints and 2 slew pins),-0.0111,-0.0596,0.0050,0,0,5836,54.4,36043,top_signoff_5.rst
checks_5,chip,flat checks (FAIL: flat setup and clock skew; model check without scan arcs),-0.0111,-0.0596,0.0012,,,,,,checks_5.rst
handoff_2,chip,hand-off folder of the fifth pass (PASS: 32 views),,,,,,,,,make_signoff_3.rst
make_signoff_3,chip,make signoff from a clean clone (continued by hand; channel PASS; top FAIL),-0.0111,-0.0596,0.0012,0,0,,,,make_signoff_3.rst
top_drc_5,ultx_top,DRC of the fifth pass's routed top (PASS),,,,,,,,,top_signoff_5.rst
model_check_2,chip,channel views with scan arcs against flat timing on the fifth pass (PASS),,,,,,,,,model_check_2.rst
eco_top_1,ultx_top,ECO on the fifth pass's top with old wires kept (router stopped: connectivity break),-0.0111,-0.0596,,,,,,,top_eco_1.rst
eco_top_2,ultx_top,ECO with every wire routed again (0 violations; database not written),,,,,0,,,,top_eco_1.rst
eco_top_3,ultx_top,ECO with buffering repair (setup -104.8 ps; 4 new slew pins),-0.1048,-0.1619,0.0028,,0,,,,top_eco_1.rst
eco_top_4,ultx_top,ECO repairs by sizing only before routing (setup +5.08 ps; no slew pin),0.0051,0,0.0037,,,,,,top_eco_1.rst
eco_top_5,ultx_top,ECO of c008c8d whole (setup -4.57 ps at one endpoint after the route),-0.0046,-0.0046,0.0037,,0,,,,top_eco_1.rst
eco_top_6,ultx_top,ECO of 338450a on a copy of the fifth pass's top (setup +6.11 ps; sign-off not run on it),0.0061,0,0.0039,,0,,,,top_eco_1.rst
eco_top_7,ultx_top,ECO of 338450a in the clean-clone run (sign-off FAIL: routing about 28000 markers and LVS),0.0061,0,0.0039,,0,,,,top_eco_1.rst
eco_top_8,ultx_top,ECO of c0b598a with the route in its own session (routing and LVS pass),0.0061,0,0.0039,,0,,,,top_eco_1.rst
chan_signoff_6,ultx_chan,sign-off of the clean-clone run (SIGNOFF PASS),0.0335,,0.0012,0,0,7836,54.2,51742,make_signoff_4.rst
top_signoff_6,ultx_top,sign-off of the clean-clone run after its ECO (SIGNOFF PASS),0.0061,0,0.0005,0,0,5837,54.4,36043,make_signoff_4.rst
checks_6,chip,flat checks of the clean-clone run (FAIL: shift hold -0.8 ps fast and clock skew),0.0061,0,-0.0008,,,,,,checks_6.rst
make_signoff_4,chip,make signoff from a clean clone (moved twice; ECO and the top's sign-off as separate commands; both levels SIGNOFF PASS),0.0061,0,0.0005,0,0,,,,make_signoff_4.rst
handoff_3,chip,hand-off folder of the clean-clone run (PASS: 32 views),,,,,,,,,make_signoff_4.rst
eco_top_9,ultx_top,ECO of ed976a9 with a 10 ps hold margin (7 buffers on memory inputs; stopped in its route),,,,,,,,,top_eco_2.rst
eco_top_10,ultx_top,ECO of fba50ec with one delay cell ahead of u_gearbox/push (sign-off timing passes; flat shift hold +5.9 ps),0.0036,0,0.0054,,0,,,,top_eco_2.rst
clock_check_1,chip,clock check of a5c22f9 on checks_6's dumps (smp_clk skew 66.6 ps PASS; core_clk 141.9 ps FAIL),,,,,,,,,clock_check_1.rst
tree_chan_24,ultx_chan,clock tree step of 9b3fa7d with the balance's reads written (equal to the clean-clone run: skew with the derates 91.1 ps),,,,,,,,,tree_chan_24.rst
tree_chan_25,ultx_chan,clock tree step with every branch read before the delay pass edits (skew with the derates 79.7 ps),0.0337,0,0.0091,,,,,,tree_chan_24.rst
tree_chan_26,ultx_chan,clock tree step with quantile 1.0 and BUFx2 passes (skew with the derates 81.5 ps; not kept),,,,,,,,,tree_chan_24.rst
tree_chan_27,ultx_chan,clock tree step as committed and the channel routed (channel skew with OCV 97.0 ps; flat core_clk 132.5 ps),0.0337,0,0.0091,0,0,,,,tree_chan_24.rst
chan_signoff_7,ultx_chan,sign-off in the run of release 1.0 (SIGNOFF PASS; figures equal to chan_signoff_6),0.0335,,0.0012,0,0,7836,54.2,51742,make_signoff_5.rst
top_signoff_7,ultx_top,sign-off in the run of release 1.0 (SIGNOFF PASS),0.0036,0,0.0054,0,0,5837,54.4,36043,make_signoff_5.rst
checks_7,chip,project checks in the run of release 1.0 (FAIL: core_clk skew 142.3 ps; all others pass),0.0036,0,0.0012,,,,,,make_signoff_5.rst
make_signoff_5,chip,make signoff and make handoff from a clean clone of a5c22f9: release 1.0 (both levels SIGNOFF PASS; clock check fails),0.0036,0,0.0054,0,0,,,,make_signoff_5.rst
handoff_4,chip,hand-off folder of release 1.0 (PASS: 32 views),,,,,,,,,make_signoff_5.rst
tree_chan_28,ultx_chan,clock tree step with BUFx2 passes after BUFx4 (skew with the derates 78.6 ps; not kept),,,,,,,,,tree_chan_24.rst
tree_chan_29,ultx_chan,clock tree step with early heads and middles sized down (skew with the derates 89.5 ps; not kept),,,,,,,,,tree_chan_24.rst
top_drain_5,ultx_top,sign-off mutants on the RTL with drain among the runs (mutant 3 caught; 28 of 30 and 19 of 20),,,,,,,,,top_drain_5.rst
tree_chan_30,ultx_chan,clock tree step: head delays kept up to the latest branch and early leaves delayed (skew with the derates 70.2 ps),,,,,,,,,tree_chan_30.rst
tree_chan_31,ultx_chan,clock tree step: late branches moved one level up and sped up again after the delays (skew with the derates 64.9 ps; not kept),,,,,,,,,tree_chan_30.rst
tree_chan_32,ultx_chan,clock tree step: delays kept nearer and below the latest branch; smaller leaves; leaf steps judged by the registers (skew with the derates 62.7 ps),,,,,,,,,tree_chan_30.rst
tree_chan_33,ultx_chan,clock tree step: leaf steps judged by the leaf's own stage (skew with the derates 62.7 ps),,,,,,,,,tree_chan_30.rst
tree_chan_34,ultx_chan,clock tree step of commit 9946e11 (skew with the derates 62.7 ps),,,,,,,,,tree_chan_30.rst
tree_top_43,ultx_top,clock tree step of commit 9946e11 with the common arrival from the partitions' registers (skew with the derates 91.4 ps; top registers at 485.1 ps against 482.8),-0.00057,,0.01207,,,,,,tree_chan_30.rst
tree_chan_35,ultx_chan,clock tree step with open-high latches read by their falling edge including the half period (not kept),,,,,,,,,tree_chan_30.rst
tree_top_44,ultx_top,clock tree step with open-high latches read by their falling edge including the half period (not kept),,,,,,,,,tree_chan_30.rst
tree_chan_36,ultx_chan,clock tree step: late open-high latches on the net above their leaf (skew with the derates 62.6 ps),,,,,,,,,tree_chan_30.rst
tree_top_45,ultx_top,clock tree step: late open-high latches on the net above their leaf (skew with the derates 85.3 ps),,,,,,,,,tree_chan_30.rst
tree_top_46,ultx_top,clock tree step: channel latency times the late derate (common arrival 488.7 -> 503.0 ps; skew with the derates 72.5 ps),,,,,,,,,tree_top_46.rst
model_trace_1,chip,timing reports of the model check's two sessions at u_chan1/scan_in[3] in shift mode on the layouts of 9946e11 (difference 119.4 ps = 18.9 ps reference register + 100.5 ps view arc ending at the input latch),,,,,,,,,model_check_3.rst
chan_signoff_8,ultx_chan,sign-off in the run of 9946e11 (SIGNOFF PASS; setup +12.3 ps slow; hold +4.7 ps fast),0.01226,0,0.004745,,0,7854.8,54.3,51742,make_signoff_6.rst
top_signoff_8,ultx_top,sign-off in the run of 9946e11 (SIGNOFF FAIL: drc M6.W.3 2 markers; all else passes),0.007294,0,0.009753,,2,5840.3,54.4,36043,make_signoff_6.rst
checks_8,chip,project checks in the run of 9946e11 (FAIL: core_clk skew 119.4 ps slow; model check shift slow at scan_in[3]; all others pass),0.0073,0,0.0047,,,,,,make_signoff_6.rst
make_signoff_6,chip,make signoff and make handoff from a clean clone of 9946e11 (channel SIGNOFF PASS; top fails drc; clock and model checks fail),0.0073,0,0.0047,0,2,,,,make_signoff_6.rst
handoff_5,chip,hand-off folder of the run of 9946e11 (PASS: 32 views; not a release),,,,,,,,,make_signoff_6.rst
chan_signoff_9,ultx_chan,sign-off in the run of dca7e92 (SIGNOFF PASS; setup +15.6 ps slow; hold +4.9 ps fast),0.015587,0,0.004908,,0,7855.1,54.3,51742,make_signoff_7.rst
top_signoff_9,ultx_top,sign-off in the run of dca7e92 (SIGNOFF FAIL: drc on the stale pending row ultx_top:drc only; no marker beyond the stock blocks' rules),0.006389,0,0.006622,,0,5851.4,54.4,36043,make_signoff_7.rst
top_signoff_10,ultx_top,sign-off again on the layout of dca7e92 at b372b55 without the stale row (SIGNOFF PASS: 29 passed),0.006389,0,0.006622,,0,5851.4,54.4,36043,make_signoff_7.rst
checks_9,chip,project checks in the run of dca7e92 (FAIL: core_clk skew 103.6 ps slow; model check shift slow at scan_in[3] 120.5 ps against 109.4 ps; all others pass),0.0064,0,0.0049,,,,,,make_signoff_7.rst
make_signoff_7,chip,make signoff and make handoff from a clean clone of dca7e92 (channel SIGNOFF PASS; top drc only on a stale pending row; clock and model checks fail),0.0064,0,0.0049,0,0,,,,make_signoff_7.rst
handoff_6,chip,hand-off folder of the run of dca7e92 (PASS: 32 views; not a release),,,,,,,,,make_signoff_7.rst
model_trace_2,chip,timing reports of the model check's two sessions at u_chan1/scan_in[3] on the layouts of dca7e92 (reference registers 19.5 ps apart; view arc 58.2 ps),,,,,,,,,make_signoff_7.rst
tree_top_47,ultx_top,tree stage of 4b215f0 on the placement of dca7e92 (common arrival 511.0 ps; core_clk 491.8 to 523.1 ps; routed flat skew read at 105.1 ps from the per-leaf drift; its whole run stopped),,,,,,,,,tree_top_47.rst
tree_top_48,ultx_top,tree stage of e83a004 on the placement of dca7e92 (root BUFx24; core_clk mean 505.9 ps; 493.3 to 519.5 ps; routed flat skew read at 97.4 ps from the per-leaf drift),,,,,,,,,tree_top_47.rst
model_ref_1,chip,constraint helper's scan_clk measure by group in the model check's shift slow sessions on the layouts of 9946e11 and dca7e92 (model 1368 pins at 528.6 ps; flat 3484 at 545.8 ps),,,,,,,,,model_check_3.rst
chan_signoff_10,ultx_chan,sign-off in the run of e83a004 (SIGNOFF PASS: 28 passed; layout identical to dca7e92's),0.015587,0,0.004908,,0,7855.1,54.3,51742,make_signoff_8.rst
top_signoff_11,ultx_top,sign-off in the run of e83a004 (SIGNOFF PASS: 29 passed),0.008687,0,0.007364,,0,5851.4,54.4,36043,make_signoff_8.rst
checks_10,chip,project checks in the run of e83a004 (FAIL: model check shift slow at scan_in[3] 118.9 ps against 109.4 ps; clocks pass with core_clk skew 96.9 ps slow and 75.4 ps fast; all others pass),0.0087,0,0.0049,,,,,,make_signoff_8.rst
make_signoff_8,chip,make signoff and make handoff from a clean clone of e83a004 (both levels SIGNOFF PASS; model check fails),0.0087,0,0.0049,0,0,,,,make_signoff_8.rst
handoff_7,chip,hand-off folder of the run of e83a004 (PASS: 32 views; not a release),,,,,,,,,make_signoff_8.rst
model_trace_3,chip,timing reports of the model check's two sessions at u_chan1/scan_in[3] on the layouts of e83a004 (reference registers 14.7 ps apart; 104.2 ps behind the pin),,,,,,,,,make_signoff_8.rst
model_ref_2,chip,constraint helper's scan_clk measure in the model check's shift slow sessions on the layouts of e83a004 (model 536.2 ps; flat 550.0 ps),,,,,,,,,make_signoff_8.rst
model_view_1,chip,channel views of the three corners with the scan-input setup arcs through the input lockup latch on the layouts of e83a004 and make check-model against that run's top (PASS: shift slow +47.0 ps at u_chan1/scan_in[3] against 109.4 ps; shift fast +33.6 ps against 65.4 ps),,,,,,,,,model_view_1.rst
chan_signoff_11,ultx_chan,sign-off in the run of b5188d7 (SIGNOFF PASS: 28 passed; layout identical to e83a004's),0.015587,0,0.004908,,0,7855.1,54.3,51742,make_signoff_9.rst
top_signoff_12,ultx_top,sign-off in the run of b5188d7 (SIGNOFF PASS: 29 passed; layout identical to e83a004's),0.008687,0,0.007364,,0,5851.4,54.4,36043,make_signoff_9.rst
checks_11,chip,project checks in the run of b5188d7 (PASS: every check; model check shift slow +47.0 ps against 109.4 ps),0.0087,0,0.0049,,,,,,make_signoff_9.rst
make_signoff_9,chip,make signoff and make handoff from a clean clone of b5188d7 (both levels SIGNOFF PASS; every project check passes; status 0),0.0087,0,0.0049,0,0,,,,make_signoff_9.rst
handoff_8,chip,hand-off folder of the run of b5188d7 (PASS: 32 views),,,,,,,,,make_signoff_9.rst
chan_release_1,ultx_chan,signoff run --release at cda2676 on the layouts of the run of b5188d7 (SIGNOFF PASS: 29 passed),0.015587,0,0.004908,,0,7855.1,54.3,51742,make_signoff_9.rst
top_release_1,ultx_top,signoff run --release at cda2676 on the layouts of the run of b5188d7 (SIGNOFF PASS: 30 passed),0.008687,0,0.007364,,0,5851.4,54.4,36043,make_signoff_9.rst
chan_release_2,ultx_chan,signoff run --release at 9c40939 (release-1.1) on the layouts of the run of b5188d7 (SIGNOFF PASS: 29 passed),0.015587,0,0.004908,,0,7855.1,54.3,51742,make_signoff_9.rst
top_release_2,ultx_top,signoff run --release at 9c40939 (release-1.1) on the layouts of the run of b5188d7 (SIGNOFF PASS: 30 passed),0.008687,0,0.007364,,0,5851.4,54.4,36043,make_signoff_9.rst
top_synth_3,ultx_top,synthesis,,,,,,4640.5,,36207,top_synth_3.rst
chan_place_5,ultx_chan,placement and macro paths read on a routed rebuild at a1370c2 (slow corner),0.015590,0,,,,7855.1,54.3,62206,chan_place_5.rst
chan_place_6_base,ultx_chan,clock tree (density 0.62 from the same netlist),0.01485,0,0.00946,,,7842.8,54.2,62038,chan_place_6.rst
chan_place_6,ultx_chan,clock tree (density 0.49),0.00165,0,0.00851,,,7873.2,54.3,62214,chan_place_6.rst
chan_spares_1,ultx_chan,global placement with 704 spare cells (make chan-place),,,,,,7461,52.3,,spares_1.rst
top_spares_1,ultx_top,global placement with 611 spare cells on the release 1.1 channel views,,,,,,5416,53.1,,spares_1.rst
chan_spares_2,ultx_chan,clock tree with 704 spare cells (core_clk mean 329.0 ps; skew with the derates 70.5 ps),0.042,0.000,0.008,,,,,,spares_1.rst
top_spares_2,ultx_top,clock tree with 611 spare cells on the release 1.1 channel views (core_clk mean 506.5 ps; skew with the derates 75.3 ps),0.000,,0.012,,,,,,spares_1.rst
chan_spares_3,ultx_chan,global route with 704 spare cells (every spare kept),,,,,,,,,spares_1.rst
top_outline_1a,ultx_top,global route of outline A: grid macros in pairs facing a shared 8 um gap (1.342:1; no overflow; 407413 um of wire; chosen),-0.0007,-0.0007,0.0126,0,,,54.2,,top_outline_1.rst
top_outline_1b,ultx_top,global route of outline B: grid macros in pairs facing a shared 6.5 um gap (1.326:1; no overflow; 605481 um of wire; setup missed),-0.0281,-0.2273,0.0115,0,,,54.2,,top_outline_1.rst
top_outline_1c,ultx_top,global placement of outline C: one 2 um gap beside each grid macro and no rows in the strip (1.290:1; diverged with GPL-0305),,,,,,,,,top_outline_1.rst
top_outline_1r,ultx_top,global route of the release 1.1 outline as the reference of the outline trials (first route: no overflow; 432546 um of wire; stopped in its hold repair after 75 minutes),,,,0,,,,,top_outline_1.rst
top_outline_1r,ultx_top,global route of the release 1.1 outline as the reference of the outline trials (first route: no overflow; 432546 um of wire; probe not reached when recorded),,,,0,,,,,top_outline_1.rst
tree_chan_37,ultx_chan,clock tree step of main on the spares placement (core_clk mean 327.4 ps; skew with the derates 70.2 ps),0.0332,0,0.0060,,,,,,tree_chan_37.rst
tree_chan_38,ultx_chan,clock tree step: last distribution level grouped by location (mean 307.5 ps; skew with the derates 70.4 ps),0.0085,0,0.0094,,,,,,tree_chan_37.rst
tree_chan_39,ultx_chan,clock tree step: speed-up steps judged (mean 297.8 ps; skew with the derates 63.5 ps; spare leaf at 49.1 ps of slew),0.0229,0,0.0097,,,,,,tree_chan_37.rst
tree_chan_40,ultx_chan,clock tree step: spare flops joined before the leaf rounds (skew with the derates 66.2 ps; not kept),0.0229,0,0.0097,,,,,,tree_chan_37.rst
tree_chan_41,ultx_chan,clock tree step: spare flops' leaves held to the slew limit (mean 297.8 ps; skew with the derates 63.5 ps),0.0229,0,0.0097,,,,,,tree_chan_37.rst
metal_eco_spares_1,ultx_chan,scratch spares on a routed release 1.1 copy; router stopped in pass 26 (147 violations),,,,,147,,,,metal_eco_1.rst
metal_eco_dev_1,ultx_chan,metal ECO route (2 nets) stopped in pass 1 after 10 violations in pass 0,,,,,10,,,,metal_eco_1.rst
metal_eco_trial_move,ultx_chan,GDS with one cell moved one site; base-layer check and [frozen] fail as they must,,,,,,,,,metal_eco_1.rst
metal_eco_trial_swap,ultx_chan,GDS with one cell swapped for its LVT twin in place; base-layer check and [frozen] fail as they must,,,,,,,,,metal_eco_1.rst
metal_eco_dev_2,ultx_chan,metal ECO route (2 nets) ended with 10 violations after 2 passes; wire comparison stopped on dbWireDecoder getRect,,,,,10,,,,metal_eco_1.rst
make_signoff_10,both,make signoff at 9c4c7ad (spares REVISION outline A): chan SIGNOFF FAIL slack hold -0.8 ps; top SIGNOFF FAIL clocks levels,,,-0.000755,,,,,,make_signoff_10.rst
spare_timing_1,ultx_chan,floorplan netlist with a scratch edit timed in sta: a path from a spare flop through a spare NAND2 into a register is untimed under the previous constraints and reported under the mended ones (817.1 ps setup),,,,,,,,,spare_timing_1.rst
metal_eco_2,ultx_chan,metal ECO chan_spare_flop_1 on the trial routed channel: edits and ECO SDC done (2 spares timed); stopped in the first route pass,,,,,,,,,metal_eco_2.rst
rtl_mend_1,ultx_top,RTL bench: four new runs fail on 9a0fe2d and pass on 3eee7b6; all 19 runs pass,,,,,,,,,rtl_mend_1.rst
tree_chan_42,ultx_chan,clock tree step: leaf buffers below the builder's clock gates (smp_clk mean 166.9 ps; skew with the derates 38.0 ps; FIFO registers at 13.5 ps of slew typical on global route),0.0472,0,0.0078,,,,,,tree_chan_42.rst
make_signoff_11,both,make signoff at 3eee7b6 (mended RTL): chan SIGNOFF FAIL clocks (slew 69.8 ps at TT on the FIFO gate's registers); top tree core_clk 495.8 to 533.8 ps; top unfinished at the record,0.0425,,0.0052,,0,7953.6,,51859,make_signoff_11.rst
tree_chan_43,ultx_chan,clock tree step: and registers far from the builder's leaves moved to a nearer leaf (smp_clk mean 166.2 ps; skew with the derates 26.1 ps; smp_clk clock pins at most 32.0 ps typical on global route),0.0472,0,0.0078,,,,,,tree_chan_42.rst
make_signoff_12,both,make signoff at 411645a: chan SIGNOFF PASS (28); top SIGNOFF PASS (29); project checks fail core_clk skew 132.1 ps slow (limit 100) and spares (recipe fault; passes mended),0.0444,0,0.0041,,0,7954.1,54.6,51859,make_signoff_12.rst
bench_strobe_skip_1,ultx_top,RTL bench: early_before_own and empty_then_ready (and skip_then_ready) fail on 279115d and pass with the strobe control that takes a strobe on either edge after a skip as empty,,,,,,,,,bench_strobe_skip_1.rst
tree_chan_50,both,clock tree steps on the placed databases of 411645a: top trunk trim (top registers 496.7 ps against an aim of 502.2 ps; pins 479.1 to 513.8 ps) and latch placement by the falling edge (channel latches -0.8 and +1.6 ps from the registers' mean),,,,,,,,,tree_chan_50.rst
top_eco_3,ultx_top,ECO stage with the core_clk tree sized on the routed top of 411645a (top clock pins 490.2 to 556.7 -> 481.0 to 515.4 ps in the session; reroute 0 violations; stopped at check_placement on 29 overlaps of resized FIRM cells),,,,,,,,,top_eco_3.rst
make_signoff_13,both,make signoff at 9c6783a (strobe mend and three skew steps): chan SIGNOFF PASS (28); top stopped after 21 checks; flat timing passes; clocks fail core_clk skew 141.4 ps slow (limit 100),0.0195,0,0.0021,,,,,,make_signoff_13.rst
make_signoff_14,both,make signoff at 4a090ea (gates one level up in the ECO): chan SIGNOFF PASS (28; 29 with --release); top SIGNOFF FAIL slack (hold -24.1 ps fast); flat timing fails; core_clk skew 122.6 ps slow,-0.0193,-0.0756,-0.0241,,0,5940.1,,36391,make_signoff_14.rst
top_eco_4,ultx_top,ECO stage trials with a tap for each late clock gate on the build of make_signoff_14 (trial 1: core_clk skew 103.2 ps slow; flat setup -6.8 ps at one endpoint),-0.0068,-0.0068,0.0033,,,,,,top_eco_4.rst
make_signoff_15,both,make signoff at da23b96 on a copy of the build of make_signoff_14 (ECO and final rebuilt): chan SIGNOFF PASS (28); top SIGNOFF FAIL drc M7.W.3 2 markers and levels (race; passes with --only); flat timing passes; core_clk skew 106.4 ps slow,0.0037,0,0.0033,,2,5940.1,,36391,make_signoff_15.rst
make_signoff_16,both,make signoff at c9bc611 from an empty build/ (stages through route at e9f76db; trunk rule at M7 minimum width; taps within 110 um): chan SIGNOFF PASS (28); top slack fails (setup -9.3 ps slow; hold -1.3 ps fast); top verdict and DRC not recorded; core_clk skew 129.5 ps slow,-0.0093,-0.0132,-0.0013,,0,,,,make_signoff_16.rst
make_signoff_17,both,make signoff at 767f6c2 from an empty build/ (stages through route at 406a236; threshold swaps after the ECO reroute): chan SIGNOFF PASS (28; 29 with --release); top slack fails on hold alone (-1.05 ps fast); top verdict and DRC not recorded; flat setup +9.8 ps slow,0.0098,0,-0.00105,,0,,,,make_signoff_17.rst
make_signoff_18,both,threshold step mended at f274804 and 97c7537 (clock swaps to 80 ps slew; data cells found through the timer; fresh timing; swaps written into the pre-extraction database) on the build of make_signoff_17: top record run fails levels alone (channel GDS merged again after its run); chan SIGNOFF PASS (28) and --release (29); every project check passes; core_clk skew 88.0 ps slow 76.6 ps fast,0.0065,0,0.0057,,0,5940.7,84.3,36391,make_signoff_18.rst
make_signoff_19,ultx_top,sign-off of the top of make_signoff_18 (layouts of 97c7537) with the channel run in place: top record SIGNOFF PASS (29) and --release SIGNOFF PASS (30); top power recorded with the four channels,0.0065,0,0.0057,,0,5940.7,84.3,36391,make_signoff_19.rst
make_signoff_20,both,make signoff at b5e06bc from an empty build/ in one run (status 0): chan SIGNOFF PASS (28; 29 with --release); top SIGNOFF PASS (29; 30 with --release); every project check passes; core_clk skew 88.0 ps slow 76.6 ps fast; make handoff passes; layouts equal to make_signoff_18 byte for byte; release 1.2,0.0065,0,0.0057,,0,5940.7,84.3,36391,make_signoff_20.rst
