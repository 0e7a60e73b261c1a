Specification of the exact-match slice
======================================

The exact-match slice looks up an 80-bit key in a four-way hash table in every
cycle of its 1.2 GHz core clock and returns the 32-bit result stored with the
key, eleven cycles later. A router line-card ASIC carries eight slices, one for
each pair of 400GbE ports, and one slice covers the 1.19 Gpps of two such ports
at minimum frames. The table holds 4,096 entries, each under a SEC-DED code.
When a read finds an uncorrectable entry, the bucket is fenced. Lookups then
skip it and rely on a small overflow bank that software fills from its own copy
of the table, and a repair engine moves those keys back into the table and
clears the fence. Inserts, deletes and age-outs run in the idle cycles between
lookups and never slow them down.

The slice is built in ASAP7 as two levels. The top, ``emt_slice``, holds the
common logic and four hardened copies of the way partition, ``emt_way``, one
for each way of the table, with 20 memories in all, on an L-shaped die of
349.92 x 233.28 um.

What you see at the ports and registers is specified in *Interface of the
exact-match slice*, and the partition's ports and operations in *Way partition
interface*. This page gives the structure behind them, with the floorplan, the
clocking and the sizes derived from them.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - Way partition
     - ``emt_way``
     - ``u_way0`` to ``u_way3``, way number tied at ``way_id``
     - Hash, fence map, four table memories, decode, compare, select, hit map
   * - Top
     - ``emt_slice``
     - one
     - Key broadcast, result merge, overflow bank, update sequencer, repair
       engine, age sweeper, table initialization, register port

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 833 ps
     - Lookups, updates, repair and aging, at both levels
   * - ``reg_clk``
     - 4.0 ns, asynchronous to ``core_clk``
     - Register port front end and the write side of the command FIFO

In the functional mode (``func``) both clocks run at their own periods and
``scan_en`` is low. In the shift mode (``shift``) both run at 10 ns, and
``scan_en`` has the test budget as an input delay on ``core_clk`` alone, so
that its paths to every scan flop, clock gate and partition are timed, those
to the ``reg_clk`` flops from the ``core_clk`` edge. Timing is
signed off at SS, 0.63 V, 100 C for setup and at SS and FF for hold, with 5%
OCV, 25 ps setup and 10 ps hold uncertainty.

Normal operation
----------------

A key presented on ``lkp_key`` is broadcast to the four partitions. Each
partition hashes it with its own CRC-8 polynomial to one of 256 buckets, reads
the bucket's four entries in one cycle from its four memories, corrects single
errors, and compares the four keys. At the same time the top compares the key
with every valid entry of the overflow bank. The top then merges the four
partitions' answers and the bank's into one result. The hash, the entry code
and the result codes are given in the interface specification, sections
Lookups and Keys, buckets and entries.

The partitions read their memories at edge E2 of the lookup, and the top
compares the bank two edges earlier. The update sequencer orders its changes
to the ways, the bank and the fence maps so that no lookup falls between them,
and a key that repair moves from the bank into a way is found by every lookup
(see Lookup pipeline).

Inserts, deletes, age-outs and repair moves use only idle slots, cycles
without ``lkp_valid``, of which upstream guarantees one in 128. A read of a
key's four buckets takes one idle slot and a write takes another, so an insert
takes two, or three for a key that the overflow bank holds. Because updates
take only idle slots, the lookup rate is one a cycle whatever the update load.

Lookup pipeline
---------------

A key on the pins in cycle *n* is captured at edge E0, at the end of that
cycle. The result is loaded at edge E10 and is on the pins in cycle *n* + 11.
The latency is exactly 11 cycles for every lookup. The key is captured in the
hub and the result driven from the hub, each over about 120 um of buffered
wire inside the port budgets.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
     - Placed
     - Work in the cycle before the edge
   * - E0
     - Key
     - top
     - hub, west side
     - Input path from the west pins (375 ps input delay)
   * - E1
     - Partition input, and the bank hit and result
     - ``emt_way``, top
     - pin corner, hub
     - Broadcast to the four partitions. In the top, compare of the key with
       every bank entry
   * - E2
     - Memory address, captured by the memories (memory edge)
     - ``emt_way``
     - memories
     - Per-way hash, fence map read, update slot selection
   * - E3
     - Read data
     - ``emt_way``
     - logic columns
     - Memory read (218 ps, typical model)
   * - E4
     - Syndrome
     - ``emt_way``
     - logic columns
     - SEC-DED syndrome of the four entries
   * - E5
     - Match
     - ``emt_way``
     - logic columns
     - Correction, four 80-bit compares, fence bit set on an uncorrectable
       entry
   * - E6
     - Partition result
     - ``emt_way``
     - pin corner
     - One-hot select of the result, hit bit set
   * - E7
     - Merge input
     - top
     - hub
     - Return from the four partitions
   * - E8
     - Merged result
     - top
     - hub
     - Merge of the four ways and the bank result
   * - E9
     - Spare
     - top
     - hub
     - None
   * - E10
     - Result
     - top
     - hub, west side
     - Output path to the west pins follows (333 ps output delay)

The key register at E0 takes ``lkp_key`` alone, and a separate operation key
register drives ``upd_key``. The ``lkp_valid`` pin reaches only five flops. The
top compares whichever of the two keys the registered send flag selects with
every bank entry in the cycle from E0 to E1, against the bank as it stands
after E0. The bank hit and result then travel down the top's own pipeline to
the merge, which only selects among the five sources. A bank change made at an
edge is therefore seen from one lookup later than a memory write made at that
edge. Repair writes each key into its new way before the bank entry retires,
and it clears the fence and retires the entries at one edge. Around that edge a
lookup can find a key both in the bank and in its bucket, with the same result
in both, and never in neither. The merge sets ``res_hit`` when any way or the
bank hits, and ``res_fence_hit`` when nothing hits and any way reports its
bucket fenced.

E9 is a plain register stage that carries the merged result. It is the one
spare stage of the pipeline, and it is moved to another boundary only where a
timing report shows the need. The latency stays at 11 cycles either way.

The four partitions run in lockstep, so every way delivers its answer to the
merge at E7. Operations of the update sequencer pass through the same
partition stages in an idle slot and come back at E7. The partition writes
the hit bits of ``WRITE``, ``WRITEBACK``, ``SCRUB`` and ``SWEEP`` at E3, not
at E2 with the memory, because the slots they touch depend on the fence bit
of the hashed bucket, which is known too late for E2. A bypass keeps an
``AGE`` or ``SWEEP`` right behind such a write consistent with it. Each
partition copy has its own ``upd_way`` register in the top, so that
initialization scrubs all four ways at once.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - Hash and fence
     - ``emt_way``
     - CRC-8 of the key to an 8-bit bucket, 256-bit fence map in flops
   * - Decode, compare, select
     - ``emt_way``
     - SEC-DED decode of four entries, compare, one-hot select, 1,024-bit hit
       map in flops
   * - Write path
     - ``emt_way``
     - Encodes an entry and writes one slot, scrubs a bucket, injects a 1- or
       2-bit error on request
   * - Broadcast and merge
     - top
     - Key and operation fan-out to four partitions, merge of four answers and
       the bank
   * - Overflow bank
     - top
     - ``OVERFLOW_ENTRIES`` entries in flops (8 to 16, set to 16), each
       compared on every lookup
   * - Update sequencer
     - top
     - Commands, inserts, deletes and age-outs in idle slots, park queue, park
       map, replay
   * - Repair engine
     - top
     - Moves the bank's keys of a fenced bucket to other ways, scrubs the
       bucket, writes back, clears the fence
   * - Age sweeper
     - top
     - Visits one bucket index at a programmed interval and ages out entries
       with a clear hit bit
   * - Table initialization
     - top
     - After a core reset, writes every entry invalid with a correct code in
       256 cycles
   * - Register port
     - top
     - Request and acknowledge on ``reg_clk``, key staging, command FIFO,
       read return, interrupt

Memories and entry formats
--------------------------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Level
     - Organization
   * - Table entries
     - ``fakeram_256x128``
     - 16
     - ``emt_way``, four each
     - One bucket an address, one slot a memory
   * - Park queue
     - ``fakeregfile_128x64``
     - 2
     - top
     - Side by side, 128 words of 128 bits, both ports on ``core_clk``
   * - Command FIFO
     - ``fakeregfile_64x64``
     - 2
     - top
     - Side by side, 64 words of 128 bits, write on ``reg_clk``, read on
       ``core_clk``

Every memory sits behind a wrapper module. The kit's register-file models have
the wrong ports, so the project writes its own models for them. The kit gives
only a typical timing view of these memories (218 ps clock to data, 50 ps
hold), which sign-off derates by 10%. Every timing figure that rests on a
memory is an estimate for that reason.

The table entry is 128 bits: ``{valid, result[31:0], key[79:0]}`` under an
8-bit extended Hamming code, with bits 127 to 121 zero. The bit order and the
code are given in the interface specification, section Keys, buckets and
entries. An all-zero word is an invalid entry with a correct code.

A parked update is one 128-bit word of the park queue.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 79 to 0
     - Key (insert and delete)
   * - 111 to 80
     - Result (insert)
   * - 115 to 112
     - Slot mask (age-out, zero otherwise)
   * - 123 to 116
     - Bucket (age-out, zero otherwise)
   * - 125 to 124
     - Way (age-out, zero otherwise)
   * - 127 to 126
     - Operation: 1 insert, 2 delete, 3 age-out

A parked insert or delete keeps no slot, so its way, bucket and mask are zero.
An age-out parks as one word for each way, with the mask of the slots that it
removes.

A command is one 128-bit word of the command FIFO, of which 125 bits are used.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 79 to 0
     - Staged key (``KEY0`` to ``KEY2``) when the command was written
   * - 111 to 80
     - Write data
   * - 123 to 112
     - Register address
   * - 124
     - 1 for a write, 0 for a read
   * - 127 to 125
     - Zero

Registers and interrupts
------------------------

The register map, the command codes and the outcome codes are given in the
interface specification, sections Registers and Commands. The staging
registers ``KEY0`` to ``KEY2`` sit in the register domain. Every other
register sits in the core domain and is read or written by a command from the
FIFO, in order.

``IRQ_STATUS`` and ``IRQ_ENABLE`` sit in the core domain. Their enabled OR
crosses to ``reg_clk`` through a two-flop synchronizer as a level and drives
``reg_irq``, so ``reg_irq`` follows a change of status or enable within three
cycles of ``reg_clk``. A status bit is set by its event (fence, reject, table
full, repair done, corrected error and, from release 1.2, park queue
drained) and cleared only by a write of 1 to it. The queue-drained event is
the park queue's pop of its last entry, the edge at which the count falls
from one to zero. A core reset empties the queue by clearing its pointers,
which is no pop, so it never sets the bit.

Table initialization
--------------------

After a core reset the memories hold random words. Table initialization
writes all sixteen memories in parallel, one bucket index a cycle in all four
ways, for 256 cycles, leaving every entry invalid with a correct code. Until
it ends, ``STATUS`` bit 0 is low, the top holds ``lkp_valid`` low to the
partitions and answers every lookup itself as a valid miss 11 cycles later, and
commands wait in the FIFO. The fence map, hit map, bank and park queue are
cleared by the reset itself. Clock gates are enabled while the core is in
reset, so every gated register takes its synchronous reset.

Updates
-------

The update sequencer runs one job at a time: a command that reads or writes
the table or the bank, a repair, the replay of the park queue's head, or a
sweep visit. A job runs to its end before the next one starts. A command that
needs the sequencer waits at the head of the FIFO while another job runs, and
because commands execute in order, every command behind it waits too. When
the sequencer is free, it takes, in this order, a register read or write at
the FIFO head, the next update of a replay pass, the command at the FIFO head
and a due sweep visit. A due visit therefore waits while commands keep
arriving. A command
or a visit that waited for a repair therefore starts only after that
repair's replay pass: in the cycle in which the repair ends, every update in
the park queue counts as parked before that end, so the pass takes the
sequencer first.

An insert reads the key's four buckets in one idle slot. From the answer the
sequencer picks the entry to replace in place, or the first free slot in the
lowest way, and writes it in a later idle slot. A delete reads in the same way
and writes the entry invalid. The read also compares the key with the
overflow bank. If the bank holds it, the sequencer sends an empty operation
after the write, or in place of the write for a delete of a key held in the
bank alone, and the bank clears every entry that matches the key in that
operation's slot. An insert that finds no slot leaves the bank as it is. The partition forms the write enable from its
fence map in the write's own slot, so a write is refused in a bucket whose
fence bit is set by then, and the update parks. The window before the bit is
set is given in the interface specification, section Requests that meet.
Every write of a valid entry sets its hit bit. An age-out writes only slots
whose hit bit is still clear, so an entry hit after the sweep visit read it is
kept, apart from the window given in the interface specification, section
Aging.

The sweeper visits bucket index 0, 1, ... 255 and wraps, in all four ways at
once, at the rate given in the interface specification, section Aging. A visit
reads the bucket, clears its hit bits and ages out every entry that was valid
with its hit bit clear. Only a visit clears hit bits. The repair engine's
read of a bucket is a sweep read with an empty slot mask, which leaves them
as they are. It passes over a fenced bucket, and over every bucket
index in the park map (see Parking and replay).

Repair
------

Any read of a bucket that finds an uncorrectable entry fences the bucket,
whether the read is for a lookup, an update, a sweep visit or the repair
engine. The partition sets the fence bit at E5 and reports the event with the
answer. The top stores it in the way's ``FENCE_EVENT`` register and sets the
fence status bit. The software sequence for a repair is given in the interface
specification, section Fencing and repair.

Software cannot know which keys a fenced bucket held, because the bucket
cannot be read. It therefore runs ``LOCATE`` for every key of its shadow store
that hashes to the bucket, and writes into the bank only the keys that are
found in no unfenced way. The repair engine then handles the bank entries
tagged with the bucket in index order. It reads each key's buckets, drops the
entry if another unfenced way already holds the key or an earlier entry of
the same repair with the key is written back or left in the bank, and
otherwise writes the key into the first free slot of the lowest other
unfenced way. The bank compares the key in the read's slot, and the engine
masks the matches with the entries that it keeps. It then scrubs the bucket
and writes back into it, slot 0 first, each key that found no slot
elsewhere. The fence bit clears and every handled bank entry retires at one
edge. A key beyond four that found no slot stays in the bank, where lookups
find it, until an insert or delete of the key removes it, so a repair stores
each key at most once. Repair moves are never parked and never wait for a
parked update.

A key that aged out earlier can still be in the shadow store. ``LOCATE`` does
not find it, so software loads it and repair restores it. ``AGE_LAST`` and
``AGE_COUNT`` report age-outs by location and count, not by key, so software
cannot always bring its shadow store up to date before it loads keys for a
repair. This weakness is open.

Parking and replay
------------------

An insert, delete or age-out parks at the tail of the 128-entry park queue when
any bucket that it can touch is fenced, or when the park map holds the index of
any bucket that it can touch. The park map holds one bit for each of the 256
bucket indices. Parking an insert or delete sets the bits of its key's four
bucket indices, and parking an age-out sets the bit of its bucket. The map
clears only when the queue becomes empty. With the queue full, an update that
would park is rejected, counted and reported, and the FIFO moves on.

Each time a repair ends, the sequencer replays the queue from its head, as
far as the updates parked before that end. The head update reads its buckets
again and chooses afresh, apart from an age-out, which sends its write with
the slots chosen at its visit. If it completes, the next update becomes the
head. If it meets a fence again, at its read or at its write, it stays at the
head and the pass ends until the next repair. Only new updates enter the
queue, at its tail.

These rules were settled as follows.

- A replaying update stays at the head until it completes. Parking it again at
  the tail would put it behind later updates to the same key.
- The sweeper passes over every bucket index in the park map. A sweep visit
  would otherwise clear a hit bit set after a parked age-out was made, and the
  age-out would then remove an entry that is in use.
- The park map is kept by bucket index, for all four ways together, and is
  cleared when the queue empties. This needs 256 flops and no count for each
  entry.
- ``LOCATE`` and the engine's drop of a bank key held elsewhere keep repair
  from loading a key twice or losing it.
- The sequencer runs one job at a time, so a repair and an update never
  interleave their slots.

Models of the update rules
--------------------------

The rules above were checked in two Murphi models before the sequencer's RTL
was written. ``make model`` builds and runs both, outside CI, and fails on an
error, a deadlock or a liveness failure. Every deliberately broken rule is a
switch near the top of its model, off by default. ``make model-bad`` checks a
copy of the message model with release 1.2's job order and fails unless the
copy reports the job order error.

The message model treats software, the sequencer, the repair engine, the
sweeper and the ways as state machines that exchange messages. Software is an
updater that sends ``INSERT`` and ``DELETE`` and a repairer that follows the
procedure of the interface specification, section Fencing and repair. A
handler that receives an answer its state does not expect stops the check.
Its sequencer follows the job order of section Updates: a replay of the pass
goes ahead of the command at the FIFO head, and that command ahead of a sweep
visit. In the step in which a repair ends, every parked update counts as
ready, and the pass runs from the queue's head to the mark set at that end.
Its repair and bank rules are those of sections Updates and Repair. The repair's reads leave
every hit bit as it is. A bank entry is dropped when another way holds its
key or when an earlier entry of the same repair with the same key is kept for
write-back. A delete that is not parked removes every bank entry of its key,
and so does an insert after it writes the key into a way.
The model checks ownership (at most one unfenced slot holds a key, and the
bank agrees with it), data (a hit returns the applied value or one of a
pending update), order (updates of one key take effect in the order sent),
job order (a command that waited at the FIFO head during a repair starts only
after that repair's pass has taken the queue's head), age-outs (a visit
picks only entries neither hit nor written since the previous visit of their
index, and an age-out keeps an entry hit or written after its visit), the
quiet state and progress. For the first age-out rule each entry keeps a copy
of its hit bit that only a sweep visit clears.

The pipeline model steps one clock edge per rule, with lookups at most every
other cycle and the sequencer in the idle slots between. It holds the ways
with their fence and hit bits, the bank, the park queue and map, and the
sequencer's operation in flight. It checks that a held key with no pending
update is found in every cycle of a repair, that a write is refused when its
fence bit is set at its slot, and that no two unfenced slots hold one key.
Software sends no update there while one is parked, so the job order is
checked in the message model only. Its repair has no bucket read and one bank
entry, and its bank is empty whenever an update runs, so the repair and bank
rules of release 1.7 change nothing there.

The figures below are from run model-4, ``make model`` in a fresh build
folder with two threads, which took 115 s in all. The models before the
repair and bank rules of release 1.7 gave the same states (run
model-3), because at this size those rules add none.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Check time
     - Result
   * - Messages
     - 2 keys sharing one bucket in each of 2 ways, 2 slots, 2 results, park
       queue of 2, bank of 2, at most 3 updates and 2 soft errors
     - 2,184,896
     - 8,830,086
     - 83 s, and about 19 s to compile
     - No error
   * - Pipeline
     - 2 keys, 2 ways of one bucket, 2 slots, one bank entry, park queue of
       one, stages E0 to E6, at most 2 updates and 2 soft errors
     - 355,656
     - 829,410
     - 4 s, and about 3 s to compile
     - No error

With 2 buckets in way 1 and no bound on updates, the message model passed 4
million states in 200 s without finishing, so it was cut to the size above.

The models leave out a full table (so a replayed insert that finds no slot is
not exercised), keys left in the bank beyond a bucket's slots (so the drop of
a second kept entry of a key and the bank removal by inserts and deletes
never fire, and an age-out of a key that the bank also holds is unchecked),
``INJECT``,
resets, the register port (whose reads and writes at the FIFO head go ahead
of a replay in the RTL), a FIFO deeper than one command, two buckets per way
and two repair procedures at once. No repair reports not fenced at their size,
so the recovery for that outcome and the pass after it are left to the bench.
The job order check covers commands and not sweep visits that waited for a
repair. The pipeline model also leaves out the
sweeper and age-outs, so the 8-cycle hit window is unchecked, as well as
result values and more than one bank entry or parked update, and it replays a
parked update as soon as no way is fenced.

Where the documents were silent, the models assume these rules:

- The sequencer runs one job at a time, so ``LOCATE``, ``BANK_WRITE`` and
  ``REPAIR`` wait until no update is in flight, replays included.
- Every repair end starts a replay pass, and a replayed age-out sends its
  write without reading again.
- A repair move whose write is refused by a new fence is written back into
  the repaired bucket. The RTL differs here: it reads the key's buckets again
  and chooses afresh, which neither model checks.
- Software skips a key that was deleted between its ``LOCATE`` and its
  ``BANK_WRITE``, and follows the recovery and shadow store rules given in
  the interface specification, section Fencing and repair.
- ``BANK_WRITE`` and the retire at the fence clear take effect at the memory
  edge of an idle slot. In the RTL the retire comes with the fence clear's
  slot, and ``BANK_WRITE`` takes effect when the command executes.

The RTL of releases 1.1 and 1.2 made a parked update ready only while the
queue's head was short of the mark, so in the cycle in which a repair ended it
took a command waiting at the FIFO head ahead of the pass. ``make model-bad``
writes that rule into a copy of the message model, which fails the job order
check: a delete of K0 parks behind fences in both ways, an insert of K0 waits
at the FIFO head during the repair of way 0, and it starts ahead of the pass.
With the job order check taken out, the same copy fails the progress check,
because an update taken ahead of the pass can park behind the mark and stay
parked with no fence after the last repair. The testbench's ``park`` run
checks the order of release 1.3 in its phase ``pass_order``.

Every broken rule but four was seen to fail. The state counts come from one run
of each on the models of run model-4. They are those explored up to the error
and vary between runs, because two threads search at once.

.. list-table::
   :header-rows: 1

   * - Switch
     - Check that fails
     - States
     - Counterexample
     - Bench run
   * - ``REPLAY_AT_TAIL``
     - Order
     - 306,150
     - An insert and a delete of one key park, and the insert meets a fence
       on replay and goes to the tail, so the delete takes effect first.
     - ``repair`` (an insert and a delete of one key parked, a second fence
       met on replay) and ``park`` (replay order)
   * - ``SWEEP_PARKED_INDEX``
     - Quiet state
     - 1,965,403
     - A sweep visit ages out a key whose insert is parked, and software
       takes the key as absent, but the insert replays and writes it back.
     - ``aging`` covers the sweeper passing over a parked insert's index. A
       parked age-out arises only when an age-out write is refused, which
       the bench could not provoke from the ports, so this is a gap.
   * - ``SKIP_LOCATE``
     - Ownership
     - 16,631
     - A key loaded into the bank without ``LOCATE`` while an update of it
       is parked is found twice, with two results.
     - ``repair``, ``fence`` and ``mixed`` follow the procedure, and
       ``repair`` loads a key held in another way, which the engine drops.
   * - ``KEEP_BANK_DUPLICATE``
     - None
     - 2,184,896
     - With ``LOCATE`` first and one repair at a time, the engine's drop of
       a duplicate never fires at this size. It only guards repairs of two
       overlapping buckets.
     - ``repair``, as above
   * - ``REPAIR_READ_CLEARS_HITS``
     - Age-out
     - 311,016
     - The repair of way 1 clears the hit bits in way 0, where the repair of
       way 0 has just written its keys back, and the next visit picks one of
       them. Without the copy of the hit bit no check fails, and no repair of
       an unfenced bucket happens at this size.
     - None
   * - ``WRITE_BACK_DUPLICATE``
     - None
     - 2,184,896
     - The drop of a second kept entry of a key needs a key left in the bank,
       which 2 keys in 2 slots never give.
     - None
   * - ``UPDATE_IGNORES_BANK``
     - None
     - 2,184,896
     - Inserts and deletes that act on the ways alone differ only for a key
       left in the bank, as above.
     - None
   * - ``RETIRE_AT_START``
     - Key not found during repair
     - 148,628
     - A bank entry retired when the fence clear is sent, not when it lands,
       leaves one lookup that misses the key.
     - ``repair``, lookups of the moving keys in every cycle of the repair
   * - ``STRICT_FENCE_RACE``
     - Write lands after a read found its bucket bad
     - 29,847
     - A lookup in the cycle before a repair move's write finds the target
       bucket uncorrectable, and the fence bit is set after the write has
       landed.
     - None aims a write at the window, which the interface specification
       states in section Requests that meet.
   * - ``NOT_FENCED_NO_PASS``
     - None
     - 2,184,896
     - No repair reports not fenced at this size, so the switch changes
       nothing.
     - ``park`` (a repair of a bucket that is not fenced reads the fenced
       head again, and one replays an update parked with no fence)
   * - Release 1.2's job order (``make model-bad``)
     - Job order
     - 67,240
     - A command that waited at the FIFO head during a repair starts in the
       cycle in which the repair ends, ahead of the pass.
     - ``park``, phase ``pass_order`` (an update sent during a repair)

The models also found that a lookup can see a parked update's value early,
that a fence event with the overflow bit names no bucket, and that ``REPAIR``
of an unfenced bucket leaves its bank entries valid. The interface
specification states the first and gives the recovery for the other two.

A copy of the message model with one slot per bucket leaves a key in the bank
and shows that the key can get a second bank entry with another result. K1
stays in the bank after the repair of way 0 while an insert of K1 with a new
result is parked. ``LOCATE`` reports K1 in no way, so for the repair of way 1
software writes it into the bank again with the new result, and a lookup finds
two results. The copy fails the ownership check with the rules of the next
release, so it could not show whether the old drop and bank rules fail.

Clock-domain crossings and resets
---------------------------------

Every crossing between ``reg_clk`` and ``core_clk`` is one of these:

- the Gray-coded write and pop pointers of the command FIFO
- the read-return toggle, with its data held stable while the toggle crosses
- the interrupt level into ``reg_clk``
- the two raw reset pins, each into the other domain

Each crossing is bounded with ``set_max_delay`` of one functional core period
in both modes (833 ps, and 769 ps in the 1.3 GHz grade).

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. These synchronizers use the kit's flop with an
asynchronous reset, and they are the only such flops. Every other flop takes a
synchronous reset, because no ASAP7 scan flop has an asynchronous one, so both
clocks must run during a reset. What each reset does alone, and when the
slice takes its first lookup afterwards, is given in the interface
specification, section Resets.

No port accepts a transfer while the logic behind it is in reset. A lookup
presented during a core reset gives no result. The top holds ``lkp_valid`` low
to the partitions from reset until initialization ends, and sends them only
the initialization's ``SCRUB`` operations in that time.
The pipeline's eleven stages clear at the first core edge in reset.

Each raw reset pin also enters the other domain through a two-flop level
synchronizer, so each side of the register port sees a reset of either
domain. The port then behaves as follows.

1. A side that sees a reset, its own or the far one, stops its transfers and
   ignores the far side's pointer. The core side sees a register reset within
   two core cycles (1.7 ns), and the register side sees a core reset within
   three ``reg_clk`` cycles. The core side then drops a FIFO head that the
   sequencer has not started and offers it no head until the reset ends. A
   head that has started runs to its end, and its pop is not counted.
2. The register side clears its write pointer at the third ``reg_clk`` edge
   of the reset, no earlier than 8 ns, and the core side ignores it by then.
   The core side clears its pop pointer, the return toggle and the held read
   data at the eighteenth ``core_clk`` edge, no earlier than 14.1 ns at
   833 ps and 13.0 ns at 769 ps. The register side sees a core reset within
   three ``reg_clk`` cycles (12 ns, when the first edge misses it) and
   ignores the return by then. Cleared sooner, a pointer would jump while
   the far side still runs and misreads the FIFO's fill, the core could run
   stale words as commands, and a read acknowledged at the third
   ``reg_clk`` edge could take the cleared held data (0) in place of the
   real data. You can run ``make reset-clear-check`` to drop the core reset
   at every 50 ps offset across a ``reg_clk`` period at both core periods,
   and it passes when the held data clears at least 0.3 ns after the third
   ``reg_clk`` edge.
3. The pop pointer clears no later than 18 periods of 833 ps (15.0 ns)
   after the reset falls, and its synchronizer takes up to three ``reg_clk``
   edges (12 ns), so both cleared pointers reach the far side within 27 ns.
   With the 32 ns minimum, both sides see an empty FIFO when the reset ends.
4. The register side takes requests from the fourth ``reg_clk`` edge after it
   sees both domains out of reset. The first ``reg_ack`` therefore rises at
   the eighth ``reg_clk`` edge after the later release, and the first transfer
   takes place at the ninth.

Scan and clock gating
---------------------

Scan is full, and a chain never leaves its clock domain. Each partition has
four chains of about 725 flops on ``scan_in[3:0]`` and ``scan_out[3:0]``. The
top passes them to ``scan_in[15:0]`` and ``scan_out[15:0]`` and adds four
``core_clk`` chains (16 to 19) and one ``reg_clk`` chain (20). The chain
numbering is given in the interface specification, section Ports of
``emt_slice``. Scan flops are swapped in after the floorplan and the chains
are stitched by location after the first global placement, so the RTL drives
the scan outputs low. The top's core chains take the flops of one clock gate
after another, each gate's in their order of place, because a link between
two gates' flops is timed across two gated branches and needs hold repair.
Each top chain's scan input gets a buffer at its pin, since it reaches no
logic in the RTL and port buffering passes it by.

Clock gates sit behind a wrapper module and gate the clocks of the hit map,
the fence map, the overflow bank, the key staging registers and the other
enabled banks. From release 1.3 they also gate every clock pin of the four
register files and the partition's and the merge's pipeline registers (see
Clock gating for power). Their test enable is ``scan_en``, so every gated
flop shifts and every register file clock pin runs while scan shifts. The
reset synchronizers are not scanned.

Clock gating for power
~~~~~~~~~~~~~~~~~~~~~~

A gate's enable is the condition under which its registers take a new value,
ORed with the reset of its domain, so that every gated register takes its
synchronous reset at the first edge in reset. The register files' gates are
the exception: the files have no reset, and their enables have no reset
term, so their clocks stop in reset as they do in any cycle without an
access. The gate latches its enable
while its clock is low, so an enable must be settled by the rising edge at
the gate's own clock pin, which lies ahead of its registers' by the gate and
the tree below it.

.. list-table::
   :header-rows: 1

   * - Level
     - Gate
     - Registers or pins
     - Enable
   * - ``emt_slice``
     - ``u_park_queue.u_ram.u_write_gate``, ``u_read_gate``
     - ``wclk`` and ``rclk`` of both park queue register files
     - the queue's append, and the read of its head (``core_clk``)
   * - ``emt_slice``
     - ``u_reg_port.u_cmd_fifo.u_ram.u_write_gate``
     - ``wclk`` of both command FIFO register files
     - the FIFO's push (``reg_clk``, in the register domain)
   * - ``emt_slice``
     - ``u_reg_port.u_cmd_fifo.u_ram.u_read_gate``
     - ``rclk`` of both command FIFO register files
     - the FIFO's prefetch (``core_clk``)
   * - ``emt_slice``
     - ``u_merge.u_input_gate``
     - merge input registers of the four partitions' answers (E7), events
       left out
     - a lookup or an operation tag entering E7
   * - ``emt_slice``
     - ``u_merge.g_bank_stage[2..7].u_bank_gate``
     - bank result carried from E2 to E7, one stage each
     - the bank hit entering that stage
   * - ``emt_slice``
     - ``u_repair.u_engine_gate``
     - every register of the repair engine
     - start, busy, or done (the edge after the end clears done)
   * - ``emt_way``
     - ``u_input_gate``
     - input registers of the key and the operation's fields (E1);
       ``lookup_q``, ``op_q`` and ``way_id_q`` stay ungated
     - ``lkp_valid`` or a non-zero ``upd_op`` at the port
   * - ``emt_way``
     - ``u_stage2_gate``, ``g_stage_gate[3..5]``
     - bucket, hit bits and key carried from E2 to E5 (the key to E4)
     - a lookup or an operation entering the stage
   * - ``emt_way``
     - ``u_word_gate``
     - read data registers ``word_e3`` (E3)
     - memory read data arriving, ``mem_read_at[2]``
   * - ``emt_way``
     - ``u_syndrome_gate``
     - ``data_e4``, ``syndrome_e4``, ``parity_e4`` (E4)
     - ``mem_read_at[3]``
   * - ``emt_way``
     - ``u_match_gate``
     - match registers ``valid_e5``, ``match_e5``, ``result_e5`` and the
       correction flags (E5)
     - ``mem_read_at[4]``
   * - ``emt_way``
     - ``u_output_gate``
     - answer outputs ``res_*`` (E6); ``evt_fence`` and ``evt_corrected``
       stay ungated
     - a lookup or an operation at E5

The tags that say whether a stage holds work stay on the free clock, so that
they clear in a cycle without work, and so do the event outputs, which are
pulses. A gated register holds its value in a cycle that brings no work,
and every use of it is qualified by the tag that opens its gate: the read
data, syndrome and match registers by the memory read tag
(``mem_read_at``), not by the lookup's own tag, since a lookup of a fenced
bucket reads no memory, and the bank result by the bank hit, whose own
flags stay on the free clock. The register files
hold their words and their read data without a clock edge, so a port gated
by its own enable shows nothing new to the logic. A partition's answer
outputs hold their value after an edge that ends no lookup or operation; the
top reads them only in the cycle after an edge that ends one (see *Way
partition interface*).

The register files' clock gates are hung on the trees, like their clock
pins before release 1.3, so that the gated pins arrive ahead of the flops
that drive the files (see Clocking). The ``reg_clk`` gate of the command
FIFO's write side, and its enable, sit in the register domain.

The table memories stay ungated. At the line rate every lookup slot reads
all four of a partition's memories, and the workload's idle cycles are the
bench's preload and drain. A gate would save only the kit model's charge per
clock edge in those cycles, and it would sit in the memory clock path, whose
advance over the partition's flops the partition's setup and hold rest on.

The top's other groups were weighed against the bounds of the power record
of release 1.2 (``runs/power-1.rst``). The merge (0.77 mW bound) and the
repair engine (0.23 mW) are gated. The sequencer (0.23 mW), the register
port logic (0.40 mW), the core registers (0.27 mW), the sweeper and table
initialization (0.11 mW), the key pipeline (0.10 mW) and the overflow bank's
ungated flops (0.10 mW) are not: their ungated registers change in most
cycles that the sequencer or the port works, or hold state machine and
counter bits whose enables are spread over many conditions, so a gate would
add enable logic on their setup paths for less than 0.4 mW each.

Clocking
--------

``core_clk`` enters on the south edge under the hub and drives a root buffer
at the hub's centre. The top's tree is built by script, not left to the tree
builder alone. Four arms of matched buffers and wire reach the four partition
clock pins, one in each pin corner, within 15 ps of one another. D and E share
one corner of the hub and A and C have one each, so the arms to A and C are
padded to match the arms to D and E, which are about 12 um longer.

A separate branch clocks the top's own registers at the latency of the
partitions' flops, taken from the partition's clock latency table. The top's
broadcast and merge registers and the partitions' boundary registers then see
the clock within a few tens of picoseconds of one another at both corners,
and the 80-bit buses across the boundary need few hold buffers.

Inside the partition the memory clock pins arrive ahead of the flops that
drive the memory inputs, and the flops stay within 35 ps of one another. The
advance is set from the memory's timing (typical view, 10% OCV each way):

* The read path needs none. The memory's clock to output is 218 ps (240 ps
  late), and its data pass one gate into the E3 flops, so the path from the
  memory clock had 460 ps of setup slack at SS in the partition's first
  routed run (``emt_way-route-1d``).
* Setup into the memory bounds it from above. Address, enable and write data
  must arrive 50 ps before the memory clock, and each picosecond of advance
  takes one from that path, which had 47 ps of slack at SS with the advance
  of that run. The advance can therefore grow to about 80 ps, and is kept
  under 70 ps to leave 10 ps for flat timing.
* Hold into the memory sets what it saves. At FF an input must hold 50 ps
  and the 10 ps uncertainty after the memory clock, while a flop gives 30 ps
  of clock to output and one gate about 10 ps more. An advance of 20 ps at FF
  would cover the rest without delay cells. Below it, repair adds delay on
  the shortest inputs.

The window is therefore 0 to 70 ps at SS, and at least 0 ps at FF, so that
a memory never clocks after its launching flops. The partition aims at 40 ps
at SS, which gives 27 to 46 ps at SS and 20 to 23 ps at FF after
extraction (``emt_way-route-2``), because the buffers that set it are chosen
on placement estimates and the memory's clock wire scales less with the
corner than the flops' buffers. In the first routed run, at 32 to 36 ps,
repair added a delay cell to 3 of the 552 memory inputs (0.2 um2), and the
worst hold slack into a memory was +26 ps at FF (``emt_way-route-1d``). The early arrival counts inside the 80 ps skew limit
together with the flops' spread. The top's register-file clock pins are
treated the same way.

The partition's clock pin drives one buffer beside the pin, so that the
pin's load stays small and the edge that the top's arm delivers there does
not depend on where the tree builder balances the branches. The hand-off
Liberty views give 1.22 fF at SS in the 1.2 GHz grade and 1.23 fF in the
1.3 GHz grade (runs ``emt_way-route-7`` and ``emt_way-1300-route-7``). In
the 1.2 GHz grade that buffer is the root of the tree. In the 1.3 GHz grade
it is a BUFx12 that drives the root, which stays where the tree's branches
balance, because the root moved beside the pin left the grade's flops
36.7 ps apart against the 35 ps budget (run ``emt_way-1300-route-7``).

The partition's tree is built from BUFx4f, BUFx6f, BUFx8 and BUFx12, sized
by load, in the 1.2 GHz grade, and its buffers use 0.26 mW less on the
workload than a tree of BUFx12 alone (run ``emt_way-route-7``). The 1.3 GHz
grade builds it of BUFx12 alone, because its tree sized by load came out
55 ps later.

``reg_clk`` has its own small tree in the hub, which also clocks the register
port registers and the write side of the command FIFO.

The table gives the 1.2 GHz grade's figures on release 1.8's layouts. The
1.3 GHz grade's are in section Speed grades.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Limit
     - Measured
   * - Root to partition clock pin
     - 150 to 200 ps, four pins within 15 ps
     -
     - 176 to 203 ps at SS, early to late, within 2.8 ps at SS and
       1.8 ps at FF (``cross-boundary-6``, flat)
   * - Partition clock pin to flop or memory clock pin
     - about 250 ps
     - 350 ps
     - 278.3 ps (``emt_way-route-7``)
   * - Root to any flop or memory clock pin, gated register file pins
       included
     - about 450 ps
     - 595 ps
     - 496.1 ps at SS, at a register of the overflow bank, the register
       files' gated pins 390.1 to 451.9 ps (``cross-boundary-6``, flat)
   * - Skew inside a partition, memory clock included
     - 35 ps among flops, memory clock early by 45 ps at most
     - 80 ps
     - 59.6 ps at SS and 32.6 ps at FF, of which the flops 29.3 and
       23.1 ps (``emt_way-route-7``)
   * - Memory clock early against its flops
     - 40 ps at SS
     - 0 to 70 ps at SS, 0 ps or more at FF
     - 26.5 to 42.8 ps at SS and 8.2 to 20.5 ps at FF in the partition
       (``emt_way-route-7``). At the top's register files the park queue's
       read clocks arrive 34.1 to 44.4 ps ahead of the queue's flops at SS
       (``cross-boundary-6``, flat), where release 1.6's top had them 25.3
       to 33.6 ps after
   * - Skew between communicating flops across levels
     - 40 ps
     - 100 ps
     - 36.2 ps at SS and 20.8 ps at FF (``cross-boundary-6``, flat)
   * - Hold buffers
     -
     - under 10% of cell area at each level
     - partition 1.5% (``emt_way-route-7``), top 1.7%
       (``emt_slice-route-14``)
   * - SLVT cells
     -
     - 28% of cells at each level
     - partition 12.4% (``emt_way-route-7``), top 3.8%
       (``emt_slice-route-14``)

Port budgets count from the mean clock arrival at the port registers, which the
slice's clock latency table publishes for the chip's tree. The key, result and
register port registers therefore sit on the top's branch, within 5% of the
period (42 ps) of their mean arrival.

Floorplan
---------

The die is an L, a 3:2 rectangle with its top-right corner (a third of the
width and half the height) notched out for the traffic manager's buffer
controller. That makes five squares of side *s*, three in the bottom row and
two above the left two. No pin sits on the notch edges.

::

     2s +---------+---------+
        | D  (MY) | E  (R0) |      notch (no pins)
        |        *|*        |
      s +---------+---------+---------+
        | A  (MY) |   hub   |  C  (R0)|
        |        *|   B     |*        |
      0 +---------+---------+---------+
        0         s   south pins      3s        * = partition pin corner

The hub, square B, holds the top's logic and its four memories, and it touches
every partition at its pin corner. A and C meet its sides at its bottom
corners, and D and E meet at its top-left corner. The partition master keeps
all its signal pins on its bottom and left edges, within about half an edge of
the bottom-left corner. Each copy is oriented so that this corner faces the
hub. Only R0 and MY are used, because a rotation would turn the gates across
the rows.

.. list-table::
   :header-rows: 1

   * - Square
     - Instance
     - Orientation
     - Pin corner
   * - A
     - ``u_way0``
     - MY
     - bottom right, at the hub's bottom-left corner
   * - C
     - ``u_way1``
     - R0
     - bottom left, at the hub's bottom-right corner
   * - D
     - ``u_way2``
     - MY
     - bottom right, at the hub's top-left corner
   * - E
     - ``u_way3``
     - R0
     - bottom left, at the hub's top-left corner

The ways are alike, so the assignment of instances to squares is free. Channels
between partitions are 10.8 um wide, and a margin of the same width runs along
the south edge under the bottom row (see Sizes and margins). The lookup and
result pins sit low on the west edge, beside that margin, and their wires run
along it under A to the hub. The register port, clock, reset and scan pins sit
on the south edge under the hub.

Inside the partition, three logic columns separate the memories, whose pins
face them. From left to right there is a logic column, two memories back to
back, a logic column, two more memories back to back, and a logic column, with
a strip of logic under all four along the pin edge. The outer columns serve
one memory each and the middle column two, so the middle column is the widest.
Data flows from the pin corner through the hash in the strip to the memory
pins, up the columns through decode and compare, and back along the strip to
the corner. Every memory keeps the macro's 84 um side upright.

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Power layers
   * - ``emt_way``
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps
   * - ``emt_slice``
     - M1 to M7
     - M7 straps, M8 and M9 for power alone

Partition pins use M4 on the side edges and M5 on the bottom edge. Top pins
use M4 and M6 on the west edge and M5 and M7 on the south edge.

Power
-----

The partition's grid has M1 and M2 rails, M5 straps over the memories to
reach their M4 supply pins, and M6 straps that are the partition's supply
pins. The top adds M7 straps down to the partitions' M6 pins, and M8 and M9
for power alone. The top is fed only at assumed bump positions, each rail on
a 50 um grid, as points on the M9 straps under each bump. Over the L that
gives 26 bumps for VDD and 29 for VSS.

The static IR drop limit of 3% of the supply is split between the levels,
because their drops add. A partition may drop 1% from its M6 pins to its cells
and memories, and the top 2% from the bumps to the partition pins and its own
cells. Power assumes 3 mW for each table memory and 1 mW for each top memory,
52 mW for the 20 memories. The standard cells' power comes from the workload's
activity. The hub's spare area takes decoupling capacitance.

From release 1.3 the register files' clock pins and the pipelines' registers
sit behind clock gates (see Clock gating for power). The table memories stay
ungated: at the line rate every lookup slot reads all four of a partition's
memories, and the workload's idle cycles are the bench's preload and drain.
A gate would save only the kit model's charge per clock edge in those
cycles, and it would sit in the memory clock path, whose advance over the
partition's flops the partition's setup and hold rest on.

The grid is sized by square C. Its upper part lies 41 um above the last bump
row, because the row above falls in the notch, so its current comes up
through M9 and M7 from the bumps below. VSS has two bump columns over C and
VDD three. M8 therefore runs at 2 um every 6.25 um a rail, with VSS's rows
on the bump rows, and M9 at the kit's widest 2 um strap three times in each
50 um bump pitch, so that every bump lands on a strap. M7 stays at 0.544 um
every 10.8 um, its widest, because it also carries signals. Each register
file has M5 straps of its own, every 1.08 um a rail. Their grid's halo ends
a row short of the rows' halo above and below the memory, so that the hub's
straps still cross the last rail beside it and via onto it.

Sizes and margins
-----------------

The partition edge follows from its area. Utilization is the standard-cell
area over the area of the placement rows, which leaves out the memories and
their halos, and it must be 54% (within 2 points) after global placement. The
plan estimated 2,800 um2 of cells, which at 54% need rows of about
5,190 um2. With the 5,618 um2 of the four memories and about 1,000 um2 of
halos and row ends cut by them, that made about 11,800 um2, a square of about
108 um. The outline was then set from the first synthesis (2,034 um2 of cells
and 211 um2 more for the scan flops) at 105.3 um square. The partition's first
routed run, ``emt_way-route-1d``, had 53.5% utilization after global
placement, and with the spare cells counted the partition has 54.9%
(``emt_way-route-2``).

The channels and the margin along the south edge are 10.8 um wide, the
largest multiple of the 2.16 um row and M4 track pitch under 12 um. The side
of a square is the partition plus 10.8 um plus 0.54 um, rounded to a multiple
of 0.54 um, so *s* is 116.64 um. The die is then 349.92 x 233.28 um, 3:2,
and the notch 116.64 um square. The hub's 13,600 um2 holds 1,800 um2 of top
cells (planned) and 1,030 um2 of memories, which leaves room for the clock
root, the port registers and decoupling.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge length
     - Mean pitch
   * - Partition, signal
     - 222 in, 55 out
     - about 105 um (about 53 um on each of two edges)
     - about 0.38 um, eight M4 or M5 tracks
   * - Top, west (lookup and result)
     - 116
     - 10.8 um beside the margin
     - about 0.09 um, so spread over M4 and M6
   * - Top, south (register port, clocks, resets, scan)
     - 127
     - 116.64 um under the hub
     - about 0.92 um

The partition's port budgets are derived from its boundary. Every input is
captured at E1 and every output is driven from a register loaded at E6, both
at the pin corner, so each path across the boundary is a flop at each end
with about 120 um of buffered wire between them. The budgets
count from the mean clock arrival. A path takes 55 ps of clock to output,
150 ps of buffered wire and 40 ps of skew across levels, and 30 ps of setup at
its end. An input therefore arrives 245 ps after the edge, inside its 333 ps,
and an output leaves the top 220 ps for wire, setup and skew, inside its
500 ps. Because the four arms are matched and every pin corner faces the hub,
one set of budgets is valid for all four placements.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Max delay outside
     - Min delay outside
   * - Inputs
     - 40% of the period (333 ps)
     - 20 ps
   * - Outputs
     - 60% of the period (500 ps)
     - -20 ps

In the shift mode the same shares apply to the 10 ns period.

The cell counts below are placed cells without fill, decap, tap and spare
cells, which section Spare cells counts. Synthesis shows fewer, because
scan, the clock tree and the repair buffers come later. The partition's
figures come from run ``emt_way-route-2`` and the top's from run
``emt_slice-route-6``, both routed.

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - Cells each, first plan
     - Cells each, measured
     - Flops each, first plan
     - Flops each, measured
     - Cell area each
   * - ``emt_way``
     - 4
     - 21,000
     - 16,081 (13,751 synthesized)
     - 3,200
     - 2,898
     - 2,800 um2 planned, 2,477 um2 routed
   * - ``emt_slice``, own logic
     - 1
     - 14,000
     - 22,247 (14,316 synthesized)
     - 2,500
     - 4,142
     - 1,800 um2 planned, 3,372 um2 routed
   * - All levels
     -
     - 98,000
     - 86,571
     - 15,300
     - 15,734
     - 13,000 um2 planned, 13,281 um2 routed

The planned size of the slice is therefore corrected to 88,000 placed
cells, and the project's size check holds the sum to that figure within 5%.
It falls short of the first plan's 98,000 because the partition places about
16,000 cells rather than 21,000: the hash, the decode and the compare map to
fewer cells than estimated. The top has more flops than the 2,500 planned,
mostly in the overflow bank, and places many more cells than it synthesizes,
because the clock branch that holds its registers at the partitions' latency
is a delay line and hold repair at the fast corner adds 1.6% of its cell
area. The memories are 4 x 1,404 um2 in each partition and 2 x 281 um2 and
2 x 234 um2 in the top.

``OVERFLOW_ENTRIES`` is the sizing parameter, accepted from 8 to 16 entries.
Each entry adds about 123 flops (key, result, tag and valid bit) and, with its
compare and select, about 360 cells. The first placement of all levels came
to about 78,000 cells with 12 entries (run ``trial-1``), so the parameter is
set to 16, the top of its range. No logic is added to reach a size. The
lookup rate does not depend on the parameter.

Power recovery
~~~~~~~~~~~~~~

Each level takes back power on its cells once its global route is known,
before detailed routing (``flow/recover.tcl``, settings ``RECOVER_*`` in each
level's flow configuration). The step runs on the global route's wires
because the estimates after the clock tree still moved by up to 86 ps, as
the global route's own repair spends slack on hold, while from the global
route on no endpoint of release 1.3's partition lost more than 11.7 ps to
the extracted wires, and no endpoint of its top with less than 150 ps of
slack lost more than 13.7 ps. Both comparisons were made endpoint by
endpoint on release 1.3's layouts.

A cell may change only where every path through it keeps 40 ps of setup at
SS on the global route's wires. The floor is the sum of three figures: the
20 ps that each level and flat timing keep for metal-only changes, the 12 ps
that a path can lose from the global route to the extracted wires, and the
8 ps by which flat timing reads a partition's own paths worse than the
partition alone (38.8 against 46.3 ps in release 1.3, on the path from
``key_q`` to a table memory's write enable). Paths that are under the floor
on the global route are left as they are. A buffer is removed only where the
paths through it have 30 ps of hold at FF, which covers a buffer's delay
there and the flow's hold margin. A resized cell and the driver of a removed
buffer keep their transition at SS within 160 ps, or within what they had
where that was more. That is half of the library's 320 ps limit, so that the
routed wires and a later metal-only change keep it within the limit.

The step works in four passes. It removes the placement and timing repair
buffers that have slack on both sides, one a driver, and takes back each
removal whose driver then misses the floor or the transition bound or whose
loads miss the flow's hold margin. A removal is tried by moving the buffer's
loads onto its driver's net, so that one taken back keeps its nets and their
routes. The step then gives each cell the smallest size of its function that
holds the floor, then the highest threshold, and removes repair buffers a
second time, leaving in place a buffer that took the loads of an earlier
removal, so that the earlier removal can still be taken back. Hold is
repaired with the flow's margin only where the passes took it under that
margin, and the hold buffers keep the setup floor.

Every cell in the fan-in cone of an endpoint that starts the step under
the floor stays as built, so that the step takes nothing from a path that
has less than the floor. A size that takes more room than the cell's own is
not used, and the step legalizes once at its end.

No endpoint that the step touches may end more than 1 ps under the floor
or, where it started under the floor, under its own slack. An endpoint is
touched when its fan-in cone holds a cell that the step added or changed,
or drives a buffer that it removed. After each pass the changed nets are
routed again and every net's wires are estimated afresh, and the step
undoes its own changes on each path that ended under its bound: thresholds
first, then removals, then sizes, and, where nothing on the worst path is
left to undo, every change in the endpoint's fan-in cone. The 1 ps covers
what no undo can take back, because the estimate loads each net and clock
pin with the wires that the router lays beside it, so an endpoint may end
1 ps under the floor that the derivation above assumes. Endpoints that the
step did not touch may lose a little for the same reason. They are listed
(``FLW-0968``) and stop nothing. The step stops with ``FLW-0966``, naming
the worst endpoints, if a touched endpoint still ends under its bound, and
``make recover-check`` and ``make recover-check-bad`` run it on the placed
partition, the second with a faulty pass that it must stop. The setup that
each level and flat timing keep is judged on the routed layouts by the
targets checks.

Placement repair may take a lower threshold to meet setup, because at the
typical corner of the power goal the cells' leakage is under a tenth of
their power, so a threshold is the cheaper way to buy speed and the
recovery takes back what the slack allows.

.. list-table::
   :header-rows: 1

   * - Cells left as built
     - Reason
   * - Clock tree buffers and inverters, clock gates
     - Insertion delay, skew and the memories' clock advance are targets
       that the tree step set.
   * - Spare cells
     - They stay where a metal-only change expects them.
   * - Cells between each level's ports and its first registers, both
       ways, the port registers included
     - They set the port budgets and, in the partition, the arcs of the
       timing views that the top is built against.
   * - Buffer trees of ``core_rst_n``, ``reg_rst_n`` and ``scan_en``
     - They reach every register. The gates at their ends lie on each
       register's own paths and may change.
   * - Top: cells between the partitions' pins and the top's first
       registers
     - The cross-boundary paths meet hold at FF on the tree's margin
       (run ``cross-boundary-2``).
   * - Top: the overflow bank's paths into ``data`` and ``hit``
     - These short paths meet hold at FF on the tree's margin (run
       ``hold-bank-2``).
   * - Buffers that drive or load a held cell
     - They set the held cell's load.

Speed grades
------------

The slice is built in two speed grades. The 1.2 GHz grade runs ``core_clk``
at 833 ps and is the one released first. The 1.3 GHz grade runs it at 769 ps
for a chip whose core is that fast. At one idle slot in 128 it looks up
1,290 Mpps, and held to the 1,190 Mpps of two 400GbE ports it leaves one
slot in 12 for updates. The grades share the RTL, the bench, the 11-cycle
pipeline, the memories, the outlines, the floorplan and the port names, and
both keep the cell names ``emt_way`` and ``emt_slice``, because a chip
carries one grade. The grade's partition keeps the 105.30 um square, which
its floorplan would otherwise size again from the netlist (104.76 um at
769 ps), so that the grade drops into the same chip floorplan.

Each grade is a setting of the same flow (``GRADE=1200`` or ``GRADE=1300``)
with its own build folder. The constraint files of both levels and both
modes read the grade's period and port budgets from the grade's settings.

.. list-table::
   :header-rows: 1

   * - Setting
     - 1.2 GHz grade
     - 1.3 GHz grade
   * - ``core_clk`` period, functional mode
     - 833 ps
     - 769 ps
   * - Top lookup input and core scan inputs (45%)
     - 375 ps
     - 347 ps
   * - Top result output and core scan outputs (40%)
     - 333 ps
     - 308 ps
   * - Partition inputs (40%) and outputs (60%)
     - 333.2 and 499.8 ps
     - 308 and 462 ps
   * - Crossing bound, both modes
     - 833 ps
     - 769 ps
   * - Register port, ``reg_clk``, shift mode
     - 2.0 ns, 4.0 ns, 10 ns and the shift budgets
     - the same
   * - Table memory and register file power in the drop checks
     - 3.0 and 1.0 mW
     - 3.25 and 1.1 mW, scaled with the clock
   * - Port registers' spread about their mean (5% of the period)
     - 41.7 ps
     - 38.5 ps
   * - Table memories' clock lead at SS, in the partition
     - 40 ps
     - 10 ps
   * - Register files' clock lead at SS, at the top
     - 40 ps
     - 40 ps
   * - Power recovery setup floor
     - 40 ps
     - 30 ps
   * - Setup kept at each level and flat, at SS
     - 20 ps
     - 10 ps
   * - Clock root area and macro halo at the top
     - none, 10 um
     - reserved, 2.16 um

The 1.3 GHz budgets keep the 1.2 GHz grade's shares of the period, rounded
up to the picosecond. The 1.2 GHz grade keeps its released values, so its
layouts repeat release 1.4's. The uncertainties, the derates, the corners
and every absolute target (insertion delay, skew, hold buffers, threshold
share, utilization, channels, drop and die areas) are the same in both
grades.

Where the 1.3 GHz grade starts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timed against the grade's constraints, release 1.4's layouts miss setup at
SS by 15.4 ps in the partition, 11.6 ps at the top and 23.6 ps flat (run
``grade-1300-trial``), because only the capture edge moves and their paths
were repaired and then recovered down to the 1.2 GHz margins. Hold at FF
and the shift mode still pass. The worst class in the partition is the
table memories' enables, whose path runs from the key register through the
hash and the fence and hit map selection to ``ce_in`` and ``we_in``, about 17
cells, almost all of them SLVT already. Laid out again at 769 ps with the
1.2 GHz grade's memory clock lead, the partition still stopped at global
route with these enables at -33.8 ps and every other path met
(``emt_way-1300-route-1``), so the memory lead and the repair are where the
grade's slack must come from.

Margins of the 1.3 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Memory clock lead
   The lead serves only hold into the memories. Their read path had more
   than 400 ps of setup slack at SS in every grade run, while every
   picosecond of lead is taken from the enables' setup. At FF an input must
   hold 60 ps after the memory clock (50 ps and the uncertainty) and a
   launching flop gives about 40 ps, and the lead at FF is about half that
   at SS, so with 10 ps at SS the shortest memory inputs need about 15 ps
   of delay, which hold repair adds. The grade's runs gave +6.3 ps final
   setup with a 15 ps lead, +17.2 ps with 10 and +16.4 ps with 5
   (``emt_way-1300-route-2`` and ``-3``), so the grade takes 10 ps. Setup
   bounds the lead from above at about 50 ps, and the targets check holds
   it under 40 ps to leave 10 ps for flat timing. After
   extraction the four memories lead by 14.4 to 23.9 ps at SS and 2.5 to
   9.3 ps at FF, inside the window of 0 to 70 ps at SS and at least 0 at
   FF, and repair added 200 hold cells to the whole partition
   (``emt_way-1300-route-4``).

Repair effort
   The partition's repair reaches further when the layout tool works at its
   high effort and may spend more area on speed. With both, the partition's
   final setup rose from +17.2 to +27.0 ps for 3% more cell area
   (``emt_way-1300-route-4``). The grade has no area goal, and the tool's
   settings are listed with the tools.

Clock root area
   The top's trunk goes in after placement, and in the grade's top the
   logic that placement had packed at the hub's centre left one M2 and one
   M4 edge beside the root a track over their derated capacity
   (``emt_slice-1300-route-3a``). A keep-out of half density below the root
   cured the overflow but let the legalizer move the trunk, so that the
   tree missed its insertion limit and the register port's inputs missed
   hold (``emt_slice-1300-route-3b``). The grade's top now reserves the
   root's area from the floorplan on. The root buffer, the four arm heads,
   the branch buffer and the eight slots of the delay line have fixed slots
   on the site grid, in their rows' orientation and each as wide as a
   BUFx16f, at these places from the root (174.96, 63.45 um), in microns
   across and in rows of 0.27 um:

   .. list-table::
      :header-rows: 1

      * - Slot
        - Across
        - Rows
      * - Root buffer
        - 0
        - 0
      * - Arm heads
        - -3 and +3
        - +8 and -8
      * - Branch buffer
        - 0
        - -16
      * - Delay line, buffers 0 to 3 and 4 to 7
        - -3, -1, +1 and +3
        - -24 and -28

   A hard placement blockage covers the slots' union and one gcell (0.57 um)
   on each side, 170.83 to 179.15 um by 55.32 to 66.45 um. It is made at
   the floorplan, once the partitions are placed, from the same query of
   their boxes that finds the root, and it is made again around the slots
   in use whenever the trunk changes, because a fixed cell under a hard
   blockage fails the placement check. Each trunk cell at the root is fixed
   in its slot before any legalization, the rebuilt delay line too, and
   each arm's head takes the slot on its partition's side of the root, so
   that no two arms cross at the root. Where two partitions lie on one side,
   the one further out across takes that side's slot and the other the slot
   beside it, so the arm to ``u_way3`` leaves from the north-east slot. The flow stops if the delay line
   needs more than its eight slots, and a check after the tree stops it
   unless every trunk cell at the root is fixed inside the area (``make
   root-area-check``, whose bad case leaves one buffer placed but not
   fixed). The area lies about 14 um above the command FIFO's halo, and
   the register port's front registers stay between its south edge pins
   and that memory, at 7.8 to 24.6 um (``emt_slice-1300-route-7``).

   The area took the centre out of the band of logic that runs across the
   hub between the register files, and the route then overflowed at the
   band's side (``emt_slice-1300-route-4`` to ``-6``). The band was the
   macro placer's doing: its 10 um halo around each macro is a soft
   blockage that placement keeps clear, so the hub's logic filled 29% of
   the free rows and kept out of the space between the register files. The
   grade narrows the halo to the rows' 2.16 um, and its top reaches the
   global route with no overflow (``emt_slice-1300-route-7`` and, released,
   ``-route-9``). Each arm's middle buffer, which the arms' matching moves
   off the straight path, is kept 2 um clear of the spare clusters, which
   the floorplan places clear of the straight paths alone
   (``emt_slice-1300-route-8`` failed the spares check without it). The 1.2 GHz
   top routed with no overflow and keeps its layout, so it has neither
   setting.

Clock figures of the grade
   On release 1.8's layouts (partition of run ``emt_way-1300-route-7``, flat
   timing at SS and FF of run ``cross-boundary-1300-3`` and the top of run
   ``emt_slice-1300-route-11``):

   .. list-table::
      :header-rows: 1

      * - Figure
        - Limit
        - Measured
      * - Root to partition clock pin
        - four pins within 15 ps
        - 178.6 to 204.6 ps at SS, within 1.7 ps at SS and 1.1 ps at FF
      * - Partition clock pin to flop or memory clock pin
        - 350 ps
        - 309.8 ps
      * - Root to any flop or memory clock pin
        - 595 ps
        - 552.4 ps at SS
      * - Skew inside a partition, memory clock included
        - 80 ps
        - 34.8 ps at SS and 19.5 ps at FF, the flops 20.0 and 14.6 ps
      * - Memory clock early against its flops, partition
        - 0 to 40 ps at SS, 0 ps or more at FF
        - 10.4 to 21.9 ps at SS, 6.3 to 10.1 ps at FF
      * - Skew between communicating flops across levels
        - 100 ps
        - 46.2 ps at SS and 19.5 ps at FF
      * - Hold buffers
        - under 10% of cell area
        - partition 0.4%, top 1.3%
      * - SLVT cells
        - 28% of cells
        - partition 16.8%, top 9.0%

   The skew across levels is larger than the 1.2 GHz grade's because the
   top's own branch still lands late. Its delay line of seven
   stages meets the aim within 4.4 ps before the clock gates and leaves are
   hung on it, and these slow it to 35.4 ps past the aim at SS (run
   ``emt_slice-1300-route-11``). In flat timing the top's launching
   registers then arrive 14.6 to 16.2 ps after the partitions' port
   registers at SS, and the widest skew is from the core reset's
   synchronizer into ``u_way1`` (run ``cross-boundary-1300-3``).

Setup kept for metal-only changes
   Each level keeps 10 ps at SS, and flat timing 10 ps, against 20 ps in
   the 1.2 GHz grade. The grade's 64 ps shorter period leaves no room for
   more on the memory enables.

Power recovery floor
   The floor is 10 + 12 + 8 = 30 ps, from the grade's 10 ps for metal-only
   changes and the same 12 ps and 8 ps as in the 1.2 GHz grade (section
   Sizes and margins, Power recovery). The top's paths lost up to 13.7 ps
   in release 1.3, so a top path recovered to the floor could end 1.7 ps
   short of the 10 ps. The top's recovery is kept at 30 ps because its
   worst paths after recovery end far above the floor (+38.6 ps at SS in
   the top's sign-off and +27.0 ps flat, run ``emt_slice-1300-route-2``). The 30 ps hold floor, the 160 ps
   transition bound and the groups held as built are unchanged.

Both grades are judged by their own configurations, ``emt_way`` and
``emt_slice`` for the 1.2 GHz grade and ``emt_way-1300`` and
``emt_slice-1300`` for the 1.3 GHz grade, each with its own locked limits.
The grade's power and cell area are recorded against the 1.2 GHz grade
with no goal.

Spare cells
-----------

The slice goes into the chip eight times and is taped out with it, so a
fix after tape-out must be made in metal alone. Both levels therefore carry
spare cells, placed before the logic and kept through every later step, and
a metal-only change rewires them (see Metal-only changes).

A cluster holds the gates that small logic fixes need, in one run of a row.
Every cell is of the kit's regular threshold, which most of the logic of
both levels uses (12,362 of the partition's 16,081 cells and 19,442 of the
top's 22,247, runs ``emt_way-route-2`` and ``emt_slice-route-6``), and none is
on the flow's dont-use list.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs tied
     - Serves
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     -
     - the ties of the cluster, and a constant for a fix
   * - ``INVx2``, ``BUFx2``
     - 2 each
     - low
     - inversion, and a buffer that splits a long new wire
   * - ``NAND2x1``
     - 2
     - low
     - AND and OR with inversions
   * - ``NOR2x1``
     - 2
     - high
     - the same, and a synchronous reset in front of a flop
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - low, high
     - an AND-OR of two terms, or a two-input multiplexer with an inverter
   * - ``XOR2x1``
     - 1
     - low
     - a changed polarity under a select, or a parity term
   * - ``DFFHQNx1``
     - 2
     - low, clock too
     - a new register

The flop is the plain flop that both levels' registers are mapped to before
the scan swap. The registers reset synchronously through their data input,
so a spare flop with a ``NOR2x1`` in front is a register of the same kind.
A cluster is 6.48 um wide, 15 cells of 1.75 um2. Outputs stay open, and the
inputs are tied to the cluster's own tie cells, so that a fix frees an input
by cutting it from a tie net alone.

The pitch follows from the reach that a fix needs. A fix takes a spare near
the logic that it changes, so its new wire runs out to the cluster and back.
The clusters stand on a grid of at most 15 um, and the project's spare check
(``make spares-way`` and ``make spares-slice``) holds every register and gate
within 20 um of its nearest cluster. Such a fix adds at most 40 um of wire
on M2 and M3 (0.17 fF and 41 ohm a micron) and one gate. A ``NAND2x1`` at
SS takes 63.6 ps to rise into the 7.4 fF of that wire, and the wire 6.6 ps
more, 70 ps or 8.4% of the 833 ps period. A fix on a path with more slack
than that closes without new base layers, and a path with less needs its fix
elsewhere on its cone, or a buffer spare to split the wire. At the reach
measured (run ``spares-1``), 8.6 um in the partition and 16.9 um in the hub,
the cost is about 40 ps and 62 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Spare area
     - Share of the level's own cell area
     - Farthest cell from a cluster
   * - ``emt_way``
     - 38
     - 570
     - 66.5 um2
     - 2.7%
     - 8.6 um
   * - ``emt_slice``, own logic
     - 54
     - 810
     - 94.5 um2
     - 2.8%
     - 16.9 um in the hub

A share of 2 to 5% of cell area is usual for a block that is reused
unchanged. The slice sits at the low end of that range, because its RTL is
proved against the Murphi models and the fixes that a metal change can make
here are small ones in control logic: the fence and repair rules, the
register port and the interrupt. The wide datapaths of hash, compare and
merge are left to a new base. With the spares counted, the partition's
utilization after global placement is 54.9% on the locked outline (run
``emt_way-route-2``), inside the band of 54% within 2 points.

In the partition the clusters sit on the grid over its three logic columns
(one column of clusters in each outer column, two in the middle one, six
high) and over the strip under the memories (two rows of seven). The four
copies share one master, so each carries the same 38 clusters. In the top
they sit on a grid over the hub inside its channels, beside the register
port, the repair engine, the update sequencer, the overflow bank and the
merge, and none lies in a channel, in the notch or in the pin margin. The
register files and their halos are kept clear, and so is the clock trunk: a
grid point within 5 um of a straight line from the root to a partition's
clock pin moves sideways out of that corridor, and none lies within 10 um
of the root and its delay line.

Every spare is placed before global placement with its place fixed and is
marked dont-touch, so placement, the clock tree, repair and routing go round
it and never move, resize or remove it. The spare flops are plain flops, so
the scan stitcher, which takes only scan flops, passes them by, and their
clock pins are tied low, so they are no sink of the clock tree. A fix that
uses one connects its clock pin to the nearest leaf net of the tree: a
``clknet_leaf`` net in the partition, and at the top a leaf of the top's
own branch, or the output net of the clock gate of the bank that it joins.
A leaf drives at most 24 sinks, and one more flop adds about 1 fF and under
1 ps at SS to that leaf's arrival, well inside the skew limit. A register
added so stays off the scan chains. Its stuck-at faults are then not
tested, which the fix's record must list. A register that must be scanned
needs a new base.

Metal-only changes
------------------

A metal-only change rewires spare cells on the routed layout of a base
release. The ECO stage of each level reads the base's routed database,
connects spares that are already placed, routes again only the nets whose
pins changed, and finishes the layout with the level's own final report and
GDS on a flow variant of its own. No cell is added, moved, resized or
removed, so only wires and vias differ from the base. The partition's
abstract stays as it was, and the top takes the changed partition's GDS and
timing views.

You describe a change in an ECO file, a plain text file with one edit a
line, in which ``#`` starts a comment. Cells and nets go by their names in
the base's routed DEF.

.. list-table::
   :header-rows: 1

   * - Line
     - Edit
   * - ``take SPARE "reason"``
     - Gives a free spare a function. The reason is required and goes into
       the log and the ECO's summary.
   * - ``net NAME``
     - Makes a new net.
   * - ``join CELL/PIN NET``
     - Connects a pin to a net. An input of a taken spare leaves its tie net
       by this line alone, and any other pin must be open or cut first.
   * - ``cut CELL/PIN``
     - Takes a pin off its net.

For example, these lines put a spare inverter in front of the output buffer
of ``reg_irq`` at the top (``tests/eco/trial-top.eco``)::

    take spare_c05_inv0 "invert reg_irq"
    net eco_irq_n
    cut output150/A
    join spare_c05_inv0/A net150
    join spare_c05_inv0/Y eco_irq_n
    join output150/A eco_irq_n

A spare flop's clock pin joins a ``clknet_leaf`` net or the output of a
clock gate (see Spare cells).

Make the change in the RTL first, and see the bench fail before you update
its expectation and pass after. Then run the stage on the base's routed
results. Everything that it writes goes under ``build/eco/NAME/``: the
level's final database, DEF, netlist, SPEF and GDS under the usual
``results`` folder of the flow variant ``NAME``, and the spares taken and
nets routed again in ``6_eco.txt`` beside the final timing report.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco-way ECO=FILE NAME=NAME``
     - The partition's ECO, from the routed results in ``BASE`` (by default
       those of ``build/``). It also writes the partition's LEF and its
       Liberty and SPEF at SS, TT and FF under ``handoff/emt_way``, and
       fails if the LEF differs from the base's.
   * - ``make eco-slice ECO=FILE NAME=NAME``
     - The top's ECO. With ``WAY_ECO=NAME`` the top takes that partition
       ECO's views and GDS. ``tests/eco/merge-only.eco`` holds no edit and
       only merges the top again.
   * - ``make eco-synth-way NAME=NAME``, ``make eco-synth-slice NAME=NAME``
     - Synthesis of the changed RTL, which the equivalence check compares
       with.
   * - ``make base-release RELEASE=COMMIT RELEASED=FOLDER``
     - The base release rebuilt from its commit in ``build/base/COMMIT``,
       with its routed DEF, netlist and GDS compared with a released build.
   * - ``make eco-refuse-case``, ``make eco-abstract-case``,
       ``make base-release-case``
     - The stage refusing a bad ECO file, the abstract check failing on a
       moved pin, and the comparison failing on a changed netlist.

The stage checks the whole file against the base before it changes
anything, and refuses it when:

- a taken cell does not exist, is no spare or a cluster's tie cell, is
  taken twice, or is already in use (an input off its cluster's tie nets or
  an output connected)
- a line names a spare that the file does not take, a net that does not
  exist or already exists, or a supply net, or joins a pin that is in use
  without cutting it
- a net is left with two drivers or a load without a driver, a new net has
  no load, a cut input is left open, or a taken spare drives nothing
- a spare flop's clock pin joins any other net than those above
- a spare pin lies beyond the reach from every pin of another cell on a net
  that it joins

The reach is 30 um, measured along the axes between pin centres, and the
log gives this distance for every pin that a spare joins. It is twice the
cluster pitch. The nearest cluster lies within a pitch of nearly every cell
(17.0 um at most, in the hub of release 1.6's 1.2 GHz top, run
``eco-trial-5``, as on release 1.5's top, and 16.9 um in run ``spares-1``), and when it has no free
spare of the kind that a fix needs, the next one lies a pitch further. At the
reach a net carries up to 60 um of new wire out and back, which a ``NAND2x1``
at SS drives in about 95 ps, so a fix that goes that far needs a path with that
much slack.

The RTL of the base release stays in ``rtl/`` as it was released, so that
make rebuilds the base's layout from it. A functional ECO keeps its RTL,
reference model and bench changes as patches in a folder ``eco/NAME/``
(``rtl.patch``, ``bench.patch``), beside its ECO file ``NAME.eco``. ``make
eco-source ECO_NAME=NAME`` applies them to a copy in
``build/eco/NAME/src/`` and writes ``build/eco/NAME/design.json`` and
``build/eco/NAME/emt_way.json``, the design descriptions of the top and the
partition, which name the copy's file where a patch changed it and the
project's own file elsewhere. ``make eco-synth-slice NAME=NAME`` and ``make
eco-synth-way NAME=NAME`` synthesize the copy.

Each level has an ECO variant of its sign-off configuration,
``signoff/emt_way.eco.toml`` and ``signoff/emt_slice.eco.toml``. It adds a
frozen check against the base's routed DEF that keeps every cell with its
master and place, fill and taps too, and the ports, pin shapes and outline,
so that only metal may change. A released ECO has a configuration of its
own that includes the variant and bounds the frozen figures as goals. Point
it at the ECO's build and design description::

    signoff run signoff/emt_way.eco.toml -D eco=NAME \
        -D way_final=build/eco/NAME/emt_way/results/asap7/emt_way/NAME \
        -D way_synth=build/eco/NAME/synth/emt_way.v \
        -D way_design=build/eco/NAME/emt_way.json

At the top, give ``slice_final``, ``slice_synth`` and ``slice_design`` in
the same way, and
``way_views`` and ``way_report`` for the views and sign-off report of the
partition that the ECO's GDS holds. ``way_base`` and ``slice_base`` name
the base's routed results where they are not those of ``build/``, such as
a base rebuilt under ``build/base/``. The ECO's record gives the frozen
check's figures ``cells_added``, ``cells_moved`` and ``nets_rerouted``.

Release 1.2 is such an ECO of the top, ``irq-drained``: the queue-drained
interrupt, in metal alone on the routed top of release 1.1. ``make
eco-release`` builds it (patched copy, synthesis, ECO stage), ``make
signoff-eco`` runs ``signoff/emt_slice.irq-drained.toml`` on it with the
settings above, and ``make eco-checks`` runs the project's own top checks
on its routed top. Its logic, taken from the RTL patch and put on spares by
hand, is:

.. list-table::
   :header-rows: 1

   * - Function
     - Spares (cluster)
   * - ``IRQ_STATUS`` bit 5: next value drained, or kept and not cleared by
       a write of 1, and 0 in a core reset
     - ``flop0``, ``nor0`` (c25), ``oai0``, ``inv0``, ``nor0`` (c32)
   * - ``IRQ_ENABLE`` bit 5 on the settings registers' gated clock: write
       data when addressed, else kept, and 0 in a core reset
     - ``flop1``, ``inv0``, ``aoi0``, ``nor1`` (c25), ``inv1`` (c31)
   * - Interrupt level: enabled bit 5 joins bits 2 to 4 ahead of the
       level's gate, which the core reset masks
     - ``oai0`` (c25), ``inv1`` (c32)
   * - Read data bit 5 of ``IRQ_STATUS`` and ``IRQ_ENABLE``, ahead of the
       command's read data register
     - ``oai0``, ``inv0``, ``nor0`` (c31)

The two new registers are plain flops off the scan chains, so their
stuck-at faults are not tested by scan (see the integration notes).
``make eco-paths`` times the paths into the changed and new registers flat,
on the base and on the ECO, from the pin lists in ``eco/irq-drained/``, and
``make eco-unpatched-bench`` runs release 1.1's bench, runs and model on the
patched RTL, where the bench fails at the reads of ``IRQ_STATUS`` with bit 5
set; the ECO's run record gives both.

RTL freeze
----------

The RTL is frozen at the commit that records the first whole sign-off of
both levels. From then on an RTL change needs a reason from a report, a
review finding or a failing test, and is recorded in ``runs/``. The outline
of each level at freeze, from the 54% utilization of the partition's rows:

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Die area
   * - ``emt_way``
     - 105.30 x 105.30 um square
     - 11,088 um2
   * - ``emt_slice``
     - L of 349.92 x 233.28 um less a 116.64 x 116.64 um notch
     - 68,024 um2

RTL changes after freeze
------------------------

Each change below has the reason that a report, a review finding or a
failing run gave, and is read against the interface specification.

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Reason
   * - 1.2
     - Park queue drained: ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 5, set
       when the queue's last entry is popped. Made in metal alone on release
       1.1's layouts (see Metal-only changes), with spare flops that are not
       on a scan chain.
     - Software had to poll ``STATUS`` to learn that parked updates had
       completed.
   * - 1.3
     - Bit 5 folded into the RTL. Its six flops (status, enable) are
       ordinary scanned flops of the new base, so the stuck-at faults that
       release 1.2's unscanned spares left untested are gone.
     - A metal-only change belongs to its base; the new base carries it in
       the RTL.
   * - 1.3
     - Replay order: the park queue counts every entry as ready in the
       cycle in which a repair ends (the mark takes the tail at that edge),
       so the replay pass starts ahead of a command or a sweep visit that
       waited for the repair.
     - The bench's phase ``pass_order`` failed on releases 1.1 and 1.2 with
       ``ERROR LAST 1, allowed mask 0001``: an update that waited at the
       FIFO head during a repair started in the cycle after the repair
       ended, ahead of the pass that section Updates puts first, and parked
       behind the pass with no fence.
   * - 1.3
     - Clock gates on every register file clock pin, each enabled by its
       own port's enable, and on the partition's and the merge's pipeline
       registers and the repair engine (see Clock gating for power).
     - The power record of release 1.2 (``runs/power-1.rst``) bounds the
       register files' gain at 20.7 mW on the workload, 13.0 mW of it in
       the park queue's files, which the workload never accesses, and the
       partition's pipeline groups at 2.3 mW a partition.

Verification
------------

The specification and a reference model come first. The reference model holds
the table, the bank, the fence and hit maps, the park queue and the registers,
and predicts every result and register read from the interface specification.

The top-level testbench is written from the specification by an engineer other
than the RTL's author, and checks every result and register read against the
model. The partitions are tested where they stand, all four copies, through the
top. Every run below passes on the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - One lookup a cycle with one idle slot in 128 and a stream of updates.
       Checks the 11-cycle latency of every result and prints
       ``FIGURE lookup_mpps`` (results per microsecond at the bench's clock
       period), which must reach 1,190. It gives 1,191.1 at 833 ps (runs
       ``emt_way-signoff-7``, ``release-1.3`` and ``release-1.4``), and the activity for
       power.
   * - ``registers``
     - Lookups during initialization, the register map, read-only and
       unused addresses, bad commands, insert, replace, delete and
       ``LOCATE``, a full table, a read with the FIFO empty. Then every
       bucket index is filled in two halves and swept in whole passes: no
       entry ages while it is written or hit, with hits in other banks in
       the cycles of the visits, and every entry ages after one pass without
       a hit, with ``AGE_COUNT`` and ``AGE_LAST`` exact. Last, one bucket of
       each way is filled and swept once, one entry of each is looked up and
       the others located, and the next pass must age exactly the located
       entries, since ``LOCATE`` sets no hit bit.
   * - ``fence``
     - Injected 2-bit errors met first by a sweep visit, a lookup, an
       insert, a delete and a repair read, ``REPAIR`` of an unfenced bucket,
       fences in two ways at once and an overflowed event, a corrected 1-bit
       error and its count, an insert and a delete whose bucket is fenced
       between their read and their write (by a read flip in the table
       memory's model), which must park, every codeword bit of every table
       memory, and a repair in each bank of every way's fence map with the
       way's other fences read before and after.
   * - ``repair``
     - Keys moved to other ways while lookups run, the drop of a key held
       elsewhere, write-back with every other candidate bucket full, a key
       left in the bank, a parked insert replayed after the repair fills its
       buckets, an insert and a delete of one key parked with a second fence
       met on replay, and four keys of one bucket moved into slots 0 to 3 of
       the lowest other way.
   * - ``park``
     - A full queue of 128, rejection while other updates go on, replay in
       arrival order. Then an insert and a delete parked by index behind a
       head that waits at a fence, and a ``REPAIR`` of a bucket that is not
       fenced, whose pass reads the head again and leaves both parked, with
       ``IRQ_STATUS`` bit 3 set exactly.
   * - ``aging``
     - Hot and cold keys under the sweeper, bucket indices passed over for a
       parked insert, an age-out beside a fenced bucket, and a sweep of
       fresh writes without lookups, which must age nothing.
   * - ``fifo``
     - Command FIFO full and empty, a register reset while the core takes
       commands, and the commands after it run once.
   * - ``reset_core``, ``reset_reg``
     - Each reset alone at its minimum length in mid-traffic, a read pending
       at a core reset, an interrupt cleared by a register reset, and the
       reset swept over the cycles of a command write and a read return.
       ``reset_reg`` also asserts the register reset just after the edge
       that takes a write and holds a write over the release, which must be
       acknowledged at the eighth ``reg_clk`` edge. Every run fails an
       acknowledge that rises after ``reg_rst_n`` falls or before that edge.
   * - ``reset_both``
     - Both resets from random inputs, together, overlapping and one inside
       the other. It runs a second time with another seed and random initial
       register values.
   * - ``mixed``
     - Random updates, bank writes, fences and repairs under random lookups,
       then a ``LOCATE`` of every key.

The ``park`` run goes on with the phase ``pass_order`` (``+then=pass_order``),
from release 1.3. It sends an insert, and then a delete, while a repair
runs, with updates parked on the repaired bucket. The repair's pass must
replay them first, so that the update completes. The RTL of releases 1.1
and 1.2 started the update ahead of the pass instead, and it then parked
behind the pass with no fence until a ``REPAIR`` of a bucket that is not
fenced replayed it (``ERROR LAST 1, allowed mask 0001``); release 1.3 fixes
the order (see RTL changes after freeze).

The ``repair`` run goes on with the phases ``repair_hits``, ``repair_twice``
and ``bank_delete``, and the ``fifo`` run with ``held_commands``. They check
that a ``REPAIR`` of a bucket that is not fenced, about 12 sweep visits ahead
of a hot key's index, leaves the key's hit bit, so that the visit ages out a
cold key of the bucket and keeps the hot one, that a key loaded twice for
one repair is stored once and counted as dropped (``REPAIR_RESULT``
``0x310``, and ``0x211`` with one slot free elsewhere) and is gone after one
``DELETE``, that a key a repair left in the bank is removed by a ``DELETE``
and by an ``INSERT`` that stores it in a way, and that a register reset
drops a command held at the FIFO head behind a repair, behind a replay pass
and during initialization, with the read after the reset answered ahead of
them. Each fails on the RTL of release 1.6 (run ``faults-1.7``).

The failing cases of the design review and the counterexamples of the models
are covered inside these runs, as listed in *Design review* and in Models of
the update rules above.

Mutants are run from the first landing whose testbench passes, and coverage
from RTL freeze on. Beside the sign-off command, the project's own scripts
cover the rest:

- a scan shift simulation through each of the 21 chains on the stitched
  netlist
- a short four-state simulation in which no control output is unknown after
  reset
- a bench of the hit and fence maps alone, in which each bank's gated clock
  rises only with a rising edge of the clock, each gate takes its enable
  while the clock is low, and the banks follow the maps' rules
- flat timing across both levels with each level's netlist and extracted
  parasitics, setup and hold at both corners in both modes, and skew between
  communicating flops
- the clock latency table of the partition
- the targets that the sign-off command does not measure (insertion delay,
  skew across levels, hold buffer share, SLVT share, utilization, channel
  widths, placed cells, and at least 0 ps of flat setup and hold in the shift
  mode)
- the ``scan_en`` tree of each level, traced through buffers and inverters to
  every scan flop, every clock gate's test enable and, at the top, every
  partition's ``scan_en`` pin, with no net over 64 loads
- a check in CI of the placed partition and the flow's settings against the
  floorplan and scan targets (utilization, keep-outs, pin sides, memory
  orientation, chains, routing layers)
- a check of each grade's placed top against its floorplan (pin sides,
  partition orientation, channels, routing layers) in ``make signoff``. CI
  does not place the top, so it runs only the check's failing case.

Every figure on this page that is not marked as measured is a plan.
