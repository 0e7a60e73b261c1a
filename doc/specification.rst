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
for each way of the table. Together they come to about 98,000 placed cells and
20 memories on an L-shaped die of about 362 x 241 um.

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
``scan_en`` is low. In the shift mode (``shift``) both run at 10 ns and
``scan_en`` is high. Timing is signed off at SS, 0.63 V, 100 C for setup and
at SS and FF for hold, with 5% OCV, 25 ps setup and 10 ps hold uncertainty.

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
takes two. Because updates take only idle slots, the lookup rate is one a
cycle whatever the update load.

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

The top compares the key register with every bank entry in the cycle that ends
at E1, against the bank as it stands after E0. The bank hit and result then
travel down the top's own pipeline to the merge, which only selects among the
five sources. A bank change made at an edge is therefore seen from one lookup
later than a memory write made at that edge. Repair writes each key into its
new way before the bank entry retires, and it clears the fence and retires the
entries at one edge. Around that edge a lookup can find a key both in the bank
and in its bucket, with the same result in both, and never in neither. The
merge sets ``res_hit`` when any way or the bank hits, and ``res_fence_hit``
when nothing hits and any way reports its bucket fenced.

E9 is a plain register stage that carries the merged result. It is the one
spare stage of the pipeline, and it is moved to another boundary only where a
timing report shows the need. The latency stays at 11 cycles either way.

The four partitions run in lockstep, so every way delivers its answer to the
merge at E7. Operations of the update sequencer pass through the same
partition stages in an idle slot and come back at E7.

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
     - ``OVERFLOW_ENTRIES`` entries in flops (8 to 16, 12 planned), each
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
     - Slot mask (age-out)
   * - 123 to 116
     - Bucket (age-out)
   * - 125 to 124
     - Way (age-out)
   * - 127 to 126
     - Operation: 1 insert, 2 delete, 3 age-out

A parked insert or delete keeps no way, bucket or slot, and a replay does not
use those fields. An age-out parks as one word for each way, with the mask of
the slots that it removes.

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
full, repair done, corrected error) and cleared only by a write of 1 to it.

Table initialization
--------------------

After a core reset the memories hold random words. Table initialization
writes all sixteen memories in parallel, one bucket index a cycle in all four
ways, for 256 cycles, leaving every entry invalid with a correct code. Until
it ends, ``STATUS`` bit 0 is low, the top holds ``lkp_valid`` low to the
partitions and answers every lookup itself as a valid miss 11 cycles later, and
updates wait in the FIFO. The fence map, hit map, bank and park queue are
cleared by the reset itself. Clock gates are enabled while the core is in
reset, so every gated register takes its synchronous reset.

Updates
-------

The update sequencer runs one job at a time: a command that reads or writes
the table or the bank, a repair, the replay of the park queue's head, or a
sweep visit. A job runs to its end before the next one starts. A command that
needs the sequencer waits at the head of the FIFO while another job runs, and
because commands execute in order, every command behind it waits too. Other
commands, such as register reads and writes, execute at once, so you can poll
``STATUS`` during a repair. When the sequencer is free, a replay pass goes
first, then the next command, then a due sweep visit. A due visit therefore
waits while commands keep arriving.

An insert reads the key's four buckets in one idle slot. From the answer the
sequencer picks the entry to replace in place, or the first free slot in the
lowest way, and writes it in a later idle slot. A delete reads in the same way
and writes the entry invalid. The partition forms the write enable from its
fence map in the write's own slot, so a write never lands in a bucket fenced
after the read. A refused write makes the update park. Every write of a valid
entry sets its hit bit. An age-out writes only slots whose hit bit is still
clear, so an entry hit after the sweep visit read it is kept, apart from the
window given in the interface specification, section Aging.

The sweeper visits bucket index 0, 1, ... 255 and wraps, one visit every
``SWEEP_INTERVAL`` cycles, in all four ways at once. A visit reads the bucket,
clears its hit bits and ages out every entry that was valid with its hit bit
clear. It passes over a fenced bucket, and over every bucket index in the park
map (see Parking and replay).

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
entry if another unfenced way already holds the key, and otherwise writes the
key into the first free slot of the lowest other unfenced way. It then scrubs
the bucket and writes back into it, slot 0 first, each key that found no slot
elsewhere. The fence bit clears and every handled bank entry retires at one
edge, so the bank only holds keys of buckets under repair. Repair moves are
never parked and never wait for a parked update.

A key that aged out earlier can still be in the shadow store. ``LOCATE`` does
not find it, so software loads it and repair restores it. ``AGE_LAST`` and
``AGE_COUNT`` report age-outs by location and count, not by key, so software
must bring its shadow store up to date with the age-outs before it loads keys
for a repair. This limit is open.

Parking and replay
------------------

An insert, delete or age-out parks at the tail of the 128-entry park queue when
any bucket that it can touch is fenced, or when the park map holds the index of
any bucket that it can touch. The park map holds one bit for each of the 256
bucket indices. Parking an insert or delete sets the bits of its key's four
bucket indices, and parking an age-out sets the bit of its bucket. The map
clears only when the queue becomes empty. With the queue full, an update that
would park is rejected, counted and reported, and the FIFO moves on.

Each time a repair ends, the sequencer replays the queue from its head. The
head update reads its buckets again and chooses afresh. If it completes, the
next update becomes the head. If it meets a fence again, at its read or at its
write, it stays at the head and the pass ends until the next repair. Only new
updates enter the queue, at its tail.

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

These rules are model-checked in Murphi before the sequencer's RTL is written,
with one model of the messages between software, the sequencer, the repair
engine and the sweeper, and one model of the update pipeline, cycle by cycle,
with its fence map, hit map, park map and queue. ``make model`` runs both,
outside CI. The size of each model, its run time and what it leaves
out are to be recorded from its first run.

Clock-domain crossings and resets
---------------------------------

Every crossing between ``reg_clk`` and ``core_clk`` is one of these:

- the Gray-coded write and read pointers of the command FIFO
- the read return, a synchronized handshake whose data is held stable
- the interrupt level into ``reg_clk``
- the reset synchronizers

Each crossing is bounded with ``set_max_delay`` of one core period (833 ps).

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. These synchronizers use the kit's flop with an
asynchronous reset, and they are the only such flops. Every other flop takes a
synchronous reset, because no ASAP7 scan flop has an asynchronous one, so both
clocks must run during a reset. What each reset does alone, and when the
slice takes its first lookup and register request afterwards, is given in the
interface specification, section Resets.

No port accepts a transfer while the logic behind it is in reset. A lookup
presented during a core reset gives no result. The register port acknowledges
nothing while either domain is in reset. The top holds ``lkp_valid`` low and
``upd_op`` at zero to the partitions from reset until initialization ends.

Each reset also enters the other domain through a second two-flop synchronizer
whose assertion and release are both synchronous to the far clock. For a reset
of one domain alone:

1. The near side stops at once. It acknowledges nothing and moves no pointer.
2. The far side stops its transfers as soon as its copy asserts, within two
   cycles of the far clock, and clears its end of the FIFO and of the read
   return at the next edge of the far clock.
3. The near side clears its own pointer only after the far copy can have
   asserted, at the third ``reg_clk`` edge or the sixteenth ``core_clk`` edge
   in reset (at least 8 ns or 12.5 ns). Cleared sooner, the pointer would
   jump while the far side still runs and misreads the FIFO's fill, and the
   core could run stale words as commands.

A read that is pending when the core is reset is acknowledged, once both
domains are out of reset, with ``0xFFFFFFFF``.

The minimum length of either reset is 32 ns, eight cycles of ``reg_clk``. The
longest chain is that of a core reset alone. The core clears its read pointer
after 16 core cycles (13.3 ns), and the register side's pointer synchronizer
holds the cleared value three ``reg_clk`` cycles (12 ns) later, about 25 ns
after the reset began. The register side's copy of the reset clears its end
within 12 ns and stays asserted until two ``reg_clk`` cycles after the release,
so 32 ns covers the chain with about 7 ns to spare. The pipeline's eleven
stages clear at the first core edge in reset.

Scan and clock gating
---------------------

Scan is full, and a chain never leaves its clock domain. Each partition has
four chains of about 800 flops on ``scan_in[3:0]`` and ``scan_out[3:0]``. The
top passes them to ``scan_in[15:0]`` and ``scan_out[15:0]`` and adds four
``core_clk`` chains (16 to 19) and one ``reg_clk`` chain (20). The chain
numbering is given in the interface specification, section Ports of
``emt_slice``. Scan flops are swapped in after the floorplan and the chains
are stitched by location after the first global placement, so the RTL drives
the scan outputs low.

Clock gates sit behind a wrapper module and gate the clocks of the hit map,
the fence map, the overflow bank, the key staging registers and the other
enabled banks. Their test enable is ``scan_en``, so every gated flop shifts.
The reset synchronizers are not scanned.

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

Inside the partition the memory clock pins arrive 35 to 45 ps before the flops
that drive the memory inputs, and the flops stay within 35 ps of one another.
At the fast corner a memory input must hold about 72 ps after its clock, which
is the model's 50 ps hold derated by 10%, the 10 ps uncertainty and the OCV. A
flop's clock to output gives 33 to 42 ps, so the early memory clock and the
select and error-injection logic after the last flop make up the rest, without
hold buffers on 128-bit buses. The early arrival counts inside the 80 ps skew
limit together with the flops' spread. The top's register-file clock pins are
treated the same way.

``reg_clk`` has its own small tree in the hub, which also clocks the register
port registers and the write side of the command FIFO.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Limit
     - Measured
   * - Root to partition clock pin
     - 150 to 200 ps, four pins within 15 ps
     -
     - to be measured
   * - Partition clock pin to flop or memory clock pin
     - about 250 ps
     - 350 ps
     - to be measured
   * - Root to any flop or memory clock pin
     - about 450 ps
     - 595 ps
     - to be measured
   * - Skew inside a partition
     - 35 ps among flops, memory clock early by 45 ps at most
     - 80 ps
     - to be measured
   * - Skew between communicating flops across levels
     - 40 ps
     - 100 ps
     - to be measured
   * - Hold buffers
     -
     - under 10% of cell area at each level
     - to be measured
   * - SLVT cells
     -
     - 28% of cells at each level
     - to be measured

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
between partitions are 12 um wide at most. A margin of the same 12 um runs
along the south edge under the bottom row. The lookup and result pins sit low
on the west edge, beside that margin, and their wires run along it under A to
the hub. The register port, clock, reset and scan pins sit on the south edge
under the hub.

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
a 50 um grid, as points on the M9 straps under each bump pad. Over the L's
area of about 72,700 um2 that gives about 29 bumps for each rail.

The static IR drop limit of 3% of the supply is split between the levels,
because their drops add. A partition may drop 1% from its M6 pins to its cells
and memories, and the top 2% from the bumps to the partition pins and its own
cells. Power assumes 3 mW for each table memory and 1 mW for each top memory,
52 mW for the 20 memories. The power of the standard cells comes from the
sustained workload's activity and is to be measured. The hub's spare area
takes decoupling capacitance.

Sizes and margins
-----------------

The partition edge follows from its area. Its cells are estimated at
2,800 um2, taps included. Utilization is the standard-cell area over the area
of the placement rows, which leaves out the memories and their halos, and it
must be 54% after global placement. The rows must then hold about 5,190 um2.
The four memories take 5,618 um2, and the halos around the two memory pairs
and the ends of the rows they cut take about 1,000 um2 more. That makes about
11,800 um2, a square of about 108 um. The outline is set from the first
synthesis so that it meets 54%.

A partition of 108 um and one 12 um channel give *s* of about 120 um. The die
is then about 362 x 241 um, 3:2, and the notch about 121 x 120 um. The hub's
14,400 um2 holds 1,800 um2 of top cells and 1,030 um2 of memories, which
leaves room for the clock root, the port registers and decoupling.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge length
     - Mean pitch
   * - Partition, signal
     - 222 in, 55 out
     - about 108 um (54 um on each of two edges)
     - about 0.39 um, eight M4 or M5 tracks
   * - Top, west (lookup and result)
     - 116
     - 12 um beside the margin
     - about 0.1 um, so spread over M4 and M6
   * - Top, south (register port, clocks, resets, scan)
     - 127
     - about 120 um under the hub
     - about 0.95 um

The partition's port budgets are derived from its boundary. Every input is
captured at E1 and every output is driven from a register loaded at E6, both
at the pin corner, so each path across the boundary is one flop, wire and
buffers, and one flop. The partition takes a small fixed share of the period
for its pin-to-flop and flop-to-pin paths, and the top takes the rest for the
wire to the hub. Because the four arms are matched and every pin corner faces
the hub, one set of budgets is valid for all four placements. The figures are
given in the partition's constraints.

The cell estimates below count placed cells, summed over levels, without fill,
decap and tap cells. Synthesis will show fewer, because the tree and the
repair buffers come later, so the count that matters is taken after
placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - Cells each
     - Flops each
     - Cell area each
     - Memories each
   * - ``emt_way``
     - 4
     - 21,000
     - 3,200
     - 2,800 um2
     - 4 x 1,404 um2
   * - ``emt_slice``, own logic
     - 1
     - 14,000
     - 2,500
     - 1,800 um2
     - 2 x 281 um2 and 2 x 234 um2
   * - All levels
     -
     - 98,000
     - 15,300
     - 13,000 um2
     - 20

``OVERFLOW_ENTRIES`` is the sizing parameter. Each entry adds about 123 flops
(key, result, tag and valid bit) and, with its compare and select, about 300
cells. The accepted range of 8 to 16 entries therefore moves the total by about
1,200 cells either way of the 12 planned. It is set within that range at the
first synthesis and placement to bring the design nearest to 98,000 placed
cells. The lookup rate does not depend on it. Measured counts are to be
recorded with the first placement, and where they differ from this table, the
table is corrected with the reason.

Verification
------------

The specification and a reference model come first. The reference model holds
the table, the bank, the fence and hit maps, the park queue and the registers,
and predicts every result and register read from the interface specification.

The top-level testbench is written from the specification by an engineer other
than the RTL's author, and checks every result and register read against the
model. The partitions are tested where they stand, all four copies, through the
top. The testbench has these runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - One lookup a cycle with one idle slot in 128 and a stream of updates.
       Checks the 11-cycle latency of every result and prints
       ``FIGURE lookup_mpps`` (results per microsecond at the bench's clock
       period), which must reach 1,190. Gives the activity for power.
   * - ``fence_repair``
     - Injected 1- and 2-bit errors met first by a lookup, an insert, a
       delete, a sweep visit and a repair read. ``LOCATE``, bank loads,
       repair with every other candidate bucket full, the drop of a key held
       elsewhere, write-back.
   * - ``parking``
     - Parking on a fence and on the park map, replay in order, a replaying
       head that meets a new fence, a full queue and rejection.
   * - ``aging``
     - Sweeps at several intervals, hits near an age-out's write, parked
       age-outs, bucket indices passed over.
   * - ``init``
     - Lookups, updates and register accesses in the first cycles after a
       core reset and during initialization.
   * - ``regfifo``
     - Command FIFO full and empty, reads behind commands, staging registers,
       interrupts.
   * - ``resets``
     - Each reset alone and both together, at the 32 ns minimum, from a random
       start state, in mid-traffic, in each cycle of a FIFO transfer and of a
       read return, and an access in the first cycle after each reset ends.
   * - ``review_cases``
     - Every failing case of the design review and every counterexample of
       the Murphi models, kept in ``tests/cases``.

The two Murphi models run with ``make model`` outside CI and check ownership,
data, order and deadlock. A message that a state does not expect is an error
in the message model.

Mutants are run from the first landing whose testbench passes, and coverage
from RTL freeze on. Beside the sign-off command, the project's own scripts
cover the rest:

- a scan shift simulation through each of the 21 chains on the stitched
  netlist
- a short four-state simulation in which no control output is unknown after
  reset
- flat timing across both levels with each level's netlist and extracted
  parasitics, setup and hold at both corners, and skew between communicating
  flops
- the clock latency table of the partition
- the targets that the sign-off command does not measure (insertion delay,
  skew across levels, hold buffer share, SLVT share, utilization, channel
  widths and placed cells)
- a check in CI of the placed design and the flow's settings against the
  floorplan and scan targets (utilization, keep-outs, pin sides, memory and
  partition orientation, chains, routing layers)

Every figure on this page that is not marked as measured is a plan.
