# Seward-EQ

Seward-EQ is the 2x2 MIMO equalizer and demapper of a powerline modem, built on IHP SG13G2 for a 115 MHz core clock with end-of-life timing margins. It takes one FFT carrier of two receive chains every two cycles, detects it with a stored MMSE inverse, computes max-log LLRs for up to 4096-QAM per stream, weights them by the noise of the carrier's mains slot and sends 144 bits of LLRs per carrier to the FEC. Channel, noise and inverse estimates are kept per four-carrier group and slot and are updated by decision feedback or from a training symbol. The block is four hardened lane partitions (`eq_lane`) under a top (`seward_eq`) with 19 single-port SRAM macros.

![seward_eq (run seward_eq 19, on run eq_lane 28's lanes) after detailed routing and its repair, sizing and skew stages: the four lanes along the south, the top's band with its memories across the north](runs/seward_eq_route.png)

The specification is in `doc/` (reStructuredText, starting at `doc/specification.rst`); the chip integrator's chapter is `doc/integration.rst`.

## Release

Release 1.0 is not made: the design is not signed off. The last whole sign-off runs are those on run eq_lane 28, which says SIGNOFF OPEN with only slack open, and on run seward_eq 19 (on run eq_lane 28's views), which says SIGNOFF OPEN with only levels open, since the lane's verdict is OPEN (below and in `signoff/pending`). Both were made from the lane RTL before commit 6cb4f94; the lane's RTL and func constraints have changed since (commits 6cb4f94, 36d444d and 5632cf2), and the lane of this RTL (run eq_lane 31) has been built to global route, not yet routed or signed off, and no top has been built on it. `signoff run --release` has not been run, since it admits no open item. The sign-off and routed figures in this README come from runs eq_lane 28 and seward_eq 19, made by the flow of commit 026d1d0; the figures of the new RTL come from run eq_lane 31 (commit 5632cf2), measured by the flow and by `signoff run signoff/eq_lane.toml --only timing`, not by a whole run; the pending rows and records are those of the commit that lands them.

## Status

The lane's setup is the one open item of the last whole sign-off runs. Its failing paths on run eq_lane 28 ran through u_inverter's two shared block rounders into the multipliers' operand registers, launched by the frame phase through the rounders' input selects and by d1_value. The lane's RTL and func constraints were changed for them (record "Registered rounder selects and multicycle operand paths (runs eq_lane 29 to 31)"; specification, "RTL freeze" and "Multicycle paths"): u_inverter's rounder, search and alignment selects come from registers loaded a phase ahead; the paths into the operand registers from the selects, det H and d1 are multicycle paths and those from the rounders' other inputs false setup paths, each held by a bench assertion that fires on a bad input; and u_tracker's row select is registered too. The bench passes 16 of 16 items with every LLR word equal to the model's. Run eq_lane 31, the lane of this RTL built from synthesis on a machine that had lost the build folder, read setup -0.239 ns (TNS -3.53 ns) at its clock stage, the best of any lane built from synthesis (run 21: -0.389 ns), and -1.155 ns (TNS -130.7 ns) at global route, where an overflow of 182, in a band across the lane at y = 740 to 800 um, kept the stage's bounded setup repair from running. It routed with no marker, and after the repair stage on the routed database sign-off's timing checks, run on a scratch final stage of that database, read setup -0.877 ns (261 endpoints, TNS -61.0 ns) and hold +0.067 ns, against run 28's -0.931 ns after all of its stages; the exceptions, sdc and constrained checks pass, and 211 transition pins are over their limit at the slow corner, the kind of miss that the sizing stage clears. After its sizing and skew stages, sign-off's timing checks alone on run 31's final database read setup -0.501 ns (24 of 15,873 endpoints, TNS -3.81 ns) and hold +0.071 ns, and one memory output pin at 66.33 fF against its 64 fF limit; the flow's final stage reads -0.223 ns. The lane's whole sign-off run on run 31 and a top on its views have not been made.

Run eq_lane 28 takes run 25's sized lane through the skew stage of commit 026d1d0, which now gives every net that it makes (skew chains, repeaters, hold delay cells) a wire load from its pins' bounding box, since such a net has no extracted parasitics inside the stage (record "Pin-box loads in the skew stage (run eq_lane 28), and the top on its views (run seward_eq 19)"). The hold delay cell that broke the transition limit on run 27 now gets a repeater, and the lane has no electrical miss at sign-off; its setup is -0.931 ns (139 endpoints, TNS -38.7 ns) and hold +0.018 ns. The clock stage now keeps a memory's clock tap inside its window of 0.7 to 1.0 ns ahead where one is, and the top (run seward_eq 19) was rebuilt on run 28's views through the skew stage: setup +0.284 ns and hold +0.085 ns at sign-off, and its two memory data inputs that were over their limit on run 16 are cleared. What stays open is the lane's setup: the failing paths run through u_inverter's shared block rounder into the multipliers' operand registers, from u_inverter.d1_value and from the phase register u_schedule.tail_at, and from u_pool's products into u_tracker. Those are the classes that the changes above address. The RTL was frozen at commit b1b313d; the lane's sign-off report ended the freeze for the changes of commits 6cb4f94, 36d444d and 5632cf2 (specification, "RTL freeze").

Whole sign-off runs with --record (runs/signoff.csv holds the rows of the last whole run of each level):

- eq_lane, run 28: SIGNOFF OPEN. 27 checks pass, among them electrical, antenna, DRC with the extra rules, LVS, IR drop, gatesim, mutants, rtl, equivalence, crossings and clocks. Open: slack (setup -0.931 ns, 139 of 15,853 endpoints, TNS -38.7 ns, from u_inverter.d1_value[6]_reg into u_pool.g_mult[3].u_mult.b_q[11]_reg).
- seward_eq, run 19 (on run eq_lane 28's views): SIGNOFF OPEN. 29 checks pass, among them slack (setup +0.284 ns, hold +0.085 ns at the worst mode and corner), electrical, antenna, macros, DRC (main rules, lanes as black boxes), LVS, IR drop, gatesim, mutants and goals (die 18.98 mm2 within 19 mm2). Open: levels (the lane's whole run says OPEN).

Closed:

- The RTL is bit-exact against the model on every run of the testbench, and the throughput and latency figures meet their targets. The testbench also drives every case where requests meet that the interface chapter lists (races of RESTART, APPLY and tone-map writes against traffic, both resets in each release order).
- Top mutants 26 of 30 (control 17 of 20), lane 27 of 30.
- Hold at both levels in both modes at every corner at sign-off (lane +0.018 ns on run 28, top +0.085 ns on run 19), and flat (`make flat-timing` on runs seward_eq 19 and eq_lane 28, +0.076 ns worst, at the fast corner).
- Top setup at sign-off (+0.284 ns, run 19).
- Electrical limits at both levels at sign-off: no transition, capacitance or fanout miss (runs eq_lane 28 and seward_eq 19).
- Both levels route with no marker from the router, no net that the extraction misses and no antenna net.
- DRC (the lane with the extra rules; the top with its main rules and the lanes as black boxes), LVS, IR drop, gatesim, equivalence, crossings, macros, goals and the long-life set-up pass at sign-off (lane: run 28, top: run 19).
- Own checks: the scan flush passes all 16 chains on run seward_eq 19 with run eq_lane 28 (34,709 scan flops, 2,630 shift cycles) and the lane's 3 chains on run 28; the long-life set-up is in force at both levels in both modes at both corners; the four-state reset simulation passes (`make xprop`); the routed lane of run 28 fills 50.8% of its core, within the 52% that the outline was sized for.
- Hand-off views of both levels (GDS, LEF, Liberty at three corners, netlists with and without supply pins, SPEF, the func and shift SDC at three corners, the long-life table and a manifest) are written by `make handoff` into build/handoff; they were written from runs eq_lane 28 and seward_eq 19.

Open:

- Lane setup: -0.931 ns at sign-off on run 28 (139 of 15,853 endpoints, TNS -38.7 ns); the flow's final stage, on the unscaled extraction, reads -0.555 ns. By launch (run 27): u_schedule.tail_at through the block rounder's input select into the operand registers and u_inverter's holding registers (63 endpoints, to -0.764 ns), u_inverter.d1_value through the rounder into the operand registers (38, to -0.960 ns), and u_pool's products into u_tracker (30, to -0.424 ns). The operand registers' own product paths leave no room for a later clock. On the changed RTL (run eq_lane 31, global route, global-route parasitics) those classes no longer lead; one-cycle paths by the schedule do: the alignment's item count into its term multiplexer (to -1.126 ns), u_pool's products into det H (to -1.082 ns) and a rounder's result into its holding registers (to -0.603 ns). After run 31's repair stage (flow's extraction) the worst groups are the alignment's item count into its term multiplexer (-0.337 ns), u_inverter.a_valid into the operand registers (-0.234 ns; by the schedule a three-edge path that no exception states yet) and u_detector's w_second into the operands (-0.182 ns). On run 31's final database the failing paths are the alignment's item count into align_twice (to -0.501 ns at sign-off) and the start gain's input budget into u_inverter.a_channel, and one memory output pin is over its capacitance limit (66.33 fF against 64 fF). On run 31 the long-life set-up read-back passes, the clock report gives 1.443 / 2.408 / 2.989 ns (min / mean / max, slow corner) and the trunk report fails with 58 items, since its congested global route took the trunk rule off 8 nets. Run 31's whole sign-off has not been run, and no top has been built on its views; the flat timing script, which now applies the lane's exceptions inside each lane, has not run on the changed lane.
- Lane clock (run 28, `make clock-report`): register clock arrival at the slow corner 1.454 to 2.988 ns, mean 2.444 ns; the aim of about 2 ns is not met.
- The skew stage sets its new nets' loads before each call of its electrical rounds and not between the rounds, so a net that a round splits keeps the whole net's load in the next round: on run 28 two hold delay cells' nets were given repeaters twice (6 repeaters on 4 nets).
- Trunk report (`scripts/trunk_report.py`): fails on run eq_lane 28 with 40 short pieces on Metal2 and Metal3 off the pins of H-tree nets (7 after detailed routing, 36 after the repair stage), and on run seward_eq 19 with 13 (10 on run 16). The repair, sizing and skew stages route the trunk nets again whole.
- Flat timing (`make flat-timing` on runs seward_eq 19 and eq_lane 28): setup -0.523 ns at the slow corner in func mode (TNS -24.9 ns), on lane 0's own multiplier operand path from u_inverter.d1_value, and met in shift mode; hold met at every corner (+0.076 ns worst); the output paths meet their budgets (+0.783 ns setup, +0.115 ns hold at worst). The script does not judge one SPEF per level at each corner, the typical corner, slew and capacitance, or coupling between levels.
- Extra DRC rules at the top are left out there (`[decks] extra_rules = false`); each lane runs them in its own sign-off.
- Nets that cross a lane's edge are not held to the antenna rule as a whole: the lane's abstract carries no antenna figures, so the top's antenna check does not see the gates inside a lane that its wires reach. A stricter copy of the kit's antenna deck, which credits a diode only where it joins the net below the layer judged, marks 84 items on Metal4 and above (ratios up to 384 against 200) on the GDS of run seward_eq 15 with run eq_lane 24's lanes, near the lanes' north edges and at the lane's memory pins. The kit's own deck was not run on them, and none was repaired.
- The lane is larger than planned: 65,778 logic cells synthesized against the locked plan of 60,000 (the size check passes).
- `make signoff` from a clean checkout was not run: rebuilding both levels and signing them off takes about six hours on this machine.

The items that sign-off has measured stand in `signoff/pending` with their figures and attempts.

## Targets and results

Run eq_lane 28 is run 23's routed and repaired lane (the flow of commit 212274e, repair stage as at commit 58e200b, synthesis of commit 0bcf6e2) through the sizing stage of commit 11626dd (run 25) and the skew stage of commit 026d1d0, at 8 threads; run seward_eq 19 is the flow of commit 026d1d0 on run eq_lane 28's views, at 8 threads, from its floorplan on. The sign-off rows come from the whole runs on runs eq_lane 28 and seward_eq 19 (commit 026d1d0, with the pending rows of the record commit). Bench figures come from commit af99e5e (`signoff run signoff/seward_eq.toml --only bench`), the requests-that-meet runs from commit 2a9c11a (bench PASS, 16 of 16 items), coverage from commit 84c2022, and the mutant figure from commit a2f0850 (record "Top mutants with the ceiling case"). `runs/README.rst` has the run table. Timing before extraction uses placement or global-route parasitics, so it is an estimate.

| target | specification | measured | from |
|---|---|---|---|
| carriers of a symbol accepted (accept_cycles) | 3,840 cycles | 3,840 | bench, test=workload |
| first carrier to last LLR word (symbol_cycles) | at most 5,290 cycles | 3,880 | bench, test=workload |
| carrier to its LLR word (latency_cycles) | at most 44 cycles | 42 | bench, test=workload |
| testbench runs | 12, under 40 s | 12 pass, 25.4 s of simulation with the requests-that-meet runs | bench, commit 2a9c11a |
| coverage, lines / branches | 90% / 90% | 98.9% / 97.7% | signoff coverage, commit 84c2022 |
| mutants, all / control | 26 of 30 / 14 of 20 | top 26 of 30 / 17 of 20; lane 27 of 30 (before the RTL change of commit 6cb4f94); top 26 of 30 / 16 of 20 on commit 541443e | signoff mutants, commit 66570cb; commit 541443e in CI's dry run |
| quantization floor at 4096-QAM, 10th percentile | 53.6 dB | 55.1 dB | model quantization test |
| lane logic cells, synthesized | at most 90,000 (1.5 x the locked plan of 60,000) | 65,778 | sign-off size check, run eq_lane 28 |
| top logic cells, synthesized | at most 33,000 | 20,032 | sign-off size check, run seward_eq 19 |
| lane utilization, routed | 52% | 50.8% of the core of 1,487.52 x 2,615.76 um (1,374,648 um2 of cells) | scripts/die_outline.py, run eq_lane 28 |
| die area | at most 19,000,000 um2 | 6,168.96 x 3,076.92 um, 18.98 mm2 | sign-off goals, run seward_eq 19 |
| lane setup WNS / TNS after the clock tree, slow corner | 0 | -0.239 ns / -3.53 ns, hold +0.045 ns (run 31, RTL of commit 5632cf2); -0.389 ns / -3.92 ns (run 21, the RTL of run 28) | clock stage, runs 31 and 21 (estimate, placement parasitics) |
| lane setup WNS / TNS at global route, slow corner | 0 | -1.155 ns / -130.7 ns, overflow 182 (run 31; the bounded repair was skipped at that overflow) | global route, run 31 (estimate, global-route parasitics) |
| lane setup after the repair stage on the routed database, new RTL | 0 | -0.877 ns, 261 endpoints, TNS -61.0 ns, hold +0.067 ns (run 31, before its sizing and skew stages) | sign-off timing checks on a scratch final stage of run 31's repair-stage database |
| lane setup and hold, routed, all stages, new RTL | 0 | -0.223 ns setup, hold +0.161 ns slow and +0.013 ns fast (flow, run 31); setup -0.501 ns, 24 endpoints, TNS -3.81 ns, hold +0.071 ns at sign-off (timing checks alone, run 31) | final stage; `signoff run --only timing` (open) |
| top setup WNS after the clock tree, slow corner | 0 | -0.021 ns (TNS -0.021 ns), hold +0.050 ns | clock stage, run seward_eq 19 (estimate) |
| lane setup, routed and extracted, slow corner | 0 | -0.555 ns (flow's unscaled extraction, run 28); -0.931 ns, 139 endpoints, TNS -38.7 ns at sign-off (run 28; run 27: -0.960 ns, 139, -40.2 ns; run 25: -1.126 ns, 225, -59.3 ns) | final stage; sign-off (open) |
| lane hold, routed and extracted | 0 | +0.193 ns slow, +0.029 ns fast (flow, run 28); +0.018 ns at sign-off (run 28) | final stage; sign-off (met) |
| top setup and hold, routed and extracted | 0 | +0.533 ns setup, hold +0.087 ns slow and +0.050 ns fast (flow, run 19); setup +0.284 ns and hold +0.085 ns at sign-off (run 19) | final stage; sign-off (met) |
| flat timing, func | 0 | setup -0.523 ns slow (inside lane 0, TNS -24.9 ns), hold +0.076 ns fast | `make flat-timing`, runs seward_eq 19 and eq_lane 28 |
| register clock arrival, top, slow corner | as small as the tree allows | clk 0.894 / 2.426 / 2.606 ns, hclk 1.724 / 1.813 / 1.910 ns | `make clock-report`, run seward_eq 19 |
| register clock arrival, lane, slow corner | about 2 ns | 1.454 / 2.444 / 2.988 ns (min / mean / max) | `make clock-report`, run eq_lane 28 |
| detailed routing markers | none | 0 at both levels | routing, repair, sizing and skew stages, runs eq_lane 28 and seward_eq 19 |
| antenna nets | none | 0 at both levels (runs eq_lane 28 and seward_eq 19) | skew stages; sign-off (met) |
| transition pins, slow / typical / fast | none | lane 0 / 0 / 0 and no capacitance pin (run 28; run 27: 2 / 0 / 0, one net; run 25: 5 / 0 / 0 and 1), top 0 / 0 / 0 (run 19; run 16: 2 / 0 / 0) | sign-off (met) |
| LVS | clean | passes at both levels (top with the lanes as black boxes) | sign-off, runs eq_lane 28 and seward_eq 19 |
| IR drop | at most 0.5% (top), 1.5% (lane) | passes at both levels | sign-off, runs eq_lane 28 and seward_eq 19 |
| DRC | clean | lane: main and extra rules pass; top: main rules pass with the lanes as black boxes | sign-off, runs eq_lane 28 and seward_eq 19 |

## Test command

```
make ci
```

It runs the sign-off command on the RTL and the testbench (lock, design, bench and mutants at the top), the lane through synthesis, floorplan and global placement with the floorplan checks, and the early constraint checks at both levels. CI also runs coverage at the top and prints the count of its steps that passed and failed. A dry run of `.ci/run` on commit 684e361, in a fresh clone with an empty HOME, passed in about 10 minutes ("ci: 8 passed, 0 failed", top mutants 26 of 30 and control 16 of 20); the commit after it changes this line only. Stages whose inputs have not changed are not rerun.

The flow builds each level in stages under `build/`, which should be a link to a folder outside the checkout: `make LEVEL=eq_lane place`, then `cts`, `global-route`, `route`, `eco` (repair on the routed database), `eco-size` (driver sizing and repeaters on the repaired database's extracted loads, setup repair by sizing, hold repair, and diodes at the gates of nets that still break the antenna rule), `eco-skew` (on sign-off's parasitics: clock buffers on registers that capture failing paths, setup sizing, electrical rounds with memory pins and clock nets, hold repair), `final` (database, netlists, extracted SPEF and reports) and `gds`, and the same for `LEVEL=seward_eq`, which first writes the lane's views from the lane's final database, one corner a session. Own checks: `make check-floorplan`, `make scan-flush NETLIST=...` (every scan chain of a gate netlist shifted in Verilator), `make xprop` (the RTL through reset in Icarus, no unknown control output), `make check-longlife` (the long-life set-up in force in each mode and corner), `make clock-report` (insertion delay and skew of each level's registers), `make flat-timing` (the top with its four lanes in OpenSTA, both modes and both corners), `make band-drc LEVEL=seward_eq` (the kit's DRC deck on the top's own layout with the lanes left empty, after `make band-gds`), `scripts/trunk_report.py` (trunk nets on Metal4 and Metal5 at twice the width and spacing) and `scripts/die_outline.py` (the lane and die outline that the routed lane's cell area gives at 52%). `make signoff` rebuilds both levels to GDS, runs `signoff run` at both levels and the own checks, and writes build/signoff/summary.txt.

## Tools

The flow needs the machine's installed tools: Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT` and the OpenROAD platform files under `$FLOW_HOME`. The project's sign-off is the installed command `signoff`; only its verdict SIGNOFF PASS counts as signed off.
