# Seward-EQ

Seward-EQ is the 2x2 MIMO equalizer and demapper of a powerline modem, built on IHP SG13G2 for a 115 MHz core clock with end-of-life timing margins. It takes one FFT carrier of two receive chains every two cycles, detects it with a stored MMSE inverse, computes max-log LLRs for up to 4096-QAM per stream, weights them by the noise of the carrier's mains slot and sends 144 bits of LLRs per carrier to the FEC. Channel, noise and inverse estimates are kept per four-carrier group and slot and are updated by decision feedback or from a training symbol. The block is four hardened lane partitions (`eq_lane`) under a top (`seward_eq`) with 19 single-port SRAM macros.

![seward_eq (run seward_eq 21, on run eq_lane 33's lanes) after detailed routing and its repair, sizing and skew stages: the four lanes along the south, the top's band with its memories across the north](runs/seward_eq_route.png)

The specification is in `doc/` (reStructuredText, starting at `doc/specification.rst`); the chip integrator's chapter is `doc/integration.rst`.

## Release

Release 1.0 is not made: the design is not signed off. The last whole sign-off runs are those on run eq_lane 33, which says SIGNOFF OPEN with slack and electrical open, and on run seward_eq 21 (on run eq_lane 33's views), which says SIGNOFF OPEN with only levels open, since the lane's verdict is not PASS. `signoff run --release` has not been run, since it admits no open item. Every figure in this README comes from runs eq_lane 33 and seward_eq 21 unless a row names another run. Run eq_lane 33 is the lane RTL of commit e1c9339 built from synthesis by the flow of commit f21d529; run seward_eq 21 is the top RTL and flow of commit 2e1f255 on run eq_lane 33's views. Both sign-off runs were made on the work tree of commit 63b72d0; the lane's run read the pending rows of run eq_lane 32, the top's the lane rows of the commit that lands this record. The flow's ECO stages (`eco`, `eco-size`, `eco-skew` and the lane's `eco-ties`) are stages of the flow that made this layout; the tree holds no other ECO script or metal patch.

## Status

This layout carries the mends of three layout faults that sign-off does not show, found on runs eq_lane 32 and seward_eq 20 (record "Antenna diodes at the blocks' edges and the hclk chains (runs eq_lane 33 and seward_eq 21)"):

- Antenna ratios over the kit's rule on nets across a hardened block's edge (three memory address nets in the lane, up to 264 on Metal4; 14 lane inputs at the top, up to 355): the blocks' abstracts carry no antenna figures, so the router's check never saw them. The global-route stage now puts an sg13g2_antennanp beside each input pin of a memory or lane and beside each gate that one drives, and every ECO stage adds those its new gates lack (1,430 in the lane, 2,208 at the top). `make check-antenna` runs the kit's deck, edited to count a diode only from the metal that joins it, on the GDS: the lane of run 33 passes (no gate over 220; four gates at 200 to 201 stand); the top of run 21 with its four lanes passes too (eight gates at 200 to 201 stand, among them an output buffer at 201 on Metal4).
- hclk transition at the top's clkbuf_0_hclk/A (0.536 ns slow, 0.459 ns typical, against the clock paths' 0.4 ns): the tree builder makes two trees on hclk about 900 um apart and the one repeater chain ended between them. A buffer under the pin now feeds one chain to each root, the last buffer beside it: 0.03 ns slow and 0.02 ns typical on run seward_eq 21 with sign-off's parasitics, and no pin over a transition limit.
- The top's clock stage did not end on a trial placement (the tree builder's integer min-cost flow with distance costs to the fourth power across the band's 5.7 mm): it now runs with a clustering exponent of 2 and took 187 s on run seward_eq 21.

It also carries the mends of seven faults found at the block's ports on commit a9752b4, each with a bench test that fails on that commit's RTL (record "Mended faults in one new layout (runs eq_lane 32 and seward_eq 20)"):

- Wrong LLRs at a stored channel value of (-16384, -16384): the lane's A_st conj(H) product now takes Re H + Im H for k2 and subtracts it (datapath chapter, Conventions; test channel_limit).
- A full group after a partial group updated with another carrier's decision: a partial group's place in the input buffer is freed only once its decision is written (test partial_groups).
- A 45-cycle latency from a false map-write hazard: the tracker's address counts for the hazard only from its copy to the group's handoff (test latency).
- Training that could not acquire groups 254, 319 and 447: stream 1's training point is j^k times stream 0's, k = index mod 4, so the two streams' points of every group are orthogonal (datapath chapter, Training symbols; test acquisition).
- A STATUS read that hung after a short core reset with an APPLY in flight: core_up also waits for the snapshot receiver, and the fabric ends the read with the fields at 0 (test snapshot_reset).
- Firmware could never reload the slot in use with the zero-crossing timer unlocked: SLOT_VALID now clears when index 1919 is accepted and when a restart holds an index 0 (interface chapter; test slot_release). A symbol that stops short of index 1919 keeps its slot active until the next index 0 or a restart.
- The test pins 6 to 11 stood on the east edge: every scan, test, AHB-Lite and zero-crossing port is on the west edge again, the floorplan check holds them there (passes on run seward_eq 21, fails on a database with one scan pin east), and the scan ports are timed by the 10 ns shift budget with their func setup paths false (constraints chapter, exceptions table).

The lane's tie stage (`make eco-ties`, flow/lib/eco_ties.tcl) sets each memory tie cell that global placement left far from its pin beside the pin and routes its net again (826 cells on run eq_lane 33, 0 markers, 0 antenna nets). The lane's global route overflows by 549 in a band at y = 720 to 820 um, where the memory tie nets (in part) and the datapath's wide buses cross the joint of each memory column.

Whole sign-off runs with --record (runs/signoff.csv holds the rows of the last whole run of each level):

- eq_lane, run 33: SIGNOFF OPEN. 26 checks pass, among them antenna, DRC with the extra rules, LVS, IR drop, gatesim, mutants (28 of 30, control 18 of 20), rtl, equivalence, crossings, clocks and hold (+0.075 ns). Open: slack (setup -0.403 ns, 26 of 15,873 endpoints, TNS -4.833 ns, from u_inverter.g_term[0].value[2][9]_reg to u_inverter.g_top[0].held_off[5]_reg) and electrical (3 pins over their transition limit at the slow corner, none at the typical: place42782/A 0.815 ns and _107352_/A 0.814 ns against 0.8 ns, u_maps.u_inverse.u_macro/A_DIN[0] 0.610 ns against 0.595 ns).
- seward_eq, run 21 (on run eq_lane 33's views): SIGNOFF OPEN. 29 checks pass, among them slack (setup +0.342 ns, hold +0.086 ns at the worst mode and corner), electrical, antenna, macros, crossings, DRC (main rules, lanes as black boxes), LVS, IR drop, gatesim, mutants (26 of 30, control 16 of 20) and goals (die 18.98 mm2 within 19 mm2). Open: levels (the lane's whole run is not PASS).

Closed:

- The RTL is bit-exact against the model on every run of the testbench (12 runs, 16 of 16 items, about 21 s of simulation), and the throughput and latency figures meet their targets.
- Top setup and hold at sign-off (setup +0.342 ns, hold +0.086 ns, run seward_eq 21); lane hold (+0.075 ns, run eq_lane 33).
- Top electrical limits at sign-off, and the top's hclk root within the clock paths' 0.4 ns (0.03 ns slow, run seward_eq 21).
- Both levels route with no marker from the router and no antenna net by the router's check; both levels' GDS pass `make check-antenna` (runs eq_lane 33 and seward_eq 21).
- Lane: DRC with the extra rules, LVS, IR drop, gatesim, equivalence, crossings, macros and the long-life set-up pass at sign-off (run eq_lane 33). Top: DRC with its main rules and the lanes as black boxes, LVS, IR drop, gatesim, equivalence, crossings, macros, goals and coverage (lines 99.1%, branches 98.0%) pass at sign-off (run seward_eq 21).
- Own checks on runs eq_lane 33 and seward_eq 21: the floorplan check passes at the top; the long-life set-up is in force at both levels in both modes at both corners (`make check-longlife`); the scan flush passes the lane's 3 chains (2,637 shift cycles) and all 16 chains of run seward_eq 21 with run eq_lane 33 (34,803 scan flops, 2,637 shift cycles); the routed lane fills 50.7% of its core, within the 52% that the outline was sized for. The four-state reset simulation (`make xprop`) reads only the RTL, which this change did not touch, and was not run again; it passed on the RTL of runs eq_lane 32 and seward_eq 20.

Open:

- Lane setup: -0.403 ns at sign-off on run 33 (26 of 15,873 endpoints, TNS -4.833 ns; run 32: -0.463 ns); the flow's final stage reads -0.111 ns on the unscaled extraction. The worst paths are one-cycle paths inside u_inverter: the top search's term registers into its held offsets, and the alignment's item count into align_twice.
- Lane electrical: 3 pins over their transition limit at the slow corner after the tie stage, which has no electrical round (above).
- Lane mutants: survivors 9 and 19 (all) and 95 and 103 (control) on run 33's run, among them u_tracker.step_count[2] inverted; no test catches them yet.
- Lane clock (`make clock-report`, run 33): register clock arrival at the slow corner 1.402 / 2.371 / 2.884 ns (min / mean / max); the aim of about 2 ns is not met.
- Trunk report (`scripts/trunk_report.py`): fails on run eq_lane 33 with 84 items (53 on Metal3 and 31 on Metal2 away from their pins on 12 H-tree nets, up to 41.8 um of clock_h0000_1_net on Metal2; run 32: 37); on run seward_eq 21 it fails with 7 (run 20: 15), for example 10.3 um of clock_branch_0_net on Metal3.
- Top levels: the lane's whole run is not PASS, so the top's levels check stays open.
- Flat timing (`make flat-timing` on runs seward_eq 21 and eq_lane 33, with the lane's 9 multicycle and false paths applied inside each lane): setup -0.082 ns at the slow corner in func mode (TNS -0.874 ns), inside lane 1 on the same top-search path as the lane's own worst, and met in shift mode; hold met at every corner (+0.074 ns worst, at the fast corner); the output paths meet their budgets. The script does not judge one SPEF per level at each corner, the typical corner, slew and capacitance, or coupling between levels.
- Extra DRC rules at the top are left out there (`[decks] extra_rules = false`); each lane runs them in its own sign-off.
- The flow's final reports count the antenna diodes as loads against the kit's fanout limit of 8 (lane: fanout48662/X drives 17; top: place24670/X drives 12); sign-off counts diodes as capacitance only and passes fanout at both levels.
- Six memory pins of the lane (u_maps.u_noise.u_macro's A_DIN, A_BIST_DIN and A_BM of bits 62 and 63, at the end of its pin row) have their diodes more than 40 um away after the tie stage's legalization, so the diode procedure asks for six more on the final database; their nets pass the antenna check.
- The lane is larger than planned: 65,925 logic cells synthesized against the locked plan of 60,000 (the size check passes).
- `make signoff` from a clean checkout was not run: rebuilding both levels and signing them off takes about four hours on this machine.

The items that sign-off has measured stand in `signoff/pending` with their figures and attempts.

## Known issues

Limits that sign-off here does not show are held by the project's own checks, and a miss among them is listed here by its name, not in `signoff/pending`. On runs eq_lane 33 and seward_eq 21 none is missed:

- eq_lane antenna and seward_eq antenna (the kit's rule with each diode counted from the metal that joins it, gates and wire inside the memories and lanes included): `make check-antenna` passes at both levels; the largest ratio is 201 against 200, within the 220 that may stand.
- seward_eq:electrical:slew/func and slew/shift at slow_1p08V_125C and typ_1p20V_25C (the SDC's 0.4 ns on clock paths): clkbuf_0_hclk/A reads 0.03 ns slow and 0.02 ns typical in OpenSTA with sign-off's parasitics, and no pin is over a transition limit.

## Targets and results

Run eq_lane 33 is the lane flow at 10 threads from synthesis; run seward_eq 21 is the top flow at 8 threads from synthesis on run eq_lane 33's views. The sign-off rows come from the whole runs on them (runs/signoff.csv). Bench figures come from the sign-off runs' bench check. `runs/README.rst` has the run table. Timing before extraction uses placement or global-route parasitics, so it is an estimate.

| target | specification | measured | from |
|---|---|---|---|
| carriers of a symbol accepted (accept_cycles) | 3,840 cycles | 3,840 | bench, test=workload |
| first carrier to last LLR word (symbol_cycles) | at most 5,290 cycles | 3,880 | bench, test=workload |
| carrier to its LLR word (latency_cycles) | at most 44 cycles | 42 (test=latency: no carrier over 44 at 32 start cycles) | bench |
| testbench runs | 12, under 40 s | 12 pass (16 of 16 items), about 21 s of simulation | bench, run seward_eq 21 |
| coverage, lines / branches | 90% / 90% | 99.1% / 98.0% | signoff coverage, run seward_eq 21 |
| mutants, all / control | 26 of 30 / 14 of 20 | top 26 of 30 / 16 of 20; lane 28 of 30 / 18 of 20 | signoff mutants, runs seward_eq 21 and eq_lane 33 |
| quantization floor at 4096-QAM, 10th percentile | 53.6 dB | 55.1 dB | model quantization test |
| lane logic cells, synthesized | at most 90,000 (1.5 x the locked plan of 60,000) | 65,925 | sign-off size check, run eq_lane 33 |
| top logic cells, synthesized | at most 33,000 | 20,029 | sign-off size check, run seward_eq 21 |
| lane utilization, routed | 52% | 50.7% of the core of 1,487.52 x 2,615.76 um (1,371,676 um2 of cells) | scripts/die_outline.py, run eq_lane 33 |
| die area | at most 19,000,000 um2 | 6,168.96 x 3,076.92 um, 18.98 mm2 | sign-off goals, run seward_eq 21 |
| lane setup WNS / TNS after the clock tree, slow corner | 0 | -0.325 ns / -4.80 ns, hold +0.049 ns | clock stage, run eq_lane 33 (estimate, placement parasitics) |
| lane setup WNS / TNS at global route, slow corner | 0 | -1.158 ns / -97.9 ns, overflow 549 (the bounded repair was skipped at that overflow) | global route, run eq_lane 33 (estimate) |
| lane setup, routed and extracted, slow corner | 0 | -0.111 ns (flow's unscaled extraction); -0.403 ns, 26 endpoints, TNS -4.833 ns at sign-off | final stage; sign-off, run eq_lane 33 (open) |
| lane hold, routed and extracted | 0 | +0.178 ns slow, +0.051 ns fast (flow); +0.075 ns at sign-off | final stage; sign-off, run eq_lane 33 (met) |
| top setup WNS after the clock tree, slow corner | 0 | +0.296 ns, hold +0.049 ns | clock stage, run seward_eq 21 (estimate) |
| top setup and hold, routed and extracted | 0 | +0.302 ns setup, hold +0.121 ns slow and +0.052 ns fast (flow); setup +0.342 ns and hold +0.086 ns at sign-off | final stage; sign-off, run seward_eq 21 (met) |
| flat timing, func | 0 | setup -0.082 ns slow (inside lane 1, TNS -0.874 ns), hold +0.074 ns fast | `make flat-timing`, runs seward_eq 21 and eq_lane 33 |
| register clock arrival, top, slow corner | as small as the tree allows | clk 0.892 / 2.492 / 2.671 ns, hclk 1.682 / 1.852 / 1.925 ns | `make clock-report`, run seward_eq 21 |
| register clock arrival, lane, slow corner | about 2 ns | 1.402 / 2.371 / 2.884 ns (min / mean / max) | `make clock-report`, run eq_lane 33 |
| detailed routing markers | none | 0 at both levels after the last ECO stage (the lane's sizing stage left 3, which the skew stage cleared) | routing and ECO stages, runs eq_lane 33 and seward_eq 21 |
| antenna nets | none | 0 at both levels by the router's check and sign-off's; kit's deck with diodes counted from their own metal: lane no gate over 220, top no gate over 220 | ECO stages; sign-off (met); `make check-antenna`, runs eq_lane 33 and seward_eq 21 |
| transition pins, slow / typical / fast | none | lane 3 / 0 / 0 and no capacitance pin; top 0 / 0 / 0, clkbuf_0_hclk/A 0.03 ns slow against the clock paths' 0.4 ns | sign-off, runs eq_lane 33 (open) and seward_eq 21 (met); OpenSTA on sign-off's parasitics |
| LVS | clean | passes at both levels (top with the lanes as black boxes) | sign-off, runs eq_lane 33 and seward_eq 21 |
| IR drop | at most 0.5% (top), 1.5% (lane) | passes at both levels | sign-off, runs eq_lane 33 and seward_eq 21 |
| DRC | clean | lane: main and extra rules pass; top: main rules pass with the lanes as black boxes | sign-off, runs eq_lane 33 and seward_eq 21 |

## Test command

```
make ci
```

It runs the model's tests, the antenna check on a generated layout that must fail it (`make check-antenna-case`), the sign-off command on the RTL and the testbench (lock, design, bench and mutants at the top), the lane through synthesis, floorplan and global placement with the floorplan checks, and the early constraint checks at both levels. CI also runs coverage at the top and prints the count of its steps that passed and failed. A dry run of `.ci/run` on commit 63b72d0, in a fresh clone with an empty HOME, passed in about 11 minutes ("ci: 9 passed, 0 failed", top mutants 26 of 30 and control 16 of 20); the commits after it change documents, records, pictures and pending rows only. Stages whose inputs have not changed are not rerun.

The flow builds each level in stages under `build/`, which should be a link to a folder outside the checkout: `make LEVEL=eq_lane place`, then `cts`, `global-route` (which first puts an antenna diode beside each input pin of a memory or lane and beside each gate that one drives; every ECO stage adds those that its new gates lack), `route`, `eco` (repair on the routed database), `eco-size` (driver sizing and repeaters on the repaired database's extracted loads, setup repair by sizing, hold repair, and diodes at the gates of nets that still break the antenna rule), `eco-skew` (on sign-off's parasitics: clock buffers on registers that capture failing paths, setup sizing, electrical rounds with memory pins and clock nets, hold repair), `eco-ties` (the lane only: tie cells of the memories' pins set beside their pins and their nets routed again), `final` (database, netlists, extracted SPEF and reports) and `gds`, and the same for `LEVEL=seward_eq`, which first writes the lane's views from the lane's final database, one corner a session. Own checks: `make check-floorplan`, `make scan-flush NETLIST=...` (every scan chain of a gate netlist shifted in Verilator), `make xprop` (the RTL through reset in Icarus, no unknown control output), `make check-longlife` (the long-life set-up in force in each mode and corner), `make clock-report` (insertion delay and skew of each level's registers), `make flat-timing` (the top with its four lanes in OpenSTA, both modes and both corners), `make band-drc LEVEL=seward_eq` (the kit's DRC deck on the top's own layout with the lanes left empty, after `make band-gds`), `make check-antenna` (the kit's antenna deck, edited to count a diode only from the metal that joins it, on a level's GDS; fails on any gate over a ratio of 220), `scripts/trunk_report.py` (trunk nets on Metal4 and Metal5 at twice the width and spacing) and `scripts/die_outline.py` (the lane and die outline that the routed lane's cell area gives at 52%). `make signoff` rebuilds both levels to GDS, runs `signoff run` at both levels and the own checks (the antenna check at both levels among them), and writes build/signoff/summary.txt.

## Tools

The flow needs the machine's installed tools: Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD platform files under `$FLOW_HOME`. The project's sign-off is the installed command `signoff`; only its verdict SIGNOFF PASS counts as signed off.
