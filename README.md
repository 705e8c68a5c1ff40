# Seward-EQ

Seward-EQ is the 2x2 MIMO equalizer and demapper of a powerline modem, built on IHP SG13G2 for a 115 MHz core clock with end-of-life timing margins. It takes one FFT carrier of two receive chains every two cycles, detects it with a stored MMSE inverse, computes max-log LLRs for up to 4096-QAM per stream, weights them by the noise of the carrier's mains slot and sends 144 bits of LLRs per carrier to the FEC. Channel, noise and inverse estimates are kept per four-carrier group and slot and are updated by decision feedback or from a training symbol. The block is four hardened lane partitions (`eq_lane`) under a top (`seward_eq`) with 19 single-port SRAM macros.

![seward_eq (run seward_eq 10) after detailed routing and its repair stage: the four lanes along the south, the top's band with its memories across the north](runs/seward_eq_route.png)

![eq_lane of run eq_lane 18, with its H-tree, after detailed routing: the memory columns at the west and east edges, the logic between them](runs/eq_lane_route.png)

The specification is in `doc/` (reStructuredText, starting at `doc/specification.rst`).

## Status

The design is not signed off. Both levels are routed, repaired on the routed database, extracted and streamed to GDS, and `signoff run` has run whole at both levels: on run eq_lane 18 repaired with the trunk fix (commit 6fa7f43) and on run seward_eq 10, built on that lane's views. runs/signoff.csv holds both rows. Sign-off takes the lanes as black boxes at the top, since the lane's DRC (with the kit's extra rules) and LVS pass on the same GDS (`signoff run --only drc,lvs` after its obsolete pending rows were removed), and the top leaves out the kit's extra rules, as at a release of over 10,000 cells. The RTL is frozen at commit b1b313d (specification, "RTL freeze"). Timing is not closed at either level.

Closed: the RTL is bit-exact against the model on every run of the testbench, and the throughput and latency figures meet their targets. Both levels route with no marker from the router and no net that the extraction misses. The lane's whole run passes lock, design, structure, placement, grid, bench, crossings, macros, equivalence, coverage, corners, exceptions, constraints, sdc, power, gatesim, IR drop and the lane's mutants, and its DRC, LVS, routing and parasitics pass every item of their own; hold is met at every corner. The top's whole run passes DRC, routing, parasitics, IR drop, clocks, gatesim, rtl, equivalence, bench, coverage, corners, constraints, exceptions, sdc, power, size, structure, placement and grid, its LVS and macros checks pass every item of their own, and hold is met at every corner (+0.005 ns); its crossings pass with the entries renamed after the run (commit 96e70a7, `--only crossings` on the same run). The scan flush passes on the repaired lane's final netlist and on run seward_eq 10's with its four lanes, and `make xprop` passes on the frozen RTL.

Open:

- Lane setup: -2.961 ns at sign-off (957 endpoints) on run 18 repaired with the trunk fix. The repair stage sized the drivers of the nets it creates without parasitics (EST-0027), and left a sg13g2_buf_1 614 um from its load at 0.42 pF on the worst path. Since commit 1315df9 the repair stage gives the nets it changed a second design repair on placement estimates; on the top (run seward_eq 10) the functional scan_out paths went from -1.568 to -0.203 ns with it. It has not yet run on a lane (record "Repaired lane in sign-off, top run 10, and local clock buffers in the lane").
- Lane clocks: 29 register clock pins over the 150 ps clock transition limit at the typical corner (393 ps), on tree leaves whose registers lie up to 1,334 um from their buffer. The clock stage of commit 49dba7c gives such registers local buffers; on run eq_lane 19's tree it did so for 416 registers and gates; that run is routed, and its repair stage has not yet run. The H-tree's balance puts up to about 1.1 ns of delay buffers on some leaves and the insertion delay is about 3.3 to 3.4 ns (record "Lane H-tree and second full pass").
- Lane rtl check: 97 registers differ and 5 RTL registers have no partner on run 18, because synthesis folded constant bit lanes of arrays and removed flops that only load a 1. The synthesis of commit 0bcf6e2 passes the register comparison on its netlist and builds run eq_lane 19 (record "Lane rtl check and the synthesis of arrays and constant flops").
- Lane electrical: 491 pins over the transition limit at the slow corner (the memory data inputs up to 4.14 ns) and 32 outputs over 300 fF, on the nets that the repair stage created without parasitics. Two antenna nets remain at ratios of 299 and 216 against 200; the antenna round now gives three rounds of diodes (commit 62beebc).
- Top (run seward_eq 10, whole sign-off run): setup -0.103 ns at the slow corner from u_lane0/llr_valid into u_merge (10 endpoints), and -0.373 ns from the lanes' scan_out outputs in functional mode, which the lane views give 5.0 ns of clock-to-output with the lane's H-tree. 23 pins over the transition limit at the slow corner (worst 1.312 ns) and one antenna net (ratio 249.7). The levels check stays open until the lane's whole run says PASS or OPEN: that run says FAIL on the pending rows that its own figures made obsolete, and has not been repeated since they were removed.
- Extra DRC rules at the top: they are left out there (`[decks] extra_rules = false`), and each lane runs them in its own sign-off. `make band-drc` runs the kit's deck on the top's own layout with the lanes left empty; on run seward_eq 9 its 37 rule tables found no marker outside the kit's memories, and its extra rules had not ended after over two hours.
- Trunk report (`scripts/trunk_report.py`): fails at both levels on this pass, with 32 trunk segments on Metal3 in the lane and 23 at the top, rerouted so by the repair stage's incremental global route, which ran without the routing stage's layer setting; fixed in commit 1a517a2 and not yet laid out. Run eq_lane 19's routing stage has 19 short Metal3 pieces where its congested global route took the trunk rule off seven nets (GRT-0273).
- Flat timing (`make flat-timing` on run seward_eq 10 with the repaired lane): setup -2.285 ns at the slow corner, the lane's own worst path in each lane; hold -1.037 ns (slow) and -0.604 ns (fast) on the top's outputs, because the script reads the outputs' external delay against the mean clock arrival of all registers, lanes included, where the top's own check takes the top's registers. The script does not yet judge the ports as the hierarchical check does.
- The lane is much larger than planned: 65,706 logic cells synthesized against the specification's 51,000 (1.5 x 34,000), and the H-tree's balance adds about 850 clock buffers. The die is therefore about 6,170 x 3,070 um (run 18 after repair at 52%) instead of 4,340 x 2,200 um.
- Mutants: 25 of 30 caught over all modules against 26 at the top since test=noise runs the ceiling case (control logic 17 of 20, which passes); every survivor is examined in the verification chapter.
- On the placed lane of run 18, 6 of 117 memory read-data registers lie just outside the strip along their memory's pins, which the floorplan check reports.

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
| mutants, all / control | 26 of 30 / 14 of 20 | 25 of 30 / 17 of 20 | signoff mutants, commit a2f0850 (open) |
| quantization floor at 4096-QAM, 10th percentile | 53.6 dB | 55.1 dB | model quantization test |
| lane logic cells, synthesized | at most 51,000 | 65,706 | sign-off size check, run eq_lane 18 (open) |
| top logic cells, synthesized | at most 33,000 | 20,032 | sign-off size check, run seward_eq 10 |
| lane utilization, routed | 52% | 54.3% of the present core (1,421,265 um2 of cells after the repair stage) | scripts/die_outline.py, run eq_lane 18 |
| die outline | about 2:1 | 6,168.96 x 3,073.56 um (18.96 mm2, 2.01:1) for a lane core of 1,487.52 x 2,615.76 um at 52% | scripts/die_outline.py on run eq_lane 18 after its repair stage |
| lane WNS / TNS at placement, slow corner | -0.43 ns or better | -0.004 ns / -0.004 ns | lane placement, eq_lane 17 |
| top WNS / TNS at placement, slow corner | -0.43 ns or better | +0.284 ns / 0 | top placement, seward_eq 9 |
| lane setup WNS / TNS after the clock tree, slow corner | 0 | run eq_lane 19: -0.248 ns / -6.97 ns, hold +0.017 ns (run 18: -0.323 ns / -11.2 ns, hold +0.039 ns) | clock stage, placement estimates (open) |
| top setup WNS / TNS after the clock tree, slow corner | 0 | -1.009 ns / -2.46 ns on the lanes' scan_out outputs, hold +0.050 ns | top tree, seward_eq 9 (open) |
| lane setup, routed and extracted, slow corner | 0 | run eq_lane 18 repaired with the trunk fix: -2.347 ns (TNS -288.4 ns) in the flow, -2.961 ns at sign-off, hold met at sign-off (+0.071 ns); before repair -1.888 ns | final stage and sign-off (open) |
| top setup and hold, routed and extracted | 0 | run seward_eq 10 at sign-off: setup -0.103 ns (from u_lane0/llr_valid) and -0.373 ns on the scan_out outputs in functional mode, hold met (+0.005 ns); the flow's final stage read -0.203 ns (run 9: -1.681 ns at sign-off) | sign-off (open) |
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

It runs the sign-off command on the RTL and the testbench (lock, design, bench and mutants at the top), the lane through synthesis, floorplan and global placement with the floorplan checks, and the early constraint checks at both levels. A dry run of `.ci/run` on commit d0ad339, in a fresh clone with an empty HOME, passed in 742 s; the commits after it change the README only. Stages whose inputs have not changed are not rerun.

The flow builds each level in stages under `build/`, which should be a link to a folder outside the checkout: `make LEVEL=eq_lane place`, then `cts`, `global-route`, `route`, `eco` (repair on the routed database), `final` (database, netlists, extracted SPEF and reports) and `gds`, and the same for `LEVEL=seward_eq`, which first writes the lane's views from the lane's final database, one corner a session. Own checks: `make check-floorplan`, `make scan-flush NETLIST=...` (every scan chain of a gate netlist shifted in Verilator), `make xprop` (the RTL through reset in Icarus, no unknown control output), `make check-longlife` (the long-life set-up in force in each mode and corner), `make clock-report` (insertion delay and skew of each level's registers), `make flat-timing` (the top with its four lanes in OpenSTA, both modes and both corners), `make band-drc LEVEL=seward_eq` (the kit's DRC deck on the top's own layout with the lanes left empty, after `make band-gds`), `scripts/trunk_report.py` (trunk nets on Metal4 and Metal5 at twice the width and spacing) and `scripts/die_outline.py` (the lane and die outline that the routed lane's cell area gives at 52%).

## Tools

The flow needs the machine's installed tools: Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD platform files under `$FLOW_HOME`. The project's sign-off is the installed command `signoff`; only its verdict SIGNOFF PASS counts as signed off.
