# Aldhibah VLSU

The Aldhibah VLSU is the vector load-store unit of a vector DSP core: 16
lanes of 32 bits, unit-stride, strided and indexed loads and stores, on
64 KB of data memory in eight banks of four `fakeram_256x64` macros. It is
implemented in ASAP7 at 800 MHz (1.25 ns at the SS corner) as eight
identical `vlsu_bank` partitions around a spine, and a top level `vlsu`
that holds the ports, address generation, conflict arbiter, return
crossbar and APB-started March C- BIST.

![Routed top level with its eight partitions](runs/top_repeater_route.png)

The routed bank partition is shown in `runs/bank_route.png`.

The design is **not signed off**. Both levels are routed to GDS, with the
partitions' GDS in the top's, and both give SIGNOFF PASS: the bank
partition, and the top's last stage (`hold_eco`, runs/top_repeater_eco.rst)
with setup +12.73 ps and hold +2.37 ps in both modes at every corner and
no pin over the slew limit. The project's own flat checks across both
levels pass (setup, hold, clock insertion and skew). The bank's
utilization (59.5% against 54%) misses, and so do the store-stream rates
listed in `signoff/pending`. The sign-off figures come from the stages
built one after another in one build folder; no single `make signoff`
run from a clean checkout has been made.

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run and the commit it came from.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| unit-stride rate | 1000 per kcycle | 1000 | `signoff --only bench`, both levels |
| gather excess cycles | 0 | 0 | same |
| load latency | at most 8 cycles | 7 | same |
| unit-stride rate, partial-word stores all on one macro of each bank | 1000 | 500 (listed miss) | `sq_full` run of the bench |
| unit-stride rate at `SQ_DEPTH` 8, consecutive partial stores | 1000 | 1000 | `tests/run_sq8.sh`, `ef5bbfe` |
| unit-stride rate at `SQ_DEPTH` 8, random-word partial stores | 1000 | 982 and 994 (listed misses) | `tests/run_sq8.sh`, `81e0e09` |
| RTL line and branch coverage, top | 90% | 99.6%, 99.5% | `signoff --only bench,coverage,mutants`, `e96c092` |
| RTL coverage and mutants, bank | 90%; 85%, 70% | 100%, 100%; 96.7%, 95.0% | `signoff run signoff/vlsu_bank.toml --record` at `99abbbb` |
| mutants caught, top, all and control | 85%, 70% | 93.3%, 90.0% | `signoff --only bench,coverage,mutants`, `e96c092` |
| bank cells at first synthesis | nearest 20,000 | 15,966 at `SQ_DEPTH` 24 | runs/bank_sq_depth.rst |
| top cells at first synthesis (own logic) | 19,000 planned | 32,810 (return crossbar 15,834) | `make synth-top` |
| bank placed WNS at SS | no worse than -62 ps | 0 ps | runs/index.rst, row 16 |
| top placed WNS at SS | no worse than -62 ps | 0 ps, worst register path +69.7 ps (estimate on bank views) | runs/index.rst, row 20 |
| bank routed setup and hold at SS and FF, sign-off | 0 | +10.7 ps, +6.0 ps after two ECO rounds | runs/bank_eco_rails.rst |
| bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/vlsu_bank.toml --record` at `99abbbb`, runs/signoff.csv |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `signoff run signoff/vlsu.toml -j 10 --record` on hold_eco at `65c4675`, runs/signoff.csv |
| bank utilization | 54% | 54.5% placed, 59.5% routed (miss) | `scripts/check_area.py` on sq24_eco2 |
| bank SLVT share | at most 28% | 12.5% routed | `scripts/check_vt.py` |
| bank IR drop (own share) | 0.6% | 0.366% VSS, 0.362% VDD | runs/bank_eco_rails.rst |
| bank power, workload at TT | | 14.6 mW | same |
| IR drop, eight instances under the top grid | 3% | 1.58% worst, instance 4 (routed bank) | runs/ir_instances.rst |
| top routed setup and hold, sign-off | 0 | pass in both modes at every corner: setup +12.73 ps, hold +2.37 ps | same, runs/top_repeater_eco.rst |
| top DRC, LVS, routing, equivalence | clean | pass, gate simulation and mutants too; the DRC deck ran on 292 of the die's 1,456 windows, as the command draws them, and two more draws (`--seed 2`, `--seed 3`) pass | same |
| top IR drop (own share) | 1.8% | 1.45% VDD, 1.33% VSS | same |
| flat timing, both levels | 0 | setup +12.2 ps at SS, hold +2.4 ps at FF, both modes | `make flat-timing` on hold_eco, runs/top_repeater_eco.rst |
| clock insertion, flat | at most 595 ps | 562.9 ps at SS, 396.4 ps at FF | same |
| clock skew, flat | at most 100 ps | 89.2 ps at SS, 77.9 ps at FF | same |
| SLVT share, both levels | at most 28% | 13.7% | `make check-vt` on hold_eco |
| scan chains | at most 1,000 per chain | bank 4 of 796, top 15 of 490 and one of 77 | `make check-bank-chains`, `tests/scan_shift` |
| scan shift simulation | every chain | bank 4 of 4 routed; top 48 of 48 on hold_eco with the routed bank | `tests/scan_shift/run.sh`, runs/top_repeater_eco.rst |
| top spine height, overflow | from congestion | 56.16 um, 0 overflow | runs/top_spine.rst |
| top outline, channels | 2.2:1, at most 12 um | 2.2000:1, 2.8 to 6.5 um | `scripts/check_area.py` on the routed top |
| four-state reset simulation | no unknown control output | 123 passed, 0 failed | `tests/reset_x/run.sh` |
| BIST simulation on the final netlists | both runs pass | pass, self-test fails as it must | `make bist-netlist` |
| top slew limit | 320 ps | 297.7 ps worst at SS, 0 pins over | sign-off on hold_eco, runs/top_repeater_eco.rst |

Figures that rest on the macro's typical-only timing view are estimates.
Mutants that survive the bank's sign-off run are the test-mode override of
the drain slots' clock gates (`test_enable` stuck at 0), which no stated
port behaviour in the functional or shift mode can show.

Four mutants survive the top's run at `e96c092`. None of them changes an
outcome that the specification defines at the ports.

| Mutant | Change | Why no run can fail |
|---|---|---|
| 7 | completion queue `available` compares `reserved_next` with bit 0 forced to 0 | the two differ only at a count of 7, and the count stops at 6 because a reservation needs `available` from the cycle before |
| 28 | bit 5 of the store-queue pick pointer of bank 0 inverted | the drain order and with it the cycle timing change (the `sq_full` run ends 5 cycles sooner), but every eligible entry is a correct pick, so data, ordering and the rate figures stay the same. Only a cycle-accurate model of the bank could tell the two apart. |
| 99 | broadcast store data also loaded while a scatter waits for its data beat | the first extra load falls on the edge at which the banks capture the previous vector's data, and the right beat is loaded before the scatter's first grant |
| 103 | return markers (`mark_valid`) without their reset | no load issues after the first reset cycle, so the four markers are clear long before the 32-cycle minimum reset ends |

## Checks the sign-off command does not make

The top's sign-off times each bank through its Liberty view. The view's
checks are scalars taken at a zero input slew, so the top's sign-off
passed a scan-in path that arrives at a partition pin with a 2,263 ps
edge, which flat timing fails by 245.5 ps. The views now carry a 250 ps
slew limit, which the flow's repair reads, but a sign-off run on
`grid_eco` with these views still judged none of the partition pins
(runs/top_final_eco.rst). Flat timing over both netlists
(`make flat-timing`) is the check for these paths.

## Use

    make test            # the CI checks (also run by .ci/run)
    make place-bank      # bank partition through placement
    make place-top       # top level through placement
    make cts-bank route-bank final-bank   # bank clock tree, routing, GDS
    make eco-bank bank-handoff   # bank ECO, then its hand-off views
    make cts-top route-top final-top      # top clock tree, routing, GDS
    make eco-top         # top ECOs: trunk nets, timing, grid, clock rebalance, repair, supply pins, Vt swaps, repeaters
    make top-handoff     # hand-off views of the top, from hold_eco
    make signoff         # both levels from a clean checkout, sign-off, own checks
    make ir              # IR drop of the eight partition instances
    make flat-timing check-area check-vt  # own checks across both levels
    make model           # Murphi models of the bank protocol (outside CI)
    make bench           # the testbench's runs under Verilator
    make sq8             # the SQ_DEPTH 8 store-stream build

`make test` runs `signoff --only lock,design,bench` on both levels,
coverage and mutants, the reference model's checks, the footprint test of
the threshold-voltage swaps on the kit's LEFs, the four-state reset
simulation and its self-test, the `SQ_DEPTH` 8 build, the bank flow through
global placement with its constraint, placement and supply checks,
`signoff --early` on both levels, the floorplan check on a good and a
spoiled database, and the scan chain check and a shift through every
chain of the placed bank, each also on a broken chain.

## Hand-off views

`make top-handoff` writes the views of the routed top (`hold_eco`) to
`build/flow/vlsu/views`. Each Liberty view is written in a session of its
own, with the partitions' Liberty view of the same corner and the SDC of
the functional mode without its driving cells; the same session extracts
that corner's SPEF. The partitions' own views come from
`make bank-handoff` in `build/flow/vlsu_bank/views`.

| File | Content |
|---|---|
| `vlsu.gds` | layout, with the partitions' GDS |
| `vlsu.lef` | abstract, 554.796 um by 252.18 um |
| `vlsu_ss.lib`, `vlsu_tt.lib`, `vlsu_ff.lib` | timing models, libraries `vlsu_ss`, `vlsu_tt`, `vlsu_ff` |
| `vlsu_ss.spef`, `vlsu_tt.spef`, `vlsu_ff.spef` | parasitics of the top's own nets |
| `vlsu.v` | netlist, partitions as `vlsu_bank` instances |
| `vlsu.sdc` | constraints of the flow |

## RTL freeze

The RTL in `rtl/` is frozen at commit `5a50508`, with `SQ_DEPTH` 24 in
`rtl/vlsu_pkg.sv`. Both levels are laid out from it. A later change to the
RTL is made as an ECO: a patch in `eco/` that make applies to a copy, a
script on the frozen database, and a sign-off configuration of its own.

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
