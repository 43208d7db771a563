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

Routed block streamed to GDS, run r14: the five SRAM macros (dark) with the delay line's two ranks facing across a 24 um channel and the tap store on the north edge, standard cells under the M8/M9 meshes (light). `flow/plot_layout.py` draws it (`make layout-picture`), and `flow/plot_place.py` draws the placement of the same run by unit with a legend (`make picture`, `doc/img/place.svg`).

## Targets and results

The figures below come from run r14 (`runs/r14-eco-hold-decap.rst`): at
commit 7aef93a, `make signoff THREADS=12` in a clean clone whose build
folder was a copy of run r13's, so the stages through the detailed route
were r13's (built from an empty build folder at commit 29659fe, with the
same inputs) and the ECO stage, GDS and sign-off ran anew. It gave
SIGNOFF PASS with 30 checks passing, but its `rebuilt` check read r13's
views from the copied folder. Its views were built and released in commit
c1cec84, and `make signoff THREADS=12 SIGNOFF_FLAGS=--record` in the same
clone at that commit gave **SIGNOFF PASS** again (29 checks pass; `frozen`,
`antenna`, `levels`, `faults` and `record` do not apply) and recorded
`runs/signoff.csv`. Every own check passed in both.

Run r15 (`runs/r15-clean-rebuild.rst`) then rebuilt the committed state
from an empty build folder in a clean clone: its `route.odb` equals r13's
and its `final.odb` and `final.v` equal r14's byte for byte. Its first
sign-off failed only because `make signoff` did not build the views that
sign-off's `rebuilt` check reads; with that mended (commit cadcad8),
`make signoff THREADS=12 SIGNOFF_FLAGS=--record` in the same clone gave
**SIGNOFF PASS** (29 checks) with every figure and `runs/signoff.csv` equal
to r14's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput | 16 symbols per advancing cycle | 16 in every bench run | r14 |
| latency | at most 300 advancing cycles, constant | 281 in every run, spread 0 | r14 |
| recall and writeback | within 24 advancing cycles of guard | 1 in the workload run, at most 8 over all runs | r14 |
| bench on RTL and netlists | every run matches the model | 15 of 15 bench runs, 24 of 24 gate-level runs | r14 |
| mutants | 26 of 30, 14 of 20 in control | 90% and 95% | r14 |
| coverage | 90% of lines and branches | 100% and 100% (one exclusion) | r14 |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps | met at sign-off | +10.3 ps, both modes | r14 |
| hold, 8 ps | met at sign-off | +7.2 ps at FF (`u_mlse.g_stage[5]`), both modes | r14 |
| port skew | within 50 ps of the mean flop arrival | 29.0 ps at SS | r14 |
| clock slew at TT | at most 60 ps | 38.0 ps | r14 |
| flop skew (own check) | at most 60 ps at SS, TT and FF | 46.3, 36.4 and 32.2 ps | r14 |
| macro lead (own check) | -30 to 70 ps | 18.8 to 65.6 ps at SS | r14 |
| insertion delay | at most 400 ps at SS | 327.5 ps | r14 |
| routing | no marker, no short | 0 markers | r14 |
| DRC, LVS | no class of error beyond a stock block's | both pass | r14 |
| static IR drop | at most 3% per rail | VDD 1.36%, VSS 1.47% | r14 |
| equivalence with the RTL | proved | `rtl` and `equiv` pass | r14 |
| size | about 50,000 placed cells | 84,026 cells, see below | r14 |
| scan | 16 chains, every flop but the synchronizer | 11,010 flops, chains of 688 and 689, shift simulation passes | r14 |
| clock-gated flops | at least 85% | 99.04% | r14 |
| SLVT share | at most 32% of cells | 0.88% | r14 |
| fill and decap (own check) | rows full, at least 75% of the fill in decaps | 88.7% (53,046 decaps) | r14 |
| floorplan | 1.5:1 die within 0.5%, at most 26,600 um2, 52% at floorplan | 197.64 x 131.76 um, 1.5000:1, 26,041 um2 | r14 |
| power | reported | 82.3 mW on the `workload` run (estimate, typical-only macro views) | r14 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | r14 |

The plan estimated about 50,000 cells. With `FFE_TAPS = 3` the corrected
plan is about 84,000, because the detector alone is about 42,600 cells
(`runs/r01-first-synthesis.rst`); r14 places 84,026.

## Releases

Release 1.3 adds the soft-value scale register `SOFT` at 0x02 (field
`[1:0]`, reset 2, soft magnitude `min(15, |D| >> (1 + k))`) as a
functional ECO on release 1.2's routed database. Its RTL, model, bench and
case changes are patches under `eco/` (`make eco-src` applies them to a
copy under `build/eco/src`), and they pass the ECO configuration's lock,
design, bench (15 runs, the new `soft_scale` case among them) and
coverage, with mutants at 90% and 95%. Because the gap of an even trellis
step arrives on the add-compare-select loop, the stage registers it
unscaled and the next stage scales it, so lane i reads the code in ACS
stage (10 + i) div 2 (Kainji-EQ specification, detector).
The ECO stage adds 954 cells (42 of them scan flops) and removes 257 dead
gates (run r17). Its route keeps the unchanged wiring: the changed nets
are routed in a scratch database in which every other signal net is fixed
special wiring, held nets that clash with the new cells' metal are routed
too, and later rounds route again only the nets that the router's markers
or a corner-spacing clash with held wiring name (`eco/corner_check.py`;
the router does not hold that rule against special wiring), with
keep-outs at held line ends on M3 from round 9 and on M4 from round 11.

Run r20 (`runs/r20-release-1.3.rst`) is release 1.3's clean-checkout run:
commit ba93470 cloned, an empty build folder, and
`make -j2 signoff THREADS=12 SIGNOFF_FLAGS=--record`. Release 1.2's
configuration gave **SIGNOFF PASS** with every own check passing, and its
`final.odb` equals the earlier builds' byte for byte. The ECO's held route
went through the same 13 rounds as run r19, naming the same nets in each,
and ended with 0 markers and 0 corner clashes, 2,298 nets routed
(1,518 changed, 780 held nets released) and 84,216 held; after 22 SLVT
swaps the flow read +7.5 ps setup at SS and +7.1 ps hold at FF, and the
rebuilt Liberty and LEF views equal `views/1.3`. Sign-off of the ECO
(`signoff/kainji_eq_eco.toml`) gave SIGNOFF OPEN with 28 checks passed,
`routing` (0 markers), `drc`, `lvs`, `frozen`, `rtl`, `gatesim`, `slack`,
`clocks`, `electrical` and `rebuilt` among them, with IR drop 1.47% and
82.6 mW; its record left `runs/signoff.csv` unchanged. Every own check
passed on both databases. Release 1.3 is therefore not signed off: two
items stay open, each with a row in `signoff/pending`. The stage's
`nets_rerouted` goal reads 2,505 against 1,800 (the edit alone makes
1,775; the rest are held nets that had to be routed again), and `equiv`
leaves one register in the FFE, which the ECO does not touch, undecided at
its fixed conflict limit, where `make eco-prove` proves it by BDDs (the row
starts with 'tool:').
The picture `doc/img/eco.svg` shows the routed block with the ECO's cells
marked. Note for software: from release 1.3 on a write to 0x02 changes
the soft scale, where release 1.2 ignores it, and 0x02 reads 0 on release
1.2 and the code on 1.3.

Release 1.2 is commit c1cec84, built by run r14 from commit 7aef93a, and
signed off (SIGNOFF PASS). At c1cec84 `make signoff` does not yet build
the views that sign-off's `rebuilt` check reads (that dependency came in
commit cadcad8), so that commit reproduces its sign-off only with
`make views` run before `make signoff`. Run r16 rebuilt release 1.2 from
an empty build folder at commit 6ef02ab, whose flow is unchanged, and
`make signoff` gave SIGNOFF PASS with `runs/signoff.csv` unchanged and
every own check passing. The views under `views/` (LEF, Liberty at SS, TT
and FF) come from that run's `final.odb`; GDS, netlist, SPEF and SDC are
built by `make views` and `make gds` and not committed. The integration
notes (Kainji-EQ integration notes) give the outline, pins, power
connection, clock, reset, scan and what rests on estimates.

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

Release 1.2 is **signed off** (runs r14, r15, r16 and r20). Release 1.3 is
recorded from one clean-checkout `make signoff` (run r20, commit ba93470):
release 1.2's configuration SIGNOFF PASS, the ECO's SIGNOFF OPEN with 28
checks passed, open only on the two items of `signoff/pending` (the
`nets_rerouted` goal, 2,505 against 1,800, and `equiv`, open on a tool
limit with an own proof standing in), and every own script passing on
both. `make signoff` builds release 1.2, then the ECO, and runs both
configurations with every own check on each; `make -j2 signoff` signs off
release 1.2 while the ECO stage builds (run r20: 5 h 32 min in all, with
rehearsals beside it). Since commit beca334 the ECO stage gives the same
database in every run (run r21): run r20's `eco_guided.odb` had differed
from r19's in object numbers that followed memory addresses. Rerun from
r20's build folder, the stage gave r20's final DEF byte for byte and views
equal to `views/1.3`, and `make eco-signoff` at commit 18ec8d2 on that
database gave SIGNOFF OPEN with 29 checks passed, the same two open items
and every figure of run r20, with every own check passing. Release 1.3's
figures therefore stand for those commits; its clean-checkout run stays
r20's.

For release 1.2 the block is signed off (run r14). Closed: the specification and
interface, the bit-exact reference model, the RTL of every unit at full
size, the self-checking bench (15 runs including minimum-length resets from
random start states, all matching the model on RTL and on the synthesized
and routed netlists), mutants and coverage, both SDC files, the fixed
outline, the power grid, the clock tree, the flow from synthesis to GDS
with its ECO stage, the hand-off views, and `signoff/pending`, which has
no row for release 1.2's configuration (its rows are the ECO's).

Weaknesses that stay open (none fails a check):

* Hold at FF is +7.2 ps at sign-off. A flat timing of the block inside the
  SoC may read hold a few picoseconds worse than the block alone.
* The ECO stage reroutes the whole block for any repair (63 minutes of
  router at 12 threads in r14). The router cannot keep the unchanged
  wiring: on r12's routed database with nothing changed it met about 800
  markers and stopped with DRT-1231 on an untouched scan pin
  (`runs/r13-eco-reroute.rst`). The reroute moves hold paths by a few
  picoseconds: the stage's target of 10 ps left +7.2 ps.
* After a delay cell goes in, the two nets it touches are timed on
  estimated wires until the reroute, so the stage's second round of delay
  cells rests on estimates for those nets.
* Two mutants sit in a reset that no port can observe and two are
  equivalent by construction (`tb/README.rst`).

Mended in run r14 (`runs/r14-eco-hold-decap.rst`): release 1.1's hold
repair had met its margin only on estimated wires, its final database had
lost every decap, and the flow read hold at FF 1.8 ps worse than sign-off
because it read the SPEF once with two corners loaded. The ECO stage's own
report now reads sign-off's slack to 0.1 ps.

Figures from every earlier run are in `runs/README.rst` and the run
records.

CI (`.ci/run`) runs `make -j6 test THREADS=12`, which adds the ECO
configuration's lock, design, bench, coverage and mutants, the patched
copy's model and case checks, and the self-test of the ECO's cone proof
(`make prove-check`, a few seconds) beside release 1.2's. On clean clones with
an empty HOME, on an otherwise idle machine, it passed in 1,498 s at
commit 8b9fc19 and in 1,277 s at commit c4f1ae0, whose tests are the same
(run r16). The flow to the repaired database binds: synthesis
658 s, placement 614 s, repair 52 s, then the early sign-off and the
floorplan check. Every bench target ends during synthesis (the mutants of
either configuration in about 230 s, bench and coverage in under 110 s),
but in the first of those runs synthesis took 658 s beside them against
489 s alone (run r15), so CI can run up to five minutes over its 20-minute
aim. At `THREADS=8` (commit
810236f) it took 1,579 s. At commit ade7adc (run r17) a clean clone passed
in 2,007 s, but beside the 12-thread detailed route of the ECO, so that
figure says nothing about an idle machine. At commit 58b154e (run r18) a
clean clone passed in 1,662 s, again beside a 12-thread route of the ECO;
the clone before it, at 4081122, failed `eco-cases-check` because an edit
to the cases README left the case patch's backup file, which 58b154e
undid. At commit 1e81d42 a clean clone passed in 1,629 s on an otherwise
idle machine (run r18), about seven minutes over the 20-minute aim; the
flow to the repaired database bound it again (synthesis 634 s, placement
722 s, repair 79 s). At commit 4801c55, which adds `make corner-check` (the
self-test of the corner check, under a second), a clean clone passed in
1,633 s beside the ECO's views and sign-off (run r19; synthesis 637 s,
placement 760 s, repair 57 s). At commit ba93470 a clean clone passed in
2,270 s at the lowest priority beside release 1.2's detailed route in run
r20, so that figure too says nothing about an idle machine. Since commit
0cac9bd, `make test` starts the flow first and runs the four sign-off
benches at `nice -n 10`, with six jobs: a clean clone passed in 2,048 s
with nothing else running (run r21), with synthesis 860 s and placement
871 s, on a day when synthesis alone took 770 s (489 s in run r15), so the
benches cost synthesis about 90 s where they had cost about 170. A clean
clone of commit 18ec8d2 passed in 2,026 s the same day (synthesis 859 s). The flow's ECO stage and both configurations'
full sign-off run only in `make signoff` and `make eco-signoff`, never in
CI.

Before the ECO targets, CI (`make -j2 test THREADS=8`) passed in 1,193 s at commit
e23d86c. `.ci/run` with an empty HOME on a clean clone of commit 53e04cf
passed in 1,366 s at the lowest priority beside a 12-thread flow run, and
on a clean clone of commit 0314355 in 1,196 s on an otherwise idle
machine.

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
| `eco/` | release 1.3: patches of the RTL, model, cases and bench, the ECO's design file, and the ECO stage's scripts |

## Tools

The project needs the `signoff` command (sign-off of every check), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test: model self-checks, cases up to date, unit bench, the self-tests of the cone proof and the corner check, four-state reset run, `signoff run --only lock,design,bench,coverage`, mutants, the flow through setup repair, `signoff run --early` on the repaired database and the floorplan and chain check, and the ECO configuration's model, case, bench, coverage and mutant checks on the patched copy |
| `make cases` | regenerates `tests/cases/` from the model |
| `make final` | the flow to the routed database `build/kainji_eq/final.odb` (synthesis, scan, floorplan, power grid, placement, repair, clock tree, global route, detailed route, ECO) |
| `make gds` | streams `build/kainji_eq/final.gds` with KLayout |
| `make views` | LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC under `build/kainji_eq/views/` |
| `make views-release` | copies the LEF and Liberty views into `views/` |
| `make picture` | placement by unit, `doc/img/place.svg` |
| `make worst-paths` | five worst setup paths at SS and hold paths at FF by unit, from the last sign-off run |
| `make signoff` | builds GDS and the views, runs the full `signoff run signoff/kainji_eq.toml` and the own checks: scan shift, four-state run, gated-flop and SLVT shares, skew and insertion at each corner, floorplan, fill and decap share on the routed database; then builds the ECO and runs `make eco-signoff`. With `make -j2 signoff` release 1.2's part runs while the ECO stage builds (the two sign-off runs never overlap); `SIGNOFF_JOBS` sets sign-off's `-j` (default `THREADS`) |
| `make eco-src` | the patched copy of release 1.3 under `build/eco/src` |
| `make eco-bench`, `make eco-mutants` | the ECO configuration's lock, design, bench and coverage, and its mutants, on the patched copy |
| `make eco-cones` | synthesizes the patched RTL with the frozen script and cuts the changed cones at nets proved equal to release 1.2's (`eco/cones.py`) |
| `make eco-place`, `eco-route`, `eco-final` | the ECO stage on release 1.2's `final.odb`: new cells placed with every other cell locked, new scan flops, guides, the held route of the changed nets in rounds (`eco/route_held.py`, `ECO_ROUTE_ROUNDS`), extraction and SLVT swaps |
| `make eco-report`, `make eco-picture` | slack at the changed endpoints before and after, paths through the new cells; the new cells marked on the block |
| `make eco-signoff` | GDS, views, `signoff run signoff/kainji_eq_eco.toml` and the own checks on the ECO database, `make eco-prove` among them |
| `make eco-prove` | the BDD proof of the register that sign-off's `equiv` leaves undecided, and the same proof with the D driver inverted, which must fail |
| `make prove-check`, `make corner-check` | self-tests of `eco/prove_cone.py` and `eco/corner_check.py` on hand-written cases under `tests/cases/` |

A stage reruns when the content of its scripts or inputs changes. `.ci/run`
installs what it needs and calls `make -j6 test THREADS=12`.
