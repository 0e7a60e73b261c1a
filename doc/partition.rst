Way partition interface
=======================

Each of the four copies of ``emt_way`` holds one way of the table: four
256x128 memories, one a slot, addressed by bucket, with the fence map (256
bits) and the hit map (1,024 bits) in flops. The top drives all four copies
with the same inputs, apart from ``upd_way``, and each copy answers for its
own way, set by ``way_id``. Every input is captured at edge E1 and every
output is driven from a register loaded at edge E6, so a request captured at
E1 is answered five cycles later.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock. It drives one buffer beside the pin, 1.2 fF at SS in the
       Liberty views of both grades (runs ``emt_way-route-7`` and
       ``emt_way-1300-route-7``). At 1.2 GHz that buffer is the root of the
       partition's tree, and at 1.3 GHz a BUFx12 that drives the root where
       the tree's branches balance.
   * - ``core_rst_n``
     - in
     - 1
     - Synchronized core reset, active low, synchronous
   * - ``way_id``
     - in
     - 2
     - Way number, tied at the top
   * - ``lkp_valid``
     - in
     - 1
     - Lookup request
   * - ``lkp_key``
     - in
     - 80
     - Lookup key
   * - ``upd_op``
     - in
     - 3
     - Operation (table below), 0 for none
   * - ``upd_way``
     - in
     - 2
     - Target way of a write, scrub or fence clear
   * - ``upd_bucket``
     - in
     - 8
     - Bucket of operations addressed by bucket
   * - ``upd_mask``
     - in
     - 4
     - Slots of a write, one-hot, or of an age-out
   * - ``upd_valid``
     - in
     - 1
     - Valid bit of the written entry (0 deletes)
   * - ``upd_key``
     - in
     - 80
     - Key of the operation
   * - ``upd_result``
     - in
     - 32
     - Result of the written entry
   * - ``upd_inject``
     - in
     - 2
     - Inverts word bit 0 (01) or bits 0 and 1 (10) of a written entry
   * - ``res_hit``
     - out
     - 1
     - Key found in this way
   * - ``res_fence_hit``
     - out
     - 1
     - Bucket fenced, before the read or by it
   * - ``res_refused``
     - out
     - 1
     - A write to this way was refused because the bucket is fenced
   * - ``res_slot``
     - out
     - 2
     - Slot of the hit
   * - ``res_mask``
     - out
     - 4
     - Free slots (key reads) or age-out candidates (sweep reads)
   * - ``res_bucket``
     - out
     - 8
     - Bucket of the operation in this way
   * - ``res_data``
     - out
     - 32
     - Result of the hit, zero otherwise
   * - ``evt_fence``
     - out
     - 1
     - This read found an uncorrectable entry and fenced ``res_bucket``
   * - ``evt_corrected``
     - out
     - 1
     - This read corrected a single-bit error
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs, low in the RTL

That makes 222 inputs and 55 outputs. The plan's estimate of about 40
outputs left out ``res_bucket`` and the two event lines, which the top needs
because it computes no hash of its own.

The answer outputs, ``res_hit`` to ``res_data``, are registered at E6 behind
a clock gate from release 1.3. They load at each edge that ends a lookup or
an operation in the partition, a non-owning way's share of an operation
included, and hold their value after an edge that ends none. The top reads
them only in the cycle after an edge that ends a lookup or an operation that
it sent, so a held value is never read. The two event outputs are pulses on
the free clock, high for one cycle after the edge of their read.

Operations
----------

A lookup (``lkp_valid``) and an operation never come in the same cycle: the
top sends operations only in idle slots and during initialization holds
``lkp_valid`` low to the partitions. Key operations hash ``upd_key`` (a lookup
hashes ``lkp_key``) with the way's polynomial. Write operations act only in
the way that ``upd_way`` names, and other ways answer with zeros.

.. list-table::
   :header-rows: 1

   * - ``upd_op``
     - Name
     - Bucket
     - Action and answer
   * - 0
     - none (or a lookup)
     - key
     - A lookup reads the bucket unless it is fenced. Answer: hit, slot,
       data, free slots. A hit sets the entry's hit bit.
   * - 1
     - ``READ_KEY``
     - key
     - As a lookup, without setting a hit bit.
   * - 2
     - ``SWEEP``
     - ``upd_bucket``
     - Reads the bucket unless it is fenced. Answer: candidates, the slots
       valid with their hit bit clear. Clears the hit bits of the slots in
       ``upd_mask`` (all four for a sweep visit, none for a repair's read).
   * - 3
     - ``WRITE``
     - key
     - Writes the slot in ``upd_mask`` with ``upd_key``, ``upd_result`` and
       ``upd_valid``, unless the bucket is fenced (``res_refused``). A valid
       entry sets its hit bit, an invalid one clears it.
   * - 4
     - ``AGE``
     - ``upd_bucket``
     - Writes each slot of ``upd_mask`` whose hit bit is clear with an
       all-zero word, unless the bucket is fenced (``res_refused``).
   * - 5
     - ``SCRUB``
     - ``upd_bucket``
     - Writes all four slots with all-zero words and clears their hit bits,
       fenced or not. The top uses it for initialization too.
   * - 6
     - ``WRITEBACK``
     - ``upd_bucket``
     - As ``WRITE``, fenced or not.
   * - 7
     - ``CLEAR_FENCE``
     - ``upd_bucket``
     - Clears the fence bit.

A read that finds an uncorrectable entry sets the fence bit at edge E5 and
answers with ``res_fence_hit`` and ``evt_fence``, without a hit. A read
started before that edge finds the error again and reports it again. The
fence map is read between E1 and E2, and the write enable of a ``WRITE`` or
``AGE`` is formed from it there, so a write never lands in a bucket fenced
before its slot. Hit bits set by a lookup's hit are written at E6. The hit
bit tested by ``AGE`` is read between E1 and E2.
