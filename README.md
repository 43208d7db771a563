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

Routed block streamed to GDS, run r24: the five SRAM macros (dark) with the delay line's two ranks facing across a 24 um channel and the tap store on the north edge, standard cells under the M8/M9 meshes (light). `flow/plot_layout.py` draws it (`make layout-picture`), and `flow/plot_place.py` draws the placement of the same run by unit with a legend (`make picture`, `doc/img/place.svg`).

## Targets and results

The figures below come from run r24 (`runs/r24-release-1.6.rst`). It
built release 1.6 with `make final THREADS=12` with the flow of commit
18eaa40, from the floorplan on (synthesis and scan insertion were those of
run r22, whose inputs are unchanged), and signed it off with `make signoff
THREADS=12 SIGNOFF_FLAGS=--record` in the same checkout. The views that it
released and the sign-off record are in commit c7f1faa.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput | 16 symbols per advancing cycle | 16 in every bench run | r24 |
| latency | at most 300 advancing cycles, constant | 281 in every run, spread 0 | r24 |
| recall and writeback | within 24 advancing cycles of guard | 1 in the workload run, at most 8 over all runs | r24 |
| bench on RTL and netlists | every run matches the model | 15 of 15 bench runs, 24 of 24 gate-level runs | r24 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 19 of 20 | r24 |
| coverage | 90% of lines and branches | 100% and 100% (one exclusion) | r24 |
| setup at SS, 1.0 GHz, 5% OCV (10% on the macros' delays and checks), 30 ps | met at sign-off | +9.3 ps in `func`, +866.6 ps in `shift` | r24 |
| hold, 8 ps | met at sign-off | +7.1 ps at FF (`u_mlse.u_block`), both modes | r24 |
| port skew | within 50 ps of the mean flop arrival | 18.7 ps at SS | r24 |
| clock slew at TT | at most 60 ps | 50.0 ps | r24 |
| flop skew (own check) | at most 60 ps at SS, TT and FF | 47.5, 34.6 and 29.2 ps | r24 |
| macro lead (own check) | -30 to 70 ps | 3.2 to 64.4 ps at SS | r24 |
| insertion delay | at most 400 ps at SS | 351.7 ps | r24 |
| routing | no marker, no short | 0 markers | r24 |
| DRC, LVS | no class of error beyond a stock block's | both pass | r24 |
| static IR drop | at most 3% per rail | VDD 1.47%, VSS 1.47% | r24 |
| equivalence with the RTL | proved | `rtl` and `equiv` pass | r24 |
| size | about 50,000 placed cells | 85,028 cells, see below | r24 |
| scan | 16 chains, every flop but the synchronizer | 11,056 flops in 16 chains of 691, shift simulation passes | r24 |
| clock-gated flops | at least 85% | 98.99% | r24 |
| SLVT share | at most 32% of cells | 0.91% | r24 |
| fill and decap (own check) | rows full, at least 75% of the fill in decaps | 88.6% | r24 |
| pin spacing (own check) | pins on one layer at least 0.24 um apart, centre to centre (integration notes) | closest pairs 0.24 um, `clk` to `scan_en` 0.288 um | r24 |
| floorplan | 1.5:1 die within 0.5%, at most 26,600 um2, 52% at floorplan | 198.612 x 131.76 um, 1.5074:1, 26,169 um2; 52.9% at floorplan | r24 |
| power | reported | 83.0 mW on the `workload` run (estimate, typical-only macro views) | r24 |
| sign-off | SIGNOFF PASS and every own check | SIGNOFF PASS, every own check passes | r24 |

The plan estimated about 50,000 cells. With `FFE_TAPS = 3` the corrected
plan is about 84,000, because the detector alone is about 42,600 cells
(`runs/r01-first-synthesis.rst`); r24 places 85,028.

## Releases

Release 1.6 lays out release 1.5's netlist again in the same die, so that
every two pins on one layer are at least 0.24 um apart, `clk` included
(release 1.5 had `scan_en` on the M5 track beside `clk`). Function, registers,
constraints, outline, macro positions, the power grid and the pins of the
west, east and north edges are release 1.5's. On the south edge `clk`
keeps its place, `rst_n` moves to x = 96.972 um and `scan_en` to 99.612 um
(both M5), and the scan pins move with the chain ends. The clock tree,
routing and views are new. Release 1.5's views are in the history of
`views/` at commit 66ae261.

Release 1.5 (run r23) laid out release 1.4's netlist again in a die 0.972
um wider, 198.612 x 131.76 um, so that cells and macros fill 52.9% of the
core at floorplan, within one point of the 52% target. Its sign-off gave
SIGNOFF PASS with every own check passing, but its LEF put `scan_en`
0.048 um from `clk` on M5, against the pin spacing of the integration
notes, and the floorplan and view checks of release 1.6 fail on it.

Release 1.4 (run r22) was a new layout of the whole block. Its sign-off
gave SIGNOFF PASS, but it was not signed off, because its netlist filled
53.2% of its core at floorplan. It keeps release 1.3's function, the
soft-value scale register `SOFT` at 0x02 (field `[1:0]`, reset 2, soft
magnitude `min(15, |D| >> (1 + k))`), now synthesized with the rest, and
mends three faults:

* The burst-present check took a quiet line, a line with an offset or a
  noisy line for a burst, because a match was the sign of the trainer
  output alone. An unused grant was then tracked and written back over the
  ONU's stored taps, and an ONU whose taps had run away could be locked
  out. A match now needs `8 a[n] y_tr[n] > |h0|`, and a present burst
  needs two matches of each symbol value besides 12 of 16 in all, which
  serves every `PATTERN` with 2 to 14 ones (Kainji-EQ specification,
  Trainer).
* A far announcement made while a burst ran could be rejected as out of
  order. The order check now fires only while the previous start is still
  ahead (Kainji-EQ interface, Burst announcements).
* The macros' setup and hold times carried no derate. Both mode files now
  raise them by 10% as well as the macros' delays, and timing was closed
  with them.

Its outline, power grid and every pin but the 32 scan pins were release
1.2's. Note for software: from release 1.4 on, an unused grant
leaves `STATUS[6]` set and counts as absent in `BURSTS`, where release 1.3
could count it as a writeback, and an announcement with a lead up to 2^23
made during a burst is accepted when it ends after that burst.

Release 1.3 added `SOFT` as a functional ECO on release 1.2's routed
database. Its patches, design file, sign-off configuration and ECO-stage
scripts stay under `eco/` and `signoff/kainji_eq_eco*.toml`, outside the
build and CI; they run at commit aae3175 (`make eco-signoff` there), and
its views stay under `views/1.3`. Its clean-checkout run r20 (commit
ba93470) gave SIGNOFF OPEN: the stage rerouted 2,505 nets against a goal
of 1,800, and `equiv` left one FFE register undecided, which an own BDD
proof settled. Because the gap of an even trellis step arrives on the
add-compare-select loop, the stage registers it unscaled and the next
stage scales it, so lane i reads the code in ACS stage (10 + i) div 2
(Kainji-EQ specification, detector). Release 1.4 keeps that timing.

Release 1.2 is commit c1cec84, built by run r14 from commit 7aef93a, and
signed off (SIGNOFF PASS); runs r15, r16 and r20 rebuilt it from empty
build folders with the same result. Its views are in the history of
`views/` up to commit aae3175.

Release notes for 1.2:

* Hold at FF is +7.2 ps (release 1.1: +0.6 ps). The ECO stage puts a
  delay cell before each endpoint under 10 ps, chosen on the extracted
  wires, where release 1.1's repair had met its margin only on estimated
  wires.
* The final database keeps its decaps (53,046 cells, 88.7% of the fill);
  release 1.1's had none.
* Setup at SS is +10.3 ps (release 1.1: +12.5 ps). The LEF, outline, pins,
  power grid and clock tree are those of release 1.1.

Release notes for 1.1 (commit 7cca78b, run r13, signed off):

* Power grid: the macro stacks use the kit's vias at every cut, and the M9
  straps straddle the delay-line macros' edges with a side halo of 0.2 um.
  IR drop falls from 5.79% and 8.50% (release 1.0, run r10) to 1.36% and
  1.46%.
* Clock tree: clock gates balanced after the tree, each macro on its own
  buffer, and leaves with more than 50 ps of clock slew at SS binned behind
  buffers with every leaf of the same gate. Flop skew falls from 116.7 ps
  to 45.5 ps at SS, and clock slew at TT from 67.1 to 37.8 ps.
* The routing markers and shorts of release 1.0 are gone.
* The ECO stage repairs hold on the routed block and routes the whole block
  again from the guides.

Release 1.0 was commit 90997eb (run r10), not signed off.

## Status

Release 1.6 is **signed off**. Run r24's `make signoff` gave SIGNOFF PASS
with 29 checks passing (`frozen`, `antenna`, `levels`, `faults` and
`record` do not apply), and every own check passed: scan shift of 16
chains, the four-state reset run, gated-flop and SLVT shares, flop skew,
insertion and macro lead at SS, TT and FF, the floorplan, pin spacing,
fill and decap check on the routed database, and the views' check of the
LEF. `signoff/pending` is empty.

Closed: the specification and interface, the bit-exact reference model,
the RTL of every unit at full size, the self-checking bench (15 runs
including minimum-length resets from random start states, all matching the
model on RTL and on the synthesized and routed netlists), mutants and
coverage, both SDC files, the fixed outline, the pins, the power grid, the
clock tree, the flow from synthesis to GDS with its ECO stage, and the
hand-off views.

Weaknesses that stay open (none fails a check):

* Hold at FF is +7.1 ps at sign-off, on a flop of `u_mlse.u_block`
  slice 3 behind a skew buffer. A flat timing of the block inside the SoC
  may read hold a few picoseconds worse than the block alone.
* The routed block reads 101.7 ps of flop skew at SS, mostly from one
  early branch of `u_mlse.u_block` slice 3 that the clock-tree stage
  builds. The ECO stage brings it and 9 smaller leaves within 58 ps of
  the latest flop with 14 buffers, sized by a rule of one `BUFx12` for
  each 15 ps short rather than timed one by one (run r24).
* The placement stage places the scan pins with a rule that measures from
  the west edge of `clk`, `rst_n` and `scan_en` with 0.2 um, so on the
  placed database a scan pin could sit 0.192 um west of one of them. The
  clock-tree stage places every scan pin again from pin centres, which
  keeps 0.24 um, and the layout check of the placed database in CI fails
  if it happens (`runs/r24-release-1.6.rst`).
* The ECO stage reroutes the whole block for any repair. The router cannot
  keep the unchanged wiring: on r12's routed database with nothing changed
  it met about 800 markers and stopped with DRT-1231 on an untouched scan
  pin (`runs/r13-eco-reroute.rst`). The reroute moves hold paths by a few
  picoseconds.
* After a delay cell goes in, the two nets it touches are timed on
  estimated wires until the reroute, so the stage's second round of delay
  cells rests on estimates for those nets.
* Two mutants sit in a reset that no port can observe, and one keeps a
  clock gate open on counters that reload their own value (`tb/README.rst`).
* The 16 noisy grants of the `absent` case do not tell the present check's
  old sign-only rule from the new one at their seed. The 160-grant check in
  `tests/test_model.py` does, on the model only.

Figures from every earlier run are in `runs/README.rst` and the run
records.

CI (`.ci/run`) runs `make -j6 test THREADS=12`. A clean clone of commit
b64337e passed in 1,677 s with an empty HOME on an otherwise idle machine,
over the 20-minute aim. The flow to the repaired database binds it
(synthesis 528 s, power grid 92 s, placement 866 s, repair 76 s), and every
bench target ends during placement. `make test` does not check release 1.3's patched copy. The
flow's ECO stage and the full sign-off run only in `make signoff`, never
in CI.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds own simulation models of the macros and the clock-gate cell |
| `model/` | bit-exact Python reference model and the generator of the bench cases |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | bench cases written by `model/gen_cases.py`, and hand-written inputs of the self-tests of two ECO scripts and of the view check's pin spacing |
| `tests/unit/` | unit bench of the burst controller over a long idle time |
| `tests/scan/` | scan shift simulation of a stitched netlist |
| `tests/four_state/` | four-state reset run in Icarus |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the floorplan, share and clock checks, GDS and view scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list; `kainji_eq_eco*.toml` is release 1.3's ECO configuration |
| `doc/` | specification, interface, integration notes, design review |
| `views/` | released LEF and Liberty views of release 1.6; `views/1.3` holds release 1.3's |
| `runs/` | runs table and run records |
| `eco/` | release 1.3's ECO on release 1.2's database: patches, design file and the ECO stage's scripts, run at commit aae3175 and no longer part of the build or CI |

## Tools

The project needs the `signoff` command (sign-off of every check), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test: model self-checks, cases up to date, the pin-spacing self-test, unit bench, four-state reset run, `signoff run --only lock,design,bench,coverage`, mutants, the flow through setup repair, `signoff run --early` on the repaired database, and the floorplan, pin spacing and chain check |
| `make cases` | regenerates `tests/cases/` from the model |
| `make final` | the flow to the routed database `build/kainji_eq/final.odb` (synthesis, scan, floorplan, power grid, placement, repair, clock tree, global route, detailed route, ECO) |
| `make gds` | streams `build/kainji_eq/final.gds` with KLayout |
| `make views` | LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC under `build/kainji_eq/views/` |
| `make views-release` | copies the LEF and Liberty views into `views/` |
| `make picture` | placement by unit, `doc/img/place.svg` |
| `make worst-paths` | five worst setup paths at SS and hold paths at FF by unit, from the last sign-off run |
| `make signoff` | builds GDS and the views, runs the full `signoff run signoff/kainji_eq.toml` and the own checks: scan shift, four-state run, gated-flop and SLVT shares, skew and insertion at each corner, floorplan, fill and decap share on the routed database; `SIGNOFF_JOBS` sets sign-off's `-j` (default `THREADS`) |
| `make pin-spacing-check` | self-test of the views' pin spacing check on two hand-written LEFs under `tests/cases/pin_spacing`, part of `make test` |
| `make prove-check`, `make corner-check` | self-tests of two scripts of release 1.3's ECO (`eco/prove_cone.py`, `eco/corner_check.py`) on hand-written cases under `tests/cases/`, outside `make test` |

A stage reruns when the content of its scripts or inputs changes. `.ci/run`
installs what it needs and calls `make -j6 test THREADS=12`.
