Interface of the exact-match slice
==================================

The slice answers one lookup of an 80-bit key in every cycle of ``core_clk``
and returns the 32-bit result stored with the key. Software fills and repairs
the table through the register port, which runs on ``reg_clk``. This page gives
what you see at the ports and registers. The structure behind it is in the
specification.

Ports of ``emt_slice``
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 833 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 4.0 ns, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``lkp_valid``
     - in
     - 1
     - core_clk
     - A key is presented in this cycle
   * - ``lkp_key``
     - in
     - 80
     - core_clk
     - Key to look up
   * - ``res_valid``
     - out
     - 1
     - core_clk
     - A result is presented in this cycle
   * - ``res_hit``
     - out
     - 1
     - core_clk
     - The key was found
   * - ``res_fence_hit``
     - out
     - 1
     - core_clk
     - The key was not found and one of its buckets is fenced
   * - ``res_data``
     - out
     - 32
     - core_clk
     - Result stored with the key, zero on a miss
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - Register request
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - reg_clk
     - Byte address of the register
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - The request completes in this cycle
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - Read data, valid with ``reg_ack`` of a read, zero otherwise
   * - ``reg_irq``
     - out
     - 1
     - reg_clk
     - Interrupt, high while an enabled status bit is set
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 21
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 21
     -
     - Scan chain outputs

Scan chains 0 to 15 run through the four way partitions (way ``w`` has chains
``4w`` to ``4w+3``), chains 16 to 19 through the top's ``core_clk`` registers
and chain 20 through its ``reg_clk`` registers. In the RTL the scan outputs are
driven low, and the chains are stitched after placement.

Lookups
-------

Present a key by driving ``lkp_valid`` high with ``lkp_key`` for one cycle.
The slice takes a key in every cycle, with no backpressure. The key presented
in cycle *n* gets its result in cycle *n* + 11, so ``res_valid`` is high in
exactly the cycles that follow the cycles with ``lkp_valid`` by eleven cycles,
in the same order. The latency is the same for every lookup.

.. list-table::
   :header-rows: 1

   * - Outcome
     - ``res_hit``
     - ``res_fence_hit``
     - ``res_data``
   * - Found in a way or in the overflow bank
     - 1
     - 0
     - stored result
   * - Not found, no bucket of the key fenced
     - 0
     - 0
     - 0
   * - Not found, at least one bucket of the key fenced
     - 0
     - 1
     - 0
   * - Presented before table initialization has ended
     - 0
     - 0
     - 0

When ``res_valid`` is low, ``res_hit``, ``res_fence_hit`` and ``res_data`` are
zero. A lookup never reads a fenced bucket, so a key stored there is not found
unless a copy is in the overflow bank or in another way. When more than one
place holds the key, the lowest way that holds it gives the result, and
otherwise the lowest bank entry that holds it. A hit in a lookup sets the
entry's hit bit (see Aging).

The table seen by a lookup is the table after every operation sent in an
earlier cycle: a lookup in the cycle after an update's write slot finds the
change. The overflow bank and the fence maps change together with the ways, so
a key that repair moves from the bank into a way is found by every lookup.

Keys, buckets and entries
-------------------------

The table has four ways of 256 buckets of four slots, 4,096 entries in all.
A key ``K`` can be stored only in bucket ``h_w(K)`` of way ``w``, in any of its
four slots. The bucket of way ``w`` is the CRC-8 of the key with the way's
polynomial, computed from key bit 79 down to bit 0 with the register starting
at zero::

    r = 0
    for i = 79 down to 0:
        feedback = r[7] xor K[i]
        r = (r << 1) mod 256
        if feedback: r = r xor P[w]
    h_w(K) = r

.. list-table::
   :header-rows: 1

   * - Way
     - ``P[w]``
     - Polynomial
   * - 0
     - ``0x07``
     - x^8 + x^2 + x + 1
   * - 1
     - ``0x1D``
     - x^8 + x^4 + x^3 + x^2 + 1
   * - 2
     - ``0x2F``
     - x^8 + x^5 + x^3 + x^2 + x + 1
   * - 3
     - ``0x9B``
     - x^8 + x^7 + x^4 + x^3 + x + 1

An entry holds the key, the result and a valid bit. It is stored as a 128-bit
word: data bits ``d[112:0]`` = {valid, result[31:0], key[79:0]} (key bit 0 is
``d[0]``, valid is ``d[112]``), check bits ``c[7:0]`` in word bits 120 to 113,
and zero in bits 127 to 121. The code is an extended Hamming code. Number the
codeword positions 1 to 120 and place ``d[0]`` to ``d[112]`` in order on the
positions that are not powers of two (``d[0]`` on position 3, ``d[1]`` on 5,
``d[112]`` on 120). Check bit ``c[i]``, for ``i`` from 0 to 6, is the XOR of
the data bits whose position has bit ``i`` set. ``c[7]`` is the XOR of all data
bits and ``c[6:0]``. An all-zero word is therefore an invalid entry with a
correct code.

On a read, the syndrome ``s`` (7 bits) is the stored ``c[6:0]`` XOR those
recomputed, and ``p`` is the XOR of word bits 120 to 0.

.. list-table::
   :header-rows: 1

   * - ``p``
     - ``s``
     - Meaning
   * - 0
     - 0
     - No error
   * - 1
     - any, 0 or a position up to 120
     - One bit in error, corrected (in ``c[7]`` when ``s`` is 0)
   * - 1
     - above 120
     - Uncorrectable
   * - 0
     - not 0
     - Uncorrectable, two bits in error

Bits 127 to 121 are not read. A read of a bucket decodes all four entries. If
any entry is uncorrectable, the bucket is fenced (see Fencing and repair). A
corrected entry is used as corrected, and the memory is not written back.

Register port
-------------

A transfer takes place at a rising edge of ``reg_clk`` at which ``reg_req``
and ``reg_ack`` are both high. Hold ``reg_req``, ``reg_write``, ``reg_addr``
and ``reg_wdata`` steady from the cycle in which you raise ``reg_req`` until
the cycle of ``reg_ack``. ``reg_ack`` is high for one cycle for each transfer.
In the cycle after it, present the next request or drop ``reg_req``.

A write to a staging register (``KEY0`` to ``KEY2``) is acknowledged in the
second cycle after the request is presented, also when ``reg_req`` stays high
from the transfer before. Every other write is a command: it is
acknowledged once it is in the 64-entry command FIFO, which holds the address,
the write data and the staged key. Exactly 64 commands are accepted before
``reg_ack`` is withheld, and a write then waits for space. A read also enters
the FIFO, and is acknowledged, with its data, once every earlier command has
executed. Commands execute in order, one at a time, in the core domain, which
takes at most one command every two core cycles.

A write of ``COMMAND``, whatever its opcode (``INJECT`` included), waits at
the head of the FIFO while table initialization or a repair runs, and the
commands behind it wait too. A plain register read or write at the head is not
held: it runs ahead of a replay pass, before the next replayed update, so you
can poll ``STATUS`` during a repair or a replay pass.

The port acknowledges nothing while it sees either domain in reset (see
Resets).

Registers
---------

Addresses are byte addresses of 32-bit registers. Only the addresses listed
select a register. Any other address (0x001, for example) reads zero, and a
write to it, or to a read-only register, is acknowledged and has no effect.
Bits that no field names read zero, and writes to them have no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0x000``
     - ``KEY0``
     - RW
     - 0
     - Staged key bits 31 to 0
   * - ``0x004``
     - ``KEY1``
     - RW
     - 0
     - Staged key bits 63 to 32
   * - ``0x008``
     - ``KEY2``
     - RW
     - 0
     - Staged key bits 79 to 64 in bits 15 to 0
   * - ``0x010``
     - ``ID``
     - RO
     - ``0x454D5401``
     - Identification
   * - ``0x014``
     - ``RESULT``
     - RW
     - 0
     - Result value for ``INSERT`` and ``BANK_WRITE``
   * - ``0x018``
     - ``COMMAND``
     - WO
     -
     - Starts an operation (see Commands), reads return 0
   * - ``0x01C``
     - ``STATUS``
     - RO
     -
     - Bit 0 initialization done, bit 1 repair busy, bits 15 to 8 parked
       updates (0 to 128)
   * - ``0x020``
     - ``LAST``
     - RO
     - 0
     - Outcome of the last ``INSERT``, ``DELETE``, ``LOCATE``,
       ``BANK_WRITE``, ``BANK_CLEAR``, ``REPAIR`` or ``INJECT`` in bits 3 to 0
   * - ``0x024``
     - ``LOCATE_RESULT``
     - RO
     - 0
     - Bit 0 found in a way, bits 2 to 1 way, bits 4 to 3 slot, bit 5 found
       in the overflow bank, bit 6 a bucket of the key fenced, even by this
       ``LOCATE``'s own read, bits 15 to 8 bucket in the way found. The way,
       slot and bucket fields are zero when bit 0 is clear.
   * - ``0x028``
     - ``LOCATE_DATA``
     - RO
     - 0
     - Result stored with the located key, the bank's result for a key
       found only in the overflow bank, zero if not found
   * - ``0x02C``
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - Bit 0 fence, bit 1 reject, bit 2 table full, bit 3 repair done, bit 4
       corrected error, bit 5 park queue drained (release 1.2)
   * - ``0x030``
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Enables for the bits of ``IRQ_STATUS``, bits 5 to 0
   * - ``0x034``
     - ``SWEEP_INTERVAL``
     - RW
     - 0
     - One less than the core cycles from one sweep visit to the next (see
       Aging), 32 bits, 0 stops the sweeper
   * - ``0x038``
     - ``CORRECTED_COUNT``
     - RO
     - 0
     - Adds one for each way whose read reports a corrected entry (not one
       for each entry), lookups' reads included, 16 bits, saturating
   * - ``0x03C``
     - ``AGE_COUNT``
     - RO
     - 0
     - Adds the number of candidate slots of each age-out write that is not
       refused, 16 bits, saturating
   * - ``0x040``
     - ``AGE_LAST``
     - RO
     - 0
     - Last age-out: bits 3 to 0 slot mask, bits 5 to 4 way, bits 13 to 6
       bucket
   * - ``0x044``
     - ``REJECT_COUNT``
     - RO
     - 0
     - Updates rejected with the park queue full, 16 bits, saturating
   * - ``0x048``
     - ``REPAIR_RESULT``
     - RO
     - 0
     - Last repair: bits 3 to 0 keys moved, bits 7 to 4 keys dropped as held
       elsewhere, bits 11 to 8 keys written back, bits 15 to 12 keys left in
       the bank, bit 16 not fenced (nothing repaired). Each count saturates
       at 15.
   * - ``0x050`` + 4w
     - ``FENCE_EVENT0`` to ``3``
     - RO, read clears
     - 0
     - Fence event of way ``w``: bit 31 valid, bit 30 overflow, bits 7 to 0
       bucket
   * - ``0x060``
     - ``BANK_VALID``
     - RO
     - 0
     - Valid bit of each overflow bank entry

``LAST`` codes: 0 done, 1 parked, 2 rejected (park queue full), 3 table full
(no free slot), 4 not found, 5 bad command or bank index. Only commands write
``LAST``. A replayed update never does.

Commands
--------

Write ``COMMAND`` with these fields. The staged key (``KEY0`` to ``KEY2``) and
``RESULT`` are those in force when the command was written.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3 to 0
     - Opcode
   * - 5 to 4
     - Way (``REPAIR``, ``BANK_WRITE``)
   * - 13 to 6
     - Bucket (``REPAIR``, ``BANK_WRITE``)
   * - 17 to 14
     - Bank entry (``BANK_WRITE``, ``BANK_CLEAR``)
   * - 19 to 18
     - Number of bits to flip (``INJECT``): 1 or 2

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Action
   * - 1
     - ``INSERT``
     - Stores the key with ``RESULT``. If the key is in an unfenced way, its
       result is replaced in place. Otherwise it goes into the first free
       slot, in the lowest way whose bucket has one, lowest slot first.
       Once stored, the key is removed from every overflow bank entry that
       holds it. ``LAST`` = 3 if no bucket has a free slot, and
       ``IRQ_STATUS`` bit 2 is set. The bank is then left as it is.
   * - 2
     - ``DELETE``
     - Removes the key from its way and from every overflow bank entry that
       holds it. ``LAST`` = 4 if it is in neither.
   * - 3
     - ``LOCATE``
     - Looks the key up and fills ``LOCATE_RESULT`` and ``LOCATE_DATA``.
       ``LAST`` = 0 if the key is found in a way and 4 otherwise, also when
       it is found only in the overflow bank. It sets no hit bit and is
       never parked.
   * - 4
     - ``BANK_WRITE``
     - Writes overflow bank entry *index* with the key, ``RESULT`` and the
       tag (way, bucket) of the fenced bucket that the key belongs to, and
       marks it valid. ``LAST`` = 5 if *index* is not below the number of
       entries.
   * - 5
     - ``BANK_CLEAR``
     - Marks bank entry *index* invalid. ``LAST`` = 5 if *index* is not
       below the number of entries.
   * - 6
     - ``REPAIR``
     - Repairs bucket (way, bucket) (see Fencing and repair). ``LAST`` = 0
       once it has started, and ``STATUS`` bit 1 is high until it ends.
   * - 7
     - ``INJECT``
     - Arms an error: the next accepted entry write of an insert, a replayed
       one included, stores its word with 1 bit (word bit 0) or 2 bits (word
       bits 0 and 1) inverted. Only such an accepted write disarms it, so a
       refused write leaves it armed. A second ``INJECT`` while one is armed
       replaces the armed bit count. ``LAST`` = 5 for another bit count.
   * - other
     -
     - ``LAST`` = 5, nothing else.

Updates (``INSERT``, ``DELETE`` and the sweeper's age-outs) use only idle
slots, cycles with ``lkp_valid`` low. A read of the key's four buckets takes
one idle slot, a write takes another, and an update of a key that the
overflow bank holds takes a third, in which the bank removes the key. One
update is in flight at a time, and a command completes (done, parked,
rejected, table full or not found) before the next one starts. Upstream
guarantees one idle slot in every 128 cycles, so an insert completes within
about 300 cycles, or about 430 for a key that the bank holds.

Aging
-----

Each entry has a hit bit. A lookup that finds the entry sets it, and so does
every write of a valid entry. With ``SWEEP_INTERVAL`` non-zero, the sweeper
visits bucket index 0, 1, ... 255, 0, ... in all four ways at once. A visit
takes one idle slot for its read and one for each way with age-out candidates,
and each of these waits for its answer. Visits therefore come every
``SWEEP_INTERVAL`` + 1 cycles or, when that is shorter than a visit (about 10
cycles plus the waits for idle slots), back to back. In each way, an entry that
is valid with its hit bit clear is aged out (removed), and every other hit bit
of the bucket is cleared. An entry therefore lives for one full sweep without a
hit. The sweeper passes over a fenced bucket, and over every bucket index that
a parked update can touch. An age-out removes an entry only if its hit bit is
still clear when it is written, so an entry written or hit after the visit
stays. A hit within 8 cycles of the age-out write may or may not save the
entry.

Fencing and repair
------------------

Any read of a bucket that finds an uncorrectable entry (a lookup, an update's
read, a sweep visit or a repair read) fences the bucket. Once its fence bit is
set, lookups skip the bucket and report ``res_fence_hit`` for a key that they
do not find elsewhere. The event is stored in ``FENCE_EVENT`` of the way. If
the way's event register is still valid, a new event for another bucket sets
its overflow bit and is otherwise lost, and an event for the bucket already
held is merged. Every event, merged and lost ones included, sets
``IRQ_STATUS`` bit 0, and ``reg_irq`` rises if enabled.

To repair bucket (w, b):

1. Read ``FENCE_EVENT``. If its overflow bit is set, events of the way were
   lost, so run this procedure for every bucket of that way.
2. Read your shadow store for the repair only when none of your own update
   commands is still waiting for its outcome in ``LAST``.
3. For each key of your shadow store whose bucket in way ``w`` is ``b``, run
   ``LOCATE``. A key that is found in a way is stored elsewhere and needs
   nothing. A key that was not stored before its first parked update needs
   no bank entry either, because the replays store it. A key that
   ``LOCATE`` finds only in the overflow bank (bit 5) needs nothing either,
   because lookups find it there. Write each other key into the overflow
   bank with ``BANK_WRITE`` and tag (w, b). At most four keys can be in a
   bucket.
4. Write ``COMMAND`` with ``REPAIR`` (w, b), and wait for ``IRQ_STATUS`` bit
   3 or ``STATUS`` bit 1 low.
5. If ``REPAIR_RESULT`` reports not fenced (bit 16), clear with
   ``BANK_CLEAR`` the bank entries that you wrote in step 3.

When a key ages out (see ``AGE_LAST``), remove it from your shadow store only
if no update of that key is pending.

The repair engine's first read is of (w, b), and it fences a latent
uncorrectable entry there. If (w, b) is not fenced, the repair ends with
``REPAIR_RESULT`` bit 16 set and changes nothing else. Otherwise, for each
valid bank entry tagged (w, b), in index order, it reads the key's buckets.
The entry is dropped if another way already holds the key, or if an earlier
entry of this repair with the same key is written back or stays in the bank,
so a repair stores each key at most once. Otherwise the key is written into the first free slot of the lowest other
unfenced way, and if a new fence refuses that write, the key's buckets are
read again. The engine then scrubs (w, b), writing all four entries invalid
with a correct code, and writes each key that found no slot elsewhere back
into (w, b), slot 0 first. Last, the fence bit clears and every bank entry
that was moved, dropped or written back is invalidated at one edge. A key
beyond four that found no slot stays in the bank, where lookups find it,
until an ``INSERT`` or ``DELETE`` of the key removes it (see Commands).
Repair moves never park,
and sweep visits wait while a repair runs.

Every repair end, "not fenced" included, sets ``IRQ_STATUS`` bit 3 and starts
a replay pass (see Parking and replay).

Parking and replay
------------------

An ``INSERT``, ``DELETE`` or age-out parks in the 128-entry park queue when any
bucket that it can touch is fenced, even by its own read, or when an update
parked since the queue was last empty could touch a bucket of the same index.
The slice keeps these indices until the queue empties, also for updates that
have already replayed, and the age sweeper passes over them. A parked update
keeps no slot. A replay pass runs the queue from its head, in arrival order:
the head update reads its buckets again and chooses afresh, and it acts on the
overflow bank as the command does (see Commands). If it meets a fence
again, it stays at the head and waits for the next repair. A replayed insert
that finds the table full is dropped and sets ``IRQ_STATUS`` bit 2. The bit
does not name the insert, so run ``LOCATE`` on the keys of your replayed
inserts to learn which were dropped, and remove those keys from your shadow
store. Keep a key that ``LOCATE`` finds in the overflow bank (bit 5), with
``LOCATE_DATA`` as its result. A dropped key left there would be loaded by a later repair, and the
table would then hold a key that no insert stored. An update whose write is
refused by a fence set after its read parks instead. A command that waits while
a repair runs starts after the pass that the repair's end starts, and an update
among them therefore parks only by the rules above, after the pass. On releases
1.1 and 1.2 such an update could start ahead of the pass, park behind it and
wait for the next repair. Every other update proceeds while updates are parked.
With the queue full, a new update that would park is rejected: ``LAST`` = 2,
``REJECT_COUNT`` counts, and ``IRQ_STATUS`` bit 1 is set. A rejected update
never blocks the command FIFO.

``IRQ_STATUS`` bit 5 (release 1.2) is set at the clock edge at which the
number of parked updates (``STATUS`` bits 15 to 8) falls from one to zero,
whichever way the last update leaves the queue: it is replayed, or it is a
replayed insert that finds the table full and is dropped. Enable it in
``IRQ_ENABLE`` bit 5 to learn without polling that every parked update has
taken effect. A core reset clears the bit and never sets it, also when the
reset empties a queue that held updates. Like bits 0 to 4, the bit is
cleared by writing one to it, and a set in the same cycle as the clear wins,
so that the bit reads one afterwards. On release 1.1 parts, bit 5 of both
registers reads zero and a write to it has no effect.

Lookups can see a parked update's value early. The bank entries that you
write for a repair hold your current value of each key, which may include an
update that is still parked, and the repair's scrub drops a key whose delete
is parked. Until the queue has replayed, a lookup of such a key can return
any value between the one in effect and the last one sent.

Table initialization
--------------------

After a core reset, the slice writes every entry of the four ways invalid, one
bucket index a cycle, for 256 cycles. Until then ``STATUS`` bit 0 is low,
lookups are answered as misses without reading the table, and commands wait
in the FIFO (see Register port).

Resets
------

Both resets are asserted asynchronously and released through a synchronizer
in their own domain. Keep both clocks running during a reset. Outside a reset
either clock may stop, and the work on its side waits for it. Hold each reset
low for at least 32 ns, which covers eight cycles of ``reg_clk`` and more than
eight of ``core_clk``, so that the other domain's synchronizer sees it.
An acknowledge already under way when ``reg_rst_n`` falls can stay high
until the second rising edge of ``reg_clk`` after it, whether or not
``reg_req`` is still high, and counts for nothing. ``reg_irq`` is low from
the second rising edge of ``reg_clk`` after ``reg_rst_n`` falls.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Clears every core register, the fence and hit maps, the overflow bank,
       the park queue and the command FIFO, and starts table initialization.
       Lookups in flight give no result. Commands in the FIFO are lost. A read
       acknowledged within 3 cycles of ``reg_clk`` after the reset is
       asserted may carry the real data. After that, the register port
       acknowledges nothing until the core has left reset, and a read still
       pending is then acknowledged with ``0xFFFFFFFF``. A write acknowledged
       before the core leaves reset may be lost.
   * - ``reg_rst_n``
     - Clears the staging registers, both ends of the command FIFO and the
       read return, and holds ``reg_irq`` low only while it is asserted.
       A command held at the FIFO head that has not started is dropped and
       never runs, and no command starts while either domain is in reset.
       The core is not reset: the table, the bank, the park queue and the
       registers keep their contents, and an update in flight completes.
       ``IRQ_STATUS`` and ``IRQ_ENABLE`` are core registers, so ``reg_irq``
       rises again after the reset if an enabled status bit is still set.
       A ``FENCE_EVENT`` read that the reset cuts off can lose its event,
       because the core has already cleared it. If ``IRQ_STATUS`` bit 0 is
       set after a register reset, repair as if every way's event had its
       overflow bit set.

The core domain leaves reset at the second rising edge of ``core_clk`` after
the one at which it first samples ``core_rst_n`` high. A lookup presented in
the cycle that ends at that edge, or later, gets a result, and earlier ones
get none. Avoid releasing a reset within 50 ps of a clock edge in a test, so
that the synchronizer's edge is known. When the register port takes its
first request after a reset is given in the specification, section
Clock-domain crossings and resets.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Lookup and update write to one bucket
     - A lookup presented in the update's write slot or earlier sees the
       table before the write, and one presented later sees it after.
   * - Hit and age-out on one hit bit
     - Order is free when the hit lands within 8 cycles of the age-out write.
       Otherwise the hit saves the entry if it is earlier.
   * - Fence raised during an update
     - A write is refused only if the fence bit of its bucket is set when the
       write is sent, and the update then parks. A write sent in the few
       cycles after a read that finds an uncorrectable entry in the same
       bucket, before the fence bit is set (at most 4 cycles), lands. The
       bucket's repair then handles the key like any other.
   * - Repair move and lookup of the moved key
     - The key is found in every cycle, in the bank, the new way or both.
   * - Bank write and lookup
     - A lookup presented after the command has executed sees the new entry.
   * - Command FIFO full
     - The write waits for space, with ``reg_ack`` withheld.
   * - Command FIFO empty
     - The core idles, and a read is answered as soon as it arrives.
   * - Park queue full
     - The update is rejected, and the FIFO keeps flowing.
   * - Two fences at once
     - Each way records its own event, and two events in one way overflow.
   * - Clear of an ``IRQ_STATUS`` bit in the cycle of its set
     - The set wins, and the bit stays set. Read ``IRQ_STATUS`` after the
       clear to see whether another event came.
   * - Core reset with updates parked (release 1.2)
     - The queue is emptied and ``IRQ_STATUS`` bit 5 stays clear.
