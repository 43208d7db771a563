# Kainji-EQ

Kainji-EQ is the burst-mode adaptive equalizer and reduced-state MLSE receiver of
one 50G-PON OLT upstream port. It takes sixteen 6-bit ADC samples per advancing
cycle, trains a four-lane copy of its feed-forward equalizer on each burst's
preamble, hands the trained taps to the 16-lane main FFE through a 256-cycle
delay line, tracks them on the detector's decisions, and delivers 16 decisions
and 16 soft values per advancing cycle to the FEC. Per-ONU taps live in a
256-entry tap store. The block is one flat ASAP7 hard macro, `kainji_eq`, with
one clock at 1.0 GHz and five SRAM macros.

![Placement of kainji_eq](doc/img/place.png)

Placed block, run r03: the five SRAM macros (dark), flops coloured by unit (detector red, main FFE blue, trainer green, delay line amber, burst controller violet), other cells grey. Samples enter on the west edge and decisions leave on the east.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput | 16 symbols per advancing cycle | 16 in every bench run | bench, commit 1ace991 |
| latency | at most 300 advancing cycles, constant | 281 in every run, spread 0 | bench, commit 1ace991 |
| recall and writeback | within 24 advancing cycles of guard | worst 1 | bench, commit 1ace991 |
| bench against the model | every output word | 11 of 11 runs match | bench, commit 1ace991 |
| bench on netlists | every run on the synthesized and final netlist | 22 of 22 pass (global-route netlist) | signoff gatesim, run r04, commit 5afb172 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | signoff mutants, commit 1ace991 |
| coverage | 90% of lines and branches | 100% and 100% (one exclusion) | signoff coverage, commit 1ace991 |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps | WNS 0 after sign-off | -2.4 ps after global-route repair, TNS -4.2 ps | run r04, commit 5afb172 |
| hold at FF, 8 ps | met after sign-off | +5.0 ps after global-route repair (SS +16.7 ps) | run r04, commit 5afb172 |
| size | about 50,000 placed cells | 83,386 cells after global route | run r04, commit 5afb172 |
| scan | 16 chains, every flop but the synchronizer | 11,017 flops, chains of 688 and 689, shift simulation passes | run r04, commit c31d33f |
| clock-gated flops | at least 85% on the routed netlist | 98.97% on the clock-tree database | run r04, commit 3e4d2cc |
| SLVT share | at most 32% of cells | 0.97% after global route | run r04, commit 5afb172 |
| clock skew | at most 60 ps (own budget) | 115.4 ps at SS on tree b', 95 ps on the kept tree (placement estimate) | run r04 |
| insertion delay | at most 400 ps at SS (own budget) | 417 ps on the kept tree (placement estimate) | run r04 |
| floorplan | 1.5:1, 52% at floorplan, pins by side | 1.495:1, 51.8%, every floorplan and chain check passes | run r04, commit 66f12cb |
| static IR drop | at most 3% per rail | not run | none |
| sign-off | SIGNOFF PASS | not run on a routed block | none |

## Status

Figures name their run in `runs/` and the commit it was made from. The
block is **not signed off**. What is closed: the specification and
interface, the bit-exact reference model, the RTL of every unit at full size
(`FFE_TAPS = 3`), the self-checking bench (eleven runs, all matching the
model), mutants and coverage, both SDC files, and the flow through synthesis,
scan flop replacement, floorplan, power grid, placement with scan stitching,
setup repair, clock tree and global route. CI runs the flow to the repaired
database with `signoff run --early`, the floorplan and chain check and the
four-state reset run.

What is open:

* Size: the block places at about 77,000 cells before the tree and 83,400
  after it, against the target of about 50,000. The detector alone is about
  42,600 cells (runs/r01-first-synthesis.rst).
* The register pairing of sign-off's `rtl` check fails on the global-route
  netlist: 157 registers' next states differ and 162 RTL registers have no
  partner, because synthesis merges equal register bits and re-encodes the
  packet decoder's state. The bench passes on the same netlist (`gatesim`).
* Clock skew and insertion miss the specification's own budgets (run r04).
* Detailed routing, the ECO stage, GDS, IR and the full sign-off run are
  recorded in `runs/` as far as they went.
* The reset of FFE tag-pipe stages 6 to 24 is redundant (the tracking enable
  is held off for 23 cycles after reset), which leaves two mutants that no
  port can observe; two more survivors are equivalent by construction
  (`tests/cases/README.md` lists the cases).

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
| `make signoff` | builds GDS, runs the full `signoff run signoff/kainji_eq.toml` and the own checks: scan shift, four-state run, gated-flop and SLVT shares, skew and insertion at each corner, floorplan on the routed database |

A stage reruns when the content of its scripts or inputs changes. `.ci/run`
calls `make test`.
