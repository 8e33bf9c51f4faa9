.. ============================================================================
.. design_review.rst : review findings on the plan and their cover
.. ============================================================================

=====================
Design review record
=====================

1. Findings
===========

The plan was read against the requirements for faults in ordinary
operation, at limits and mode changes, and in its budgets. Each finding
below gives the failing case, its severity, the fix taken or the reason for
none, and the test or run that covers it. Bench runs are named by their
``+test=`` argument.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - The platform model of ``fakeram_256x64`` ORs each write into the
       stored word, so zeros written over ones leave ones and March C-
       fails its first r0 on every macro.
     - high
     - The project's own model of the macro, written from its ports and
       Liberty: a write replaces the word, and read data is unknown after a
       cycle without chip enable. It is the macro's model in every
       simulation, sign-off's included.
     - ``bist_fail`` (zeros over ones), ``bist``
   * - R2
     - A load one cycle behind a store to the same word matched the store
       queue before the store was inserted and returned the old word.
     - high
     - Stores combine, match and insert in cycle 4, and a load matches in
       cycle 4 against the queue as it stands at the start of the cycle.
     - Murphi pipeline model; ``directed`` (store then load on one word,
       every byte mask)
   * - R3
     - Separate macro input registers added a stage that the latency table
       left out, giving 8 cycles, or 9 with a repeater stage.
     - medium
     - The macro pins are driven from the spine-edge capture registers
       through the macro select, with hold buffers only. The latency is 7.
     - ``FIGURE load_latency_cycles`` in every run, goal at most 8
   * - R4
     - The store credit loop was 8 cycles, as long as the smallest queue,
       so ``SQ_DEPTH`` 8 could not sustain one partial-mask store per cycle.
     - medium
     - An entry is freed when it moves into a drain register that loads
       also search. The loop is derived in the bank chapter of the
       specification and is at most 6 cycles.
     - ``tests/run_sq8.sh`` (``SQ_DEPTH`` 8, partial-mask store stream,
       ``unit_stride_per_kcycle`` 1000)
   * - R5
     - Counting a credit per lane spent 2 credits on a two-lane word and
       returned 1, so a bank ran out of credits with an empty queue.
       One credit bit could not return a combine and a free in one cycle.
     - medium
     - One credit per bank per grant, and a 2-bit credit count per cycle.
     - Murphi message model (credit conservation); ``sq_full`` (credits
       home after a long store run)
   * - R6
     - A BIST start written during core reset, or a request register at 1
       from power-up, started BIST over the first commands after reset.
     - medium
     - Four-phase handshake whose ``clk`` side acts only on a new request
       after its own reset; a core-in-reset flag in ``pclk`` drops a
       pending request and answers ``clk`` registers with ``pslverr``.
     - ``reset_core`` (BIST write during core reset), ``resets``
   * - R7
     - BIST took the macros while loads and queued stores still used them,
       and clearing the queues instead lost their credits.
     - medium
     - The top closes the ports, waits for an empty pipeline, return buffer
       and store queues with every credit home, then starts the banks.
     - ``bist`` (start in mid-traffic with queued stores)
   * - R8
     - A synchronous reset cannot reach registers behind a closed clock
       gate, so stale store-queue entries survived a core reset.
     - high
     - The clock gate wrapper holds its gate open while the synchronized
       reset is asserted.
     - ``reset_core`` (loads after a reset in mid-traffic); four-state
       reset simulation
   * - R9
     - The unit estimates did not add up to the planned 20,000 and 19,000
       cells.
     - medium
     - The plan lists hold, clock and scan overhead in the partition and
       spine repeaters at the top.
     - Cell count by unit at first synthesis (runs record)
   * - R10
     - The locked cell ceilings allow three times the plan.
     - medium
     - Not changed: the ceiling is twice each estimate because synthesis
       settings alone move the count by half. Size is held by the count by
       unit, by ``SQ_DEPTH`` and by the 54% utilization target.
     - Cell count table; floorplan check
   * - R11
     - A BIST start that closes ``lane_ready`` together with ``cmd_ready``
       hangs when an accepted scatter or store still needs its lane beat.
     - high
     - After a start, only ``cmd_ready`` closes at once. Lane beats owed to
       accepted commands are still taken, then ``lane_ready`` closes. A
       beat sent ahead of its command stays buffered and is not pipeline
       content.
     - ``bist`` (scatter and store with an owed beat at BIST start)
   * - R12
     - With the macro number from ``addr[7:6]``, vectors at a 256-byte
       pitch use one macro per bank, so alternating loads and half-masked
       stores need 1.5 accesses per cycle of a single-port macro and fall
       to 0.67 vector per cycle.
     - high
     - The macro number is the sum modulo 4 of the 2-bit fields of
       ``addr[15:6]``, so any power-of-two pitch from 256 bytes up rotates
       over the four macros.
     - ``sq_full`` (long runs at 256-byte and larger pitches)
   * - R13
     - The plan did not say whether a load with no performed lane returns
       a beat. The load link has no tag, so a missing or extra beat shifts
       every later load.
     - medium
     - Every accepted load returns exactly one beat in command order.
       Lanes not performed read 0.
     - ``errors`` (base 0x0002 load and mask 0 load between normal loads)

2. Implementation findings
==========================

The implementation was read against the specification once both levels
had signed off through a chain of ECO stages. Each finding below gives the
case, the fix and the run that settles it. The runs are listed in
runs/index.rst.

.. list-table:: Implementation findings
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Case
     - Fix
     - Run
   * - C1
     - The top reached sign-off through eleven stages after routing, three
       of them fresh routes of every signal net and one a hand edit of a
       named register, so that a clean rebuild took about ten hours at the
       top alone.
     - Each fix sits in the stage of its cause: trunk, grid and supply ties
       in the floorplan and clock scripts, feed stages balanced on the
       built tree against the routed partition's clock latency
       (``flow/vlsu/clock_balance.tcl``), planned repeaters before routing
       (``flow/vlsu/repeaters.tcl``), margins in the repair steps. Each
       level runs synthesis, floorplan, placement, tree, routing and one
       ECO round, with stamped stages and pinned thread counts.
     - runs/bank_straight.rst (bank); runs/top_window.rst (top routed,
       its ECO round and sign-off open)
   * - C2
     - The bank held 4,447 hold buffers for 3,184 flip-flops and the top
       12,489 for 7,421, because chain neighbours sat on different clock
       branches and the partition's inputs were set to change at the mean
       clock arrival.
     - Chains ordered by clock arrival on the built tree
       (``flow/lib/scan_order.tcl``); the partition's minimum input delay
       set to 30 ps from flat timing of the routed top; hold buffers
       counted by class (``scripts/hold_buffers.py``).
     - runs/bank_straight.rst: 923 in the routed bank (5.3% of its cells);
       runs/top_m6.rst: 6,131 in the routed top (13.1%; 2,914 port), open.
       runs/hold_cells.rst: three quarters of the top's are on the input
       ports of the core clock, chains of ``BUFx2`` against the port hold
       budget; a trial with the kit's delay cells gives 2,436 (5.44%), not
       yet in the flow. runs/signoff_run.rst: 6,360 (13.07%) at ``39e6ef0``
   * - C3
     - The routed bank stood at 59.48% against 54%, and the area check
       accepted 50% to 58%.
     - The core is sized from a clock-tree trial of the measured netlist,
       and the check accepts one point either way. Die-area goals of
       11,550 um2 and 147,000 um2 were added to the locked limits.
     - runs/bank_straight.rst: 53.87%, die 11,358 um2
   * - C4
     - The instance analysis showed about 28 mV in the top's own cells at
       1.25 times peak, while the top's sign-off read 1.45% at peak.
     - One whole-die analysis of the top's cells and all eight partitions
       under the top grid, fed only at the bumps (``make ir-die``). The
       instance analysis had taken the top's power from a toggle-rate
       estimate about four times the workload's.
     - runs/ir_die.rst: 6.61 mV VDD, 7.27 mV VSS on ``hold_eco``
   * - C5
     - Figures in the README did not all name the run and commit that made
       them.
     - Every figure names its run and commit; older figures stay in the
       run records.
     - README.md, runs/index.rst
   * - C6
     - The chain reorder moved a buffer that the resizer had shared between
       a flip-flop's functional load and a ``scan_out`` port, so that
       ``load_data[102]`` of the first routed top came from another
       flip-flop. The netlist replay of ``make ir-die`` found it before
       that top reached sign-off and its equivalence check.
     - ``flow/lib/scan_order.tcl`` moves buffers toward the port only while
       they drive nothing else, and otherwise the port alone. Moving the
       port alone left its old net, which keeps the functional loads, with
       the port's name, and the netlist written from the routed top printed
       both nets by that name: the top's sign-off on run ``m6b`` failed its
       equivalence, RTL, gate-simulation and structure checks on
       ``load_data[124]`` and ``scan_out[32]``. The old net now takes a name
       of its own, and the step stops on any net that carries a port's
       name without the port.
     - runs/top_window.rst: chains 32 and 33 of the top; the bank's four
       chains were not affected. runs/top_m6.rst: the naming fault on run
       ``m6b``; on run ``m6c`` equivalence, RTL and gate simulation pass
   * - C7
     - The top's clock trunk, root and branches had no layer range of their
       own; the router put the root-to-west branch on M4 and M2, 31 ps
       slower than the tree step's estimate, and flat insertion missed by
       1.7 to 25 ps with each route.
     - ``flow/vlsu/route_layers.tcl`` routes the trunk, root and branch nets
       on M6 and M7, as the plan has them; the tree builder's other clock
       nets route as signals.
     - runs/top_m6.rst, run ``m6c``: flat insertion 541.5 ps, skew 85.5 ps
       at SS
   * - C8
     - The top's flow measured its port budgets from the mean clock arrival
       of the top's own registers, the flat check from that of all
       registers of both levels; on one routed database the flow read
       input hold +2.7 ps and the flat check -22.1 ps at FF.
     - ``flow/lib/port_margin.tcl`` moves the top's clk port budgets by the
       difference, estimated from the partitions' clock views, in the tree
       step (with an allowance for its placement estimate) and the ECO
       round.
     - runs/top_m6.rst, run ``m6c``: flat hold +5.1 ps at FF, setup +5.0 ps
       at SS
   * - C9
     - The tree builder left registers that lie away from every cluster of
       their clock on an upper-level net beside the next level's buffers;
       on run ``m6c`` two registers of ``u_addr_gen`` saw 93.3 ps of clock
       slew at TT against 60 ps at the end of a 190 um net.
     - ``flow/vlsu/clock_leaves.tcl`` gives each such register a leaf
       buffer of its own in the tree step, and stops if one is left.
     - runs/top_m6.rst, run ``m6d``: worst register clock-pin slew
       41.9 ps at TT (OpenSTA with the final SPEF); runs/release_1_0.rst:
       the top's clocks check passes, 32.8 ps
   * - C10
     - ``make signoff`` had never run whole. Under its ``-j4`` the flow's
       own make took parallel job slots, so the top's floorplan step read
       the synthesis database before it was written; the placement
       picture read a DEF still being written; and the instance and
       whole-die IR checks compiled one trace bench into one folder at the
       same time.
     - Every flow call runs its steps in order (``-j1``),
       ``picture-top`` waits for ``report-top``, and the two IR checks run
       one after the other (``ir-checks``).
     - runs/release_1_0.rst: the release run, from an empty build folder
   * - C11
     - The release run's partition misses setup by 6.6 ps on one input path
       through a hold buffer that its ECO round's hold repair added after
       the setup repair; the top misses the slew limit on three
       ``u_return`` nets whose drivers the placement's repair left at one
       end of 66 to 119 um of net.
     - The ECO round's hold repair keeps a 10 ps setup margin of its own
       (``flow/lib/eco.tcl``): on the release's routed partition setup
       +3.7 ps, hold +8.8 ps. The top's nets are open; they need
       repeaters by wire length or their buffers moved toward their
       loads before routing.
     - runs/release_1_0.rst, pending rows ``vlsu_bank:slack`` and
       ``vlsu:electrical``
   * - C12
     - The top's three slew misses had been estimated at 170 to 232 ps
       after the tree, under the repeater step's 250 ps target; on the
       routed top the extraction read up to 2.2 times the placement
       estimate (median 1.15 over the nets estimated above 100 ps), most
       on long wires in ``u_return`` and between repeaters.
     - The repeater step's target is 150 ps, the 320 ps limit over that
       ratio (``flow/vlsu/cts.mk``), and a repeater whose every path
       crosses a partition is placed at the nearest point off it
       (``flow/vlsu/repeaters.tcl``). ``scripts/net_slews.tcl`` and
       ``scripts/slew_correlation.py`` measure the ratio on a routed
       database.
     - runs/top_repeaters.rst: trial from the release's placement, worst
       slew 264.6 ps after routing, no pin over the limit; setup +8.5 ps
       and hold +4.2 ps after the ECO round. runs/release_1_0.rst, build
       at ``f8ebb7b``: worst slew 292.9 ps, SIGNOFF PASS at both levels
   * - C13
     - A core reset after the APB side had first sampled the BIST
       acknowledge, but before it saw the core-in-reset flag, cleared the
       BIST result that the APB side then took, so a failing macro read
       DONE 1, FAIL 0 and BIST_FAIL 0 (20 of 41 reset times, 3 to 22 ns
       after the ports reopened).
     - The BIST result has no reset and is written only when the banks
       finish (``rtl/vlsu_bist_ctrl.sv``). The interface, section 9, gives
       the outcome of a core reset after the banks have finished.
     - ``bist_fail`` (core reset sweep of 41 points)
   * - C14
     - The top's ``SQ_DEPTH`` parameter sized only the arbiter's credits.
       Every bank took the package's depth, so an override of 8 gave
       24-entry banks with 8 credits each, and the four-state reset runs
       at 8 and 16 simulated 24-entry banks.
     - ``SQ_DEPTH`` is set in the package alone. ``vlsu`` takes it as a
       local parameter, the banks are instantiated without parameters,
       and make stops when it is given another depth.
     - ``tests/reset_x`` (store-queue size and credits of every bank at 8,
       16 and 24; self-test fault ``credit_depth``)
   * - C15
     - Flat clock skew at SS was 101.6 ps against 100 ps on the build
       after the BIST result change. The partitions' SRAM clock pins are
       the earliest sinks of the tree, about 40 ps before the partitions'
       registers. The tree step (``flow/vlsu/clock_balance.tcl``) cut
       the feed of the large clock gates to its last stage, which still
       ended 25.1 ps after its window at SS, and it cannot delay the
       partitions' clock pins.
     - The top's ECO round first swaps the clock column stages, which
       drive only the partitions' clock pins, to slower threshold
       voltages: columns 0 and 1 to R, 2 and 3 to L
       (``VT_CLOCK_SWAPS`` in ``flow/vlsu/top.mk``). The tree step is
       unchanged.
     - runs/skew_eco_run.rst: flat skew 90.1 ps SS, 86.7 ps FF; SIGNOFF
       PASS at both levels; runs/skew_window.rst
