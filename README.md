# Aldhibah VLSU

The Aldhibah VLSU is the vector load-store unit of a vector DSP core: 16
lanes of 32 bits, unit-stride, strided and indexed loads and stores, on
64 KB of data memory in eight banks of four `fakeram_256x64` macros. It is
implemented in ASAP7 at 800 MHz (1.25 ns at the SS corner) as eight
identical `vlsu_bank` partitions around a spine, and a top level `vlsu`
that holds the ports, address generation, conflict arbiter, return
crossbar and APB-started March C- BIST.

![Placed top level with its eight partitions](runs/top_place.png)

The placed bank partition is shown in `runs/bank_place_sq24.png`.

The design is **not signed off**. It is placed at both levels and has not
yet been routed; the open items are listed in `signoff/pending` and below.

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run and the commit it came from.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| unit-stride rate | 1000 per kcycle | 1000 | `signoff --only bench`, `acb72e6` |
| gather excess cycles | 0 | 0 | same |
| load latency | at most 8 cycles | 7 | same |
| unit-stride rate at `SQ_DEPTH` 8, consecutive partial stores | 1000 | 1000 | `tests/run_sq8.sh`, `ef5bbfe` |
| unit-stride rate at `SQ_DEPTH` 8, random-word partial stores | 1000 | 982 and 994 (listed misses) | `tests/run_sq8.sh`, `81e0e09` |
| RTL line and branch coverage | 90% | 99.6%, 99.5% | `signoff --only coverage`, `acb72e6` |
| mutants caught, all and control | 85%, 70% | 90%, 70% | `signoff --only mutants`, `81e0e09` |
| bank cells at first synthesis | nearest 20,000 | 15,968 at `SQ_DEPTH` 24 | runs/bank_sq_depth.rst |
| top cells at first synthesis (own logic) | 19,000 planned | 32,810 (return crossbar 15,834) | `make synth-top`, three thresholds, hierarchy kept |
| bank placed WNS at SS | no worse than -62 ps | 0 ps | runs/index.rst, row 16 |
| bank utilization, aspect | 54%, 1.2:1 | 54.5% placed, 58.0% after the tree, 1.20 | runs/index.rst, rows 16 and 17 |
| bank SLVT share | at most 28% | 15.9% placed, 13.7% after the tree | same |
| top placed WNS at SS | no worse than -62 ps | 0 ps, worst register path +70.7 ps, on a bank abstract from its placement (estimate) | runs/top_spine.rst, run 7, `make bank-place-views place-top BANK_VIEWS=$PWD/build/flow/vlsu_bank/views_place` |
| top spine height, overflow | from congestion | 56.16 um, 0 overflow | runs/top_spine.rst |
| four-state reset simulation | no unknown control output | 123 passed, 0 failed | `tests/reset_x/run.sh` |

Figures that rest on the macro's typical-only timing view are estimates.
Clock tree, routing, GDS, IR drop, DRC and LVS have not been run to
completion.

## Use

    make test            # the CI checks (also run by .ci/run)
    make place-bank      # bank partition through placement
    make place-top       # top level through placement
    make cts-bank route-bank final-bank   # bank clock tree, routing, GDS
    make model           # Murphi models of the bank protocol (outside CI)
    make bench           # the testbench's runs under Verilator
    make sq8             # the SQ_DEPTH 8 store-stream build

`make test` runs `signoff --only lock,design,bench` on both levels,
coverage and mutants, the reference model's checks, the four-state reset
simulation and its self-test, the `SQ_DEPTH` 8 build, the bank flow through
global placement with its constraint, placement and supply checks,
`signoff --early` on both levels, and the floorplan check on a good and a
spoiled database.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its asap7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3. `make model`
also needs `rumur` (Debian package).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, bank chapter, review record |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench, SRAM and ICG models |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/` | generated cases, reset simulation, own scripts |
| `constraints/` | SDC by level and mode |
| `flow/` | flow library and per-block setup, floorplan, grid and clock files |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs, run records, layout pictures |
| `scripts/` | floorplan checks and helpers |
