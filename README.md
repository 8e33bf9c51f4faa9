# Aldhibah VLSU

The Aldhibah VLSU is the vector load-store unit of a vector DSP core: 16
lanes of 32 bits, unit-stride, strided and indexed loads and stores, on
64 KB of data memory in eight banks of four `fakeram_256x64` macros. It is
implemented in ASAP7 at 800 MHz (1.25 ns at the SS corner) as eight
identical `vlsu_bank` partitions around a spine, and a top level `vlsu`
that holds the ports, address generation, conflict arbiter, return
crossbar and APB-started March C- BIST.

![Routed top level with its eight partitions](runs/top_m6c_route.png)

The picture is the top level of the straight flow, routed, after its ECO
round (run `m6c` of runs/top_m6.rst). The routed bank partition is shown
in `runs/bank_route.png`.

The design is **not signed off**. Each level runs synthesis, floorplan,
placement, clock tree, routing and one scripted ECO round, with no
instance named by hand (runs/bank_straight.rst, runs/top_m6.rst). The
bank partition, rebuilt this way at commit `974bfab`, is routed at 53.87%
utilization in a die of 11,358 um2 and gives SIGNOFF PASS (below).

The top level, routed again with its clock trunk, root and branches on M6
and M7 as the plan has them, its port budgets in the flow measured against
the mean clock arrival of all registers of both levels, and an ECO round
of threshold-voltage swaps that changes no wire (run `m6c`, code of commit
`9e858a7`), passes every flat check over both levels: setup +5.0 ps, hold
+5.1 ps, clock insertion 541.5 ps and skew 85.5 ps. Its sign-off
(`signoff run signoff/vlsu.toml -j 10 --record`) passes every check but
one: two register clock pins reach 93.3 ps of clock slew at TT against
60 ps, on a tree-builder net that feeds them besides eight leaf buffers
(pending row `vlsu:clocks`, runs/top_m6.rst section 6). Its verdict is
SIGNOFF OPEN: 28 checks pass, including slack, electrical, LVS, DRC,
equivalence, gate simulation, IR, power, mutants and the partition's
level check, and clocks stood on the pending list. The tree step now gives
each register that the tree builder leaves on an upper level a leaf buffer
of its own: on run `m6d` of runs/top_m6.rst the worst register clock-pin
slew at TT is 41.9 ps (OpenSTA with the final SPEF). That run left one net
of `u_return` at 388.3 ps against the 320 ps slew limit, which the route
step's repair had judged within its 30% margin; the margin is now 40%.

The run before it (`m6b`, commit `48e9957`) had shown a fault of the chain
reorder: moving a `scan_out` port alone left its old net, which keeps two
functional loads, with the port's name, and the netlist written from the
routed top printed both nets by that name, so that equivalence, gate
simulation and power failed on `load_data[124]`. `flow/lib/scan_order.tcl`
now renames the old net and stops on any net that carries a port's name
without the port; on `m6c` those checks pass.

On `m6c` the top's views were rebuilt and the own checks pass: the
whole-die IR drop at 1.25 times peak is 6.38 mV (VDD) and 6.94 mV (VSS),
the netlist replay of the workload matches the RTL, the BIST runs and all
48 scan chains pass on the routed netlists, and the timing models of both
levels agree with flat timing within the listed causes. The single `make signoff` run
from a clean checkout is open. A rebuild of the partition from an
empty folder repeated its placement and tree byte for byte but not its
route step (47 more hold buffers), for a cause not yet found
(runs/top_m6.rst), so the partition that `make signoff` builds will need
its own sign-off.

The first routed top of the straight flow (`base` at `aa4a8c4`,
runs/top_straight.rst) had lost the function of two outputs: the chain
reorder had moved a buffer that served both a flip-flop's functional load
(`load_data[102]`) and a scan-out port. The netlist replay of `make ir-die`
found it before that top reached sign-off, and the port now moves alone;
the naming fault above was left by that fix.

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run and the commit it came from. Rows marked
*previous* come from the previous partition and top (`sq24_eco2`,
`hold_eco`), which the rebuild replaces.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| unit-stride rate | 1000 per kcycle | 1000 | bank sign-off bench, `974bfab` |
| gather excess cycles | 0 | 0 | same |
| load latency | at most 8 cycles | 7 | same |
| unit-stride rate, partial-word stores all on one macro of each bank | 1000 | 500 (listed miss) | `sq_full` run of the bench |
| unit-stride rate at `SQ_DEPTH` 8, consecutive partial stores | 1000 | 1000 | `tests/run_sq8.sh`, `ef5bbfe` |
| unit-stride rate at `SQ_DEPTH` 8, random-word partial stores | 1000 | 982 and 994 (listed misses) | `tests/run_sq8.sh`, `81e0e09` |
| RTL line and branch coverage, top | 90% | 99.6%, 99.5% | `signoff --only bench,coverage,mutants`, `e96c092` |
| mutants caught, top, all and control | 85%, 70% | 93.3%, 90.0% | same |
| RTL coverage and mutants, bank | 90%; 85%, 70% | 100%, 100%; 96.7%, 95.0% | bank sign-off, `974bfab` |
| bank cells at first synthesis | nearest 20,000 | 15,966 at `SQ_DEPTH` 24 | runs/bank_sq_depth.rst |
| top cells at first synthesis (own logic) | 19,000 planned | 32,810 (return crossbar 15,834) | `make synth-top` |
| bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `signoff run signoff/vlsu_bank.toml -j 4 --record` on `sq24_eco` (built at `974bfab`), run at `6c59b4e`; again at `9e858a7` (`-j 3`, 39 min, 28 passed, same figures) |
| bank setup and hold, sign-off | 0 | setup +9.6 ps, hold +5.8 ps | same |
| bank IR drop (own share) | 0.6% | 0.347% VDD, 0.359% VSS | same |
| bank power, workload at TT | | 14.3 mW | same |
| bank die area | at most 11,550 um2 | 11,358 um2 | same |
| bank utilization, routed | 54% within one point | 53.87% | `scripts/check_area.py` on `sq24_eco`, `974bfab` |
| bank hold buffers | a few percent | 923 (5.3% of 17,355 cells): 754 port, 151 scan, 18 functional | `scripts/hold_buffers.py` on `sq24_eco` |
| bank SLVT share | at most 28% | 15.0% | `scripts/check_vt.py` on `sq24_eco` |
| bank scan shift | every chain | 4 of 4 on the routed netlist | `tests/scan_shift/run.sh` on `sq24` before its ECO round |
| top die area, outline, channels | at most 147,000 um2; 2.2:1; at most 12 um | 145,353 um2 (565.488 x 257.04 um); 2.2000:1; 2.7 to 6.48 um | `make place-top` on the new partition, `aa4a8c4` |
| top global route | no overflow | 0, setup +21.0 ps, hold +10.0 ps after repair | `make route-top`, runs `m6b` and `m6c` (same result), runs/top_m6.rst |
| top routed, before its ECO round | 0 | 0 router violations; setup -15.0 ps, hold -7.0 ps, 0 slew pins (flow report) | `make route-top final-top`, run `m6c` (code of `9e858a7`), runs/top_m6.rst |
| top after its ECO round | 0 | 25 threshold-voltage swaps: setup +5.0 ps, hold +3.7 ps, 0 slew pins (flow report, port budgets against the whole design's mean) | `make eco-top`, same |
| flat timing, both levels, new partition | 0 | setup +5.0 ps SS, hold +5.1 ps FF, func and shift | `make flat-timing` on the top's `eco` of `m6c` with `sq24_eco` |
| clock insertion and skew, flat, new partition | 595 ps; 100 ps | 541.5 ps SS, 383.6 ps FF; 85.5 ps SS, 80.9 ps FF | same |
| SLVT share, both levels | at most 28% | 16.0% of 185,702 cells | `scripts/check_vt.py` on the top's `eco` of `m6c` and `sq24_eco` |
| top hold buffers | a few percent | 6,131 (13.1% of 46,862 cells): 2,914 port, 626 scan, 0 macro, 2,591 functional (miss; port registers clocked about 55 ps after the whole design's mean at FF, runs/top_m6.rst) | `scripts/hold_buffers.py` on the top's `eco` of `m6c` |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN on `m6c`: 28 passed, setup +5.02 ps, hold +5.09 ps, power 135.2 mW; open: clocks (93.3 ps clock slew at TT on 2 of 7,421 pins, pending row). Previous: SIGNOFF PASS on `hold_eco` at `65c4675` | `signoff run signoff/vlsu.toml -j 10 --record` on `m6c`, code of `9e858a7` |
| IR drop, whole die at 1.25 times peak | 3% (21 mV) | 6.38 mV (0.91%) VDD, 6.94 mV (0.99%) VSS; top's own cells 4.68 mV; maps `runs/ir_die_m6c_vdd.png`, `runs/ir_die_m6c_vss.png` | `make ir-die` on the top's `eco` of `m6c` and `sq24_eco`, runs/top_m6.rst section 7 |
| scan chains | at most 1,000 flip-flops | bank 4 of 796; top 15 of 489 or 490 and one of 77 | `scan_order.tcl` on `sq24` and the top's tree, runs/top_straight.rst |
| top spine height, global-route overflow | from congestion | 56.16 um, 0 overflow | runs/top_straight.rst |
| four-state reset simulation | no unknown control output | 123 passed, 0 failed | `tests/reset_x/run.sh` |
| BIST simulation on the final netlists | both runs pass | pass (19,495 and 9,638 cycles), self-test fails as it must | `make bist-netlist` on `m6c` and `sq24_eco` |
| top scan shift | every chain | 48 of 48 on the routed netlists | `make scan-shift-routed` on `m6c` and `sq24_eco` |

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
(`SIGNOFF_BANK_THREADS`, 3 threads) beside the top's flow, and the own
checks beside the top's sign-off (`SIGNOFF_TOP_THREADS`, 10). The flow
stages keep their pinned thread counts (8 for the bank, 12 for the top);
each level's views are written three corners at a time, and the own checks
run three at a time (`SIGNOFF_CHECK_JOBS`), each with its log, time and
peak memory in `build/checks/logs` (on run `m6c` of runs/top_m6.rst the
checks but the models' comparison took about 21 min this way, the models'
comparison 45 min, and the top's views about 4 min). The top's ECO round swaps threshold
voltages only and routes nothing, so it takes minutes where the round with
a fresh route took 69. From the stage times of the latest runs (listed in
runs/top_m6.rst, section 6) the whole run would take about four and a half
hours; it has not been run whole. Runs of the sign-off command that judge
part of a level (`make signoff-quick`, `signoff-function`, `early`) write
to `build/signoff_part`, so that they do not empty a level's whole run,
which the top's check of its partitions reads.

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

The RTL in `rtl/` is frozen at commit `5a50508`, with `SQ_DEPTH` 24 in
`rtl/vlsu_pkg.sv`. Both levels are laid out from it. A later change to the
RTL is made as an ECO: a patch in `eco/` that make applies to a copy, a
script on the frozen database, and a sign-off configuration of its own.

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
