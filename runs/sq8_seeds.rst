.. ============================================================================
.. sq8_seeds.rst : store-stream rates at SQ_DEPTH 8 over many seeds
.. ============================================================================

===========================================
Store-stream rates at SQ_DEPTH 8, 500 seeds
===========================================

1. Runs
=======

At ``SQ_DEPTH`` 8 the rate of a stream of partial-word stores to random
words depends on the seed, so the pending rows ``sq8_stores`` and
``sq8_sq_full`` give its mean and range over many streams. A first
sample of seeds 1 to 20 at commit ``bb9007d`` gave a lowest figure of 980
for the 3,000-store stream and 976 for the 1,200-store stream. A lowest
figure of a sample is not a rate that every stream meets, and a larger
sample only moves it, so the sample was taken again over seeds 1 to 500.

Both streams are aligned unit-stride stores with all 16 lanes on, a random
base that is a multiple of 8 and random byte enables, so that nearly every
64-bit word is written in part. The ``stores`` run sends 3,000 of them.
The ``sq_full`` run sends 1,200 after its other phases, and its rate for
that stream is read from its line ``BENCH unit-stride rate ... for stores
alone``. The testbench counts ``1000*(N-1)/(t_last - t_first)`` over the N
accepts and truncates it to an integer. Each seed gives one stream of each
kind.

The testbench was built by ``tests/run_sq8.sh`` at commit ``858113e``
(7 min 24 s at ``-j 3``), and the 1,000 runs took 3 min 15 s::

   tests/run_sq8.sh
   runs/sq8_seeds.sh 1 500

For each seed the script runs the following, with ``+verilator+quiet
+period_ns=1.25``::

   build/tb/sq8/obj/vlsu_tb +test=workload +store_percent=100 +count=3000 +seed=S +sq_depth=8
   build/tb/sq8/obj/vlsu_tb +test=sq_full +seed=S +sq_depth=8

2. Results
==========

Every run ended with ``BENCH PASS``. Seeds 1 to 20 repeat the figures of
the first sample at ``bb9007d`` in every row. The table was written by
``runs/sq8_seeds.sh`` and gives the number of streams at each rate, in
vectors per 1,000 cycles.

====== ======= =======
Rate   stores  sq_full
====== ======= =======
973    0       2
974    0       5
975    0       4
976    3       6
977    8       27
978    8       19
979    24      25
980    23      21
981    73      69
982    82      35
983    97      37
984    58      57
985    57      43
986    42      61
987    13      32
988    11      15
989    1       20
990    0       15
991    0       4
992    0       1
994    0       1
995    0       1
====== ======= =======

The script's summary lines give the spread of each stream.

======================== ===================== =====================
Figure                   ``stores`` (3,000)    ``sq_full`` (1,200)
======================== ===================== =====================
Streams                  500                   500
Mean                     982.8                 983.2
Standard deviation       2.4                   3.8
Lowest                   976                   973
Highest                  989                   995
Streams below 980        43 (8.6%)             88 (17.6%)
======================== ===================== =====================

The documents give each stream as 983 on average with its range over
these 500 streams. The shorter stream spreads further, as expected of a
count over fewer stores. The ``sq_full`` run's rate at a 256-byte pitch
is 1000 at every seed, so its miss is the store stream alone. Seed 21 of
the ``stores`` run and seed 23 of the ``sq_full`` run, which
``tests/run_sq8.sh`` uses, give 982 and 994.

3. Not checked
==============

Seeds above 500 and streams of other lengths were not run. The figure is
truncated, so a rate is not resolved below one vector per 1,000 cycles,
and the mean of the truncated figures lies about half a vector under the
mean rate. The range is that of this sample, not a bound. Depth 24 was
not run here, and its runs in the sign-off bench give 1000.
