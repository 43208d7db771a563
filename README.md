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
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | signoff mutants, commit 1ace991 |
| coverage | 90% of lines and branches | 100% and 100% (one exclusion) | signoff coverage, commit 1ace991 |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps | WNS 0 after sign-off | +4.0 ps after setup repair, TNS 0, placed, ideal clock | run r03, commit 926d197 |
| hold at FF, 8 ps | met after sign-off | -10.9 ps placed, ideal clock, not yet repaired | run r03, commit 926d197 |
| size | about 50,000 placed cells | 76,247 placed cells | run r03, commit 926d197 |
| SLVT share | at most 32% of cells | 4 of 76,247 cells (0.01%) | run r03, commit 926d197 |
| floorplan | 1.5:1, 52% at floorplan, pins by side | 1.499:1, 51.9%, every floorplan check passes | run r03, commit 926d197 |
| constraints | both modes, every corner | `signoff --early` PARTIAL with lock, sdc, constrained, exceptions and taps passing (run r02) | run r03, commit 926d197 |
| clock-gated flops | at least 85% on the routed netlist | not measured: no routed netlist yet | none |
| static IR drop | at most 3% per rail | not run | none |
| sign-off | SIGNOFF PASS | not run: the block is not routed | none |

## Status

Figures name their run in `runs/` and the commit it was made from. The
block is **not signed off**. What is closed: the specification and
interface, the bit-exact reference model, the RTL of every unit at full size
(`FFE_TAPS = 3`), the self-checking bench (eleven runs, all matching the
model), mutants and coverage, both SDC files, and the flow through synthesis,
floorplan, power grid, placement and setup repair, which CI runs to the
repaired database with `signoff run --early` and the floorplan check.

What is open:

* Size: the block places at about 76,000 cells against the target of about
  50,000. The detector alone is about 42,600 cells (runs/r01-first-synthesis.rst).
* Hold at FF is not repaired yet, and there is no clock tree, routing, scan
  insertion, GDS, IR analysis or full sign-off run.
* The clock-gated flop share, the SLVT share on the final netlist, skew and
  insertion delay are not yet measured by the project's own scripts.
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
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the floorplan check |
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
| `make test` | the CI test: model self-checks, cases up to date, unit bench, `signoff run --only lock,design,bench`, mutants, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | `signoff run signoff/kainji_eq.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid and placement into `build/kainji_eq/` |

`.ci/run` calls `make test`.
