# Seward-EQ

Seward-EQ is the 2x2 MIMO equalizer and demapper of a powerline modem, built on IHP SG13G2 for a 115 MHz core clock with end-of-life timing margins. It takes one FFT carrier of two receive chains every two cycles, detects it with a stored MMSE inverse, computes max-log LLRs for up to 4096-QAM per stream, weights them by the noise of the carrier's mains slot and sends 144 bits of LLRs per carrier to the FEC. Channel, noise and inverse estimates are kept per four-carrier group and slot and are updated by decision feedback or from a training symbol. The block is four hardened lane partitions (`eq_lane`) under a top (`seward_eq`) with 19 single-port SRAM macros.

![seward_eq (run seward_eq 20, on run eq_lane 32's lanes) after detailed routing and its repair, sizing and skew stages: the four lanes along the south, the top's band with its memories across the north](runs/seward_eq_route.png)

The specification is in `doc/` (reStructuredText, starting at `doc/specification.rst`); the chip integrator's chapter is `doc/integration.rst`.

## Release

Release 1.0 is not made: the design is not signed off. The last whole sign-off runs are those on run eq_lane 32, which says SIGNOFF FAIL with electrical failed (three transition pins) and slack open, and on run seward_eq 20 (on run eq_lane 32's views), which says SIGNOFF OPEN with only levels open, since the lane's verdict is not PASS. `signoff run --release` has not been run, since it admits no open item. Every figure in this README comes from runs eq_lane 32 and seward_eq 20 unless a row names another run. Run eq_lane 32 is the lane RTL of commit e1c9339 built from synthesis by the flow of commit 5632cf2 and then through the tie stage of commit eb3630a; run seward_eq 20 is the top RTL and flow of commit 43af8ca on run eq_lane 32's views as they stood before the tie stage (below). The sign-off runs were made on the work tree of commits eb3630a (lane) and 43af8ca (top), with the scan inputs' crossing entry of commit 766ef1e (top) and the pending rows of the commit that lands them. The flow's ECO stages (`eco`, `eco-size`, `eco-skew` and the lane's `eco-ties`) are stages of the flow that made this layout; the tree holds no other ECO script or metal patch.

## Status

This layout carries the mends of seven faults found at the block's ports on commit a9752b4, each with a bench test that fails on that commit's RTL (record "Mended faults in one new layout (runs eq_lane 32 and seward_eq 20)"):

- Wrong LLRs at a stored channel value of (-16384, -16384): the lane's A_st conj(H) product now takes Re H + Im H for k2 and subtracts it (datapath chapter, Conventions; test channel_limit).
- A full group after a partial group updated with another carrier's decision: a partial group's place in the input buffer is freed only once its decision is written (test partial_groups).
- A 45-cycle latency from a false map-write hazard: the tracker's address counts for the hazard only from its copy to the group's handoff (test latency).
- Training that could not acquire groups 254, 319 and 447: stream 1's training point is j^k times stream 0's, k = index mod 4, so the two streams' points of every group are orthogonal (datapath chapter, Training symbols; test acquisition).
- A STATUS read that hung after a short core reset with an APPLY in flight: core_up also waits for the snapshot receiver, and the fabric ends the read with the fields at 0 (test snapshot_reset).
- Firmware could never reload the slot in use with the zero-crossing timer unlocked: SLOT_VALID now clears when index 1919 is accepted and when a restart holds an index 0 (interface chapter; test slot_release). A symbol that stops short of index 1919 keeps its slot active until the next index 0 or a restart.
- The test pins 6 to 11 stood on the east edge: every scan, test, AHB-Lite and zero-crossing port is on the west edge again, the floorplan check holds them there (passes on run seward_eq 20, fails on a database with one scan pin east), and the scan ports are timed by the 10 ns shift budget with their func setup paths false (constraints chapter, exceptions table).

Run eq_lane 32 routed with 0 markers; its skew stage ended with 5 Metal5 shorts between tie nets of the memories' BIST, mask and address pins, whose tie cells global placement had left about 300 um from their pins. A new flow stage after the skew stage (`make eco-ties`, flow/lib/eco_ties.tcl) sets every such tie cell beside its pin and routes its net again: 824 cells moved, 0 markers, 0 antenna nets. The same cause accounts for much of the lane's global-route band at y = 720 to 820 um (overflow 534; 256 in a trial with the ties fenced at their memories); the rest of the band is the datapath's wide buses where the two memories of each column meet. The top was built on the lane's views from before the tie stage. After it, the lane's views were written again: the Liberty arcs moved by up to 0.034 ns (slow) and 0.024 ns (fast), and the LEF's obstructions start 0.84 um further north on every layer. The top's sign-off reads the new Liberty views with the LEF that its layout was made with, whose obstructions cover the new ones.

Whole sign-off runs with --record (runs/signoff.csv holds the rows of the last whole run of each level):

- eq_lane, run 32: SIGNOFF FAIL. 26 checks pass, among them antenna, DRC with the extra rules, LVS, IR drop, gatesim, mutants (28 of 30, control 18 of 20), rtl, equivalence, crossings, clocks and hold (+0.064 ns). Failed: electrical, 3 pins over the 0.8 ns transition limit at the slow corner (fanout48739/A 1.087 ns on the scan enable net of u_detector's copied word gates, place37290/A 0.870 ns); the tie stage, which routes 1,749 nets again, has no electrical round yet. Open: slack (setup -0.463 ns, 52 of 15,873 endpoints, TNS -7.22 ns, from u_inverter.g_term[0].value[2][10]_reg to u_inverter.g_top[1].held_off[5]_reg).
- seward_eq, run 20 (on run eq_lane 32's views): SIGNOFF OPEN. 29 checks pass, among them slack (setup +0.128 ns, hold +0.066 ns at the worst mode and corner), electrical, antenna, macros, crossings, DRC (main rules, lanes as black boxes), LVS, IR drop, gatesim, mutants (26 of 30, control 16 of 20) and goals (die 18.98 mm2 within 19 mm2). Open: levels (the lane's whole run is not PASS).

Closed:

- The RTL is bit-exact against the model on every run of the testbench (12 runs, 16 of 16 items, about 21 s of simulation), and the throughput and latency figures meet their targets.
- Top setup and hold at sign-off (setup +0.128 ns, hold +0.066 ns, run seward_eq 20); lane hold (+0.064 ns, run eq_lane 32).
- Top electrical limits at sign-off: no transition, capacitance or fanout miss (run seward_eq 20). The lane's memory output pin that run 31 left over its capacitance limit is within it on run 32.
- Both levels route with no marker from the router and no antenna net.
- Lane: DRC with the extra rules, LVS, IR drop, gatesim, equivalence, crossings, macros and the long-life set-up pass at sign-off (run eq_lane 32). Top: DRC with its main rules and the lanes as black boxes, LVS, IR drop, gatesim, equivalence, crossings, macros, goals and coverage (lines 99.1%, branches 98.0%) pass at sign-off (run seward_eq 20).
- Own checks: the floorplan check passes at the top (run seward_eq 20's placement); the long-life set-up is in force at both levels in both modes at both corners (`make check-longlife`); the scan flush passes all 16 chains on run seward_eq 20 with run eq_lane 32 (34,803 scan flops, 2,637 shift cycles) and the lane's 3 chains on run 32; the four-state reset simulation passes (`make xprop`, with the multicycle assertions that Icarus cannot parse taken out of its copies of the RTL); the routed lane of run 32 fills 50.5% of its core, within the 52% that the outline was sized for.

Open:

- Lane setup: -0.463 ns at sign-off on run 32 (52 of 15,873 endpoints, TNS -7.22 ns); the flow's final stage reads -0.192 ns on the unscaled extraction. The worst paths are one-cycle paths inside u_inverter: the top search's term registers into its held offsets, and the alignment's item count into align_twice. The skew stage did not move the worst path (-0.543 ns on sign-off's parasitics before and after).
- Lane electrical: 3 transition pins over their limit after the tie stage (above).
- Lane mutants: survivors 9 and 19 (all) and 95 and 103 (control) on run 32's run, among them u_tracker.step_count[2] inverted; no test catches them yet.
- Lane clock (`make clock-report`, run 32): register clock arrival at the slow corner 1.446 / 2.434 / 3.009 ns (min / mean / max); the aim of about 2 ns is not met.
- Trunk report (`scripts/trunk_report.py`): fails on run eq_lane 32 with 37 items (for example 8.4 um of clock_h0_1_net on Metal3 away from its pins); global route took the trunk rule off 7 nets; on run seward_eq 20 it fails with 15.
- Top levels: the lane's whole run is not PASS, so the top's levels check stays open.
- Flat timing (`make flat-timing` on runs seward_eq 20 and eq_lane 32, with the lane's 9 multicycle and false paths applied inside each lane): setup -0.164 ns at the slow corner in func mode (TNS -3.08 ns), inside lane 2 on the same top-search path as the lane's own worst, and met in shift mode; hold met at every corner (+0.039 ns worst, at the fast corner, scan_in[1] into lane 0 in shift mode); the output paths meet their budgets. The script does not judge one SPEF per level at each corner, the typical corner, slew and capacitance, or coupling between levels.
- Extra DRC rules at the top are left out there (`[decks] extra_rules = false`); each lane runs them in its own sign-off.
- Nets that cross a lane's edge are not held to the antenna rule as a whole: the lane's abstract carries no antenna figures, so the top's antenna check does not see the gates inside a lane that its wires reach. The stricter antenna deck was not run on this layout.
- The lane is larger than planned: 65,925 logic cells synthesized against the locked plan of 60,000 (the size check passes).
- `make signoff` from a clean checkout was not run: rebuilding both levels and signing them off takes about four hours on this machine.

The items that sign-off has measured stand in `signoff/pending` with their figures and attempts.

## Targets and results

Run eq_lane 32 is the lane flow at 8 threads from synthesis (the tie stage at 6 threads); run seward_eq 20 is the top flow at 8 threads from synthesis on run eq_lane 32's views. The sign-off rows come from the whole runs on them (runs/signoff.csv). Bench figures come from the sign-off runs' bench check. `runs/README.rst` has the run table. Timing before extraction uses placement or global-route parasitics, so it is an estimate.

| target | specification | measured | from |
|---|---|---|---|
| carriers of a symbol accepted (accept_cycles) | 3,840 cycles | 3,840 | bench, test=workload |
| first carrier to last LLR word (symbol_cycles) | at most 5,290 cycles | 3,880 | bench, test=workload |
| carrier to its LLR word (latency_cycles) | at most 44 cycles | 42 (test=latency: no carrier over 44 at 32 start cycles) | bench |
| testbench runs | 12, under 40 s | 12 pass (16 of 16 items), about 21 s of simulation | bench, run seward_eq 20 |
| coverage, lines / branches | 90% / 90% | 99.1% / 98.0% | signoff coverage, run seward_eq 20 |
| mutants, all / control | 26 of 30 / 14 of 20 | top 26 of 30 / 16 of 20; lane 28 of 30 / 18 of 20 | signoff mutants, runs seward_eq 20 and eq_lane 32 |
| quantization floor at 4096-QAM, 10th percentile | 53.6 dB | 55.1 dB | model quantization test |
| lane logic cells, synthesized | at most 90,000 (1.5 x the locked plan of 60,000) | 65,925 | sign-off size check, run eq_lane 32 |
| top logic cells, synthesized | at most 33,000 | 20,029 | sign-off size check, run seward_eq 20 |
| lane utilization, routed | 52% | 50.5% of the core of 1,487.52 x 2,615.76 um (1,366,163 um2 of cells) | scripts/die_outline.py, run eq_lane 32 |
| die area | at most 19,000,000 um2 | 6,168.96 x 3,076.92 um, 18.98 mm2 | sign-off goals, run seward_eq 20 |
| lane setup WNS / TNS after the clock tree, slow corner | 0 | -0.325 ns / -4.80 ns, hold +0.049 ns | clock stage, run eq_lane 32 (estimate, placement parasitics) |
| lane setup WNS / TNS at global route, slow corner | 0 | -1.103 ns / -116.9 ns, overflow 534 (the bounded repair was skipped at that overflow) | global route, run eq_lane 32 (estimate) |
| lane setup, routed and extracted, slow corner | 0 | -0.192 ns (flow's unscaled extraction); -0.463 ns, 52 endpoints, TNS -7.22 ns at sign-off | final stage; sign-off, run eq_lane 32 (open) |
| lane hold, routed and extracted | 0 | +0.161 ns slow, -0.005 ns fast (flow); +0.064 ns at sign-off | final stage; sign-off, run eq_lane 32 (met) |
| top setup WNS after the clock tree, slow corner | 0 | +0.301 ns, hold +0.050 ns | clock stage, run seward_eq 20 (estimate) |
| top setup and hold, routed and extracted | 0 | +0.239 ns setup, hold +0.112 ns slow and +0.045 ns fast (flow); setup +0.128 ns and hold +0.066 ns at sign-off | final stage; sign-off, run seward_eq 20 (met) |
| flat timing, func | 0 | setup -0.164 ns slow (inside lane 2, TNS -3.08 ns), hold +0.039 ns fast | `make flat-timing`, runs seward_eq 20 and eq_lane 32 |
| register clock arrival, top, slow corner | as small as the tree allows | clk 0.914 / 2.543 / 2.697 ns, hclk 1.561 / 1.647 / 1.836 ns | `make clock-report`, run seward_eq 20 |
| register clock arrival, lane, slow corner | about 2 ns | 1.446 / 2.434 / 3.009 ns (min / mean / max) | `make clock-report`, run eq_lane 32 |
| detailed routing markers | none | 0 at both levels (lane after its tie stage; its skew stage left 5 shorts) | routing and ECO stages, runs eq_lane 32 and seward_eq 20 |
| antenna nets | none | 0 at both levels | ECO stages; sign-off (met) |
| transition pins, slow / typical / fast | none | lane 3 / 1 / 0 and no capacitance pin; top 0 / 0 / 0 | sign-off, runs eq_lane 32 (failed) and seward_eq 20 (met) |
| LVS | clean | passes at both levels (top with the lanes as black boxes) | sign-off, runs eq_lane 32 and seward_eq 20 |
| IR drop | at most 0.5% (top), 1.5% (lane) | passes at both levels | sign-off, runs eq_lane 32 and seward_eq 20 |
| DRC | clean | lane: main and extra rules pass; top: main rules pass with the lanes as black boxes | sign-off, runs eq_lane 32 and seward_eq 20 |

## Test command

```
make ci
```

It runs the sign-off command on the RTL and the testbench (lock, design, bench and mutants at the top), the lane through synthesis, floorplan and global placement with the floorplan checks, and the early constraint checks at both levels. CI also runs coverage at the top and prints the count of its steps that passed and failed. A dry run of `.ci/run` on commit 1b28009, in a fresh clone with an empty HOME, passed in about 11 minutes ("ci: 8 passed, 0 failed", top mutants 26 of 30 and control 16 of 20); the commit after it changes this line only. Stages whose inputs have not changed are not rerun.

The flow builds each level in stages under `build/`, which should be a link to a folder outside the checkout: `make LEVEL=eq_lane place`, then `cts`, `global-route`, `route`, `eco` (repair on the routed database), `eco-size` (driver sizing and repeaters on the repaired database's extracted loads, setup repair by sizing, hold repair, and diodes at the gates of nets that still break the antenna rule), `eco-skew` (on sign-off's parasitics: clock buffers on registers that capture failing paths, setup sizing, electrical rounds with memory pins and clock nets, hold repair), `eco-ties` (the lane only: tie cells of the memories' pins set beside their pins and their nets routed again), `final` (database, netlists, extracted SPEF and reports) and `gds`, and the same for `LEVEL=seward_eq`, which first writes the lane's views from the lane's final database, one corner a session. Own checks: `make check-floorplan`, `make scan-flush NETLIST=...` (every scan chain of a gate netlist shifted in Verilator), `make xprop` (the RTL through reset in Icarus, no unknown control output), `make check-longlife` (the long-life set-up in force in each mode and corner), `make clock-report` (insertion delay and skew of each level's registers), `make flat-timing` (the top with its four lanes in OpenSTA, both modes and both corners), `make band-drc LEVEL=seward_eq` (the kit's DRC deck on the top's own layout with the lanes left empty, after `make band-gds`), `scripts/trunk_report.py` (trunk nets on Metal4 and Metal5 at twice the width and spacing) and `scripts/die_outline.py` (the lane and die outline that the routed lane's cell area gives at 52%). `make signoff` rebuilds both levels to GDS, runs `signoff run` at both levels and the own checks, and writes build/signoff/summary.txt.

## Tools

The flow needs the machine's installed tools: Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD platform files under `$FLOW_HOME`. The project's sign-off is the installed command `signoff`; only its verdict SIGNOFF PASS counts as signed off.
