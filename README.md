# Seward-EQ

Seward-EQ is the 2x2 MIMO equalizer and demapper of a powerline modem, built on IHP SG13G2 for a 115 MHz core clock with end-of-life timing margins. It takes one FFT carrier of two receive chains every two cycles, detects it with a stored MMSE inverse, computes max-log LLRs for up to 4096-QAM per stream, weights them by the noise of the carrier's mains slot and sends 144 bits of LLRs per carrier to the FEC. Channel, noise and inverse estimates are kept per four-carrier group and slot and are updated by decision feedback or from a training symbol. The block is four hardened lane partitions (`eq_lane`) under a top (`seward_eq`) with 19 single-port SRAM macros.

![seward_eq (run seward_eq 11) after detailed routing and its repair stage: the four lanes along the south, the top's band with its memories across the north](runs/seward_eq_route.png)

![eq_lane of run eq_lane 21, with its H-tree, after detailed routing and its repair stage: the memory columns at the west and east edges, the logic between them](runs/eq_lane_route.png)

The specification is in `doc/` (reStructuredText, starting at `doc/specification.rst`).

## Status

The design is not signed off. Both levels were rebuilt from committed files on the new outline and routed, repaired on the routed database, extracted and streamed to GDS: run eq_lane 21 by the flow of commit 212274e from the synthesis of the frozen RTL (commit 0bcf6e2), and run seward_eq 11 by the same flow on run 21's views (record "Lane run 21 with copied clock gates and fitted estimates, and top run 11 on the new outline"). `signoff run` ran whole on run eq_lane 21 and says SIGNOFF FAIL: rtl and clocks now pass, so their pending rows were removed in the same commit as this text, and record fails because the figures moved from those of runs/signoff.csv (run eq_lane 18); slack, electrical and antenna are open. The top's whole run on run seward_eq 11 says SIGNOFF FAIL on its record check alone (the figures moved from runs/signoff.csv), with slack, electrical, antenna and levels open; goals pass (die 18.98 mm2 within 19 mm2). runs/signoff.csv still holds the rows of run eq_lane 18 and run seward_eq 10. The RTL is frozen at commit b1b313d (specification, "RTL freeze"). Timing is not closed at either level.

Closed: the RTL is bit-exact against the model on every run of the testbench, and the throughput and latency figures meet their targets. Top mutants 26 of 30 (control 17 of 20), lane 27 of 30. Both levels route with no marker from the router and no net that the extraction misses. On run eq_lane 21 the lane's whole run passes design, size, structure, placement, bench, grid, crossings, macros, equivalence, coverage, parasitics, corners, exceptions, constraints, sdc, mutants, routing, IR drop, LVS and DRC, and the rtl and clocks checks pass every item of their own. On run seward_eq 11 the top passes 25 checks, among them goals, DRC (main rules, the lanes as black boxes), LVS, IR drop, gatesim, clocks, rtl, equivalence, bench and coverage. `make flat-timing` judges each port against the top's own registers (on run seward_eq 11: output hold +0.370 ns slow and +0.108 ns fast). CI counts its steps from their exit statuses and runs coverage at the top.

Open:

- Lane setup (run eq_lane 21, sign-off): -1.530 ns at the slow corner, 450 endpoints, TNS -132.4 ns (run 18: -2.961 ns, 957 endpoints, -539.7 ns); the flow's final stage reads -0.893 ns. The worst path runs from u_inverter.hold_valid_reg to a copy of a clock gate through seven sg13g2_buf_1 that the repair stage strung along the enable of the copied gate, one at 0.35 pF and 2.2 ns of slew. The repair stage now leaves sg13g2_buf_1 out of its repairs (flow/lib/eco.tcl); that change has not finished a whole run. Hold -0.030 ns at the fast corner on one memory data input. The multiplier paths into u_pool and the schedule's fan-out (u_schedule.tail_at) are the next class, not yet changed in the RTL.
- Lane electrical (run 21): 233 pins over the transition limit at the slow corner (worst 2.286 ns on the same buffer chain), 51 at the typical and 22 at the fast corner, one output at 348 fF. Four antenna nets on memory inputs (ratios 209 to 296 against 200).
- Lane clock: the gates are copied into each H-tree leaf region of their registers and the groups are no longer padded; register clock arrival at the slow corner is 1.457 to 3.050 ns, mean 2.442 ns (run 18: 2.390 to 3.626 ns, mean 3.212 ns). The aim of about 2 ns of insertion is not met.
- Trunk report (`scripts/trunk_report.py`): fails on run eq_lane 21 with 36 short pieces (0.6 to 15.7 um) on Metal2 and Metal3 away from the pins of H-tree nets, and global route took the trunk rule off one net (GRT-0273); on run seward_eq 11 it fails with 14 items on clock_branch_0_net, clock_branch_2_net and two repair buffers' nets in the trunk.
- Top (run seward_eq 11, sign-off): setup -0.078 ns from u_lane3/scan_out[0] to scan_out[9] in functional mode (1 of 197 outputs; run 10: -0.373 ns); the path from u_lane0/llr_valid into u_merge now passes. 22 pins over the transition limit at the slow corner (worst 1.328 ns), one antenna net (ratio 281.6). The levels check stays open until the lane's whole run says PASS or OPEN.
- Flat timing (`make flat-timing` on runs seward_eq 11 and eq_lane 21): setup -0.863 ns at the slow corner (the lane's own worst path) and hold -0.027 ns at the fast corner (the lane's memory input A_DIN[52]); shift passes. Run seward_eq 10's lane-boundary hold misses (-0.040 and -0.033 ns) no longer appear. The script does not judge one SPEF per level at each corner, the typical corner, slew and capacitance, or coupling between levels.
- Extra DRC rules at the top are left out there (`[decks] extra_rules = false`); each lane runs them in its own sign-off.
- The lane is much larger than planned: 65,778 logic cells synthesized against the locked plan of 60,000 (the size check passes). The die is 6,168.96 x 3,073.56 um (18.96 mm2).
- Hand-off views (`make handoff`) and release 1.0 are not built.

The items that sign-off has measured stand in `signoff/pending` with their figures.

## Targets and results

Run eq_lane 18 (records "Lane H-tree and second full pass", "Repair stage on run eq_lane 18, and the top on its views" and "Repaired lane in sign-off, top run 10, and local clock buffers in the lane") is synthesized at commit b033dde, placed with the floorplan of commit f73d06e, clocked by the stage of commit 3572dfd, routed by the routing stage of commit 8ab752b and repaired by the repair stage of commit 6fa7f43 (trunk fix). Its whole sign-off run wrote runs/signoff.csv. Run seward_eq 10 is built by the flow of commit 62beebc on the views of that repaired lane; its whole sign-off run (with the configuration of commit 03a4886) wrote the top's row of runs/signoff.csv. Run eq_lane 19 (synthesis of commit 0bcf6e2, clock stage of commit 49dba7c) is routed (no marker, overflow 240 at global route); its repair stage was stopped at landing. Bench figures come from commit af99e5e (`signoff run signoff/seward_eq.toml --only bench`) and coverage from commit 84c2022, whose RTL is that of af99e5e; the mutant figure comes from commit a2f0850 (record "Top mutants with the ceiling case"). The lane's placement figures come from run eq_lane 17 (commit 133edf6) and its clock-tree figures from runs 18 and 19. `runs/README.rst` has the run table. Timing before extraction uses placement or global-route parasitics, so it is an estimate.

| target | specification | measured | from |
|---|---|---|---|
| carriers of a symbol accepted (accept_cycles) | 3,840 cycles | 3,840 | bench, test=workload |
| first carrier to last LLR word (symbol_cycles) | at most 5,290 cycles | 3,880 | bench, test=workload |
| carrier to its LLR word (latency_cycles) | at most 44 cycles | 42 | bench, test=workload |
| testbench runs | 12, under 40 s | 12 pass, 17.6 s of simulation | bench |
| coverage, lines / branches | 90% / 90% | 98.9% / 97.7% | signoff coverage, commit 84c2022 |
| mutants, all / control | 26 of 30 / 14 of 20 | top 26 of 30 / 17 of 20; lane 27 of 30 | signoff mutants, commit 66570cb |
| quantization floor at 4096-QAM, 10th percentile | 53.6 dB | 55.1 dB | model quantization test |
| lane logic cells, synthesized | at most 90,000 (1.5 x the locked plan of 60,000) | 65,778 | sign-off size check, run eq_lane 21 |
| top logic cells, synthesized | at most 33,000 | 20,032 | sign-off size check, run seward_eq 10 |
| lane utilization, routed | 52% | 54.3% of the present core (1,421,265 um2 of cells after the repair stage) | scripts/die_outline.py, run eq_lane 18 |
| die outline | about 2:1 | 6,168.96 x 3,073.56 um (18.96 mm2, 2.01:1) for a lane core of 1,487.52 x 2,615.76 um at 52% | scripts/die_outline.py on run eq_lane 18 after its repair stage |
| lane WNS / TNS at placement, slow corner | -0.43 ns or better | -0.004 ns / -0.004 ns | lane placement, eq_lane 17 |
| top WNS / TNS at placement, slow corner | -0.43 ns or better | +0.284 ns / 0 | top placement, seward_eq 9 |
| lane setup WNS / TNS after the clock tree, slow corner | 0 | run eq_lane 19: -0.248 ns / -6.97 ns, hold +0.017 ns (run 18: -0.323 ns / -11.2 ns, hold +0.039 ns) | clock stage, placement estimates (open) |
| top setup WNS / TNS after the clock tree, slow corner | 0 | -1.009 ns / -2.46 ns on the lanes' scan_out outputs, hold +0.050 ns | top tree, seward_eq 9 (open) |
| lane setup, routed and extracted, slow corner | 0 | run eq_lane 21: -1.530 ns at sign-off (450 endpoints, TNS -132.4 ns), -0.893 ns (TNS -43.3 ns) in the flow's final stage; hold -0.030 ns fast at sign-off (run 18: -2.961 ns) | final stage and sign-off (open) |
| top setup and hold, routed and extracted | 0 | run seward_eq 11 at sign-off: setup -0.078 ns on scan_out[9] in functional mode, hold met; the flow's final stage read -0.096 ns, hold +0.124 / +0.047 ns (run 10: -0.103 and -0.373 ns at sign-off) | sign-off (open) |
| flat timing, func | 0 | run seward_eq 10 with the repaired lane: setup -2.285 ns slow (the lane's own worst path), hold -1.037 ns slow and -0.604 ns fast on the top's outputs against a reference that takes in the lanes' registers | `make flat-timing` (open) |
| memory clock ahead of its registers, slow corner | about 0.8 ns | 0.83 to 0.85 ns (lane, run eq_lane 18), 0.83 to 0.99 ns (top, run seward_eq 9) | clock stage |
| register clock arrival, lane, slow corner | as small as the tree allows | first routed lane: 1.85 to 3.18 ns; run eq_lane 18 at the clock stage: 3.26 to 3.70 ns (placement parasitics, an estimate) | probe on the routed lane; clock stage |
| detailed routing markers | none | 0 at both levels (run eq_lane 18 repaired, run seward_eq 10) | routing and repair stages |
| antenna nets | none | 2 (run eq_lane 18 repaired), 1 (run seward_eq 10) | sign-off (open) |
| LVS | clean | lane: passes (run eq_lane 18 repaired with the trunk fix); top: passes every item, with the lanes as black boxes (run seward_eq 10) | sign-off |
| IR drop | at most 0.5% (top), 1.5% (lane) | lane: pass (run eq_lane 18 repaired); top: pass (run seward_eq 10; 0.32% on run seward_eq 9) | sign-off |
| DRC | clean | lane: passes, main and extra rules (run eq_lane 18 repaired with the trunk fix); top: passes the main rules with the lanes as black boxes, extra rules left out (run seward_eq 10) | sign-off |

## Test command

```
make ci
```

It runs the sign-off command on the RTL and the testbench (lock, design, bench and mutants at the top), the lane through synthesis, floorplan and global placement with the floorplan checks, and the early constraint checks at both levels. CI also runs coverage at the top and prints the count of its steps that passed and failed. A dry run of `.ci/run` on commit 3f5d1ea, in a fresh clone with an empty HOME, passed in 692 s ("ci: 8 passed, 0 failed"); the commits after it change the pending list, records and documents only. Stages whose inputs have not changed are not rerun.

The flow builds each level in stages under `build/`, which should be a link to a folder outside the checkout: `make LEVEL=eq_lane place`, then `cts`, `global-route`, `route`, `eco` (repair on the routed database), `final` (database, netlists, extracted SPEF and reports) and `gds`, and the same for `LEVEL=seward_eq`, which first writes the lane's views from the lane's final database, one corner a session. Own checks: `make check-floorplan`, `make scan-flush NETLIST=...` (every scan chain of a gate netlist shifted in Verilator), `make xprop` (the RTL through reset in Icarus, no unknown control output), `make check-longlife` (the long-life set-up in force in each mode and corner), `make clock-report` (insertion delay and skew of each level's registers), `make flat-timing` (the top with its four lanes in OpenSTA, both modes and both corners), `make band-drc LEVEL=seward_eq` (the kit's DRC deck on the top's own layout with the lanes left empty, after `make band-gds`), `scripts/trunk_report.py` (trunk nets on Metal4 and Metal5 at twice the width and spacing) and `scripts/die_outline.py` (the lane and die outline that the routed lane's cell area gives at 52%). `make signoff` rebuilds both levels to GDS, runs `signoff run` at both levels and the own checks, and writes build/signoff/summary.txt.

## Tools

The flow needs the machine's installed tools: Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD platform files under `$FLOW_HOME`. The project's sign-off is the installed command `signoff`; only its verdict SIGNOFF PASS counts as signed off.
