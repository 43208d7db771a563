# Kainji-EQ

Kainji-EQ is the burst-mode adaptive equalizer and reduced-state MLSE receiver of
one 50G-PON OLT upstream port. It takes sixteen 6-bit ADC samples per advancing
cycle, trains a four-lane copy of its feed-forward equalizer on each burst's
preamble, hands the trained taps to the 16-lane main FFE through a 256-cycle
delay line, tracks them on the detector's decisions, and delivers 16 decisions
and 16 soft values per advancing cycle to the FEC. Per-ONU taps live in a
256-entry tap store. The block is one flat ASAP7 hard macro, `kainji_eq`, with
one clock at 1.0 GHz and five SRAM macros.

![Layout of kainji_eq](doc/img/layout.png)

Routed block streamed to GDS, run r10: the five SRAM macros (dark) with the delay line's two ranks facing across a 24 um channel and the tap store on the north edge, standard cells under the M8/M9 meshes (light). `flow/plot_layout.py` draws it (`make layout-picture`), and `flow/plot_place.py` draws the placement by unit with a legend (`make picture`, `doc/img/place.svg`).

## Targets and results

The figures below come from run r10 (`runs/r10-release-candidate.rst`): a
full `make signoff` and `make views` from a clean clone of commit 90997eb
with an empty build folder. Its verdict is **SIGNOFF FAIL**: 23 checks pass,
and `routing`, `lvs` and `clocks` fail, with `ir` on the pending list.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput | 16 symbols per advancing cycle | 16 in every bench run | r10 |
| latency | at most 300 advancing cycles, constant | 281 in every run, spread 0 | r10 |
| recall and writeback | within 24 advancing cycles of guard | 1 in the workload run, at most 8 over all runs | r10 |
| bench on RTL and netlists | every run matches the model | 15 of 15 bench runs, 24 of 24 gate-level runs | r10 |
| mutants | 26 of 30, 14 of 20 in control | 90% and 95% | r10 |
| coverage | 90% of lines and branches | 100% and 100% (one exclusion) | r10 |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps | met at sign-off | +12.1 ps, both modes, every corner | r10 |
| hold, 8 ps | met at sign-off | +0.4 ps at FF (an input port to `u_smp_input.adv_trn`) | r10 |
| port skew | within 50 ps of the mean flop arrival | 37.6 ps | r10 |
| clock slew at TT | at most 60 ps | 67.1 ps on 3 of 11,012 pins | r10 |
| flop skew (own check) | at most 60 ps at SS, TT and FF | 116.7, 86.4 and 71.1 ps | r10 |
| macro lead (own check) | -30 to 70 ps | 9.7 to 60.3 ps at SS | r10 |
| insertion delay | at most 400 ps at SS | 364.1 ps | r10 |
| routing | no marker, no short | 20 markers and 2 shorts on M6 at the macro middles | r10 |
| DRC, LVS | no class of error beyond a stock block's | DRC passes; LVS finds the 2 shorts | r10 |
| static IR drop | at most 3% per rail | VDD 5.79%, VSS 8.50% on r10's grid; 1.37% and 1.47% with the current grid on r10's routed block | r10 |
| equivalence with the RTL | proved | `rtl` and `equiv` pass | r10 |
| size | about 50,000 placed cells | 83,628 cells, see below | r10 |
| scan | 16 chains, every flop but the synchronizer | 11,010 flops, chains of 688 and 689, shift simulation passes | r10 |
| clock-gated flops | at least 85% | 99.04% | r10 |
| SLVT share | at most 32% of cells | 0.92% | r10 |
| floorplan | 1.5:1 die within 0.5%, at most 26,600 um2, 52% at floorplan | 197.64 x 131.76 um, 1.5000:1, 26,041 um2 | r10 |
| power | reported | 82.1 mW on the `workload` run (estimate, typical-only macro views) | r10 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL | r10 |

The plan estimated about 50,000 cells. With `FFE_TAPS = 3` the corrected
plan is about 84,000, because the detector alone is about 42,600 cells
(`runs/r01-first-synthesis.rst`); r10 places 83,628.

## Release 1.0

Release 1.0 is commit 90997eb, built by run r10. It is **not signed off**.
The views under `views/` (LEF, Liberty at SS, TT and FF) come from that
run's `final.odb`; GDS, netlist and SPEF are built by `make views` and not
committed. The integration notes (Kainji-EQ integration notes) give the
outline, pins, power connection, clock, reset, scan and what rests on
estimates.

Release notes:

* Fixed outline of 197.64 x 131.76 um, power only on M1, M2, M8 and M9, the
  SoC's bump-pad array as the block's power connection.
* Timing met at every corner in both modes on sign-off's extraction.
* Open in the release: 20 routing markers and 2 shorts at the macro
  middles, IR drop, clock slew at TT on 3 pins and flop skew (table above).
  The flow after the release clears the markers, the IR drop, the flop
  skew and the clock slew on its routed database (runs r11 and r12); its
  ECO stage has not yet carried a repair to a signed-off database.

## Status

The block is **not signed off**. Closed: the specification and interface,
the bit-exact reference model, the RTL of every unit at full size, the
self-checking bench (15 runs including minimum-length resets from random
start states, all matching the model on RTL and on the synthesized and
routed netlists), mutants and coverage, both SDC files, the fixed outline,
and the flow from synthesis to GDS and the hand-off views, with timing met.

The flow at the current commit differs from the release in its power grid
and clock tree. Run r12 (commit 6eed162, `runs/r12-leaf-slew-and-halo.rst`)
built it from a clean clone. Its ECO stage stopped once on a congested
incremental global route, which commit 127a030 mends; the stage's reroute
was still running when the figures below were taken, so they come from
sign-off of r12's routed database as routed, without the stage's hold
repair: SIGNOFF FAIL with 27 checks passing, where `drc` and `clocks`
failed only on pending rows that nothing failed under any more (removed in
commit f515a9b) and `rebuilt` stayed open.

| Target | r10 (release) | r11, routed database | r12, routed database |
|---|---|---|---|
| setup at SS / hold at FF | +12.1 / +0.4 ps | +9.9 / +1.4 ps | +12.3 / +1.0 ps |
| routing and LVS | 20 markers, 2 shorts | 0 markers, LVS passes | 0 markers, LVS passes |
| static IR drop, VDD / VSS | 5.79% / 8.50% | 1.37% / 1.44% | 1.36% / 1.47% |
| flop skew at SS / TT / FF | 116.7 / 86.4 / 71.1 ps | 46.9 / 36.9 / 32.6 ps | 45.7 / 36.6 / 33.1 ps |
| macro lead at SS | 9.7 to 60.3 ps | 18.3 to 65.3 ps | 18.3 to 64.7 ps |
| DRC | passes | 23 V8 spacing errors | passes |
| clock slew at TT | 67.1 ps on 3 pins | 67.7 ps on the same 3 pins | 39.6 ps |
| port skew at SS | 37.6 ps | 29.4 ps | 29.8 ps |

* Power grid. pdngen's own M5-M6 via, placed once per macro pin, caused
  r10's markers and shorts and carried each pin's whole current. The macro
  stacks now use the kit's vias at every cut, with their M6 fills redrawn
  along M6, and the M9 straps straddle the delay-line macros' edges with a
  side halo of 0.2 um, which keeps the core's V8 arrays clear of the
  macros' (r11's V8 errors).
* Clock tree. The clock gates are balanced after the tree, each macro
  hangs on its own buffer, and leaves whose clock slew reads over 50 ps at
  SS are binned behind buffers with every leaf of the same gate (r11's
  clock slew).
* ECO stage. A reroute that stops on a pin without access point
  (DRT-1231) removes the named nets' wires and routes again.

What is open, each with its row in `signoff/pending`:

* ECO stage: removing the wires of the nets that DRT-1231 names gets past
  one stop, but each reroute reruns the router's passes over the whole die,
  reads about 1,250 markers on a database that the routing check finds
  clean, does not reduce them, and stopped on a second untouched pin in r12.
  No run has yet carried a repair through to a signed-off database, so the
  flow's `final.odb` is still missing whenever the stage has a violation to
  repair (r12: -0.7 ps of hold at FF on the flow's extraction, +1.0 ps at
  sign-off).
* Rebuilt views: `views/` holds the release's views, and no views were
  built from r12.
* Two mutants sit in a reset that no port can observe and two are
  equivalent by construction (`tb/README.rst`).

Sign-off's `rebuilt` check compares `views/` with the views just built;
against r10's build it passes, and with the current flow it will fail
until the views are released again.

CI (`.ci/run`, `make -j2 test THREADS=8`) passed in 1,098 s at commit
da03d8f. `make -j2 test THREADS=4` from a clean clone of commit d95c1e0
passed in 1,737 s while run r12 used the other cores.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds own simulation models of the macros and the clock-gate cell |
| `model/` | bit-exact Python reference model and the generator of the bench cases |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `tests/unit/` | unit bench of the burst controller over a long idle time |
| `tests/scan/` | scan shift simulation of a stitched netlist |
| `tests/four_state/` | four-state reset run in Icarus |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the floorplan, share and clock checks, GDS and view scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | runs table and run records |

## Tools

The project needs the `signoff` command (sign-off of every check), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test: model self-checks, cases up to date, unit bench, four-state reset run, `signoff run --only lock,design,bench,coverage`, mutants, the flow through setup repair, `signoff run --early` on the repaired database and the floorplan and chain check |
| `make cases` | regenerates `tests/cases/` from the model |
| `make final` | the flow to the routed database `build/kainji_eq/final.odb` (synthesis, scan, floorplan, power grid, placement, repair, clock tree, global route, detailed route, ECO) |
| `make gds` | streams `build/kainji_eq/final.gds` with KLayout |
| `make views` | LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC under `build/kainji_eq/views/` |
| `make views-release` | copies the LEF and Liberty views into `views/` |
| `make picture` | placement by unit, `doc/img/place.svg` |
| `make worst-paths` | five worst setup paths at SS and hold paths at FF by unit, from the last sign-off run |
| `make signoff` | builds GDS, runs the full `signoff run signoff/kainji_eq.toml` and the own checks: scan shift, four-state run, gated-flop and SLVT shares, skew and insertion at each corner, floorplan on the routed database |

A stage reruns when the content of its scripts or inputs changes. `.ci/run`
installs what it needs and calls `make -j2 test THREADS=8`.
