# Aldhibah VLSU

The Aldhibah VLSU is the vector load-store unit of a vector DSP core: 16
lanes of 32 bits, unit-stride, strided and indexed loads and stores, on
64 KB of data memory in eight banks of four `fakeram_256x64` macros. It is
implemented in ASAP7 at 800 MHz (1.25 ns at the SS corner) as eight
identical `vlsu_bank` partitions around a spine, and a top level `vlsu`
that holds the ports, address generation, conflict arbiter, return
crossbar and APB-started March C- BIST.

![Routed top level with its eight partitions](runs/bist_reset_run_top_route.png)

The picture is the routed top level of the sign-off run at `002abc0`
with its eight partitions (runs/bist_reset_run.rst); the ECO round of
`5ba1031` changes no wire or cell outline in it.

## Status

Release 1.1 is signed off at commit `5ba1031` (runs/skew_eco_run.rst).
Its layout up to the routed top was built in one build folder, from
empty, by `make signoff` at `bb9007d` (the partition) and `002abc0` (the
top), whose stage inputs up to that point are those of `5ba1031`
(runs/bist_reset_run.rst). Its top ECO round, views and sign-off runs
come from `5ba1031`. One `make signoff` from an empty build folder at
`858113e` gives the same routed databases, netlists and views at both
levels, and SIGNOFF PASS at both levels with every figure equal but the
simulation run time, in one call of 4 h 39 min (runs/rebuild_run.rst).

**Both levels give SIGNOFF PASS, and every own check that has a limit
passes.**

* `vlsu_bank`: SIGNOFF PASS, 27 checks pass (`--record`); `--release`
  SIGNOFF PASS, 28 pass.
* `vlsu`: SIGNOFF PASS, 28 checks pass (`--record`); `--release` SIGNOFF
  PASS, 29 pass.
* Flat timing over both levels: setup, hold, insertion and skew pass
  (skew 90.1 ps at SS, 86.7 ps at FF, against 100 ps).

The GDS read-back's self-test refuses its three spoiled copies, and the
tables of doc/handoff.rst and doc/integration.rst are generated from this
build (run `release_1_1`).

What is closed: setup and hold at both corners of both modes at both
levels (partition +3.7 ps and +8.8 ps, top +20.4 ps and +4.6 ps) and in
flat timing over both levels (+6.0 ps, +4.6 ps); slew and capacitance
at both levels (top worst 287.5 ps, partition 306.4 ps, against 320 ps;
fanout is limited by neither the Liberty nor the SDC, so sign-off judges
none); flat clock insertion (572.0 ps) and skew (90.1 ps) within their
limits; register clock-pin
slew (25.8 ps at the top, 45.5 ps in the partition, against 60 ps);
equivalence, RTL and gate simulation, LVS, DRC (on the windows that the
command draws: 297 of the top's 1,482, 36 of the partition's 120),
routing, power and IR at both levels; both die-area goals and the
partition's 54% utilization; the whole-die and eight-instance IR drop at
1.25 times peak; scan shift through all 48 chains and BIST on the routed
netlists, with the core reset sweep; the four-state reset simulation at
depths 8, 16 and 24; the models' comparison with flat timing.

What is open: the store-rate misses listed below and in
`signoff/pending`; the tree step's balance of the top's clock feeds
(`flow/vlsu/clock_balance.tcl`), which cannot delay the partitions'
clock pins when a feed is at its last stage and still late, as the feed
of the large clock gates was by 25.1 ps at SS on placement parasitics,
so that the column swaps of the ECO round stand in for it on this layout
and a new placement or tree may need others (runs/skew_window.rst); and the top's hold-buffer share, 14.99%
against an aim of a few percent. Most of those buffers delay the input
ports of the core clock, whose hold budget counts from the mean clock
arrival, with chains of `BUFx2` behind each port. A trial that repairs
hold with the kit's delay cells (`HB4xp67`, about 36 ps each at FF)
brought the top of an earlier build to 5.44% with every flat check and
six sign-off items passing (runs/hold_cells.rst); it is not in the flow.
The testbench's `+sq_depth` argument is not checked against the depth
that the bench was built with: a run of the depth-8 build with
`+sq_depth=24` still passes.
The clock pins of the clock gates, which sign-off's clock-slew item does
not count, read up to 59.7 ps at TT, in `u_return`, against the 60 ps of
the registers' limit (an OpenSTA session on the routed top,
`runs/clock_gate_slew.tcl`, not a project check).

## Targets and results

The table gives each target of the specification against the figure of
release 1.1 (runs/skew_eco_run.rst), unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| unit-stride rate | 1000 per kcycle | 1000 | sign-off bench, both levels |
| gather excess cycles | 0 | 0 | same |
| load latency | at most 8 cycles | 7 | same |
| unit-stride rate, words of every bank on one macro with more than one access of it per vector | 1000 | 500 for partial-word stores alone (listed miss `sq_one_macro`); 667 for loads alternating with them, derived | `sq_full` run of the bench; derivation in the Aldhibah VLSU interface, section 10 |
| unit-stride rate at `SQ_DEPTH` 8, random-word partial stores | 1000 | streams of 3,000 stores: 983 on average, 976 to 989 over 500 streams; the 1,200 stores of the `sq_full` run: 983 on average, 973 to 995 over 500 streams (listed misses) | `runs/sq8_seeds.sh` on the build of `tests/run_sq8.sh`, seeds 1 to 500, `858113e` (runs/sq8_seeds.rst) |
| RTL line and branch coverage, top | 90% | 99.6%, 99.5% | top sign-off |
| mutants caught, top, all and control | 85%, 70% | 93.3%, 90.0% | top sign-off |
| RTL coverage and mutants, bank | 90%; 85%, 70% | 100%, 100%; 96.7%, 95.0% | bank sign-off |
| bank cells at first synthesis | nearest 20,000 | 15,966 at `SQ_DEPTH` 24 | bank sign-off |
| top cells at first synthesis (own logic) | 19,000 planned | 32,771 | top sign-off |
| bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed; `--release`: SIGNOFF PASS, 28 passed | `signoff run signoff/vlsu_bank.toml -j 3 --record`; `--release -j 4` |
| bank setup and hold | 0 | setup +3.7 ps at SS, hold +8.8 ps at FF | bank sign-off |
| bank die area | at most 11,550 um2 | 11,358 um2 (116.208 x 97.74 um) | bank sign-off |
| bank utilization, routed | 54% within one point | 53.89% | `scripts/check_area.py` |
| bank IR drop (own share) | 0.6% | 0.43% (2.98 mV) | bank sign-off |
| bank power, workload at TT | | 14.3 mW | bank sign-off |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed; `--release`: SIGNOFF PASS, 29 passed | `signoff run signoff/vlsu.toml -j 10 --record`; `--release -j 10` |
| slew, top and bank | 320 ps | 287.5 ps and 306.4 ps at SS, 0 pins over | sign-off |
| top setup and hold | 0 | setup +20.4 ps, hold +4.6 ps | top sign-off |
| register clock-pin slew at TT | 60 ps | 25.8 ps top, 45.5 ps bank | sign-off |
| top die area, outline | at most 147,000 um2; 2.2:1 | 145,353 um2 (565.488 x 257.04 um); 2.2000:1 | top sign-off, `scripts/check_area.py` |
| routing | 0 violations | 0 (both levels); DRC deck 0 on 297 of 1,482 windows (top) | sign-off |
| power, workload at TT | | 135.8 mW (clock network 4.8 mW, macros 114.6 mW) | top sign-off |
| flat timing, both levels | 0 | setup +6.0 ps SS, hold +4.6 ps FF, func and shift | `make flat-timing` |
| clock insertion and skew, flat | 595 ps; 100 ps | 572.0 ps SS, 408.1 ps FF; 90.1 ps SS, 86.7 ps FF | same |
| SLVT share, both levels | at most 28% | 15.8% of 188,656 cells | `scripts/check_vt.py` |
| hold buffers, top | a few percent | 7,434 (14.99% of 49,608 cells): 5,269 port, 468 scan, 0 macro, 1,697 functional (miss); bank 949 (5.46%); trial with delay cells on an earlier build 2,436 (5.44%), not in the flow | `scripts/hold_buffers.py`; runs/hold_cells.rst |
| IR drop, whole die at 1.25 times peak | 3% (21 mV) | 6.98 mV (1.00%) VDD, 7.56 mV (1.08%) VSS; top's own cells 4.77 mV; maps of the run at `002abc0`, which read the same figures, `runs/ir_die_bist_reset_run_vdd.png`, `runs/ir_die_bist_reset_run_vss.png` | `make ir-die` |
| IR drop, eight instances at 1.25 times peak | 3% (21 mV) | 10.96 mV (1.57%) VDD, 9.78 mV VSS, instance 4 | `make ir` |
| IR drop, top sign-off at peak | 1.8% | 1.32% (9.26 mV) | top sign-off |
| scan chains | at most 1,000 flip-flops | bank 4 of 796; top 15 of 489 or 490 and one of 77 | `make scan-shift-routed` |
| scan shift, routed netlists | every chain | 48 of 48 | `make scan-shift-routed` |
| four-state reset simulation | no unknown control output | 139 passed, 0 failed, at `SQ_DEPTH` 8, 16 and 24 | `make reset-x` |
| BIST simulation on the final netlists | both runs pass | pass (19,495 and 122,022 cycles, the second with the core reset sweep), self-test fails as it must | `make bist-netlist` |
| timing models against flat timing | listed with causes | PASS at SS, TT and FF for both levels | `make compare-models` |

Figures that rest on the macro's typical-only timing view are estimates.
Mutants that survive the bank's sign-off run are the test-mode override of
the drain slots' clock gates (`test_enable` stuck at 0), which no stated
port behaviour in the functional or shift mode can show.

Four mutants survive the top's run at `5ba1031`, the same four as at
`e96c092`. None of them changes an outcome that the specification
defines at the ports.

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
(`make flat-timing`) is the check for these paths. The comparison of the
models with flat timing (`make compare-models`, runs/model_compare.rst)
found that the models' setup and hold checks carry no OCV derate, so the
top's sign-off reads hold at a partition input 10 to 18 ps better at FF
than flat timing does.

## Use

    make test            # the CI checks (also run by .ci/run)
    make place-bank      # bank partition through placement
    make eco-bank bank-handoff            # bank tree, routing, its ECO round, then its views
    make floorplan-top place-top          # top level through placement
    make cts-top route-top final-top eco-top top-handoff   # top tree, routing, ECO round, views
    make handoff         # every view in build/handoff, GDS read back, manifest
    make check-gds-selftest                # the GDS read-back on the real GDS and three spoiled copies
    make handoff-figures HANDOFF_RUN=... HANDOFF_COMMIT=...           # tables of doc/handoff.rst
    make integration-figures INTEGRATION_RUN=... INTEGRATION_COMMIT=...   # tables of doc/integration.rst
    make signoff         # both levels from a clean checkout, sign-off, own checks (hours)
    make flat-timing check-area check-vt hold-buffers      # own checks across both levels
    make ir ir-die       # IR drop of each partition instance, and of the whole die
    make compare-models  # timing models against flat timing of their netlists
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

`make signoff` runs what does not wait for the other level beside it: the
top's synthesis beside the partition's flow, the partition's sign-off
(`SIGNOFF_BANK_THREADS`, 3 threads) beside the top's flow, the top's
sign-off once the partition's has ended (its `levels` item reads the
partition's run), and the own checks beside the top's sign-off
(`SIGNOFF_TOP_THREADS`, 10). The flow
stages keep their pinned thread counts (8 for the bank, 12 for the top),
and each flow call runs its steps in order. Each stage writes its time and
peak memory beside its stamp (`STAGE.time`), each level's views are written
three corners at a time, and the own checks run three at a time
(`SIGNOFF_CHECK_JOBS`), each with its log, time and peak memory in
`build/checks/logs`. In the sign-off run at `39e6ef0` the partition's flow took about two
hours (route 53 min, ECO round 53 min), the top's flow about 100 min
(route 65 min, beside a trial in another folder), the top's sign-off
about 40 min at ten threads, and the two IR checks, one after the other,
75 min; the whole `make signoff` took 4 h 57 min with a peak of 28.2 GB
in the top's route (runs/signoff_run.rst). Runs of the sign-off
command that judge part of a level (`make signoff-quick`,
`signoff-function`, `early`) write to `build/signoff_part`, so that they do
not empty a level's whole run, which the top's check of its partitions
reads.

## Hand-off views

`make handoff` collects the views of both levels in `build/handoff`, sets
each Liberty view's area to its outline, writes one SDC for each mode of
each level, reads the top GDS back against the top database
(`scripts/check_gds.py`) and writes a manifest with each file's size and
SHA-256. The views and their checks are described in doc/handoff.rst, and
the integration notes in doc/integration.rst.

| File | Content |
|---|---|
| `vlsu.gds` | layout, with the partitions' GDS |
| `vlsu.lef`, `vlsu_bank.lef` | abstracts of the top and of the partition |
| `vlsu_ss.lib`, `vlsu_tt.lib`, `vlsu_ff.lib` | top timing models, each written in a session of its own |
| `vlsu_bank_ss.lib`, `vlsu_bank_tt.lib`, `vlsu_bank_ff.lib` | partition timing models |
| `vlsu.v`, `vlsu_bank.v` | routed netlists, partitions as `vlsu_bank` instances |
| `vlsu_ss.spef` ... `vlsu_bank_ff.spef` | parasitics of each level at each corner |
| `vlsu_func.sdc` ... `vlsu_bank_shift.sdc` | constraints of each mode of each level |

## RTL freeze

The RTL in `rtl/` was frozen at commit `5a50508`, with `SQ_DEPTH` 24 in
`rtl/vlsu_pkg.sv`, which is the only place that sets it. After the freeze,
the top's RTL was changed once, at `bb9007d` and `4382344` (the BIST result
kept through a core reset, and the banks and the top's credits sized by the
package alone), and both levels were laid out again by `make signoff`
rather than by an ECO. A later change to the RTL is made as an ECO: a patch
in `eco/` that make applies to a copy, a script on the frozen database, and
a sign-off configuration of its own. The ECO rounds of both levels are
stages of the flow, and no script of an earlier ECO or metal change is kept
outside it.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its asap7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3. `make model`
also needs `rumur` (Debian package), and the flow's stage recipes and
`make signoff` GNU `time` (`/usr/bin/time`, Debian package `time`, which
`.ci/run` installs when it is missing) for each stage's time and peak
memory (`STAGE.time` beside each stamp, read by `scripts/stage_times.py`).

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
