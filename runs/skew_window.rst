.. ============================================================================
.. skew_window.rst : partition clock sinks in the tree step's window
.. ============================================================================

==========================================
Partition clock sinks in the tree's window
==========================================

1. Question
===========

runs/skew_eco_run.rst put the flat skew miss of the ``002abc0`` build
(101.6 ps at SS) down to the tree step's window for the top's registers
(``flow/vlsu/clock_balance.tcl``), on the reading that the window takes
the partition view's register latency, 181.3 to 263.4 ps after the
partition clock pin at SS, without the SRAM clock pins. That reading was
checked here against the routed partition of release 1.1.

2. Run
======

``runs/bank_clock_sinks.tcl`` (a record script, not a project check)
reads the partition's final database and the SPEF of its views, with the
constraints read as the views read them, and prints the midway clock
latency of each SRAM clock pin and of the pins that ``all_registers``
returns. It was run at SS and FF in the build folder of
runs/skew_eco_run.rst, and it stops with an error when ``CORNER`` is
neither (seen with ``CORNER=tt``)::

   CORNER=ss openroad -no_init -no_splash -exit runs/bank_clock_sinks.tcl
   CORNER=ff openroad -no_init -no_splash -exit runs/bank_clock_sinks.tcl

The script's lines are summarized below, in ps after the partition's
clock pin.

============================== ======== ========
Sinks of the partition         SS       FF
============================== ======== ========
SRAM clock pin, macro 0        207.0    127.4
SRAM clock pin, macro 1        187.3    115.4
SRAM clock pin, macro 2        181.3    110.8
SRAM clock pin, macro 3        181.6    111.1
flip-flops (3,184)             222.8 -  136.7 -
                               263.4    169.8
``all_registers`` (3,188)      181.3 -  110.8 -
                               263.4    169.8
============================== ======== ========

3. Finding
==========

``all_registers`` returns the four SRAM clock pins with the flip-flops,
so the view's clock file (``min 181.3`` at SS, ``110.8`` at FF) already
starts at the clock pin of macro 2. The window does count the SRAM clock
pins, and the reading of runs/skew_eco_run.rst, section 1, is wrong. The
figures of that record's table still hold: on the routed databases the
partition clock pin of bank 0 arrives at 289.1 ps at SS (470.4 less
181.3, and 512.0 less 222.8 for its earliest flip-flop).

The tree step's own lines (``4_1_cts.log`` of the ``002abc0`` build)
give the cause:

.. code-block:: text

   clock_balance: ss partition pins 313.1 to 317.7 ps, partition sinks 494.4 to 581.1 ps, mean register 560.7 ps
   clock_balance: ss window for the top's registers 491.1 to 584.4 ps
   clock_balance: large_gates      ss 3352 registers 576.0 / 604.4 / 640.3 ps, 3 stages of 16.7 ps, -2, 22.4 ps outside
   clock_balance: large_gates      ss now 545.2 / 573.6 / 609.5 ps in 491.1 to 584.4 ps

The feed of the large clock gates was cut to the one stage that drives
its tap and still ended 25.1 ps after the window at SS, so the tree step
already foresaw a skew of 115.1 ps (609.5 less 494.4) on placement
parasitics. The balance changes only the top's feeds and never delays
the partitions' clock pins, so nothing in the tree step could close it.
After routing, the clock pin of bank 0 came 24.0 to 28.6 ps earlier than
the estimated range of the partition pins, and the top's latest register
37.5 ps earlier (572.0 ps), which left 101.6 ps. The clock column swaps of the ECO round delay the
partitions' clock pins, which is the move that the balance lacks.

4. Not checked
==============

The fix in the tree step, a delay on the clock column stages when a top
feed is at its last stage and still late, was not written or run. The
partition clock pins' routed arrivals were derived from the flat figures
as above, not read at the pins.
