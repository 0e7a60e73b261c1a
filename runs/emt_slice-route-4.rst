Slice top, fourth and fifth routes: port skew and the command's drop
====================================================================

The top's whole sign-off on route 3b failed two checks::

    fail port_skew/func/SS/core_clk: 0.069857 ns (at most 0.04165), u_core_regs.locate_data_q[20]$_SDFF_PP0_/CLK at 0.3372, mean 0.4071; 2 of 130 port registers over
    fail drop/VDD: 2.8763 % (at most 2), 20.1 mV at u_park_queue.u_ram.u_ram_low (179.152, 99.456)
    fail drop/VSS: 2.5873 % (at most 2), 18.1 mV at u_park_queue.u_ram.u_ram_low (179.152, 99.072)

The project's own drop check had passed the same layout (1.07% and 1.32%).
You rebuild these runs with ``make finish-slice latency-check targets-slice
ir-slice``.

Port skew
---------

A scan chain ended on ``u_core_regs.locate_data_q[20]``, so that register
counts as a port register, and its clock gate had been hung 76 ps before the
aim::

    [INFO FLW-0984] u_core_regs.u_locate_gate.u_icg on clknet_leaf_1_clock_branch through BUFx4_ASAP7_75t_R: 48 registers at 369.5 and 200.7 ps.

The script tried only the six tree nets nearest the gate, which all arrived
too early for one buffer to make up. It now tries the six nets that arrive
nearest 30 ps before the aim. In route 4 every clock gate's registers land
within 12 ps of the aim (433.8 to 451.1 ps against 445.8 ps, estimated), and
the check passes.

The command's drop
------------------

The command's drop analysis differs from the project's check in three ways,
read from its script and its current and voltage files:

- It feeds each macro's current at the middle of each of its supply pin
  shapes. A partition's 45 mA then flows along each of its 20 M6 pins from
  the nearest top via to the pin's middle, about 1.7 mA a pin, where the
  project's check spreads it over every node of the pins.
- It adds the specification's 1 mW for each register file to the kit
  model's own clock pin energy, 1.345 pJ an edge on each of two clock pins,
  and counts 7.59 mW a register file where the specification assumes 1 mW.
- Its M8 and M9 sheet resistance is 0.401 ohm, against 0.336 and 0.356 in
  the kit's extraction rules.

The register file is 8.36 um wide, so the hub's M5 straps crossed it once or
twice a rail and its whole current came through them, and a partition pin's
middle lay up to 3.5 um from the nearest M7 via.

Route 4 doubled the M7 straps (each rail every 5.4 um), which put every
point of a partition pin within 2.7 um of a via. Route 5 gave each register
file its own M5 straps every 1.08 um a rail, joined to M4 and M6, and models
each bump as the 16 um pad that it is, with feed points at its centre and
7 um either side along the strap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 3b
     - Route 4
     - Route 5
   * - Command's drop, VDD (worst point)
     - 2.88% (register file)
     - 2.36% (register file)
     - 1.51% (``u_way3``)
   * - Command's drop, VSS (worst point)
     - 2.59% (register file)
     - 2.24% (register file)
     - 1.49% (``u_way1``)
   * - Command's drop at the register files, VDD and VSS
     - 2.88%, 2.59%
     - 2.36%, 2.24%
     - 1.29%, 1.16%
   * - Command's drop at the partitions, VDD and VSS
     - 2.66%, 2.20%
     - 2.01%, 1.80%
     - 1.51%, 1.49%
   * - Project's check, VDD and VSS
     - 1.07%, 1.32%
     - 0.91%, 1.09%
     - 0.65%, 0.78%
   * - Port skew of the top
     - 69.9 ps (fail)
     - pass
     - pass
   * - Top setup and hold, top alone (ps)
     - 41.9, 8.1
     - 55.2, 10.2
     - 63.5, 9.0
   * - Flat setup SS, hold FF, functional (ps)
     - 37.4, 7.9
     - 47.3, 10.0
     - 47.3, 9.0
   * - Flat setup SS, hold FF, shift (ps)
     - 623.1, 7.9
     - 632.9, 10.0
     - 638.8, 9.0
   * - Skew across levels, SS and FF (ps)
     - 29.3, 13.4
     - 30.7, 13.9
     - 21.9, 19.1
   * - Root to any flop or memory clock pin (ps, SS)
     - 474.9
     - 489.3
     - 477.0
   * - Hold buffers of the top
     - 7.5%
     - 7.0%
     - 6.8%
   * - Top cells, all levels
     - 24,417, 88,141
     - 24,176, 87,900
     - 24,178, 87,902
   * - Global route overflow, router markers
     - 0, 0
     - 0, 0
     - 0, 0

Route 4 alone brought the partitions to 2.01% on VDD, still over the limit,
and left the register file worst. Route 5's register file straps and pad
feeds took both under 1.6%. The sign-off figures of route 5 are in run
``emt_slice-signoff-2``.

What was not checked
--------------------

The whole sign-off of route 4 was stopped once its drop had failed, so its
DRC and mutation figures were not taken. The drop figures rest on the
memories' typical-only views, on the command's 7.59 mW for each register
file, on assumed bump positions and on no package. The placement of the
memory grid left one M2 rail beside a register file without a via up over
two strap pitches (a warning of the grid generator); the grid check of the
sign-off passes.
