Faults of release 1.6 in repair, aging, bank updates and the register reset
===========================================================================

Four faults of release 1.6 were mended in release 1.7, each at its cause,
and each has a bench phase that fails on release 1.6's RTL and passes on
release 1.7's. The phases were written from the specifications, without the
RTL, and the bench's reference model was brought to the new rules with them.

Runs
----

Both runs are the sign-off command's bench check (``signoff run
signoff/emt_slice.toml --only lock,design,bench``) on the bench of commit
``a946c13``. The first run replaced ``rtl/`` with that of commit
``0a54915`` (release 1.6); the second ran on ``a946c13`` as it is.

.. list-table::
   :header-rows: 1

   * - Bench
     - Release 1.6 RTL
     - Release 1.7 RTL
   * - Bench check
     - 14 of 16 items passed
     - 16 of 16 items passed
   * - ``repair`` with ``repair_hits``, ``repair_twice``, ``bank_delete``
     - ``BENCH FAIL (too many errors)``
     - ``BENCH PASS``
   * - ``fifo`` with ``held_commands``
     - ``BENCH FAIL (15 errors)``
     - ``BENCH PASS``

The chained ``repair`` run on release 1.6 stops at the bench's error limit
inside ``repair_twice``. Each phase was also run alone on release 1.6, with
the lines quoted below.

A REPAIR cleared hit bits
-------------------------

The repair engine's first read was a sweep read, and the partition's sweep
cleared the hit bits of that bucket index in every unfenced way. A REPAIR,
also of a bucket that is not fenced, therefore made the next visit age out
every entry of the index that was not hit in between, and the overflow
procedure, a REPAIR of every bucket of a way, did so to the whole table.
A sweep now clears only the slots in its mask: the sweeper's visit sends all
four and the repair's read none. ``repair_hits`` sends the REPAIR about 12
visits ahead of a hot key's index and then no lookup for 800 cycles. A cold
key of the same bucket must age out at that visit, which shows that the
visit came, and the hot key must stay::

    10613337 REPAIR of a bucket not fenced: 048 reads 00010000
    11229337 ERROR age-outs after the visit of the hot key's index: 03c reads 00000002, expected 00000001 in 0000ffff
    11287983 ERROR hot key after the visit: 2 of 2 lookups of e8f7b34c5f13b26a7dd8 did not give a hit with f1000001
    11701337 REPAIR keeps the hit bits of a hot key: FAIL (8 errors)

A key loaded twice was written back twice
-----------------------------------------

The engine dropped a bank entry only when another way held its key. Keys
queued for write-back are written only after the scrub, so a second entry
of the same key was queued again. The bank now compares the key of each of
the engine's reads, and the engine drops the entry when an entry that it
already keeps for write-back, or leaves in the bank, holds the key::

    4645337 ERROR key loaded twice: 048 reads 00000400, expected 00000310 in ffffffff
    4717337 DELETE of the key loaded twice: LAST 0
    4740603 ERROR key loaded twice, after its DELETE: 3 of 3 lookups of 4522cef2747b832c268a did not give a miss

The second case, with one slot free in another way of the key, read
``0x00000301`` against ``0x00000211``.

A key left in the bank outlived updates
---------------------------------------

``INSERT`` and ``DELETE`` acted on the ways' answer alone, so a key that a
repair left in the bank after the fence cleared could not be deleted, and an
insert that stored it in a way left the old value behind the way copy. The
read of an update now notes a bank hit. After a completed way write, or in
place of the write for a ``DELETE`` of a key held in the bank alone, the
sequencer sends an empty operation in whose slot the bank clears every entry
that matches the key. Replayed updates take the same path::

    5277337 repair of five keys into four slots: 048 reads 00001400
    5409337 ERROR DELETE of the key gave LAST 4
    5441337 ERROR bank after the DELETE: 060 reads 00000010, expected 00000000 in 0000ffff
    5464480 ERROR key after its DELETE: 3 of 3 lookups of d3601ac39c0cee95e1ba did not give a miss

In the second case the key was stored again in a freed slot with a new
result, and after its ``DELETE`` every lookup gave the old result
``f3000010`` from the bank.

A register reset left the held command
--------------------------------------

The command FIFO kept a valid head through a register reset and offered it
to the sequencer, which started it once the repair, the replay pass or the
initialization ended. The FIFO now drops a head that the sequencer has not
started when the core side sees the reset, and offers no head while either
side is in reset. A started head still completes::

    9517337 ERROR commands held behind a repair: STATUS read after the register reset waited 806 cycles (3223.1 ns)
    10433337 ERROR commands held behind a repair: held DELETE of 71098827e3489c2ea4f2 ran after the register reset
    18581337 ERROR command held behind a replay pass: STATUS read after the register reset waited 1005 cycles (4019.5 ns)
    20053337 ERROR command held during initialization: LAST 5 after initialization, the held command ran

On release 1.7 the read after the reset is answered ahead of the repair (44
to 45 ``reg_clk`` cycles behind a replay pass, which lets the replayed update
in flight end first), and no held command runs.

Not checked
-----------

- The model has no state between an update's way write and its bank clear,
  a window of a few cycles in which a lookup can see either copy. No run
  has shown a lookup there.
- The model drops only the commands that a phase marks as held. That an
  update already started completes through a register reset is not tested
  on its own.
- A repair of 16 keys that all move reads a saturated count of 15 in
  ``REPAIR_RESULT``, where the bench's model wraps to 0. The phases move at
  most 15.
- A key that an earlier repair left in the bank and that software loads
  again for the repair of another bucket is held by two entries, and the
  later repair does not drop the second, since the engine compares only with
  the entries of its own bucket. The interface specification's procedure now
  rewrites the leftover entry rather than loading the key again. No bench phase covers it, and the
  message model reaches it only at one slot a bucket (specification, Models
  of the update rules).
