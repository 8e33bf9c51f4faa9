.. ============================================================================
.. interface.rst : ports, commands and registers of the VLSU
.. ============================================================================

=========================
Aldhibah VLSU interface
=========================

1. Overview
===========

The VLSU (module ``vlsu``) performs vector loads and stores of 16 lanes of
32 bits on 64 KB of banked data memory. It takes commands on a 64-bit
valid/ready link, lane beats of indices or store data on a 576-bit
valid/ready link, and returns load data on a 512-bit valid/ready link. Every
command produces one completion. An APB slave starts the memory BIST and
reads its result. All signal ports except APB and scan are timed on ``clk``.

A transfer on a valid/ready link takes place at a rising ``clk`` edge at
which both valid and ready are 1. Valid must not depend on ready, and a
source that asserts valid holds it and its data until the transfer.
Outside reset and BIST, an idle block holds ``cmd_ready`` and ``lane_ready``
at 1.

2. Ports
========

2.1 Top level
-------------

The top level has the ports below.

============== ===== ======== ================================================
Port           Dir   Width    Function
============== ===== ======== ================================================
clk            in    1        core clock, 800 MHz
rst_n          in    1        core reset, active low, asynchronous to ``clk``
pclk           in    1        APB clock, 100 MHz, asynchronous to ``clk``
presetn        in    1        APB reset, active low
cmd_valid      in    1        command valid
cmd_ready      out   1        command ready
cmd_data       in    64       command word (section 3)
cpl_valid      out   1        completion valid, one per command
cpl_tag        out   6        tag of the completed command
cpl_error      out   1        the command had a misaligned lane or a reserved mode
lane_valid     in    1        lane beat valid
lane_ready     out   1        lane beat ready
lane_data      in    576      lane beat (section 4)
load_valid     out   1        load beat valid
load_ready     in    1        load beat ready
load_data      out   512      load beat, lane ``i`` in bits ``[32i+31:32i]``
apb_psel       in    1        APB select
apb_penable    in    1        APB enable
apb_pwrite     in    1        APB write
apb_paddr      in    12       APB byte address
apb_pwdata     in    32       APB write data
apb_prdata     out   32       APB read data
apb_pready     out   1        APB ready
apb_pslverr    out   1        APB error
scan_en        in    1        scan shift enable
test_mode      in    1        scan test mode, holds clock gates open
scan_in        in    48       scan chain inputs
scan_out       out   48       scan chain outputs
============== ===== ======== ================================================

The output ports ``cmd_ready``, ``lane_ready``, ``load_valid``,
``load_data``, ``cpl_*`` and ``apb_prdata``, ``apb_pready``,
``apb_pslverr`` are driven directly by registers.

Scan chain ``4b+c`` (``c`` = 0 to 3) runs through bank ``b``. Chains 32 to
46 run through the top level's ``clk`` registers, and chain 47 through its
``pclk`` registers. In the RTL every ``scan_out`` bit is 0 and ``scan_in``
is unused, since the chains are stitched after placement.

2.2 Bank partition
------------------

Each of the eight banks is an instance of ``vlsu_bank`` (``g_bank[b].u_bank``
in the top level). It has the ports below. Every input is driven by a top
level register and every output comes from a bank register.

============== ===== ======== ================================================
Port           Dir   Width    Function
============== ===== ======== ================================================
clk            in    1        core clock
rst_n          in    1        synchronous reset, active low
req_valid      in    1        request for this bank
req_store      in    1        1 for a store, 0 for a load (common to all banks)
req_word       in    10       word in the bank: ``{row[7:0], macro[1:0]}``
req_lanes      in    16       lanes granted to this bank
req_half       in    16       per lane, address bit 2 (common to all banks)
req_data       in    576      the lane beat of the vector (common to all banks)
rsp_valid      out   1        load response
rsp_data       out   64       the loaded word, queued store bytes merged in
rsp_credit     out   2        store credits returned in this cycle
bist_start     in    1        BIST request, held until ``bist_done``
bist_done      out   1        BIST finished, held until ``bist_start`` falls
bist_fail      out   4        per macro, the last BIST failed
scan_en        in    1        scan shift enable
test_mode      in    1        scan test mode
scan_in        in    4        scan chain inputs
scan_out       out   4        scan chain outputs
============== ===== ======== ================================================

A request presented in cycle T (captured at the end of T) gives
``rsp_valid`` in cycle T+3 for a load. Every load request gets exactly one
response, in request order, and a bank never stalls a load.

The top keeps a store credit count for each bank, which starts at
``SQ_DEPTH`` after reset. A store request costs one credit, whatever its lane
count. The bank returns one credit for a store that it combines into an
existing store queue entry, or whose byte mask is empty, and one for each
entry that it frees, as the count ``rsp_credit`` (0 to 2) in each cycle.

For a store, byte ``j`` of the word (``j`` = 0 to 7) is written from the
highest granted lane ``i`` with ``req_half[i] = j/4`` and byte enable
``j mod 4`` set, taking byte ``j mod 4`` of that lane's data. Bytes with no
such lane are left unchanged.

The BIST handshake is four-phase: the top raises ``bist_start`` and holds it;
the bank finishes its store queue and drain, runs March C- on its four
macros, then raises ``bist_done`` with ``bist_fail`` valid; the top lowers
``bist_start``, and the bank then lowers ``bist_done``. ``bist_fail`` holds
until the next start.

3. Command word
===============

A command is one 64-bit word on ``cmd_data``, with the fields below.

========= ========= =========================================================
Bits      Field     Meaning
========= ========= =========================================================
[15:0]    mask      lane ``i`` is performed only where ``mask[i]`` is 1
[31:16]   stride    signed byte stride, strided mode
[47:32]   base      byte base address
[53:48]   tag       returned on ``cpl_tag``
[55:54]   mode      0 unit-stride, 1 strided, 2 indexed, 3 reserved
[56]      store     1 for a store, 0 for a load
[63:57]   reserved  ignored
========= ========= =========================================================

The byte address of lane ``i`` (``i`` = 0 to 15) is formed modulo 2^16 as:

* unit-stride: ``base + 4*i``
* strided: ``base + i*stride``
* indexed: ``base + index[i]``, with ``index[i]`` the low 16 bits of lane
  ``i`` of the index beat

A lane is performed when its mask bit is 1 and its address is a multiple of
4. A lane with its mask bit set and a misaligned address is not performed and
sets ``cpl_error``. A command with mode 3 performs no lane, takes no lane
beat and sets ``cpl_error``. With store 0 it returns one load beat of zeros.

The lane beats that each command takes are listed below. Beats are paired
with commands in order, and a beat may arrive before its command. Up to
three lane beats are taken ahead of their commands.

================================ ===========================================
Command                          Lane beats
================================ ===========================================
unit-stride or strided load      none
unit-stride or strided store     one, store data
indexed load (gather)            one, indices
indexed store (scatter)          two, indices first, then store data
reserved mode                    none
================================ ===========================================

4. Lane beat
============

Lane ``i`` of a beat occupies ``lane_data[36i+35:36i]``. Bits ``[36i+31:36i]``
hold the store data or the index, and bits ``[36i+35:36i+32]`` the byte
enables of the store data. Byte ``k`` of a lane (bits ``[8k+7:8k]``) is
written to address ``addr + k`` where its enable is 1. Byte enables of an
index beat are ignored.

5. Address map
==============

A byte address splits into the fields below. The bank is taken from the low
word bits, so the eight words of an aligned 64-byte vector fall in eight
banks. The macro number is the sum modulo 4 of the 2-bit fields of
``addr[15:6]``, so that words at a 256-byte pitch or any larger power of two
still rotate over the four macros of a bank.

========= ======== ==========================================================
Bits      Field    Use
========= ======== ==========================================================
[1:0]     byte     must be 0 for a lane
[2]       half     32-bit half of the 64-bit word
[5:3]     bank     bank 0 to 7
[15:6]    word     word in the bank; ``row = addr[15:8]``,
                   ``macro = (addr[7:6] + addr[9:8] + addr[11:10] +
                   addr[13:12] + addr[15:14]) mod 4``
========= ======== ==========================================================

6. Load beat and completion
===========================

Every load command returns exactly one load beat, in command order, even
when no lane is performed. Lane ``i`` of the beat holds the 32 bits at its
address, and 0 for a lane that is not performed.

Every command returns exactly one completion, in command order, at most one
in each cycle. ``cpl_valid`` has no ready, so the sequencer accepts a
completion in every cycle. A store completes once all its lanes have been
granted to the banks. A load completes in the cycle after its load beat is
transferred, or later.

7. Ordering and conflicts
=========================

Commands are performed in order. The outcomes where requests meet on one
address or resource are listed below.

=============================================== =============================
Case                                            Outcome
=============================================== =============================
load after an older store to the same bytes     the load returns the store's
                                                bytes, whether the store is
                                                queued, being combined or
                                                being written
store after an older load to the same bytes     the load returns the old bytes
two lanes of one store write one byte           the highest lane's byte is
                                                written
two lanes of one load read one word             both get the word, served in
                                                one cycle
scatter with duplicate indices                  as two lanes of one store
lanes of one vector on different words of one   one word per bank per cycle,
bank                                            in lane order of the lowest
                                                pending lane
BIST started while commands are accepted        accepted commands finish
                                                first (section 8)
core reset while stores are queued              queued and in-flight stores
                                                may be lost (section 9)
=============================================== =============================

8. APB registers and BIST
=========================

The APB slave has no wait states: ``apb_pready`` is 1 in the access phase of
every transfer, except while the APB logic is in reset, when it is 0.
``apb_paddr[1:0]`` is ignored. The registers are listed below.

======= ============ ====== ===== ============================================
Offset  Name         Access Clock Fields
======= ============ ====== ===== ============================================
0x000   ID           R      pclk  reads 0x564C5355
0x004   STATUS       R      pclk  [0] CORE_RESET: the core is in reset
0x008   BIST_CTRL    W      clk   [0] START: write 1 to start the BIST
0x00C   BIST_STATUS  R      clk   [0] BUSY, [1] DONE, [2] FAIL
0x010   BIST_FAIL    R      clk   bit ``4b+m``: macro ``m`` of bank ``b``
                                  failed the last BIST
======= ============ ====== ===== ============================================

Bits not listed read 0. An access to any other offset, a write to a
read-only register and a read of BIST_CTRL end with ``apb_pslverr`` 1, read
0 and change nothing. While CORE_RESET is 1, an access to a register of the
``clk`` column ends with ``apb_pslverr`` 1 and changes nothing.

A write of START while BUSY is 0 clears DONE, FAIL and BIST_FAIL and sets
BUSY. A write of START while BUSY is 1 is ignored. The core then stops
accepting commands (``cmd_ready`` 0 within 16 ``clk`` cycles of the START
write), keeps accepting only the lane beats that commands already accepted
still need, then closes ``lane_ready``. A lane beat that arrived ahead of its
command stays buffered. Once every accepted
command has completed, every load beat has been transferred and every store
has been written to its macro, the banks run March C-. When all are done,
BUSY falls, DONE rises, FAIL is the OR of BIST_FAIL, and both ports reopen.
BIST leaves the memory contents undefined.

9. Clocks and resets
====================

``clk`` and ``pclk`` are asynchronous. Each reset is synchronized in its own
domain by two registers, and the logic of the domain is held in reset while
the synchronized reset is asserted.

The minimum length of ``rst_n`` low is 32 ``clk`` cycles, and of
``presetn`` low 4 ``pclk`` cycles. Both cover the synchronizers and the
crossing of the core-in-reset flag into ``pclk``.

The core is in reset from at most 3 ``clk`` edges after ``rst_n`` is first
sampled low. In reset, ``cmd_ready``, ``lane_ready``, ``load_valid`` and
``cpl_valid`` are 0. A core reset discards every command, lane beat, load
beat and completion not yet transferred, and every queued store, so words
with stores accepted but not yet written to their macros are undefined
afterwards. Other words keep their contents. DONE, FAIL and BIST_FAIL of
a finished BIST are kept. A BIST in progress is abandoned, and the APB side
sees CORE_RESET, clears BUSY and does not set DONE. A core reset that begins
after the banks have finished can instead let the BIST end with DONE and its
own FAIL and BIST_FAIL, because the end of the BIST may reach the APB side
before CORE_RESET does. A new BIST needs a new START write after the core
reset ends.

The APB logic is in reset from at most 3 ``pclk`` edges after ``presetn``
is first sampled low. An APB reset alone resets the APB slave and its side
of the BIST handshake, and clears BUSY, DONE, FAIL and BIST_FAIL. The core
side is unaffected: a BIST in progress runs to its end and the ports reopen,
but its result is not reported. A START written while the core still runs
such a BIST starts a new one when it ends. A START whose access phase ends
at the first ``pclk`` edge that samples ``presetn`` low still starts a BIST,
whose result is not reported.

10. Performance
===============

The figures below are measured at the ports, with ``load_ready`` and lane
beats always available unless stated.

======================== ===== ================================================
Figure                   Goal  Definition
======================== ===== ================================================
load latency             <= 8  a load is accepted at the edge that ends cycle
                                0 and ``load_valid`` first shows its beat in
                                cycle L; the latency is L, for a load whose
                                lanes need at most one word in each bank and
                                that waits behind no older vector in the
                                arbiter, store queue hits included. The design
                                gives 7.
unit-stride rate         1000  aligned unit-stride vectors (base a multiple
                                of 8) accepted per 1,000 cycles, counted as
                                ``1000*(N-1)/(t_last - t_first)`` over N
                                accepts, for any mix of loads and stores with
                                any byte enables, except a stream whose words
                                in every bank fall on one macro and need more
                                than one access of it per vector (one for a
                                load or a full-word store, two for a
                                partial-word store): it runs at 1000 divided
                                by its accesses per vector, or faster where
                                stores to one word combine, so 500 for
                                partial-word stores alone and 667 for loads
                                alternating with them. At ``SQ_DEPTH`` 8,
                                streams of 3,000 partial-word stores to random
                                words run at 983 on average, from 976 to 989
                                over 500 streams (the ``stores`` run of
                                ``tests/run_sq8.sh``, seeds 1 to 500).
gather excess            0     for back-to-back gathers, the cycles between
                                the first and last load beat less the sum of
                                ``D`` over all but the first, where ``D`` is
                                the largest number of distinct words that one
                                bank serves for that gather, or 1 when no lane
                                is performed
======================== ===== ================================================
