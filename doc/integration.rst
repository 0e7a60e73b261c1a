Integration notes
=================

The exact-match slice is delivered as one hard block, ``emt_slice``, with its
four way partitions inside it. The chip carries eight copies, one for each
pair of 400GbE ports. Each copy takes a lookup key in every cycle of
``core_clk`` (833 ps, or 769 ps in the 1.3 GHz grade) and returns its result
11 cycles later, and software fills and repairs its table through a register
port on ``reg_clk`` (4.0 ns). What the ports and registers do is given in
*Interface of the exact-match slice*. These notes give what you need to place,
clock, reset and power the block.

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

Speed grades
------------

The block comes in two speed grades with the same RTL, outline, pins and
cell names. A chip takes one of them and places it in the same slot of the
floorplan. Take the 1.2 GHz grade for a core clock of 833 ps and the
1.3 GHz grade for 769 ps. The 1.3 GHz grade's views are in their own hand-off
folder (``build/grade_1300/handoff/`` after ``make handoff``), and every view
name is the same as the 1.2 GHz grade's, so you must read the views of the
grade that you integrate, including its clock latency table.

At the ports the grades differ only in the core clock's budgets, which keep
the same shares of the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - 1.2 GHz grade
     - 1.3 GHz grade
   * - Lookup and core scan inputs, input delay
     - 375 ps
     - 347 ps
   * - Result and core scan outputs, output delay
     - 333 ps
     - 308 ps
   * - Register port, shift mode, resets
     - 2.0 ns, 4.0 ns, 32 ns
     - the same

In flat timing of release 1.8's layouts the key and result registers of
the 1.3 GHz grade are clocked 466.1 to 540.2 ps after the block's
``core_clk`` pin at SS and 244.5 to 285.6 ps at FF, and every flop and
memory clock pin is reached within 552.4 ps at SS (run
``cross-boundary-1300-3``). In the 1.2 GHz grade they are clocked 422.1 to
489.7 ps and 223.1 to 260.4 ps after it, and every flop and memory clock
pin is reached within 496.1 ps at SS (run ``cross-boundary-6``). The
1.3 GHz grade's partitions clock their table memories with a lead of 10 ps
over the launching flops in place of 40 ps, so the partition clock pin
reaches its memory clock pins 235.8 to 283.0 ps later at SS (184.3 to
230.8 ps in the 1.2 GHz grade).

Clocks and the clock latency table
----------------------------------

``core_clk`` enters under the middle of the south edge and drives a root
buffer at the centre of the hub. Four matched arms of BUFx12 cells feed the
partitions' clock pins, and a separate branch with a delay line feeds the
top's own registers at the latency of the partitions' port registers. The
arms and the branch are routed with double spacing on M5 to M7. ``reg_clk``
has its own small tree. The two clocks are asynchronous, and every crossing
between them is inside the block.

The figures below are from flat timing of both levels with extracted
parasitics on release 1.8's layouts, in ps from the block's clock pin.
Each clock's sinks are given apart. The register files' clock pins sit
behind their clock gates, which the tree step hangs ahead of the flops
that drive the files. By its own estimates they lead by 3.9 to 42.5 ps at
SS in the 1.2 GHz grade (run ``emt_slice-route-14``) and by 20.5 to
41.8 ps in the 1.3 GHz grade, except the command FIFO's write clocks,
which stay on ``reg_clk``'s port net and come 9.5 to 9.6 ps after their
launching flops (run ``emt_slice-1300-route-11``). In flat timing of the
1.2 GHz top the park queue's read clocks arrive 34.1 to 44.4 ps ahead of
the queue's flops at SS (run ``cross-boundary-6``).

.. list-table:: Clock arrivals of release 1.8 (ps, min and max)
   :header-rows: 1

   * - Path
     - 1.2 GHz, slow
     - 1.2 GHz, fast
     - 1.3 GHz, slow
     - 1.3 GHz, fast
   * - ``core_clk`` pin to the key and result registers
     - 422.1, 489.7
     - 223.1, 260.4
     - 466.1, 540.2
     - 244.5, 285.6
   * - ``core_clk`` pin to each partition clock pin
     - 176.0, 202.9
     - 96.2, 111.2
     - 178.6, 204.6
     - 97.2, 111.7
   * - ``core_clk`` pin to any flop or memory clock pin
     - 360.1, 496.1
     - 195.1, 268.7
     - 414.2, 552.4
     - 220.6, 286.4
   * - ``core_clk`` pin to the register files' gated clock pins
     - 390.1, 451.9
     - 203.4, 236.2
     - 432.9, 514.7
     - 224.7, 266.0
   * - Partition clock pin to its flops
     - 209.4, 278.3
     - 112.2, 157.3
     - 247.7, 309.8
     - 130.8, 166.7
   * - Partition clock pin to its memory clock pins
     - 184.3, 230.8
     - 104.7, 134.6
     - 235.8, 283.0
     - 126.7, 149.3
   * - ``reg_clk`` pin to the register port registers
     - 91.2, 255.2
     - 47.1, 132.7
     - 85.2, 217.7
     - 44.3, 111.5
   * - ``reg_clk`` pin to any flop or memory clock pin
     - 90.3, 255.2
     - 47.0, 132.7
     - 84.8, 217.7
     - 44.2, 111.5
   * - ``reg_clk`` pin to the command FIFO's gated clock pins
     - 151.9, 176.5
     - 78.7, 90.8
     - 150.1, 175.0
     - 78.3, 90.9

The 1.2 GHz columns come from run ``cross-boundary-6`` and the 1.3 GHz
columns from run ``cross-boundary-1300-3``, both on flat timing of the
functional mode read by ``scripts/clock_summary.py``.

The partition's clock pin drives one buffer beside the pin, so the pin's
load is 1.22 fF at SS in the 1.2 GHz grade's Liberty views and 1.23 fF in
the 1.3 GHz grade's (runs ``emt_way-route-7`` and
``emt_way-1300-route-7``). In the 1.2 GHz grade that buffer is the root of
the partition's tree. In the 1.3 GHz grade it is a BUFx12 that drives the
root, which stands where the tree's branches balance.

The partition's clock latency table (``emt_way_clock_latency.csv``) gives the
min and max arrival at every flop and memory clock pin of the partition,
from its clock pin, at both corners. It is taken with the clock pin driven
by the transition that the arms deliver there (14 ps at SS, 7 ps at FF, from
13.2 to 13.4 ps and 7.0 to 7.2 ps in flat timing of release 1.8's 1.2 GHz
top and 13.2 to 13.5 ps and 7.0 to 7.2 ps in its 1.3 GHz top) and no
driving cell. The hand-off checks it against flat timing at every port
register and memory clock pin of the four copies, and in both grades it
agrees within 0.4 ps against a stated bound of 2 ps (runs
``cross-boundary-6`` and ``cross-boundary-1300-3``). The top's own branch
is aimed from this table: its ungated registers arrive with the
partitions' port registers, so the 80-bit buses across the boundary need
no hold cells (see the same run records). From release 1.3 the
partition's input and output registers sit behind clock gates; the table
gives each at its own arrival.

The latency behind the partition's clock pin grows with the transition at
that pin, because the buffer at the pin switches later on a slower edge.
Every sink moves by the same amount to within 0.001 ps per ps, so the
spread of the flops and the advance of the memory clocks stay as the table
gives them. Where the transition at a partition's clock pin differs from the
assumption, shift the table by the difference times the figures below. They
are the slope of the mean arrival from 5 ps below to 20 ps above the assumed
transition (``make latency-sensitivity``, run ``handoff-latency-4``, on
release 1.8's partitions of both grades, whose slopes agree to 0.005 ps per
ps).

.. list-table:: Change of latency per ps of transition at the partition's clock pin
   :header-rows: 1

   * - Corner
     - Assumed transition (ps)
     - Port registers, min and max (ps/ps)
     - Memory clock pins, min and max (ps/ps)
   * - SS
     - 14
     - 0.36, 0.40
     - 0.36, 0.40
   * - FF
     - 7
     - 0.28, 0.31
     - 0.28, 0.31

A difference of about 5 ps at SS or 6 ps at FF moves the table by the 2 ps
that it is held to against flat timing.

The port budgets count from the mean clock arrival at the port registers, not
from the clock pin. When you balance the chip's tree, take the mean arrival at
the block's key and result registers (456 ps at SS and 243 ps at FF from the
``core_clk`` pin in the 1.2 GHz grade, 504 and 265 ps in the 1.3 GHz grade,
runs ``cross-boundary-6`` and ``cross-boundary-1300-3``) as the insertion
delay behind the pin, and likewise the register port registers for
``reg_clk`` (175 and 90 ps, and 158 and 82 ps), as for any hard block with
internal clock latency. The chip's registers that
talk to the block then see their edge with the block's port registers, and the
budgets apply as they stand. An input may then use 375 ps after that edge, and
an output is valid 333 ps before the next one. The minimum external delay is
zero in both directions.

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
on its M9 straps, each rail on a 50 um grid: VDD at x = 37.5, 87.5 ... um and
VSS at x = 12.5, 62.5 ... um, in rows at y = 25, 75 ... um, 26 bumps for VDD
and 29 for VSS over the L. The analysis takes each bump as a 16 um pad on its
rail's strap. Give the block bumps on that grid or a finer one, with pads of
that size or larger. M9 straps of 2 um run three times in each 50 um pitch,
so every bump lands on one. The static drop from the bumps to any cell is
held within 3% of the supply, 2% in the top and 1% inside a partition, and
the package and the chip's own grid come on top of that.

On the bench's workload the 1.2 GHz block takes 131.1 mW at the typical
corner by the sign-off command's count (run ``release-1.8``): 30.21 mW in
each partition, of which its four table memories take the kit model's clock
energy and the specification's 3 mW each, and 10.2 mW in the top's own cells
and register files. The 1.3 GHz block takes 143.3 mW. The command counts
every copy at the activity of ``u_way0``, the only copy that takes the
workload's updates. From each copy's own activity the 1.2 GHz copies take
30.30, 29.56, 29.55 and 29.55 mW, and the block 129.2 mW (``make
power-copies``, run ``power-5``).
From release 1.3 the register files'
clock pins sit behind clock gates and take their clock energy only in the
cycles that access them, so each file counts at about its leakage and the
specification's 1 mW (release 1.2 counted 7.59 mW for each of the park
queue's files and 5.03 mW for each of the command FIFO's). The run record
``power-2`` splits the figures by group and clock gate, and ``power-3`` by
threshold class and group, and ``power-5`` gives release 1.8's split of
both grades. The static drop of the 1.2 GHz block is 0.49% inside a
partition and, by the project's own check, 0.60% on VDD and 0.75% on VSS in
the top, 1.24% in all at worst (run ``release-1.8``).

Hand-off views
--------------

``make handoff`` builds every level from the checkout and collects the views
in ``build/handoff/``, one folder for each level (``emt_slice`` and
``emt_way``) and one for flat timing (``flat``). From release 1.3 both
levels' views come from the new base.

.. list-table::
   :header-rows: 1

   * - View
     - Content and how it is made
   * - ``emt_slice.gds``
     - The top with the four partitions merged in, written by the flow's
       KLayout step from the routed top and the partition's GDS
   * - ``emt_slice.lef``, ``emt_way.lef``
     - Abstracts with pins and obstructions, written from the routed
       databases
   * - ``emt_slice_{slow,typical,fast}.lib``, ``emt_way_{slow,typical,fast}.lib``
     - Timing views at SS, TT and FF, each written in a session with one
       corner loaded, from constraints without input driving cells, so that
       the clock pin's driver is not counted into every arc
   * - ``emt_slice.v``, ``emt_way.v``
     - Final netlists of both levels
   * - ``emt_slice_{corner}.spef``, ``emt_way_{corner}.spef``
     - Extracted parasitics of both levels. The kit has one set of extraction
       rules, so the corners' files hold the same wires.
   * - ``emt_slice.func.sdc``, ``emt_slice.shift.sdc``,
       ``emt_way.func.sdc``, ``emt_way.shift.sdc``
     - Each level's constraints of each mode as the timer holds them once
       read on its routed layout at SS, in ps. The port budgets are plain
       delays against each clock and the register that stands for its mean
       clock arrival, so the files source nothing. Before they are handed
       off, the open static timer alone reads each of them on the level's
       netlist with no message (``make handoff-sdc-check``).
   * - ``emt_way.budgets.sdc``
     - The partition's constraints as the timer holds them once read, with
       the budgets as plain delays against ``core_clk`` and the reference
       register that stands for the mean clock arrival
   * - ``emt_way_clock_latency.csv``
     - The partition's clock latency table, checked against flat timing
       before it is copied
   * - ``flat/``
     - Flat setup, hold and skew reports across both levels with extracted
       parasitics, at SS and FF in the functional mode and in ``flat/shift``
       in the shift mode, the partitions' clock pin arrivals and the
       cross-boundary report by copy

Known limits
------------

- The repository's table of targets against measured results gives the
  sign-off status of each level and the run of each figure.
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
  value early (interface specification, section Parking and replay). From
  release 1.2, ``IRQ_STATUS`` bit 5 tells when the queue has drained.
- Scan reaches every flop but the four stages of the two reset
  synchronizers, which take the kit's flop with an asynchronous reset, for
  which ASAP7 has no scan twin. The 21 chains hold 15,774 flops: 2,902 in
  each partition and 4,166 in the top (run ``release-1.7``, ``make
  scan-way`` and ``make scan-slice``). From release 1.3 the queue-drained
  bit's registers are ordinary scanned flops, so the 84 stuck-at faults that
  release 1.2's unscanned spare flops left untested are gone.
- The register files have no reset. Their clock gates' enables have no
  reset term, unlike every other gate's, so their clocks stop in reset as in
  any cycle without an access; no access comes in the first cycle after
  either reset.
- Updates use only idle slots. With the guaranteed one idle slot in 128, an
  insert takes up to about 300 cycles, or about 430 for a key that the
  overflow bank holds, and a register read waits behind every earlier
  command. A full FIFO of 64 inserts can hold a read back for about 19,000
  core cycles (16 us), or about 27,500 (23 us) for inserts of keys that the
  bank holds.
