Runs
====

Each row is one run that decided something, at the slow corner. Up to placement, slack is the
core clock's group with ideal clocks (the lane window waits for the clock tree). Routed rows give
the flat or sign-off timing on extracted parasitics, the global route's last overflow in tracks
and the router's markers. From commit 79816cb on, the routed WNS and hold are the core clock's in
the flow's final report on extracted parasitics, unless the record names the flat check, and the
overflow is that at the end of the first global route. A trial row is a run of an uncommitted
state between two commits; the next commit took its change or the record says why not.

========  ==========  =============  ========  ========  ========  ====  ========  =====  =============  ===============================================
commit    level       stage reached  WNS (ps)  TNS (ns)  lane WNS  hold  overflow  DRC    cell area um2  record
========  ==========  =============  ========  ========  ========  ====  ========  =====  =============  ===============================================
4d36dd0   txcal_chan  placement      -52.7     -3.71     -83       --    --        --     11,770         first_placement.rst
4d36dd0   txcal       placement      -781.5    -304.8    -101      --    --        --     --             first_placement.rst
f4bfe0c   txcal_chan  placement      -98.8     --        -83       --    --        --     --             CI run, RTL before eff3a0e
f4bfe0c   txcal       placement      -447.1    --        -101      --    --        --     --             CI run, case analysis in
eff3a0e   txcal_chan  placement      -50.7     -3.56     -83       --    --        --     11,895         RTL pipelining
02913ff   txcal_chan  placement      -14.5     -0.024    -83       --    --        --     11,581         placement repair
19ccf8f   txcal_chan  placement      +23.2     0         -83       --    --        --     11,964         dont-use list in the repair
3ffdb29   txcal       placement      +65.8     0         -102      --    --        --     85,548 (all)   placement_closure.rst
ec2d689   txcal       routed, R0     --        --        --        --    --        2,776  --             first_full_pass.rst, register files facing west
ec2d689   txcal_chan  routed, GDS    +11.8     0         met       +3.4  19        0      12,294         first_full_pass.rst, partition sign-off
ec2d689   txcal       routed, GDS    +0.95     0         -1.15     +2.7  479       0      86,025 (all)   first_full_pass.rst, flat timing of both levels
79816cb   txcal       global route   --        --        --        --    22,176    --     --             trial: M8 and M9 every 5.4 um; congestion stop after repair
79816cb   txcal_chan  routed, GDS    +1.5      0         -1.6      -2.2  16        0      --             signoff_runs.rst: sign-off lane hold, clock slew
79816cb   txcal       routed, GDS    -1.01     --        --        -4.9  245       0      --             flat timing; 1,574 buffers at global route
trial E   txcal       routed, GDS    -22.7     -3.57     --        --    --        0      --             lane clock trim BUFx2, leaves of 24; noise cures on
trial F   txcal       routed, GDS    +5.4      --        --        +6.2  --        0      --             trial E with noise cures off: 6 buffers at global route
trial H   txcal_chan  routed, GDS    +4.9      0         +3.1      +3.5  --        0      --             BUFx6f trim; 7 clock pins at 60.2 ps at TT
trial I   txcal       routed, GDS    +51.1     --        --        +6.7  --        0      --             flat timing met; partition hold -3.0 ps at FF (inputs)
d1842c6   txcal_chan  routed, GDS    +8.0      0         +3.1      +0.6  40        0      --             signoff_runs.rst
d1842c6   txcal       routed, GDS    +9.2      0         --        +4.2  305       0      --             signoff_runs.rst
23ea24e   txcal_chan  routed, GDS    +4.6      0         +3.1      +2.1  40        0      12,425         closure.rst; ECO stage, sign-off hold +1.56 ps at FF
23ea24e   txcal       routed, GDS    +27.5     0         -16.7     +4.3  478       0      85,118 (all)   closure.rst; lane window through the views
trial K   txcal_chan  routed, GDS    +3.4      0         +3.4      +3.5  --        0      --             closure.rst; 62 gates one level up by estimate, skew 68.4 ps
trial L   txcal_chan  routed, GDS    +3.1      0         +3.1      +2.7  --        0      --             closure.rst; 16 gates spanning 120 um up, skew 50.7 ps
trial M   txcal_chan  routed, GDS    +2.9      0         +2.9      +2.7  43        0      --             closure.rst; 32 gates spanning half the core up, skew 47.4 ps
ceb1207   txcal_chan  routed, GDS    +4.8      0         +2.9      +2.7  43        0      12,331         signoff_runs.rst; SIGNOFF PASS
ceb1207   txcal       routed, GDS    +6.1      0         -15.9     +6.7  276       0      7,266 (top)    signoff_runs.rst; open: lane window through the views (tool:)
989379a   txcal_chan  sign-off       +4.8      0         +2.9      +2.7  43        0      12,331         signoff_runs.rst; clean make signoff, SIGNOFF PASS, record met
989379a   txcal       sign-off       +6.1      0         -15.9     +6.7  276       0      7,266 (top)    signoff_runs.rst; clean make signoff, SIGNOFF OPEN (tool: row)
trial N   txcal_chan  routed, GDS    +3.1      0         +3.1      +2.1  --        --     --             power_recovery.rst; two delay-line banks, skew 111.6 ps
trial O   txcal_chan  global route   --        --        --        --    --        --     --             power_recovery.rst; ten gates a bank, stopped in global route
trial P   txcal_chan  routed, GDS    --        --        --        --    --        --     --             power_recovery.rst; bank gates kept in place, skew 102.8 ps
trial Q   txcal_chan  routed, GDS    -24.4     -0.224    -3.2      -3.9  --        --     --             power_recovery.rst; bank gates copied by tile, skew 73.6 ps, 74.4 mW
trial R   txcal       routed, GDS    +20.0     --        -20.6     +1.0  --        --     --             power_recovery.rst; SRAM clock gates, 77.2 mW without partitions
trial S   txcal_chan  routed, GDS    +0.4      --        -3.8      -2.5  69        0      --             power_recovery.rst; every wide gate copied and sized, skew 50.7 ps
trial T   txcal_chan  routed, GDS    +4.7      0         +2.7      +3.6  23        0      --             power_recovery.rst; lane buffer nets held, skew 52.8 ps, 73.6 mW
trial U   txcal_chan  routed, GDS    +12.6     0         +2.9      +4.1  47        0      --             power_recovery.rst; banks in own blocks, skew 64.8 ps
trial V   txcal_chan  routed, GDS    +13.4     0         +3.0      +4.2  26        0      --             power_recovery.rst; leaves BUFx8 and up, skew 45.7 ps
trial W   txcal       routed, GDS    +17.3     --        -18.3     +6.0  1,310     0      --             power_recovery.rst; on trial V, port registers 36.9 ps, 77.4 mW
trial X   txcal       routed, GDS    +53.4     --        -18.3     +6.9  1,466     0      --             power_recovery.rst; read data gates copied by tile, dropped
trial Y   txcal       routed, GDS    +23.4     --        -18.3     +1.0  409       0      --             power_recovery.rst; read data ungated, port registers 40.7 ps
trial Z   txcal       routed, GDS    +17.6     --        -18.3     +7.3  296       0      --             power_recovery.rst; leaves BUFx8 and up, port registers 27.0 ps
e1eb0d8   txcal_chan  sign-off       +13.4     0         +3.3      +4.2  26        0      12,612         signoff_runs.rst; release 1.1, SIGNOFF PASS, 73.6 mW
e1eb0d8   txcal       sign-off       +17.6     0         -18.0     +7.3  296       0      7,220 (top)    signoff_runs.rst; release 1.1, SIGNOFF OPEN (tool: row), 372.7 mW
trial AA  txcal       routed, GDS    --        --        --        -3.1  --        0      --             lane_margin.rst; top port buffers BUFx6f, flat hold at FF to scan_out[1]
trial AB  txcal       routed, GDS    +14.2     --        -18.1     +5.0  1,186     0      --             lane_margin.rst; +45 ps minimum output delay at the scan outputs in the flow (relaxes their hold), flat lane +0.52 / +0.71 ps
9575078   txcal_chan  sign-off       +13.4     0         +3.3      +4.2  26        0      12,612         signoff_runs.rst; release 1.1.1, SIGNOFF PASS, 73.6 mW
9575078   txcal       sign-off       +14.2     0         -17.9     +5.0  1,186     0      7,315 (top)    signoff_runs.rst; release 1.1.1, SIGNOFF OPEN (tool: row), 373.8 mW, SLVT 22.94%
19a715f   txcal_chan  sign-off       +13.4     0         +3.3      +4.2  26        0      12,612         lane_margin.rst; release 1.1.1's design on sign-off 1.6d, SIGNOFF PASS
19a715f   txcal       sign-off       +14.2     0         -17.9     +5.0  1,186     0      7,315 (top)    lane_margin.rst; the same on sign-off 1.6d, SIGNOFF OPEN (tool: row)
trial AC  txcal       routed, GDS    +26.3     --        -18.1     +0.8  --        0      --             lane_margin.rst; lane window out of repair, SLVT 13.30%, hold -1.1 ps at FF
trial AD  txcal       routed, GDS    +44.3     --        -18.1     +3.4  1,241     0      --             lane_margin.rst; 10 ps more hold at the sample inputs, scan_in[2] -10.1 ps
trial AE  txcal       routed, ECO    +44.3     --        -18.1     +3.4  1,241     0      --             lane_margin.rst; routed-layout ECO at the top, 160 cells, SLVT 17.29%
83ffda5   txcal_chan  sign-off       +13.4     0         +3.3      +4.2  26        0      12,612         signoff_runs.rst; release 1.1.2, SIGNOFF PASS, 73.6 mW
83ffda5   txcal       sign-off       +44.3     0         -17.9     +3.4  1,241     0      7,326 (top)    signoff_runs.rst; release 1.1.2, SIGNOFF OPEN (tool: row), 374.1 mW, SLVT 17.29%
9a80269   txcal       routed, ECO    +43.5     --        -18.1     +6.3  1,247     0      --             fault_repairs.rst; scan-output hold margin with its sign, flat hold FF +4.18 ps, SLVT 20.52%
9433525   txcal       placement      --        --        --        --    --        --     --             fault_repairs.rst; repaired RTL, DPL-0036 in a reference capture column
e7d4c95   txcal_chan  sign-off       +16.1     0         +3.7      +0.9  --        0      12,577         signoff_runs.rst; repaired RTL, placement repair with the lane window widened, SIGNOFF PASS, 73.5 mW
21fe8a5   txcal       sign-off       +17.1     0         -15.1     +7.3  --        0      7,244 (top)    signoff_runs.rst; repaired RTL, SIGNOFF FAIL (mutants 25/30, 11/20), 373.0 mW, SLVT 5.78%
1d2f7cb   txcal_chan  sign-off       +16.1     0         +3.7      +0.9  --        0      12,577         signoff_runs.rst; new machine, e7d4c95's layout, SIGNOFF FAIL on record alone (release 1.1.2's csv)
e49ba16   txcal       routed, GDS    +25.6     --        -15.3     +2.7  --        0      --             fault_repairs.rst; buffer held 8 cycles after its result, flat hold FF +2.94 ps, SLVT 10.38%
e49ba16   txcal       sign-off part  +19.2     0         -15.1     +2.0  --        --     --             signoff_runs.rst; slack, clocks, power, IR only, 79.4 mW top (373.5 mW block); mutants 28/30, 12/20
d6b72c6   txcal_chan  synthesis      --        --        --        --    --        --     10,689 (syn)   fault_repairs.rst; lane start flag as an OR, 70,411 cells, start utilization 69.25% outside 68 +- 1
cb86a2d   txcal_chan  synthesis      --        --        --        --    --        --     10,636 (syn)   fault_repairs.rst; lane start flag set in a branch, 69,547 cells, start utilization 68.94%
cb86a2d   txcal_chan  routed, ECO    +13.4     --        +2.9      -0.1  --        0      --             fault_repairs.rst; lane start repair, sign-off hold FF -0.2 ps, flat hold FF -7.7 ps, flat setup -0.8 ps
9545d88   txcal_chan  routed, ECO    +13.4     --        +2.9      +1.4  --        0      --             fault_repairs.rst; hold pads and NCO flop in the ECO, sign-off slack hold FF +1.56 ps
9545d88   txcal       routed, ECO    +22.2     --        -13.6     +6.2  --        0      --             fault_repairs.rst; MEAS_STATUS busy held, flat setup +0.7 ps, hold +1.9 / +2.3 ps, SLVT 12.39%
9545d88   txcal_chan  sign-off       +18.3     0         +3.5      +1.6  --        0      12,594         signoff_runs.rst; release 1.1.3, clean make signoff, SIGNOFF PASS, 74.1 mW, IR 0.573%
9545d88   txcal       sign-off       +26.9     0         -13.4     +5.6  --        0      7,329 (top)    signoff_runs.rst; release 1.1.3, SIGNOFF OPEN (tool: lane window; mutants 28/30, 12/20), 375.2 mW
9a1176a   txcal       routed, ECO    +26.5     --        -13.6     +7.5  --        0      --             fault_repairs.rst; reset_link frozen while a kept reset waits, flat checks met, SLVT 6.94%
9bb913e   txcal_chan  sign-off       +18.3     0         +3.5      +1.6  --        0      12,594         signoff_runs.rst; release 1.1.4, clean make signoff, SIGNOFF PASS, layout as release 1.1.3
9bb913e   txcal       sign-off       +28.5     0         -13.4     +7.4  --        0      7,303 (top)    signoff_runs.rst; release 1.1.4, SIGNOFF OPEN (tool: lane window; tool: mutants 27/30, 12/20, 15/20 with own proofs), 374.7 mW
========  ==========  =============  ========  ========  ========  ====  ========  =====  =============  ===============================================
