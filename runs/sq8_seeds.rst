.. ============================================================================
.. sq8_seeds.rst : store-stream rates at SQ_DEPTH 8 over 20 seeds
.. ============================================================================

==========================================
Store-stream rates at SQ_DEPTH 8, 20 seeds
==========================================

1. Runs
=======

The pending rows ``sq8_stores`` and ``sq8_sq_full`` each gave the rate of
one seed (982 at seed 21, 994 at seed 23). The two streams were run here
over seeds 1 to 20 on the testbench that ``tests/run_sq8.sh`` builds, at
commit ``bb9007d``, to give the lowest figure over a stated number of
seeds.

Both streams are aligned unit-stride stores with all 16 lanes on, a random
base that is a multiple of 8 and random byte enables, so that nearly every
64-bit word is written in part. The ``stores`` run sends 3,000 of them.
The ``sq_full`` run sends 1,200 after its other phases, and its rate for
that stream is read from its line ``BENCH unit-stride rate ... for stores
alone``. The testbench counts ``1000*(N-1)/(t_last - t_first)`` over the N
accepts and truncates it to an integer.

The testbench was built once, as ``tests/run_sq8.sh`` builds it (7 min 16 s
at ``-j 3``), and the 40 runs took 8 s::

   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
       --top-module vlsu_tb -Mdir build/tb/sq8/obj -o vlsu_tb -j 3 \
       build/tb/sq8/vlsu_pkg.sv <the other files of design.json> \
       tb/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_R.v tb/vlsu_tb.sv
   runs/sq8_seeds.sh 1 20

For each seed the script runs the following, with ``+verilator+quiet
+period_ns=1.25``::

   build/tb/sq8/obj/vlsu_tb +test=workload +store_percent=100 +count=3000 +seed=S +sq_depth=8
   build/tb/sq8/obj/vlsu_tb +test=sq_full +seed=S +sq_depth=8

2. Results
==========

Every run ended with ``BENCH PASS``. The table was written by
``runs/sq8_seeds.sh`` and gives vectors per 1,000 cycles.

====== ======= =======
Seed   stores  sq_full
====== ======= =======
1      983     986
2      982     981
3      985     982
4      981     983
5      984     984
6      986     988
7      982     981
8      984     986
9      984     979
10     985     980
11     982     981
12     982     985
13     981     984
14     981     985
15     980     986
16     986     990
17     980     976
18     983     981
19     986     981
20     985     981
====== ======= =======

The lowest figure is 980 for the 3,000-store stream (seeds 15 and 17) and
976 for the 1,200-store stream (seed 17). The shorter stream spreads
further, from 976 to 990, against 980 to 986. The ``sq_full`` run's rate
at a 256-byte pitch is 1000 at every seed, so its miss is the store stream
alone. Run the same way, seed 21 of the ``stores`` run and seed 23 of the
``sq_full`` run repeat the rows' 982 and 994.

3. Not checked
==============

Seeds above 20 and streams longer than 3,000 stores were not run. The
figure is truncated, so a rate is not resolved below one vector per 1,000
cycles. Depth 24 was not run here, and its runs in the sign-off bench give
1000.
