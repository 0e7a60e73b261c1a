Integration notes
=================

The exact-match slice is delivered as one hard block, ``emt_slice``, with its
four way partitions inside it. The chip carries eight copies, one for each
pair of 400GbE ports. Each copy takes a lookup key in every cycle of
``core_clk`` (833 ps) and returns its result 11 cycles later, and software
fills and repairs its table through a register port on ``reg_clk`` (4.0 ns).
What the ports and registers do is given in *Interface of the exact-match
slice*. These notes give what you need to place, clock, reset and power the
block.

Outline
-------

The block is an L of 349.92 x 233.28 um, a 3:2 rectangle with its top-right
corner (116.64 um square) notched out for the traffic manager's buffer
controller. The block uses nothing in the notch, in any layer, and no pin sits
on the notch edges. Its LEF gives the bounding rectangle, with no obstruction
over the notch. Signals use M1 to M7, and M8 and M9 carry the block's power
alone.

You can place the block R0 or MY. A rotation would turn the gates across the
rows. MY puts the notch at the top left and the lookup and result pins on the
east edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
     - Clock
     - Budget
   * - Lookup
     - ``lkp_valid``, ``lkp_key[79:0]``
     - west, within 10.8 um of the south-west corner
     - ``core_clk``
     - 375 ps input delay
   * - Result
     - ``res_valid``, ``res_hit``, ``res_fence_hit``, ``res_data[31:0]``
     - west, within 10.8 um of the south-west corner
     - ``core_clk``
     - 333 ps output delay
   * - Register port
     - ``reg_req``, ``reg_write``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``, ``reg_irq``
     - south, under the middle third
     - ``reg_clk``
     - 2.0 ns input and output delay
   * - Clocks and resets
     - ``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``
     - south, under the middle third
     -
     - resets asynchronous, 32 ns at least
   * - Test
     - ``scan_en``, ``scan_in[20:0]``, ``scan_out[20:0]``
     - south, under the middle third
     - both clocks at 10 ns
     - 4.0 ns input and output delay in shift mode

The budgets assume that a ``BUFx4_ASAP7_75t_R`` drives each input and that each
output drives 5 fF. The 116 west pins are on M4 and M6, and the 127 south pins
on M5 and M7. Scan chains 0 to 15 run through the partitions, 16 to 19 through
the top's ``core_clk`` registers and 20 through its ``reg_clk`` registers.

Clocks and the clock latency table
----------------------------------

``core_clk`` enters under the middle of the south edge and drives a root at
the centre of the block. Inside, four matched arms feed the partitions and a
separate branch feeds the top's own registers at the same latency as the
partitions' flops. ``reg_clk`` has its own small tree. The two clocks are
asynchronous, and every crossing between them is inside the block.

A script publishes the clock latency table from the routed block, as min and
max at the slow and fast corners. Until then the figures below are the plan,
and the table's own figures are to be measured.

.. list-table::
   :header-rows: 1

   * - Path
     - Planned
     - Slow, min and max
     - Fast, min and max
   * - ``core_clk`` pin to the key and result registers
     - about 450 ps
     - to be measured
     - to be measured
   * - ``core_clk`` pin to each partition clock pin
     - 150 to 200 ps
     - to be measured
     - to be measured
   * - Partition clock pin to its flops
     - about 250 ps
     - to be measured
     - to be measured
   * - Partition clock pin to its memory clock pins
     - 35 to 45 ps less than to the flops
     - to be measured
     - to be measured
   * - ``reg_clk`` pin to the register port registers
     - to be measured
     - to be measured
     - to be measured

The port budgets count from the mean clock arrival at the port registers, not
from the clock pin. When you balance the chip's tree, take the table's mean
arrival at the port registers as the insertion delay behind the block's
``core_clk`` pin, and likewise for ``reg_clk``, as for any hard block with
internal clock latency. The chip's registers that talk to the block then see
their edge with the block's port registers, and the budgets apply as they
stand. An input may then use 375 ps after that edge, and an output is valid
333 ps before the next one. The minimum external delay is zero in both
directions. The block keeps its port registers within 42 ps (5% of the period)
of their mean.

Reset sequence
--------------

Keep both clocks running whenever either reset is asserted, because the
block's flops take a synchronous reset.

1. Assert ``core_rst_n`` and ``reg_rst_n`` low, in either order, and hold each
   low for at least 32 ns.
2. Release them, in either order. The time at which the core takes its first
   lookup is given in the interface specification, section Resets, and the
   time at which the register port takes its first request in the
   specification, section Clock-domain crossings and resets.
3. Table initialization then takes 256 core cycles (about 213 ns). Lookups
   in that time are answered as misses, and updates wait until it ends.
   ``STATUS`` bit 0 shows that it has ended.

Either reset can also be asserted alone at any time. What each one clears,
and what it leaves, is given in the same section. In a simulation, avoid
releasing a reset within 50 ps of a clock edge, so that the synchronizer's
edge is known.

Power and bumps
---------------

The block has one supply and one ground. It is fed only from bumps above it,
through points on its M9 straps, with each rail assumed on a 50 um grid, about
27 bumps for each rail over the L. Give the block bumps on that grid or a
finer one. The static drop from the bumps to any cell is held within 3% of the
supply, 2% in the top and 1% inside a partition, and the package and the
chip's own grid come on top of that.

The 16 table memories take 3 mW each and the four top memories 1 mW each,
52 mW in all. The power of the standard cells at the sustained workload is to
be measured.

Hand-off views
--------------

``make handoff`` builds every level from the checkout and collects the views in
``build/handoff/``, one folder for each level (``emt_slice`` and ``emt_way``).

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - The top with the four partitions merged in
   * - LEF
     - Abstracts of the top and of the partition, pins and obstructions
   * - Liberty
     - Timing views of the top and of the partition at the slow and fast
       corners, each written in a session with one corner
   * - Netlist
     - Final Verilog netlists of both levels
   * - SPEF
     - Extracted parasitics of both levels at both corners
   * - SDC
     - Constraints by mode (``func`` and ``shift``), with the partition's port
       budgets in its own
   * - Clock latency table
     - Partition clock pin to each flop and memory clock pin, and the top's
       arrivals, min and max at both corners

The flat setup, hold and skew reports across both levels, with extracted
parasitics, come from ``make signoff`` and are recorded under ``runs/``.

Known limits
------------

- The block is not signed off yet. Every figure in these notes that is not
  from a run is planned, and the repository's table of targets against
  measured results gives the status.
- The memories have only a typical timing view, which sign-off derates by 10%.
  Every timing figure that rests on a memory is an estimate.
- A key that aged out earlier can be restored by a repair if software still
  holds it in its shadow store. ``AGE_LAST`` and ``AGE_COUNT`` report
  age-outs by location, and ``AGE_LAST`` only the last one, so software must
  keep its shadow store current before it loads keys for a repair.
- Each way holds one fence event. A second event in the same way sets the
  overflow bit and is otherwise lost, so software must then repair every
  bucket of that way, as the interface specification gives in section
  Fencing and repair.
- Until the park queue has replayed, a lookup can return a parked update's
  value early (interface specification, section Parking and replay).
- Updates use only idle slots. With the guaranteed one idle slot in 128, an
  insert takes up to about 300 cycles, and a register read waits behind
  every earlier command. A full FIFO of 64 inserts can hold a read back for
  about 19,000 core cycles (16 us).
