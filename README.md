# Seward-EQ

Seward-EQ is the 2x2 MIMO equalizer and demapper of a powerline modem, built on IHP SG13G2 for a 115 MHz core clock with end-of-life timing margins. It takes one FFT carrier of two receive chains every two cycles, detects it with a stored MMSE inverse, computes max-log LLRs for up to 4096-QAM per stream, weights them by the noise of the carrier's mains slot and sends 144 bits of LLRs per carrier to the FEC. Channel, noise and inverse estimates are kept per four-carrier group and slot and are updated by decision feedback or from a training symbol. The block is four hardened lane partitions (`eq_lane`) under a top (`seward_eq`) with 19 single-port SRAM macros.

![seward_eq (run seward_eq 15) after detailed routing and its repair and sizing stages: the four lanes along the south, the top's band with its memories across the north](runs/seward_eq_route.png)

The specification is in `doc/` (reStructuredText, starting at `doc/specification.rst`); the chip integrator's chapter is `doc/integration.rst`.

## Release

Release 1.0 is not made: the design is not signed off at either level. Both whole sign-off runs say SIGNOFF OPEN: slack, electrical and antenna are open in the lane, and electrical and levels (the lane's verdict) at the top (below and in `signoff/pending`). `signoff run --release` has not been run, since it admits no open item. The figures of this README come from run eq_lane 24 (commit 940eda5) and run seward_eq 15 (commit c69446b).

## Status

Run eq_lane 24 takes run 23's routed and repaired lane through a new sizing stage (`make eco-size`, record "Sizing stage on the routed lane (run eq_lane 24), and the top on its views (runs seward_eq 13 and 14)"). The stage extracts the repaired database and gives each driver of a net over the transition or capacitance limit the next larger size of its function on its real load. It then repairs setup by sizing alone and repairs hold, and routes only the changed nets again. At sign-off the lane's setup went from -1.530 to -1.116 ns (273 endpoints) and its hold from -0.030 ns to met. The transition pins at the slow corner fell from 233 to 139 and the antenna nets from 4 to 2. Run seward_eq 15 is the top on the views of run eq_lane 24, with the same stage, and with the scan ports of lanes 2 and 3 moved to the east edge of the band. On run 14, which kept them on the west edge, lane 3's chain end crossed 5.5 mm of the band and missed its output budget by 0.043 ns. On run 15 the top's setup and hold are met at sign-off. The RTL is frozen at commit b1b313d (specification, "RTL freeze"); the lane is synthesized from commit 0bcf6e2. Timing is not closed at either level.

Whole sign-off runs with --record (runs/signoff.csv holds both levels' rows from them):

- eq_lane, run 24: SIGNOFF OPEN. 25 checks pass, among them DRC with the extra rules, LVS, IR drop, gatesim, mutants, rtl, equivalence and crossings. Open: slack (setup -1.116 ns, from u_inverter.d1_value[18]_reg into u_pool.g_mult[3].u_mult.b_q[10]_reg, where the capture clock arrives about 1.4 ns before the launch clock), electrical (139 / 30 / 10 transition pins at the slow / typical / fast corner, on drivers whose function has only one size in the kit) and antenna (2 test-enable nets of copied clock gates, ratios 248 and 249 against 200).
- seward_eq, run 15: SIGNOFF OPEN. 28 checks pass, among them slack (setup +0.208 ns, hold +0.072 ns at the worst mode and corner), antenna, macros, DRC (main rules, lanes as black boxes), LVS, IR drop, gatesim, mutants and goals (die 18.98 mm2 within 19 mm2). Open: electrical (10 / 2 / 2 transition pins at the slow / typical / fast corner, the worst on a band net that a sg13g2_buf_16 drives) and levels (the lane's whole run says OPEN).

Closed:

- The RTL is bit-exact against the model on every run of the testbench, and the throughput and latency figures meet their targets. The testbench also drives every case where requests meet that the interface chapter lists (races of RESTART, APPLY and tone-map writes against traffic, both resets in each release order).
- Top mutants 26 of 30 (control 17 of 20), lane 27 of 30.
- Hold at both levels in both modes at every corner at sign-off (lane +0.025 ns fast, top +0.072 ns), and flat (`make flat-timing`, +0.065 ns worst, at the fast corner).
- Both levels route with no marker from the router and no net that the extraction misses; the top has no antenna net.
- DRC (the lane with the extra rules; the top with its main rules and the lanes as black boxes), LVS, IR drop, gatesim, equivalence, crossings, macros, goals (die 18.98 mm2 within 19 mm2) and the long-life set-up pass at sign-off.
- Own checks on the final databases: the scan flush passes all 16 chains (34,709 scan flops); the long-life set-up is in force at both levels in both modes at both corners; the four-state reset simulation passes (`make xprop`); the routed lane fills 50.6% of its core, within the 52% that the outline was sized for.
- Hand-off views of both levels (GDS, LEF, Liberty at three corners, netlists with and without supply pins, SPEF, the func and shift SDC at three corners, the long-life table and a manifest) are written by `make handoff` into build/handoff; they were last written from runs eq_lane 24 and seward_eq 15.

Open:

- Lane setup: -1.116 ns at sign-off (273 of 15,853 endpoints, TNS -73.0 ns); the flow's final stage reads -0.769 ns (TNS -18.7 ns). The multiplier operand paths into u_pool, u_detector's stream rows and u_tracker's error registers miss, with the clock skew against them. The lane's clock structure and the RTL's data paths are not changed.
- Lane electrical and antennas: as above. The drivers left have no larger size in the kit and need a buffer.
- Lane clock (run 24, `make clock-report`): register clock arrival at the slow corner 1.454 to 3.068 ns, mean 2.441 ns; the aim of about 2 ns is not met.
- Top electrical (run 15): as above.
- Trunk report (`scripts/trunk_report.py`): fails on run eq_lane 24 with 33 short pieces on Metal2 and Metal3 off the pins of H-tree nets, and on run seward_eq 15 with 16 (1 on its routed database before the repair stages, 14 after the repair stage: the pieces come from the repair stages' reroute of the trunk nets).
- Flat timing (`make flat-timing` on runs seward_eq 15 and eq_lane 24): setup -0.737 ns at the slow corner in func mode (TNS -63.6 ns), on lane 0's own multiplier operand path, and met in shift mode; hold met at every corner (+0.065 ns worst). The script does not judge one SPEF per level at each corner, the typical corner, slew and capacitance, or coupling between levels.
- Extra DRC rules at the top are left out there (`[decks] extra_rules = false`); each lane runs them in its own sign-off.
- The lane is larger than planned: 65,778 logic cells synthesized against the locked plan of 60,000 (the size check passes).
- `make signoff` from a clean checkout was not run: rebuilding both levels and signing them off takes about six hours on this machine.

The items that sign-off has measured stand in `signoff/pending` with their figures and attempts.

## Targets and results

Run eq_lane 24 is run 23's routed and repaired lane (the flow of commit 212274e, repair stage as at commit 58e200b, synthesis of commit 0bcf6e2) through the sizing stage of commit 940eda5, at 8 threads; run seward_eq 15 is the flow of commit c69446b on run 24's views. The sign-off rows come from the whole runs on runs eq_lane 24 (commit 940eda5) and seward_eq 15 (commit c69446b with the top's slack row removed from the pending list). Bench figures come from commit af99e5e (`signoff run signoff/seward_eq.toml --only bench`), the requests-that-meet runs from commit 2a9c11a (bench PASS, 16 of 16 items), coverage from commit 84c2022, and the mutant figure from commit a2f0850 (record "Top mutants with the ceiling case"). `runs/README.rst` has the run table. Timing before extraction uses placement or global-route parasitics, so it is an estimate.

| target | specification | measured | from |
|---|---|---|---|
| carriers of a symbol accepted (accept_cycles) | 3,840 cycles | 3,840 | bench, test=workload |
| first carrier to last LLR word (symbol_cycles) | at most 5,290 cycles | 3,880 | bench, test=workload |
| carrier to its LLR word (latency_cycles) | at most 44 cycles | 42 | bench, test=workload |
| testbench runs | 12, under 40 s | 12 pass, 25.4 s of simulation with the requests-that-meet runs | bench, commit 2a9c11a |
| coverage, lines / branches | 90% / 90% | 98.9% / 97.7% | signoff coverage, commit 84c2022 |
| mutants, all / control | 26 of 30 / 14 of 20 | top 26 of 30 / 17 of 20; lane 27 of 30 | signoff mutants, commit 66570cb |
| quantization floor at 4096-QAM, 10th percentile | 53.6 dB | 55.1 dB | model quantization test |
| lane logic cells, synthesized | at most 90,000 (1.5 x the locked plan of 60,000) | 65,778 | sign-off size check, run eq_lane 24 |
| top logic cells, synthesized | at most 33,000 | 20,032 | sign-off size check, run seward_eq 15 |
| lane utilization, routed | 52% | 50.6% of the core of 1,487.52 x 2,615.76 um (1,368,892 um2 of cells) | scripts/die_outline.py, run eq_lane 24 |
| die area | at most 19,000,000 um2 | 6,168.96 x 3,076.92 um, 18.98 mm2 | sign-off goals, run seward_eq 15 |
| lane setup WNS / TNS after the clock tree, slow corner | 0 | -0.389 ns / -3.92 ns, hold +0.047 ns | clock stage, runs 21 and 23 (estimate, placement parasitics) |
| top setup WNS after the clock tree, slow corner | 0 | +0.065 ns, hold +0.049 ns | clock stage, run seward_eq 15 (estimate) |
| lane setup, routed and extracted, slow corner | 0 | -0.769 ns, TNS -18.7 ns (flow, run 24); -1.116 ns, 273 endpoints, at sign-off (run 24) | final stage; sign-off (open) |
| lane hold, routed and extracted | 0 | +0.189 ns slow, +0.044 ns fast (flow, run 24); +0.025 ns fast at sign-off (run 24) | final stage; sign-off (met) |
| top setup and hold, routed and extracted | 0 | +0.412 ns setup, hold +0.052 ns slow and +0.049 ns fast (flow, run 15); setup +0.208 ns and hold +0.072 ns at sign-off (run 15) | final stage; sign-off (met) |
| flat timing, func | 0 | setup -0.737 ns slow (inside lane 0), hold +0.065 ns fast | `make flat-timing`, runs seward_eq 15 and eq_lane 24 |
| register clock arrival, top, slow corner | as small as the tree allows | clk 0.921 / 2.455 / 2.654 ns, hclk 1.648 / 1.794 / 1.864 ns | `make clock-report`, run seward_eq 15 |
| register clock arrival, lane, slow corner | about 2 ns | 1.454 / 2.441 / 3.068 ns (min / mean / max) | `make clock-report`, run eq_lane 24 |
| detailed routing markers | none | 0 at both levels | routing, repair and sizing stages, runs eq_lane 24 and seward_eq 15 |
| antenna nets | none | lane 2 (run 24), top 0 (run 15) | sizing stage; sign-off |
| transition pins, slow / typical / fast | none | lane 139 / 30 / 10 (run 24), top 10 / 2 / 2 (run 15) | sign-off (open) |
| LVS | clean | passes at both levels (top with the lanes as black boxes) | sign-off, runs eq_lane 24 and seward_eq 15 |
| IR drop | at most 0.5% (top), 1.5% (lane) | passes at both levels | sign-off, runs eq_lane 24 and seward_eq 15 |
| DRC | clean | lane: main and extra rules pass; top: main rules pass with the lanes as black boxes | sign-off, runs eq_lane 24 and seward_eq 15 |

## Test command

```
make ci
```

It runs the sign-off command on the RTL and the testbench (lock, design, bench and mutants at the top), the lane through synthesis, floorplan and global placement with the floorplan checks, and the early constraint checks at both levels. CI also runs coverage at the top and prints the count of its steps that passed and failed. A dry run of `.ci/run` on commit b0d7651, in a fresh clone with an empty HOME, passed in about 12 minutes ("ci: 8 passed, 0 failed"); the commit after it changes this README only. Stages whose inputs have not changed are not rerun.

The flow builds each level in stages under `build/`, which should be a link to a folder outside the checkout: `make LEVEL=eq_lane place`, then `cts`, `global-route`, `route`, `eco` (repair on the routed database), `eco-size` (driver sizing on the repaired database's extracted loads, then setup repair by sizing and hold repair), `final` (database, netlists, extracted SPEF and reports) and `gds`, and the same for `LEVEL=seward_eq`, which first writes the lane's views from the lane's final database, one corner a session. Own checks: `make check-floorplan`, `make scan-flush NETLIST=...` (every scan chain of a gate netlist shifted in Verilator), `make xprop` (the RTL through reset in Icarus, no unknown control output), `make check-longlife` (the long-life set-up in force in each mode and corner), `make clock-report` (insertion delay and skew of each level's registers), `make flat-timing` (the top with its four lanes in OpenSTA, both modes and both corners), `make band-drc LEVEL=seward_eq` (the kit's DRC deck on the top's own layout with the lanes left empty, after `make band-gds`), `scripts/trunk_report.py` (trunk nets on Metal4 and Metal5 at twice the width and spacing) and `scripts/die_outline.py` (the lane and die outline that the routed lane's cell area gives at 52%). `make signoff` rebuilds both levels to GDS, runs `signoff run` at both levels and the own checks, and writes build/signoff/summary.txt.

## Tools

The flow needs the machine's installed tools: Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD platform files under `$FLOW_HOME`. The project's sign-off is the installed command `signoff`; only its verdict SIGNOFF PASS counts as signed off.
