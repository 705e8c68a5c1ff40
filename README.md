# Seward-EQ

Seward-EQ is the 2x2 MIMO equalizer and demapper of a powerline modem, built on IHP SG13G2 for a 115 MHz core clock with end-of-life timing margins. It takes one FFT carrier of two receive chains every two cycles, detects it with a stored MMSE inverse, computes max-log LLRs for up to 4096-QAM per stream, weights them by the noise of the carrier's mains slot and sends 144 bits of LLRs per carrier to the FEC. Channel, noise and inverse estimates are kept per four-carrier group and slot and are updated by decision feedback or from a training symbol. The block is four hardened lane partitions (`eq_lane`) under a top (`seward_eq`) with 19 single-port SRAM macros.

![seward_eq (run seward_eq 12) after detailed routing and its repair stage: the four lanes along the south, the top's band with its memories across the north](runs/seward_eq_route.png)

The specification is in `doc/` (reStructuredText, starting at `doc/specification.rst`); the chip integrator's chapter is `doc/integration.rst`.

## Release

Release 1.0 is not made: the design is not signed off at either level, and `signoff run --release` has not been run, since slack, electrical and antenna items are still open at both levels (below and in `signoff/pending`). The figures of this README come from commit 58e200b's flow: run eq_lane 23 and run seward_eq 12.

## Status

Both levels were rebuilt from committed files on a new build machine. Run eq_lane 22 left sg13g2_buf_1 out of the repair stage and came out worse (final stage -2.650 ns against -0.893 ns, record "Lane run 22 without sg13g2_buf_1 in the repair stage, and run 21 repeated"), so the repair stage takes it back, and run eq_lane 23 repeats run 21's repair stage on the same routed lane: its final stage equals run 21's to the last figure (-0.893 ns, TNS -43.3 ns, 93,881 cells, 1,367,446 um2, 4 antenna nets). Run seward_eq 12 is the top of commit 58e200b, laid out on the lane views of run 22 up to its repair stage and on those of run 23 from its final stage (the two lanes differ only inside, in their repair stages); its GDS merges run 23's lane. The RTL is frozen at commit b1b313d (specification, "RTL freeze"); the lane is synthesized from commit 0bcf6e2. Timing is not closed at either level.

The whole sign-off runs before these were those of runs eq_lane 21 and seward_eq 11 (record "Lane run 21 with copied clock gates and fitted estimates, and top run 11 on the new outline"): the lane said SIGNOFF FAIL with slack, electrical and antenna open and record failed on moved figures; the top said SIGNOFF FAIL on its record check alone, with slack, electrical, antenna and levels open. runs/signoff.csv holds the lane's rows of run eq_lane 23 and the top's of run seward_eq 10. Whole runs with --record on runs eq_lane 23 and seward_eq 12 were started; the lane's says SIGNOFF OPEN (25 checks pass, DRC with the extra rules among them; slack, electrical and antenna are open and in `signoff/pending`, with the same misses as run 21: setup -1.530 ns, hold -0.030 ns fast, 233 slew pins at the slow corner, 4 antenna nets) and wrote the lane's rows of runs/signoff.csv; the top's had reached ir at landing and wrote no row. The top's run FAILS its macros check: run 12 was laid out on the lane views of run eq_lane 22 up to its repair stage, so the lane LEF in its database differs in its obstructions from run 23's, and the top must be laid out again on run 23's views. Its other figures: setup -0.092 ns at the slow corner from fft_valid to u_ingress.discards[4]_reg/D, output setup -0.058 ns on scan_out[9], hold met, 27 transition pins at the slow corner, no antenna net, and passes for design, size, structure, crossings, placement, equivalence, grid, bench, parasitics, corners, coverage, constraints, exceptions, clocks, sdc, rtl, routing, gatesim, power and IR drop.

Closed:

- The RTL is bit-exact against the model on every run of the testbench, and the throughput and latency figures meet their targets. The testbench now also drives every case where requests meet that the interface chapter lists (races of RESTART, APPLY and tone-map writes against traffic, both resets in each release order).
- Top mutants 26 of 30 (control 17 of 20), lane 27 of 30 (on the bench before the requests-that-meet runs were added).
- Both levels route with no marker from the router and no net that the extraction misses; the top's repair stage leaves no antenna net (run seward_eq 12).
- Run eq_lane 21's whole run passes design, size, structure, placement, bench, grid, crossings, macros, equivalence, coverage, parasitics, corners, exceptions, constraints, sdc, mutants, routing, IR drop, LVS, DRC, rtl and clocks; run seward_eq 11's passes 25 checks, among them goals (die 18.98 mm2 within 19 mm2), DRC (main rules, the lanes as black boxes), LVS, IR drop, gatesim, clocks and rtl.
- On runs eq_lane 23 and seward_eq 12: the scan flush passes all 16 chains (34,709 scan flops), the long-life set-up is in force at both levels in both modes at both corners, the four-state reset simulation passes (`make xprop`), and the routed lane fills 50.6% of its core, within the 52% that the outline was sized for.
- Top antennas: run seward_eq 12's repair stage leaves no antenna net, and its sign-off antenna check finds none, so the top's antenna row was removed from `signoff/pending`.
- Hand-off views: GDS, LEF, Liberty at three corners, netlists with and without supply pins, SPEF and the func and shift SDC at three corners of both levels, with a long-life table and a manifest, were written into build/handoff from runs eq_lane 23 and seward_eq 12 (`make handoff-copy`, record "Lane run 22 without sg13g2_buf_1 in the repair stage, and run 21 repeated"). `make handoff` first brings both levels up to date and then does the same.

Open:

- Lane setup (run eq_lane 23, flow's final stage, extracted): -0.893 ns at the slow corner, TNS -43.3 ns; hold +0.026 ns slow and -0.062 ns fast. Run 21's sign-off on the same figures read -1.530 ns (450 endpoints), through seven sg13g2_buf_1 that the repair stage strung along a copied clock gate's enable; leaving sg13g2_buf_1 out (run 22) gave a worse path through a rerouted net. The multiplier paths into u_pool and the schedule's fan-out (u_schedule.tail_at) are not changed in the RTL.
- Lane electrical (run 21 sign-off): 233 pins over the transition limit at the slow corner, 51 at the typical and 22 at the fast corner, one output at 348 fF; four antenna nets on memory inputs (ratios 209 to 296 against 200), also four on run 23.
- Lane clock (run 23, `make clock-report`): register clock arrival at the slow corner 1.457 to 3.050 ns, mean 2.442 ns; the aim of about 2 ns is not met.
- Trunk report (`scripts/trunk_report.py`): fails on run eq_lane 23 with 36 short pieces on Metal2 and Metal3 away from the pins of H-tree nets, and on run seward_eq 12 with 21 (clock_branch_0_net, clock_branch_2_net and two repair buffers' nets in the trunk).
- Top (run seward_eq 12, flow's final stage): setup -0.078 ns at the slow corner (clk), hold -0.010 ns at the slow corner on u_snr_map.u_snr_map.u_macro (a memory data input) and +0.011 ns at the fast corner; 33,140 cells, 562,239 um2. Run 11's sign-off: setup -0.078 ns on scan_out[9] in functional mode, 22 transition pins at the slow corner, one antenna net. The lane's whole run now says OPEN, which leaves the top's levels check open until the lane says PASS.
- Flat timing (`make flat-timing` on runs seward_eq 12 and eq_lane 23): setup -0.863 ns slow (the lane's own worst path) and hold -0.027 ns fast (a lane memory input); the top's u_snr_map memory input has +0.015 ns of hold flat, and scan_out[9] +0.084 ns of output setup; shift passes. The script does not judge one SPEF per level at each corner, the typical corner, slew and capacitance, or coupling between levels.
- Extra DRC rules at the top are left out there (`[decks] extra_rules = false`); each lane runs them in its own sign-off.
- The lane is larger than planned: 65,778 logic cells synthesized against the locked plan of 60,000 (the size check passes). The die is 6,168.96 x 3,076.92 um (18.98 mm2).

The items that sign-off has measured stand in `signoff/pending` with their figures.

## Targets and results

Run eq_lane 23 is run 21's flow (commit 212274e, repair stage as at commit 58e200b) on the synthesis of commit 0bcf6e2, at 8 threads; run seward_eq 12 is the flow of commit 58e200b. The sign-off rows come from the whole runs on runs eq_lane 21 and seward_eq 11 (commit 3f5d1ea). Bench figures come from commit af99e5e (`signoff run signoff/seward_eq.toml --only bench`), the requests-that-meet runs from commit 2a9c11a (bench PASS, 16 of 16 items), coverage from commit 84c2022, and the mutant figure from commit a2f0850 (record "Top mutants with the ceiling case"). `runs/README.rst` has the run table. Timing before extraction uses placement or global-route parasitics, so it is an estimate.

| target | specification | measured | from |
|---|---|---|---|
| carriers of a symbol accepted (accept_cycles) | 3,840 cycles | 3,840 | bench, test=workload |
| first carrier to last LLR word (symbol_cycles) | at most 5,290 cycles | 3,880 | bench, test=workload |
| carrier to its LLR word (latency_cycles) | at most 44 cycles | 42 | bench, test=workload |
| testbench runs | 12, under 40 s | 12 pass, 25.4 s of simulation with the requests-that-meet runs | bench, commit 2a9c11a |
| coverage, lines / branches | 90% / 90% | 98.9% / 97.7% | signoff coverage, commit 84c2022 |
| mutants, all / control | 26 of 30 / 14 of 20 | top 26 of 30 / 17 of 20; lane 27 of 30 | signoff mutants, commit 66570cb |
| quantization floor at 4096-QAM, 10th percentile | 53.6 dB | 55.1 dB | model quantization test |
| lane logic cells, synthesized | at most 90,000 (1.5 x the locked plan of 60,000) | 65,778 | sign-off size check, run eq_lane 21 |
| top logic cells, synthesized | at most 33,000 | 20,032 | sign-off size check, run seward_eq 10 |
| lane utilization, routed | 52% | 50.6% of the core of 1,487.52 x 2,615.76 um (1,367,446 um2 of cells) | scripts/die_outline.py, run eq_lane 23 |
| die area | at most 19,000,000 um2 | 6,168.96 x 3,076.92 um, 18.98 mm2 | sign-off goals, run seward_eq 11 |
| lane setup WNS / TNS after the clock tree, slow corner | 0 | -0.389 ns / -3.92 ns, hold +0.047 ns | clock stage, runs 21 and 23 (estimate, placement parasitics) |
| top setup WNS / TNS after the clock tree, slow corner | 0 | -1.175 ns / -2.98 ns | clock stage, run seward_eq 12 (estimate) |
| lane setup, routed and extracted, slow corner | 0 | -0.893 ns, TNS -43.3 ns (flow, run 23); -1.530 ns at sign-off (run 21) | final stage; sign-off (open) |
| lane hold, routed and extracted | 0 | +0.026 ns slow, -0.062 ns fast (flow, run 23); -0.030 ns fast at sign-off (run 21) | final stage; sign-off (open) |
| top setup and hold, routed and extracted | 0 | -0.078 ns setup, hold -0.010 ns slow and +0.011 ns fast (flow, run 12); -0.078 ns setup at sign-off (run 11) | final stage; sign-off (open) |
| flat timing, func | 0 | setup -0.863 ns slow, hold -0.027 ns fast | `make flat-timing`, runs seward_eq 12 and eq_lane 23 (open) |
| register clock arrival, top, slow corner | as small as the tree allows | clk 0.892 / 2.537 / 2.731 ns, hclk 1.799 / 1.883 / 2.048 ns | `make clock-report`, run seward_eq 12 |
| register clock arrival, lane, slow corner | about 2 ns | 1.457 / 2.442 / 3.050 ns (min / mean / max) | `make clock-report`, run eq_lane 23 |
| detailed routing markers | none | 0 at both levels | routing and repair stages, runs eq_lane 23 and seward_eq 12 |
| antenna nets | none | lane 4 (run 23), top 0 (run 12) | repair stage |
| LVS | clean | passes at both levels (top with the lanes as black boxes) | sign-off, runs eq_lane 21 and seward_eq 11 |
| IR drop | at most 0.5% (top), 1.5% (lane) | passes at both levels | sign-off, runs eq_lane 21 and seward_eq 11 |
| DRC | clean | lane: main and extra rules pass; top: main rules pass with the lanes as black boxes | sign-off, runs eq_lane 21 and seward_eq 11 |

## Test command

```
make ci
```

It runs the sign-off command on the RTL and the testbench (lock, design, bench and mutants at the top), the lane through synthesis, floorplan and global placement with the floorplan checks, and the early constraint checks at both levels. CI also runs coverage at the top and prints the count of its steps that passed and failed. A dry run of `.ci/run` on commit 3f5d1ea, in a fresh clone with an empty HOME, passed in 692 s ("ci: 8 passed, 0 failed"); the commits after it change the pending list, records and documents only. Stages whose inputs have not changed are not rerun.

The flow builds each level in stages under `build/`, which should be a link to a folder outside the checkout: `make LEVEL=eq_lane place`, then `cts`, `global-route`, `route`, `eco` (repair on the routed database), `final` (database, netlists, extracted SPEF and reports) and `gds`, and the same for `LEVEL=seward_eq`, which first writes the lane's views from the lane's final database, one corner a session. Own checks: `make check-floorplan`, `make scan-flush NETLIST=...` (every scan chain of a gate netlist shifted in Verilator), `make xprop` (the RTL through reset in Icarus, no unknown control output), `make check-longlife` (the long-life set-up in force in each mode and corner), `make clock-report` (insertion delay and skew of each level's registers), `make flat-timing` (the top with its four lanes in OpenSTA, both modes and both corners), `make band-drc LEVEL=seward_eq` (the kit's DRC deck on the top's own layout with the lanes left empty, after `make band-gds`), `scripts/trunk_report.py` (trunk nets on Metal4 and Metal5 at twice the width and spacing) and `scripts/die_outline.py` (the lane and die outline that the routed lane's cell area gives at 52%). `make signoff` rebuilds both levels to GDS, runs `signoff run` at both levels and the own checks, and writes build/signoff/summary.txt.

## Tools

The flow needs the machine's installed tools: Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD platform files under `$FLOW_HOME`. The project's sign-off is the installed command `signoff`; only its verdict SIGNOFF PASS counts as signed off.
