Power of release 1.3 against release 1.2
========================================

Release 1.3 gates the clocks of the four register files, of the partition's
pipeline registers, of the merge's input and bank result registers and of
the repair engine (specification, section Clock gating for power). This
record gives what that gained on the bench's workload at the typical corner,
by level and by the groups of release 1.2's record (run ``power-1``).

The figures of release 1.3 come from the release run ``release-1.3``, a
clean checkout of commit ``f7b5cc4`` built and judged by ``make signoff
SIGNOFF_FLAGS=--record``, on the layouts ``emt_way-route-3`` and
``emt_slice-route-9``. Release 1.2's come from ``power-1``, whose runs are
``emt_way-signoff-4`` and ``emt_slice-signoff-4``. Every table below was
printed by ``python3 scripts/power_compare.py --way build/signoff-way
--slice build/signoff-slice --way-run release-1.3 --slice-run release-1.3``
in that checkout, which reads the two sign-off folders, the final
netlists and ``runs/power-1.rst``, and stops on a missing or unreadable
input (``power compare: build/so-pwr-wayX is not a folder``).

The sign-off command counts power as in release 1.2: the workload's
activity without cell delays, Liberty power at the typical corner with
extracted parasitics, and the specification's 3 mW for each table memory
and 1 mW for each register file added. The top takes each partition at the
partition run's figure, 30.65 mW, which comes from the activity of
``u_way0`` alone; the four copies see the same lookups, but only one
copy's updates.

Totals
------

.. list-table::
   :header-rows: 1

   * - mW
     - emt_way 1.2 (emt_way-signoff-4)
     - emt_way 1.3 (release-1.3)
     - Change
     - emt_slice 1.2 (emt_slice-signoff-4)
     - emt_slice 1.3 (release-1.3)
     - Change
   * - Total
     - 31.30
     - 30.65
     - -0.65
     - 156.74
     - 132.87
     - -23.87
   * - Clock
     - 1.40
     - 1.41
     - +0.01
     - 1.59
     - 1.43
     - -0.16
   * - Sequential
     - 2.90
     - 2.13
     - -0.77
     - 2.16
     - 1.63
     - -0.53
   * - Combinational
     - 1.51
     - 1.63
     - +0.12
     - 2.56
     - 2.54
     - -0.02
   * - Macro
     - 25.49
     - 25.48
     - -0.01
     - 150.43
     - 127.26
     - -23.17
   * - Internal
     - 16.76
     - 16.17
     - -0.59
     - 24.57
     - 3.45
     - -21.12
   * - Switching
     - 1.99
     - 1.94
     - -0.05
     - 2.44
     - 2.27
     - -0.17
   * - Leakage
     - 0.54
     - 0.55
     - +0.01
     - 0.53
     - 0.54
     - +0.01
   * - Top's own (total less 4 x emt_way)
     - 
     - 
     - 
     - 31.54
     - 10.25
     - -21.29

The slice comes to 132.87 mW against its goal of 134.0 mW, 23.87 mW less
than release 1.2. The partition comes to 30.65 mW against its goal of
30.6 mW, 0.65 mW less; the miss of 0.05 mW is listed open (see What was
tried). Of the slice's gain, 21.29 mW is the top's own and 2.58 mW the
four partitions'.

Register files
--------------

Each register file's clock pins now take the kit model's energy only at the
edges that their gates pass. The park queue's files are never accessed on
the workload, so their gates never open, and the command FIFO's open for
the 334 commands that the workload sends.

.. list-table::
   :header-rows: 1

   * - Instance
     - Pin
     - Clock
     - Pin power, 1.2
     - Pin power, 1.3
     - Change
     - Gate, 1.3
     - Open, %
   * - ``u_park_queue.u_ram.u_ram_high``
     - rclk
     - core_clk
     - 3.229
     - 0.000
     - -3.229
     - ``u_park_queue.u_ram.u_read_gate.u_icg``
     - 0.0
   * - ``u_park_queue.u_ram.u_ram_high``
     - wclk
     - core_clk
     - 3.229
     - 0.000
     - -3.229
     - ``u_park_queue.u_ram.u_write_gate.u_icg``
     - 0.0
   * - ``u_park_queue.u_ram.u_ram_low``
     - rclk
     - core_clk
     - 3.229
     - 0.000
     - -3.229
     - ``u_park_queue.u_ram.u_read_gate.u_icg``
     - 0.0
   * - ``u_park_queue.u_ram.u_ram_low``
     - wclk
     - core_clk
     - 3.229
     - 0.000
     - -3.229
     - ``u_park_queue.u_ram.u_write_gate.u_icg``
     - 0.0
   * - ``u_reg_port.u_cmd_fifo.u_ram.u_ram_high``
     - rclk
     - core_clk
     - 3.229
     - 0.033
     - -3.196
     - ``u_reg_port.u_cmd_fifo.u_ram.u_read_gate.u_icg``
     - 1.0
   * - ``u_reg_port.u_cmd_fifo.u_ram.u_ram_high``
     - wclk
     - reg_clk
     - 0.672
     - 0.033
     - -0.639
     - ``u_reg_port.u_cmd_fifo.u_ram.u_write_gate.u_icg``
     - 5.0
   * - ``u_reg_port.u_cmd_fifo.u_ram.u_ram_low``
     - rclk
     - core_clk
     - 3.229
     - 0.033
     - -3.196
     - ``u_reg_port.u_cmd_fifo.u_ram.u_read_gate.u_icg``
     - 1.0
   * - ``u_reg_port.u_cmd_fifo.u_ram.u_ram_low``
     - wclk
     - reg_clk
     - 0.672
     - 0.033
     - -0.639
     - ``u_reg_port.u_cmd_fifo.u_ram.u_write_gate.u_icg``
     - 5.0

The eight pins gained 20.59 mW of the 20.7 mW that release 1.2's record
bounded (99%). What remains is the read and write cycles themselves and the
files' leakage and the specification's 1 mW each.

Groups of the partition
-----------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Cells, 1.2
     - Cells, 1.3
     - Total, 1.2
     - Total, 1.3
     - Change
     - Bound, 1.2
   * - ``g_slot_ram[0].u_ram.u_ram`` (fakeram_256x128)
     - 1
     - 1
     - 6.395
     - 6.385
     - -0.010
     - 
   * - ``g_slot_ram[1].u_ram.u_ram`` (fakeram_256x128)
     - 1
     - 1
     - 6.373
     - 6.374
     - +0.001
     - 
   * - ``g_slot_ram[2].u_ram.u_ram`` (fakeram_256x128)
     - 1
     - 1
     - 6.361
     - 6.361
     - +0.000
     - 
   * - ``g_slot_ram[3].u_ram.u_ram`` (fakeram_256x128)
     - 1
     - 1
     - 6.358
     - 6.358
     - +0.000
     - 
   * - clock tree buffers
     - 192
     - 264
     - 1.393
     - 1.388
     - -0.005
     - 
   * - read data registers (word_e3, data_e4, syndrome_e4, parity_e4)
     - 968
     - 968
     - 1.605
     - 1.116
     - -0.489
     - 1.380
   * - logic and tie cells (flat names, no module)
     - 10,777
     - 11,080
     - 0.926
     - 0.936
     - +0.010
     - 
   * - buffers of placement, timing and hold repair
     - 2,194
     - 2,101
     - 0.583
     - 0.697
     - +0.114
     - 
   * - key pipeline (key_q, key_at)
     - 320
     - 320
     - 0.714
     - 0.567
     - -0.147
     - 0.448
   * - input, tag and output registers
     - 192
     - 196
     - 0.324
     - 0.259
     - -0.065
     - 0.281
   * - match registers (result_e5, match_e5, valid_e5 and flags)
     - 138
     - 138
     - 0.225
     - 0.157
     - -0.068
     - 0.196
   * - hit map (u_hit_map)
     - 1,024
     - 1,024
     - 0.030
     - 0.030
     - +0.000
     - 
   * - clock gates (ICG)
     - 20
     - 29
     - 0.009
     - 0.025
     - +0.016
     - 
   * - fence map (u_fence_map)
     - 256
     - 256
     - 0.001
     - 0.001
     - +0.000
     - 
   * - spare cells
     - 570
     - 570
     - 0.000
     - 0.000
     - +0.000
     - 

The four gated groups gained 0.77 mW of their 2.31 mW bound (33%). The
bound counted every cycle in which a register keeps its value, and most of
those cycles hold a lookup: the new gates are open in 64 to 65% of the
workload's cycles, every lookup slot of the sustained phase and every
operation. The gates and the repair around them cost 0.13 mW, so the
partition gained 0.65 mW in all. The clock tree's power did not change
(264 buffers against 192, each below a gate idle when it is closed).

Groups of the top
-----------------

.. list-table::
   :header-rows: 1

   * - Group
     - Cells, 1.2
     - Cells, 1.3
     - Total, 1.2
     - Total, 1.3
     - Change
     - Bound, 1.2
   * - partitions ``u_way0`` to ``u_way3`` (emt_way)
     - 4
     - 4
     - 125.195
     - 122.613
     - -2.582
     - 
   * - buffers of placement, timing and hold repair
     - 7,118
     - 7,491
     - 1.419
     - 1.482
     - +0.063
     - 
   * - clock tree buffers
     - 478
     - 505
     - 1.580
     - 1.416
     - -0.164
     - 
   * - ``u_reg_port.u_cmd_fifo.u_ram.u_ram_high`` (fakeregfile_64x64)
     - 1
     - 1
     - 5.032
     - 1.197
     - -3.835
     - 
   * - ``u_reg_port.u_cmd_fifo.u_ram.u_ram_low`` (fakeregfile_64x64)
     - 1
     - 1
     - 5.032
     - 1.197
     - -3.835
     - 
   * - ``u_park_queue.u_ram.u_ram_high`` (fakeregfile_128x64)
     - 1
     - 1
     - 7.587
     - 1.129
     - -6.458
     - 
   * - ``u_park_queue.u_ram.u_ram_low`` (fakeregfile_128x64)
     - 1
     - 1
     - 7.587
     - 1.129
     - -6.458
     - 
   * - logic and tie cells (flat names, no module)
     - 10,480
     - 10,336
     - 1.140
     - 1.057
     - -0.083
     - 
   * - merge (u_merge)
     - 605
     - 605
     - 0.901
     - 0.529
     - -0.372
     - 0.771
   * - register port logic (u_reg_port)
     - 370
     - 370
     - 0.317
     - 0.317
     - +0.000
     - 0.396
   * - key pipeline (u_key_stage)
     - 222
     - 222
     - 0.240
     - 0.238
     - -0.002
     - 
   * - core registers (u_core_regs)
     - 245
     - 247
     - 0.192
     - 0.193
     - +0.001
     - 0.270
   * - sequencer (u_sequencer)
     - 266
     - 266
     - 0.160
     - 0.160
     - +0.000
     - 0.225
   * - overflow bank (u_overflow_bank)
     - 2,001
     - 2,001
     - 0.082
     - 0.082
     - +0.000
     - 0.101
   * - sweeper and table init (u_sweeper, u_table_init)
     - 50
     - 50
     - 0.073
     - 0.073
     - +0.000
     - 0.105
   * - park queue logic (u_park_queue)
     - 280
     - 280
     - 0.036
     - 0.036
     - +0.000
     - 
   * - clock gates (ICG)
     - 25
     - 37
     - 0.010
     - 0.018
     - +0.008
     - 
   * - repair engine (u_repair)
     - 107
     - 107
     - 0.156
     - 0.000
     - -0.156
     - 0.225
   * - spare cells
     - 810
     - 810
     - 0.000
     - 0.000
     - +0.000
     - 

The merge gained 0.37 mW of its 0.77 mW bound and the repair engine
0.16 mW of 0.23 mW. The other groups of the top were not gated
(specification, section Clock gating for power), and their figures did not
move.

Clock gates
-----------

Open is the share of the gate's clock edges that reach its output, from the
activity of the sign-off's power step. Buffers below are the clock tree
cells under the gate, and registers behind are the flops and memory clock
pins that it drives, with their own power.

.. list-table::
   :header-rows: 1

   * - Clock gate
     - Since
     - Clock
     - Flops
     - Memory clock pins
     - Open, %
     - Gate power
     - Buffers below
     - Registers behind
   * - ``g_stage_gate[3].u_gate.u_icg``
     - new
     - core_clk
     - 92
     - 0
     - 65.0
     - 0.002
     - 0.078
     - 0.152
   * - ``g_stage_gate[4].u_gate.u_icg``
     - new
     - core_clk
     - 92
     - 0
     - 65.0
     - 0.002
     - 0.087
     - 0.191
   * - ``g_stage_gate[5].u_gate.u_icg``
     - new
     - core_clk
     - 12
     - 0
     - 65.0
     - 0.002
     - 0.023
     - 0.019
   * - ``u_fence_map.g_bank[0].u_gate.u_icg``
     - 1.2
     - core_clk
     - 64
     - 0
     - 0.2
     - 0.000
     - 0.000
     - 0.000
   * - ``u_fence_map.g_bank[1].u_gate.u_icg``
     - 1.2
     - core_clk
     - 64
     - 0
     - 0.2
     - 0.000
     - 0.000
     - 0.000
   * - ``u_fence_map.g_bank[2].u_gate.u_icg``
     - 1.2
     - core_clk
     - 64
     - 0
     - 0.2
     - 0.000
     - 0.000
     - 0.000
   * - ``u_fence_map.g_bank[3].u_gate.u_icg``
     - 1.2
     - core_clk
     - 64
     - 0
     - 0.2
     - 0.000
     - 0.000
     - 0.000
   * - ``u_hit_map.g_bank[0].u_gate.u_icg``
     - 1.2
     - core_clk
     - 64
     - 0
     - 2.1
     - 0.000
     - 0.001
     - 0.002
   * - ``u_hit_map.g_bank[1].u_gate.u_icg``
     - 1.2
     - core_clk
     - 64
     - 0
     - 1.8
     - 0.000
     - 0.002
     - 0.002
   * - ``u_hit_map.g_bank[2].u_gate.u_icg``
     - 1.2
     - core_clk
     - 64
     - 0
     - 1.6
     - 0.000
     - 0.001
     - 0.001
   * - ``u_hit_map.g_bank[3].u_gate.u_icg``
     - 1.2
     - core_clk
     - 64
     - 0
     - 3.7
     - 0.001
     - 0.002
     - 0.003
   * - ``u_hit_map.g_bank[4].u_gate.u_icg``
     - 1.2
     - core_clk
     - 64
     - 0
     - 2.0
     - 0.000
     - 0.001
     - 0.002
   * - ``u_hit_map.g_bank[5].u_gate.u_icg``
     - 1.2
     - core_clk
     - 64
     - 0
     - 1.9
     - 0.000
     - 0.001
     - 0.002
   * - ``u_hit_map.g_bank[6].u_gate.u_icg``
     - 1.2
     - core_clk
     - 64
     - 0
     - 1.6
     - 0.000
     - 0.001
     - 0.001
   * - ``u_hit_map.g_bank[7].u_gate.u_icg``
     - 1.2
     - core_clk
     - 64
     - 0
     - 2.3
     - 0.000
     - 0.001
     - 0.002
   * - ``u_hit_map.g_bank[8].u_gate.u_icg``
     - 1.2
     - core_clk
     - 64
     - 0
     - 2.2
     - 0.000
     - 0.001
     - 0.002
   * - ``u_hit_map.g_bank[9].u_gate.u_icg``
     - 1.2
     - core_clk
     - 64
     - 0
     - 1.6
     - 0.000
     - 0.001
     - 0.001
   * - ``u_hit_map.g_bank[10].u_gate.u_icg``
     - 1.2
     - core_clk
     - 64
     - 0
     - 1.8
     - 0.000
     - 0.001
     - 0.002
   * - ``u_hit_map.g_bank[11].u_gate.u_icg``
     - 1.2
     - core_clk
     - 64
     - 0
     - 5.0
     - 0.001
     - 0.003
     - 0.005
   * - ``u_hit_map.g_bank[12].u_gate.u_icg``
     - 1.2
     - core_clk
     - 64
     - 0
     - 0.8
     - 0.000
     - 0.001
     - 0.001
   * - ``u_hit_map.g_bank[13].u_gate.u_icg``
     - 1.2
     - core_clk
     - 64
     - 0
     - 1.8
     - 0.000
     - 0.001
     - 0.002
   * - ``u_hit_map.g_bank[14].u_gate.u_icg``
     - 1.2
     - core_clk
     - 64
     - 0
     - 0.5
     - 0.000
     - 0.000
     - 0.000
   * - ``u_hit_map.g_bank[15].u_gate.u_icg``
     - 1.2
     - core_clk
     - 64
     - 0
     - 1.5
     - 0.000
     - 0.001
     - 0.001
   * - ``u_input_gate.u_icg``
     - new
     - core_clk
     - 129
     - 0
     - 65.0
     - 0.002
     - 0.087
     - 0.175
   * - ``u_match_gate.u_icg``
     - new
     - core_clk
     - 138
     - 0
     - 64.0
     - 0.002
     - 0.065
     - 0.157
   * - ``u_output_gate.u_icg``
     - new
     - core_clk
     - 49
     - 0
     - 65.0
     - 0.002
     - 0.036
     - 0.068
   * - ``u_stage2_gate.u_icg``
     - new
     - core_clk
     - 92
     - 0
     - 65.0
     - 0.002
     - 0.069
     - 0.150
   * - ``u_syndrome_gate.u_icg``
     - new
     - core_clk
     - 484
     - 0
     - 64.0
     - 0.002
     - 0.236
     - 0.544
   * - ``u_word_gate.u_icg``
     - new
     - core_clk
     - 484
     - 0
     - 64.0
     - 0.002
     - 0.251
     - 0.572

.. list-table::
   :header-rows: 1

   * - Clock gate
     - Since
     - Clock
     - Flops
     - Memory clock pins
     - Open, %
     - Gate power
     - Buffers below
     - Registers behind
   * - ``u_core_regs.u_locate_gate.u_icg``
     - 1.2
     - core_clk
     - 48
     - 0
     - 0.2
     - 0.000
     - 0.000
     - 0.005
   * - ``u_core_regs.u_settings_gate.u_icg``
     - 1.2
     - core_clk
     - 70
     - 0
     - 0.4
     - 0.000
     - 0.000
     - 0.001
   * - ``u_key_stage.u_fields_gate.u_icg``
     - 1.2
     - core_clk
     - 135
     - 0
     - 16.8
     - 0.001
     - 0.037
     - 0.031
   * - ``u_merge.g_bank_stage[2].u_bank_gate.u_icg``
     - new
     - core_clk
     - 32
     - 0
     - 6.5
     - 0.001
     - 0.003
     - 0.006
   * - ``u_merge.g_bank_stage[3].u_bank_gate.u_icg``
     - new
     - core_clk
     - 32
     - 0
     - 6.5
     - 0.001
     - 0.002
     - 0.005
   * - ``u_merge.g_bank_stage[4].u_bank_gate.u_icg``
     - new
     - core_clk
     - 32
     - 0
     - 6.5
     - 0.001
     - 0.002
     - 0.005
   * - ``u_merge.g_bank_stage[5].u_bank_gate.u_icg``
     - new
     - core_clk
     - 32
     - 0
     - 6.5
     - 0.001
     - 0.002
     - 0.005
   * - ``u_merge.g_bank_stage[6].u_bank_gate.u_icg``
     - new
     - core_clk
     - 32
     - 0
     - 6.5
     - 0.001
     - 0.003
     - 0.005
   * - ``u_merge.g_bank_stage[7].u_bank_gate.u_icg``
     - new
     - core_clk
     - 32
     - 0
     - 6.5
     - 0.001
     - 0.003
     - 0.005
   * - ``u_merge.u_answer_gate.u_icg``
     - 1.2
     - core_clk
     - 64
     - 0
     - 0.5
     - 0.000
     - 0.000
     - 0.008
   * - ``u_merge.u_input_gate.u_icg``
     - new
     - core_clk
     - 196
     - 0
     - 64.2
     - 0.002
     - 0.168
     - 0.220
   * - ``u_overflow_bank.gen_entry[0].u_gate.u_icg``
     - 1.2
     - core_clk
     - 122
     - 0
     - 0.2
     - 0.000
     - 0.000
     - 0.000
   * - ``u_overflow_bank.gen_entry[1].u_gate.u_icg``
     - 1.2
     - core_clk
     - 122
     - 0
     - 0.2
     - 0.000
     - 0.000
     - 0.000
   * - ``u_overflow_bank.gen_entry[2].u_gate.u_icg``
     - 1.2
     - core_clk
     - 122
     - 0
     - 0.2
     - 0.000
     - 0.000
     - 0.000
   * - ``u_overflow_bank.gen_entry[3].u_gate.u_icg``
     - 1.2
     - core_clk
     - 122
     - 0
     - 0.2
     - 0.000
     - 0.000
     - 0.000
   * - ``u_overflow_bank.gen_entry[4].u_gate.u_icg``
     - 1.2
     - core_clk
     - 122
     - 0
     - 0.2
     - 0.000
     - 0.000
     - 0.000
   * - ``u_overflow_bank.gen_entry[5].u_gate.u_icg``
     - 1.2
     - core_clk
     - 122
     - 0
     - 0.2
     - 0.000
     - 0.000
     - 0.000
   * - ``u_overflow_bank.gen_entry[6].u_gate.u_icg``
     - 1.2
     - core_clk
     - 122
     - 0
     - 0.2
     - 0.000
     - 0.000
     - 0.000
   * - ``u_overflow_bank.gen_entry[7].u_gate.u_icg``
     - 1.2
     - core_clk
     - 122
     - 0
     - 0.2
     - 0.000
     - 0.000
     - 0.000
   * - ``u_overflow_bank.gen_entry[8].u_gate.u_icg``
     - 1.2
     - core_clk
     - 122
     - 0
     - 0.2
     - 0.000
     - 0.000
     - 0.000
   * - ``u_overflow_bank.gen_entry[9].u_gate.u_icg``
     - 1.2
     - core_clk
     - 122
     - 0
     - 0.2
     - 0.000
     - 0.000
     - 0.000
   * - ``u_overflow_bank.gen_entry[10].u_gate.u_icg``
     - 1.2
     - core_clk
     - 122
     - 0
     - 0.2
     - 0.000
     - 0.000
     - 0.000
   * - ``u_overflow_bank.gen_entry[11].u_gate.u_icg``
     - 1.2
     - core_clk
     - 122
     - 0
     - 0.2
     - 0.000
     - 0.000
     - 0.000
   * - ``u_overflow_bank.gen_entry[12].u_gate.u_icg``
     - 1.2
     - core_clk
     - 122
     - 0
     - 0.2
     - 0.000
     - 0.000
     - 0.000
   * - ``u_overflow_bank.gen_entry[13].u_gate.u_icg``
     - 1.2
     - core_clk
     - 122
     - 0
     - 0.2
     - 0.000
     - 0.000
     - 0.000
   * - ``u_overflow_bank.gen_entry[14].u_gate.u_icg``
     - 1.2
     - core_clk
     - 122
     - 0
     - 0.2
     - 0.000
     - 0.000
     - 0.000
   * - ``u_overflow_bank.gen_entry[15].u_gate.u_icg``
     - 1.2
     - core_clk
     - 122
     - 0
     - 0.2
     - 0.000
     - 0.000
     - 0.000
   * - ``u_park_queue.u_map_gate.u_icg``
     - 1.2
     - core_clk
     - 256
     - 0
     - 0.2
     - 0.000
     - 0.000
     - 0.001
   * - ``u_park_queue.u_ram.u_read_gate.u_icg``
     - new
     - core_clk
     - 0
     - 2
     - 0.0
     - 0.000
     - 0.000
     - 0.000
   * - ``u_park_queue.u_ram.u_write_gate.u_icg``
     - new
     - core_clk
     - 0
     - 2
     - 0.0
     - 0.000
     - 0.000
     - 0.000
   * - ``u_reg_port.u_cmd_fifo.u_ram.u_read_gate.u_icg``
     - new
     - core_clk
     - 0
     - 2
     - 1.0
     - 0.000
     - 0.001
     - 0.067
   * - ``u_reg_port.u_cmd_fifo.u_ram.u_write_gate.u_icg``
     - new
     - reg_clk
     - 0
     - 2
     - 5.0
     - 0.000
     - 0.001
     - 0.067
   * - ``u_reg_port.u_front.g_key_gate[0].u_key_gate.u_icg``
     - 1.2
     - reg_clk
     - 32
     - 0
     - 1.8
     - 0.000
     - 0.000
     - 0.000
   * - ``u_reg_port.u_front.g_key_gate[1].u_key_gate.u_icg``
     - 1.2
     - reg_clk
     - 32
     - 0
     - 1.8
     - 0.000
     - 0.000
     - 0.000
   * - ``u_reg_port.u_front.g_key_gate[2].u_key_gate.u_icg``
     - 1.2
     - reg_clk
     - 16
     - 0
     - 1.8
     - 0.000
     - 0.000
     - 0.000
   * - ``u_repair.u_engine_gate.u_icg``
     - new
     - core_clk
     - 107
     - 0
     - 0.2
     - 0.000
     - 0.000
     - 0.000
   * - ``u_sequencer.u_load_gate.u_icg``
     - 1.2
     - core_clk
     - 157
     - 0
     - 2.2
     - 0.000
     - 0.003
     - 0.006

What was tried
--------------

* On the partition's first layout with packed stage registers
  (``emt_way-route-3b``), the gates gave 31.18 mW. Hold repair had put
  1,697 buffers on scan links between gated branches, 0.29 mW. Chains
  stitched gate by gate and the gated groups balanced brought it to
  30.65 mW (``emt_way-route-3``).
* Smaller clock tree buffers in the partition (``BUFx4``, ``BUFx6f`` and
  ``BUFx12`` in place of ``BUFx12`` alone, runs ``emt_way-route-3g`` to
  ``3i``) gave 30.38 to 30.49 mW, from the sign-off's power step alone. They
  spread the flops over 47.9 to 54.7 ps against the plan's 35 ps, and the
  whole partition clock over up to 77.6 of the 80 ps allowed, so they were
  not taken.
* The table memories stay ungated. Their clock pins take 12.92 mW of the
  partition's 30.65 mW, the kit model's energy at every edge, and every
  lookup slot reads all four.
