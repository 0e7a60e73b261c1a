Power on the workload by level and group, release 1.2
=====================================================

Release 1.2's three configurations were signed off again by ``make
signoff`` at commit ``4cec2be``, whose layouts equal release 1.2's. The runs
are ``emt_way-signoff-4`` (``build/signoff-way``), ``emt_slice-signoff-4``
(``build/signoff-slice``) and ``emt_slice-irq-drained-2``
(``build/signoff-eco``), and the target exited 0::

    SIGNOFF PASS emt_way: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS emt_slice: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS emt_slice-irq-drained: 32 passed; not applicable: antenna, rebuilt

This record splits their power on the workload by the command's groups and
by instance group, and bounds what clock gates could recover. Every table
below was printed by ``python3 scripts/power_breakdown.py --vcd
build/top_ir/gate_sim/workload.vcd`` from those three folders and from the
final netlists of the three layouts
(``build/emt_way/flow/results/asap7/emt_way/base/6_final.v``,
``build/emt_slice/results/asap7/emt_slice/base/6_final.v`` and the ECO's
``build/eco/irq-drained/emt_slice/results/asap7/emt_slice/irq-drained/6_final.v``).
The script only reads. It stops with a message when an input is missing or
when a netlist and its run's instance table hold different instances, as it
did on a wrong ``--root`` (``power breakdown:
/nonexistent/build/signoff-way/report.json is missing``). Power is in mW
where a column gives no other unit.

How the command counts
----------------------

The power step simulates the bench's ``workload`` run on the level's final
netlist without cell delays, and computes each instance's power at the
typical corner from that activity with extracted parasitics. The activity
covers the whole run of 26,872.58 ns, which holds reset, the preload of the
table, the sustained phase of 160 frames of 128 cycles, the updates and the
drain, in all 32,259 cycles of ``core_clk`` at 833 ps and 6,717 of
``reg_clk`` at 4 ns. Glitches are not counted. The partition's activity is that of
``u_way0`` in the top's bench.

Internal, switching and leakage power are Liberty power. The macro group
also holds figures added outside Liberty, namely the specification's 3 mW
for each table memory and 1 mW for each register file (``power.macro_mw`` in
the limits files), and at the top the 31.30 mW of ``emt_way-signoff-4`` for
each of the four partitions.

Totals at the typical corner
----------------------------

.. list-table::
   :header-rows: 1

   * - mW
     - emt_way (emt_way-signoff-4)
     - emt_slice (emt_slice-signoff-4)
     - emt_slice-irq-drained (emt_slice-irq-drained-2)
   * - Total
     - 31.30
     - 156.74
     - 156.74
   * - Clock
     - 1.40
     - 1.59
     - 1.59
   * - Sequential
     - 2.90
     - 2.16
     - 2.16
   * - Combinational
     - 1.51
     - 2.56
     - 2.56
   * - Macro
     - 25.49
     - 150.43
     - 150.43
   * - Internal
     - 16.76
     - 24.57
     - 24.57
   * - Switching
     - 1.99
     - 2.44
     - 2.44
   * - Leakage
     - 0.54
     - 0.53
     - 0.53
   * - Added outside Liberty (macro figures)
     - 12.00
     - 129.19
     - 129.19
   * - Workload, ns
     - 26,872.58
     - 26,872.58
     - 26,872.58
   * - Energy, nJ
     - 841.1
     - 4,212.0
     - 4,212.1

The ECO's top differs from the base by 2.4 uW. The slice's 156.74 mW
holds 101.95 mW in the 16 table memories (4 x 25.49), 25.24 mW in the four
register files and 29.55 mW in standard cells, 5.81 mW in each partition and
6.31 mW in the top. Internal power outweighs switching at both levels
because the kit's memory models charge 1.345 pJ at every clock edge. The
memory clock pins take 12.92 mW of the partition's 16.76 mW of internal
power and 20.72 mW of the top's 24.57 mW. Over the slice, 72.39 mW (46%) is
that clock pin energy and 52 mW (33%) the specification's memory figures,
so less than a fifth of the count rests on the standard cells' Liberty.

Largest consumers
-----------------

Instances are grouped by their hierarchical names. Synthesis keeps the
module path in the names of flops, clock gates and memories, so the module
groups hold flops and clock gates only. Logic gates have flat names
(``_12345_``, ``remap123``) and stand in one row, and the buffers that
placement, timing and hold repair added (``rebuffer``, ``load_slew``,
``max_length``, ``wire``, ``hold``, ``input``, ``output``) in another. Clock
tree cells are found as described under Clock trees. Added is the figure
added outside Liberty.

Each memory clock pin's power is the kit model's energy per edge times the
pin's edges, and its buffer share is the driving clock buffer's power split
evenly over the clock pins on its net. Cycles in 1,000 are the share of
time that the pin's enable is high in the run's activity, which is the share
of cycles of the pin's own clock (``ce_in`` and ``we_in`` for a table
memory, ``ren_in`` for ``rclk`` and ``wen_in`` for ``wclk``). The bound is
explained under Largest recoverable items.

Groups of emt_way, emt_way-signoff-4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Flops
     - Internal
     - Switching
     - Leakage
     - Added
     - Total
     - Share, %
   * - ``g_slot_ram[0].u_ram.u_ram`` (fakeram_256x128)
     - 1
     - 0
     - 3.230
     - 0.037
     - 0.129
     - 3.000
     - 6.395
     - 20.4
   * - ``g_slot_ram[1].u_ram.u_ram`` (fakeram_256x128)
     - 1
     - 0
     - 3.229
     - 0.015
     - 0.129
     - 3.000
     - 6.373
     - 20.4
   * - ``g_slot_ram[2].u_ram.u_ram`` (fakeram_256x128)
     - 1
     - 0
     - 3.229
     - 0.002
     - 0.129
     - 3.000
     - 6.361
     - 20.3
   * - ``g_slot_ram[3].u_ram.u_ram`` (fakeram_256x128)
     - 1
     - 0
     - 3.229
     - 0.000
     - 0.129
     - 3.000
     - 6.358
     - 20.3
   * - read data registers (word_e3, data_e4, syndrome_e4, parity_e4)
     - 968
     - 968
     - 1.515
     - 0.090
     - 0.000
     - 0.000
     - 1.605
     - 5.1
   * - clock tree buffers
     - 192
     - 0
     - 0.552
     - 0.841
     - 0.000
     - 0.000
     - 1.393
     - 4.5
   * - logic and tie cells (flat names, no module)
     - 10,777
     - 0
     - 0.456
     - 0.455
     - 0.015
     - 0.000
     - 0.926
     - 3.0
   * - key pipeline (key_q, key_at)
     - 320
     - 320
     - 0.609
     - 0.104
     - 0.001
     - 0.000
     - 0.714
     - 2.3
   * - buffers of placement, timing and hold repair
     - 2,194
     - 0
     - 0.151
     - 0.420
     - 0.012
     - 0.000
     - 0.583
     - 1.9
   * - input, tag and output registers
     - 192
     - 192
     - 0.304
     - 0.020
     - 0.000
     - 0.000
     - 0.324
     - 1.0
   * - match registers (result_e5, match_e5, valid_e5 and flags)
     - 138
     - 138
     - 0.217
     - 0.008
     - 0.000
     - 0.000
     - 0.225
     - 0.7
   * - hit map (u_hit_map)
     - 1,024
     - 1,024
     - 0.030
     - 0.000
     - 0.000
     - 0.000
     - 0.030
     - 0.1
   * - clock gates (ICG)
     - 20
     - 0
     - 0.009
     - 0.000
     - 0.000
     - 0.000
     - 0.009
     - 0.0
   * - fence map (u_fence_map)
     - 256
     - 256
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0.0
   * - spare cells
     - 570
     - 76
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0

.. list-table::
   :header-rows: 1

   * - Instance
     - Pin
     - Clock
     - Pin power
     - Buffer share
     - Cycles in 1,000
     - Idle, %
     - Bound
   * - ``g_slot_ram[0].u_ram.u_ram``
     - clk
     - core_clk
     - 3.229
     - 0.016
     - 638.0 read, 10.5 write
     - 35.2
     - 1.141
   * - ``g_slot_ram[1].u_ram.u_ram``
     - clk
     - core_clk
     - 3.229
     - 0.019
     - 638.0 read, 8.2 write
     - 35.4
     - 1.149
   * - ``g_slot_ram[2].u_ram.u_ram``
     - clk
     - core_clk
     - 3.229
     - 0.018
     - 638.0 read, 8.0 write
     - 35.4
     - 1.150
   * - ``g_slot_ram[3].u_ram.u_ram``
     - clk
     - core_clk
     - 3.229
     - 0.017
     - 638.0 read, 7.9 write
     - 35.4
     - 1.149

Every lookup reads all four slots of its bucket, so the four memories'
reads are equal. Writes differ by slot.

Groups of emt_slice, emt_slice-signoff-4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Flops
     - Internal
     - Switching
     - Leakage
     - Added
     - Total
     - Share, %
   * - partitions ``u_way0`` to ``u_way3`` (emt_way)
     - 4
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 125.195
     - 125.195
     - 79.9
   * - ``u_park_queue.u_ram.u_ram_high`` (fakeregfile_128x64)
     - 1
     - 0
     - 6.459
     - 0.000
     - 0.129
     - 1.000
     - 7.587
     - 4.8
   * - ``u_park_queue.u_ram.u_ram_low`` (fakeregfile_128x64)
     - 1
     - 0
     - 6.459
     - 0.000
     - 0.129
     - 1.000
     - 7.587
     - 4.8
   * - ``u_reg_port.u_cmd_fifo.u_ram.u_ram_high`` (fakeregfile_64x64)
     - 1
     - 0
     - 3.902
     - 0.000
     - 0.129
     - 1.000
     - 5.032
     - 3.2
   * - ``u_reg_port.u_cmd_fifo.u_ram.u_ram_low`` (fakeregfile_64x64)
     - 1
     - 0
     - 3.902
     - 0.000
     - 0.129
     - 1.000
     - 5.032
     - 3.2
   * - clock tree buffers
     - 478
     - 0
     - 0.695
     - 0.885
     - 0.000
     - 0.000
     - 1.580
     - 1.0
   * - buffers of placement, timing and hold repair
     - 7,118
     - 0
     - 0.426
     - 0.984
     - 0.009
     - 0.000
     - 1.419
     - 0.9
   * - logic and tie cells (flat names, no module)
     - 10,480
     - 0
     - 0.622
     - 0.511
     - 0.006
     - 0.000
     - 1.140
     - 0.7
   * - merge (u_merge)
     - 605
     - 605
     - 0.870
     - 0.031
     - 0.000
     - 0.000
     - 0.901
     - 0.6
   * - register port logic (u_reg_port)
     - 370
     - 370
     - 0.317
     - 0.000
     - 0.000
     - 0.000
     - 0.317
     - 0.2
   * - key pipeline (u_key_stage)
     - 222
     - 222
     - 0.213
     - 0.027
     - 0.000
     - 0.000
     - 0.240
     - 0.2
   * - core registers (u_core_regs)
     - 245
     - 245
     - 0.192
     - 0.000
     - 0.000
     - 0.000
     - 0.192
     - 0.1
   * - sequencer (u_sequencer)
     - 266
     - 266
     - 0.160
     - 0.000
     - 0.000
     - 0.000
     - 0.160
     - 0.1
   * - repair engine (u_repair)
     - 107
     - 107
     - 0.156
     - 0.000
     - 0.000
     - 0.000
     - 0.156
     - 0.1
   * - overflow bank (u_overflow_bank)
     - 2,001
     - 2,001
     - 0.080
     - 0.001
     - 0.001
     - 0.000
     - 0.082
     - 0.1
   * - sweeper and table init (u_sweeper, u_table_init)
     - 50
     - 50
     - 0.073
     - 0.000
     - 0.000
     - 0.000
     - 0.073
     - 0.0
   * - park queue logic (u_park_queue)
     - 280
     - 280
     - 0.036
     - 0.000
     - 0.000
     - 0.000
     - 0.036
     - 0.0
   * - clock gates (ICG)
     - 25
     - 0
     - 0.010
     - 0.000
     - 0.000
     - 0.000
     - 0.010
     - 0.0
   * - spare cells
     - 810
     - 108
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0

.. list-table::
   :header-rows: 1

   * - Instance
     - Pin
     - Clock
     - Pin power
     - Buffer share
     - Cycles in 1,000
     - Sustained window, in 1,000
     - Idle, %
     - Bound
   * - ``u_park_queue.u_ram.u_ram_high``
     - rclk
     - core_clk
     - 3.229
     - 0.021
     - 0.0 read (0 cycles)
     - 0.0
     - 100.0
     - 3.251
   * - ``u_park_queue.u_ram.u_ram_high``
     - wclk
     - core_clk
     - 3.229
     - 0.021
     - 0.0 write (0 cycles)
     - 0.0
     - 100.0
     - 3.251
   * - ``u_park_queue.u_ram.u_ram_low``
     - rclk
     - core_clk
     - 3.229
     - 0.021
     - 0.0 read (0 cycles)
     - 0.0
     - 100.0
     - 3.251
   * - ``u_park_queue.u_ram.u_ram_low``
     - wclk
     - core_clk
     - 3.229
     - 0.023
     - 0.0 write (0 cycles)
     - 0.0
     - 100.0
     - 3.252
   * - ``u_reg_port.u_cmd_fifo.u_ram.u_ram_high``
     - rclk
     - core_clk
     - 3.229
     - 0.021
     - 10.4 read (334 cycles)
     - 8.3
     - 99.0
     - 3.217
   * - ``u_reg_port.u_cmd_fifo.u_ram.u_ram_high``
     - wclk
     - reg_clk
     - 0.672
     - 0.004
     - 49.7 write (334 cycles)
     - 38.7
     - 95.0
     - 0.643
   * - ``u_reg_port.u_cmd_fifo.u_ram.u_ram_low``
     - rclk
     - core_clk
     - 3.229
     - 0.021
     - 10.4 read (334 cycles)
     - 8.3
     - 99.0
     - 3.217
   * - ``u_reg_port.u_cmd_fifo.u_ram.u_ram_low``
     - wclk
     - reg_clk
     - 0.672
     - 0.004
     - 49.7 write (334 cycles)
     - 38.7
     - 95.0
     - 0.643

The park queue's register files are never read or written on the workload,
because no update meets a fenced bucket. The command FIFO takes 334
commands, each written once on ``reg_clk`` and read once on ``core_clk``.
The sustained window column comes from the project's gate-level workload of
the same ``make signoff`` (``build/top_ir/gate_sim/workload.vcd``, 4,096
``core_clk`` cycles from 8,742.8 to 12,154.7 ns in the sustained phase),
where the enables were sampled at their clock's rising edges.

The command counts a park queue register file at 7.59 mW, which is 6.46 mW
on its two clock pins at 1.2 GHz, 0.13 mW of leakage and the 1 mW. A
command FIFO register file counts at 5.03 mW, because its ``wclk`` runs on
``reg_clk`` at 250 MHz and takes 0.67 mW there, so the figure of 7.59 mW
holds for the park queue's two files only.

Clock trees
-----------

Clock tree cells were found from the netlist, not by name. Each clock
port's net (``core_clk``, and ``reg_clk`` at the top) was followed forward
through buffers, from A to Y, and through clock gates (ICGx1), from CLK to
GCLK, until it reached flop clock pins, memory clock pins and the
partitions' ``core_clk`` pins. Every cell on the way is a clock tree cell.
The names then give the rows. ``clkbuf_*`` are the clock tree's own buffers,
and those below a gate drive from its output net. ``clock_root_buffer``,
``clock_branch_buffer``, ``clock_arm_u_way*`` and ``clock_delay_buffer_*``
form the top's trunk, ``clock_gate_*`` buffers hang the top's clock gates on
the tree, and ``memory_clock*`` buffers hang the memory clock pins. No
inverter and no other cell lies on either tree. The cells found add up to
the command's clock group, 1.402 mW against 1.403 mW in the partition and
1.590 mW against 1.590 mW at the top.

Clock tree of emt_way, emt_way-signoff-4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Cells
     - Count
     - Masters
     - Internal
     - Switching
     - Total
   * - core_clk
     - tree buffers, ungated
     - 87
     - BUFx12
     - 0.532
     - 0.772
     - 1.304
   * - core_clk
     - memory clock buffers
     - 4
     - BUFx2, BUFx4, BUFx6f
     - 0.010
     - 0.060
     - 0.070
   * - core_clk
     - tree buffers below a clock gate
     - 101
     - BUFx12
     - 0.010
     - 0.010
     - 0.020
   * - core_clk
     - clock gates
     - 20
     - ICGx1
     - 0.009
     - 0.000
     - 0.009

Clock tree of emt_slice, emt_slice-signoff-4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Cells
     - Count
     - Masters
     - Internal
     - Switching
     - Total
   * - core_clk
     - tree buffers, ungated
     - 72
     - BUFx12
     - 0.438
     - 0.612
     - 1.050
   * - core_clk
     - trunk: root, branch, partition arms, delay line
     - 20
     - BUFx12, BUFx16f
     - 0.125
     - 0.085
     - 0.211
   * - core_clk
     - memory clock buffers
     - 6
     - BUFx12
     - 0.037
     - 0.092
     - 0.129
   * - core_clk
     - buffers hanging the clock gates
     - 22
     - BUFx12, BUFx2, BUFx4, BUFx6f
     - 0.062
     - 0.055
     - 0.116
   * - core_clk
     - tree buffers below a clock gate
     - 336
     - BUFx12
     - 0.023
     - 0.024
     - 0.047
   * - reg_clk
     - tree buffers, ungated
     - 6
     - BUFx12
     - 0.008
     - 0.010
     - 0.018
   * - core_clk
     - clock gates
     - 22
     - ICGx1
     - 0.009
     - 0.000
     - 0.010
   * - reg_clk
     - memory clock buffers
     - 2
     - BUFx12, BUFx6f
     - 0.002
     - 0.006
     - 0.008
   * - reg_clk
     - tree buffers below a clock gate
     - 14
     - BUFx12
     - 0.000
     - 0.000
     - 0.000
   * - reg_clk
     - clock gates
     - 3
     - ICGx1
     - 0.000
     - 0.000
     - 0.000

Flops and clock gates
---------------------

A flop is behind a clock gate when the walk above reaches its clock pin
through an ICG, and it loads in every cycle when it hangs on the ungated
tree. The activity holds each flop output's toggles over the run, so it
shows which flops change at all and how often, but not in which cycles. A
gate's open share is its output's edges against its clock's. The idle cycle
cost is what a group's ungated flops draw when nothing changes. For each
flop it is the median internal power of the ungated flops of its master
whose D and Q never move, plus its share of the clock buffer that drives it.
The spare flops have tied clocks and are left out.

Flops of emt_way, emt_way-signoff-4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Gated
     - Ungated
     - Never change
     - Ungated mean change, %
     - Busiest ungated, %
     - Clock gates
     - Idle cycle cost
     - Bound
   * - read data registers (word_e3, data_e4, syndrome_e4, parity_e4)
     - 968
     - 0
     - 968
     - 401
     - 8.5
     - 31.2
     - none
     - 2.004
     - 1.380
   * - key pipeline (key_q, key_at)
     - 320
     - 0
     - 320
     - 0
     - 31.9
     - 32.5
     - none
     - 0.663
     - 0.448
   * - input, tag and output registers
     - 192
     - 0
     - 192
     - 27
     - 11.0
     - 33.1
     - none
     - 0.420
     - 0.281
   * - match registers (result_e5, match_e5, valid_e5 and flags)
     - 138
     - 0
     - 138
     - 58
     - 8.6
     - 31.2
     - none
     - 0.284
     - 0.196
   * - fence map (u_fence_map)
     - 256
     - 256
     - 0
     - 256
     - none
     - none
     - 4, open 0.2%
     - 0.000
     - 0.000
   * - hit map (u_hit_map)
     - 1,024
     - 1,024
     - 0
     - 946
     - none
     - none
     - 16, open 0.5 to 5.0%
     - 0.000
     - 0.000

``emt_way`` has 2,898 clocked flops (76 spare flops with tied clocks left out), 1,280 of them behind a clock gate (44.2%) and 1,618 loading in every cycle (1,618 on core_clk). Of the latter, 486 never change on the workload and the rest change in 13.4% of their cycles on average. The idle cycle cost of an ungated flop is 1.504 uW for SDFHx1_L on core_clk (7 flops), 1.455 uW for SDFHx1_R on core_clk (479 flops).

Flops of emt_slice, emt_slice-signoff-4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Gated
     - Ungated
     - Never change
     - Ungated mean change, %
     - Busiest ungated, %
     - Clock gates
     - Idle cycle cost
     - Bound
   * - merge (u_merge)
     - 605
     - 64
     - 541
     - 147
     - 10.7
     - 33.1
     - 1, open 0.5%
     - 1.153
     - 0.771
   * - register port logic (u_reg_port)
     - 370
     - 80
     - 290
     - 13
     - 0.4
     - 19.6
     - 3, open 1.8%
     - 0.492
     - 0.396
   * - core registers (u_core_regs)
     - 245
     - 117
     - 128
     - 169
     - 0.0
     - 0.0
     - 2, open 0.2 to 0.4%
     - 0.270
     - 0.270
   * - repair engine (u_repair)
     - 107
     - 0
     - 107
     - 107
     - 0.0
     - 0.0
     - none
     - 0.225
     - 0.225
   * - sequencer (u_sequencer)
     - 266
     - 157
     - 109
     - 34
     - 0.2
     - 3.3
     - 1, open 2.2%
     - 0.233
     - 0.225
   * - sweeper and table init (u_sweeper, u_table_init)
     - 50
     - 0
     - 50
     - 41
     - 0.0
     - 0.8
     - none
     - 0.106
     - 0.105
   * - overflow bank (u_overflow_bank)
     - 2,001
     - 1,952
     - 49
     - 1,640
     - 4.6
     - 11.3
     - 16, open 0.2%
     - 0.114
     - 0.101
   * - key pipeline (u_key_stage)
     - 222
     - 135
     - 87
     - 7
     - 45.8
     - 50.4
     - 1, open 16.8%
     - 0.194
     - 0.096
   * - park queue logic (u_park_queue)
     - 280
     - 256
     - 24
     - 280
     - 0.0
     - 0.0
     - 1, open 0.2%
     - 0.050
     - 0.050

``emt_slice`` has 4,146 clocked flops (108 spare flops with tied clocks left out), 2,761 of them behind a clock gate (66.6%) and 1,385 loading in every cycle (1,304 on core_clk, 81 on reg_clk). Of the latter, 484 never change on the workload and the rest change in 7.3% of their cycles on average. The idle cycle cost of an ungated flop is 1.504 uW for SDFHx1_L on core_clk (18 flops), 1.457 uW for SDFHx1_R on core_clk (462 flops), 0.303 uW for SDFHx1_R on reg_clk (4 flops).

The whole slice, 4 partitions and the top, has 15,738 clocked flops, 7,881 of them behind a clock gate (50.1%).

The partition's pipeline registers load in every cycle and hold most of
its flop power. The maps are gated and cost little, since their gates open
in at most 5% of cycles. At the top, two thirds of the flops are gated, and
the merge and register port registers are the largest ungated groups.

The ECO's top against the base
------------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Cells, base
     - Cells, ECO
     - Base
     - ECO
     - Change, uW
   * - clock tree buffers
     - 478
     - 478
     - 1.580
     - 1.581
     - +1.0
   * - spare cells
     - 810
     - 810
     - 0.000
     - 0.002
     - +1.4

``emt_slice-irq-drained`` has 4,148 clocked flops (106 spare flops with tied clocks left out), 2,762 of them behind a clock gate (66.6%) and 1,386 loading in every cycle (1,305 on core_clk, 81 on reg_clk). Of the latter, 485 never change on the workload and the rest change in 7.3% of their cycles on average. The idle cycle cost of an ungated flop is 1.413 uW for DFFHQNx1_R on core_clk (1 flop), 1.504 uW for SDFHx1_L on core_clk (18 flops), 1.457 uW for SDFHx1_R on core_clk (462 flops), 0.303 uW for SDFHx1_R on reg_clk (4 flops).

The ECO takes two spare flops onto the tree, ``spare_c25_flop0`` on an
ungated leaf and ``spare_c25_flop1`` behind the settings registers' gate,
and adds 2.4 uW. No other group moved by 0.5 uW or more.

What the figures rest on
------------------------

- The kit's memory models are typical only and have no real power. Their
  Liberty files (``power/macro*.lib`` of each run) hold a clock pin energy of
  1.345 pJ an edge whatever the enables, 0.013 pJ an edge on other inputs
  and 128.9 uW of leakage. The 3 mW and 1 mW of the specification are
  estimates that stay the same on any workload.
- The partition enters the top as one figure, the 31.30 mW of
  ``emt_way-signoff-4``, for each copy. That figure comes from ``u_way0``'s
  activity, and the other three copies' activity is not simulated for power.
- The activity comes from a simulation without delays over the whole bench
  run, preload and drain included, and leaves glitches out.

Largest recoverable items
-------------------------

Each bound is the power that an idle cycle costs times the share of cycles
in which a gate could stay closed. It rests on these assumptions.

- A memory clock pin costs its model's energy and its buffer share in every
  cycle, and a gate on it passes exactly the cycles in which its enable is
  high.
- A group of flops costs its idle cycle cost in every cycle. One gate on the
  group can stay closed only in cycles in which none of its flops changes,
  so its closed share is at most 1 minus the change share of the group's
  busiest flop. The real share can be lower, since the activity does not
  tell in which cycles the flops change.
- The gate's own power, its enable logic and timing are not counted, and the
  specification's memory figures do not change.
- A partition's bound counts four times, as its power does at the top. The
  ECO's top is left out, because it differs from the base by 2.4 uW.

.. list-table::
   :header-rows: 1

   * - Item
     - Level
     - Copies
     - Bound each, mW
     - Bound in the slice, mW
     - Run
   * - table memories (4), clk
     - emt_way
     - 4
     - 4.589
     - 18.357
     - emt_way-signoff-4
   * - park queue register files (2), wclk
     - emt_slice
     - 1
     - 6.503
     - 6.503
     - emt_slice-signoff-4
   * - park queue register files (2), rclk
     - emt_slice
     - 1
     - 6.501
     - 6.501
     - emt_slice-signoff-4
   * - command FIFO register files (2), rclk
     - emt_slice
     - 1
     - 6.434
     - 6.434
     - emt_slice-signoff-4
   * - read data registers (word_e3, data_e4, syndrome_e4, parity_e4)
     - emt_way
     - 4
     - 1.380
     - 5.518
     - emt_way-signoff-4
   * - key pipeline (key_q, key_at)
     - emt_way
     - 4
     - 0.448
     - 1.791
     - emt_way-signoff-4
   * - command FIFO register files (2), wclk
     - emt_slice
     - 1
     - 1.286
     - 1.286
     - emt_slice-signoff-4
   * - input, tag and output registers
     - emt_way
     - 4
     - 0.281
     - 1.125
     - emt_way-signoff-4
   * - match registers (result_e5, match_e5, valid_e5 and flags)
     - emt_way
     - 4
     - 0.196
     - 0.783
     - emt_way-signoff-4
   * - merge (u_merge)
     - emt_slice
     - 1
     - 0.771
     - 0.771
     - emt_slice-signoff-4
   * - register port logic (u_reg_port)
     - emt_slice
     - 1
     - 0.396
     - 0.396
     - emt_slice-signoff-4
   * - core registers (u_core_regs)
     - emt_slice
     - 1
     - 0.270
     - 0.270
     - emt_slice-signoff-4
   * - repair engine (u_repair)
     - emt_slice
     - 1
     - 0.225
     - 0.225
     - emt_slice-signoff-4
   * - sequencer (u_sequencer)
     - emt_slice
     - 1
     - 0.225
     - 0.225
     - emt_slice-signoff-4
   * - sweeper and table init (u_sweeper, u_table_init)
     - emt_slice
     - 1
     - 0.105
     - 0.105
     - emt_slice-signoff-4
   * - overflow bank (u_overflow_bank)
     - emt_slice
     - 1
     - 0.101
     - 0.101
     - emt_slice-signoff-4
   * - All items, those under 0.1 mW included
     - 
     - 
     - 
     - 50.537
     - 

Of the 50.5 mW, 39.1 mW is on the memory clock pins and nearly all of it is
the kit models' clock energy, which a real memory's own power will replace.
The other 11.5 mW is standard-cell flops and their share of the clock tree,
9.2 mW of it in the partitions. No target is set here.

What was read and what was not
------------------------------

- Read: each run's ``report.json``, ``power/instances.tsv``,
  ``power/macro*.lib``, ``activity/activity.tcl`` and ``activity/run.log``,
  the three final netlists, and the register file enables and clocks in the
  project's gate-level workload.
- Not read: power by pin, which the command does not write (a flop's clock
  share is therefore taken from flops that never move), the drop reports
  under ``ir/``, and the other three partitions' activity, which no power
  run keeps. The project's own power count of the same make
  (``build/top_ir/run``, 136.1 mW, with each register file at 1 mW) was not
  compared group by group.
- Nothing was run apart from the script: no simulation, sign-off or make
  target.
