.. ============================================================================
.. bank.rst : bank partition pipeline, store queue and drain
.. ============================================================================

=========================
Aldhibah VLSU bank
=========================

1. Design
=========

A bank (module ``vlsu_bank``) holds 8 KB in four ``fakeram_256x64`` macros
and serves one request per cycle from the top's broadcast. Loads read their
macro and take any queued bytes of the same word from the store queue or
from a drain slot. Stores are combined into a queue of ``SQ_DEPTH`` word
entries, which drains through one read-modify-write slot per macro, since
the macros have no write mask. A March C- controller tests the four macros
in parallel. The ports are those of the interface document, section 2.2.

The bank contains the units below.

================ ===================== =======================================
Unit             Module                Function
================ ===================== =======================================
request          ``vlsu_bank_request`` capture registers, byte combine
store queue      ``vlsu_store_queue``  entries, match, combine, insert, pick
drain            ``vlsu_bank_drain``   drain slots, merge, macro select
return           ``vlsu_bank_return``  forward and return registers
macro            ``vlsu_sram``         wrapper of one ``fakeram_256x64``
BIST             ``vlsu_bist``         March C- on all four macros
================ ===================== =======================================

The macro of a word is ``req_word[1:0]`` and its row ``req_word[9:2]``. The
four macro instances are ``g_macro[m].u_sram.u_ram``.

2. Pipeline
===========

Cycle numbers are those of the plan, in which the top grants in cycle 2.
A request presented at the bank inputs in cycle T is captured at the end of
T, and a load gives ``rsp_valid`` in cycle T+3. The stages are listed below
for T = 3.

===== ==========================================================================
Cycle Work
===== ==========================================================================
3     The request is at the inputs and is captured at the end of the cycle.
4     The macro pins are driven from the capture registers through the macro
      select. A load reads its macro and matches the queue and its macro's
      drain slot, and the matched bytes go to the forward register. A store
      is byte-combined, matched, and combined into its entry or inserted.
      One queue entry may move into its drain slot.
5     A load's read data is merged with its forwarded bytes into the return
      register. An entry inserted in cycle 4 can move to its drain slot.
6     ``rsp_valid``, ``rsp_data`` and ``rsp_credit`` are at the outputs.
===== ==========================================================================

The macro samples its pins at the end of cycle 4, and its read data is
valid in cycle 5 only, so it is always captured at the end of cycle 5. No
stage stalls. A load matches the queue as it stands at the start of cycle 4,
which already holds every store captured one or more cycles earlier, so no
bypass between stages is needed.

A macro does at most one access per cycle. The load of the cycle takes its
macro first, and the drain slots use the other three.

3. Store queue
==============

3.1 Entries
-----------

Each of the ``SQ_DEPTH`` entries holds the fields below. The queue keeps at
most one entry per word.

========= ====== =============================================================
Field     Bits   Content
========= ====== =============================================================
valid     1      the entry holds a word
word      10     ``{row, macro}``
mask      8      bytes that the entry holds
data      64     the bytes, undefined where ``mask`` is 0
========= ====== =============================================================

3.2 Byte combine
----------------

In cycle 4 a store forms one word from its granted lanes. Byte ``j`` is
taken from the highest lane ``i`` with ``req_lanes[i]`` set,
``req_half[i] = j/4`` and byte enable ``j mod 4`` set, and is left out of
the store mask when no lane qualifies.

3.3 Combine and insert
----------------------

The store is then handled by the first case that applies.

1. The store mask is empty. Nothing changes and one credit is returned.
2. A valid entry holds the word. The store bytes replace the entry bytes
   under the store mask, the masks are ORed, and one credit is returned.
   The entry is not picked for the drain in this cycle (section 5.2).
3. Otherwise the store is inserted into the lowest entry that was free at
   the start of the cycle.

A free entry always exists in case 3, because the store holds a credit and
the credits at the top, in flight and held by entries add up to
``SQ_DEPTH``.

4. Forwarding
=============

A load in cycle 4 takes each byte from the first of these that holds it:

1. the queue entry of the word,
2. the drain slot of its macro, when the slot is busy and its row matches,
3. the macro read.

The queue is newer than the drain slot, because a store to a word in a
drain slot is inserted as a new entry. The bytes from the queue and the
slot are registered at the end of cycle 4 with their mask, and the read
data fills the other bytes in cycle 5. An entry stays visible to loads
until its macro write has completed, in the queue first and then in its
drain slot.

5. Drain and read-modify-write
==============================

5.1 Drain slots
---------------

Each macro has one drain slot with a row, a byte mask, 64 data bits and the
states below. A slot does not access its macro in a cycle in which the
load uses that macro.

====== ====================================== =================================
State  Work when the macro is free            Work when the load takes the macro
====== ====================================== =================================
EMPTY  none                                   none
READ   read the row, go to MERGE              wait
MERGE  write the slot bytes over the read     store the merged word, go to
       data, go to EMPTY                      WRITE
WRITE  write the word, go to EMPTY            wait
====== ====================================== =================================

A full entry enters the slot in WRITE and a partial one in READ. A partial
word therefore needs two macro cycles, and the write follows the read
directly unless a load takes the macro. Several read-modify-writes run at
once on different macros.

5.2 Pick
--------

In every cycle the queue moves at most one entry into its macro's drain
slot. An entry is eligible when its slot is EMPTY at the start of the cycle,
or is in MERGE or WRITE and writes in this cycle, and when the store of the
cycle does not match it. The pick starts at the
entry after the one last picked and takes the first eligible entry in index
order, wrapping around. The entry is freed at the end of the cycle and its
credit is returned.

The slot takes the next entry only when its write is done, so a word's
second read-modify-write reads the macro after the first one has written
it. Writes to one word thus reach the macro in store order.

5.3 Rate
--------

An entry inserted in cycle 4 is picked in cycle 5 when its slot is free. In
a unit-stride stream of partial stores the hashed macro number repeats on
consecutive words once in 64 words, and the second word then waits one
cycle in the queue. At most two entries are held in that stream, and at
most two in a stream of loads alternating with partial stores on random
words, so ``SQ_DEPTH`` of 8 sustains one request per cycle in both. Loads
never wait.

6. Credits
==========

``rsp_credit`` is registered and counts, for the cycle before it is shown,
one credit for a store that was combined or had an empty mask and one for
an entry that moved to its drain slot. It is at most 2.

The credit loop runs from a store grant to the first grant that can use
the credit returned for it. It is shown below for a new entry whose drain
slot is free.

===== ===== ==================================================================
Cycle Place Event
===== ===== ==================================================================
2     top   store granted, credit spent, broadcast register loaded
3     bank  request at the inputs, captured
4     bank  store inserted into the queue
5     bank  entry moved to its drain slot and freed, ``rsp_credit`` loaded
6     top   ``rsp_credit`` registered
7     top   a grant can use the credit
===== ===== ==================================================================

The loop is 5 cycles, of which the bank takes 3 (cycles 3 to 5). A combined
store or one with an empty mask returns its credit one cycle earlier. A
repeater stage in the broadcast or return path makes the loop 6 cycles,
which is the limit. With a loop of 5, a stream of one store per cycle holds
5 credits in flight, so ``SQ_DEPTH`` of 8 leaves 3 for entries that wait for
their slot.

7. BIST
=======

When ``bist_start`` is seen high, the bank waits until the queue, the drain slots,
the capture registers and the return stage are empty. It then clears
``bist_fail`` and runs March C- with all-zero and all-one words on the four
macros in parallel, and raises ``bist_done``. It lowers ``bist_done`` after
``bist_start`` falls. The elements are listed below.

======= ========= ============ ============
Element Order     Operations   Cycles
======= ========= ============ ============
M0      up        w0           256
M1      up        r0, w1       512
M2      up        r1, w0       512
M3      down      r0, w1       512
M4      down      r1, w0       512
M5      up        r0           256
======= ========= ============ ============

Each read is checked against the expected word in the next cycle, and a
mismatch sets ``bist_fail[m]`` for its macro. When the bank is already
idle, ``bist_done`` rises 2,563 cycles after the first cycle in which
``bist_start`` is high: one to leave IDLE, one to leave the wait, 2,560
accesses and one check of the last read. ``bist_fail`` holds until
the next run starts or the bank is reset. Requests must not arrive between
``bist_start`` rising and ``bist_done`` falling. BIST leaves the macro
contents undefined.

8. Reset
========

``rst_n`` is registered at the pin, so the bank enters and leaves reset one
cycle after it, and it must be low for at least one cycle. The reset clears
every valid bit, drain slot state, the pick pointer, ``rsp_valid``,
``rsp_credit``, the BIST state, ``bist_done`` and ``bist_fail``. Queued
stores are lost, and words with a store not yet written are undefined. The
clock gates are held open during reset, so registers behind them take the
reset as well. Data registers are not reset.

9. Size and timing
==================

The word compare of cycle 4 is made one cycle early. In cycle 3 each entry
word, as it will stand at the end of the cycle, is compared with
``req_word`` and the result is registered, so ``req_word`` passes about
four gate levels before a register, and the other inputs none.

A quick synthesis (Yosys with ABC at 1,250 ps on the SS RVT and LVT
libraries, macros as black boxes, no placement, scan or hold buffers) gives
the cell counts below. They are estimates.

================== ======= ======= =======
Unit               8       16      24
================== ======= ======= =======
request            1,834   1,834   1,834
store queue        3,364   6,560   9,851
drain              2,634   2,634   2,634
return             646     646     646
BIST               352     352     352
bank, flat         7,782   10,771  13,478
================== ======= ======= =======

The units are synthesized alone, so they add up to more than the flat
bank. Static timing of the flat netlist at 1,250 ps with 40 ps uncertainty
gives the worst setup slack below. The worst path runs in cycle 4 from a
drain slot state through the pick to the slot data registers.

============ ========== ========================================
``SQ_DEPTH`` Slack (ps) Note
============ ========== ========================================
8            +393
16           +103
24           -30        +4 when ABC targets 1,150 ps
============ ========== ========================================

10. Protocol models
===================

10.1 Models
-----------

Two Murphi models check the bank protocol at the smallest size at which
requests collide. ``make -C model/murphi`` builds both with rumur and runs
them. The results are listed below.

=================== ==================================== ========= ==========
Model               Size                                 States    Run time
=================== ==================================== ========= ==========
``bank_messages.m`` 3 words, 2 entries, 2 lanes,         23,046    11 s
                    2 drain writes in flight
``bank_pipeline.m`` 3 words on 2 macros (2 rows on one), 502,056   121 s
                    2 entries, 2 bytes, 2 lanes
=================== ==================================== ========= ==========

Run times are for 3 threads.

The message model has the arbiter and one bank exchange grants, load
responses, credit counts of 0 to 2 per cycle and the BIST handshake, with
the bank's queue and drain abstracted to held words and a count of pending
drain writes. A message that a state does not expect is an error: a store
without a free entry, a credit the arbiter never spent, a load response out
of time, a request or drain write during BIST, and a ``bist_done`` without a
start. It checks credit conservation (credits at the top, in flight and
held by entries add up to ``SQ_DEPTH``) with one credit per store whatever
its lane count, and that every state can return to an idle bank with all
credits at the top.

The pipeline model is cycle accurate from the broadcast register to the
return register. It holds the capture registers, the queue, the pick
pointer, the drain slots, the macro contents and their one-cycle read data,
the forward register and the credit registers, with only the stalls and
bypasses of sections 2 to 6. It checks that every load returns the memory
with all older stores applied, that queue, slots and macros together always
hold the stored data (which covers write order), one entry per word, credit
conservation, that read data is used only in its valid cycle, and that
every state can drain.

10.2 What the models leave out
------------------------------

Data is reduced to one marked byte value, since the bank only moves bytes.
Lane bytes are chosen in cycle 4, when they are combined, because nothing
reads them earlier. The pipeline model has no BIST and no reset, and the
arbiter in it grants with its count plus the registered credits. Pick
fairness and the rate of section 5.3 are not model-checked. The rate was
measured in a bank-level simulation of the RTL, with 5,000 requests of each
stream at ``SQ_DEPTH`` 8, 16 and 24, and no store waited for a credit.

10.3 Counterexamples
--------------------

The final models find no error. The counterexamples below came from
alternative rules that were tried while the design was settled, and each
is a testbench case.

1. Store into a leaving entry. A store to word 0 was inserted in cycle 4,
   and a second store to word 0 one cycle later combined into that entry in
   the cycle in which the entry moved to its drain slot. The second store's
   byte was lost and two credits came back for one entry. Fix: an entry
   that the store of the cycle matches is not picked in that cycle.
   Inserting the store as a new entry instead also passed the model, but
   it put the pick in front of the combine in cycle 4 and missed timing.
2. Drain slot not searched. A store to word 1 was inserted, moved to its
   drain slot one cycle later and freed, and a load of word 1 one cycle
   after that read the macro while the slot waited for it, returning the
   old byte. Fix: loads search their macro's drain slot.
3. Slot refilled while its write waits. A full-word store to word 0 entered
   drain slot 0 in WRITE, a load to macro 0 held the write back, and a
   partial store to word 0 that waited in the queue was moved into the same
   slot in that cycle, so the full-word store was lost. Fix: a slot takes a
   new entry only when it is empty or writes in this cycle.
4. Drain forward without a row compare. A store to word 0 (macro 0, row 0)
   sat in drain slot 0 and a load of word 2 (macro 0, row 1) took its byte.
   Fix: the slot row is compared.
5. Empty store without a credit. A store whose lanes had no byte enable
   changed nothing and returned no credit, and conservation failed when it
   left cycle 4. Fix: an empty store returns its credit.
6. Credit per lane. A two-lane store spent two credits at the arbiter while
   the bank returns one per word, and conservation failed at the grant.
   Fix: one credit per store grant.
7. BIST before the drain. All credits were back at the arbiter and the queue
   was empty, but one drain write was still pending, and it reached the
   macro during March C-. Fix: the bank waits for its drain slots as well as
   its queue.

The arbiter's wait for all its credits before raising ``bist_start`` was
also removed in one run, and no error followed, because the bank waits for
its own queue. The wait is kept, since the arbiter needs its count back at
``SQ_DEPTH`` after BIST.

11. Decisions
=============

The points below were settled in the bank where the interface leaves them
open.

* One drain slot per macro, and an entry is freed when it moves into its
  slot, which loads also search.
* An entry that a store combines into stays in the queue for that cycle.
* A store never combines into a drain slot.
* The pick is round-robin over entry indices, and a new store takes the
  lowest free entry.
* A partial word is written in the cycle after its read when the macro is
  free, with the read data merged on the way to the write pins.
* ``bist_fail`` is cleared when a new run starts, after the wait for the
  queue, and by reset.
* Requests during BIST are not allowed, and the bank does not detect them.
