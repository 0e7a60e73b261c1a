Release 1.2's ECO: the queue-drained interrupt in metal alone
=============================================================

Run ``emt_slice-irq-drained-1`` built and judged release 1.2's change,
``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 5 (interface specification, section
Parking and replay), as the metal-only ECO ``irq-drained`` on the routed top
of release 1.1. It was made by ``make signoff SIGNOFF_FLAGS=--record`` at
commit ``22a503d`` in a working copy beside the locked files, with an empty
build folder: both base levels to GDS, the base's project checks and
sign-off, then the ECO (``eco-release``), the project's checks on the ECO's
top (``eco-checks``) and the sign-off command on the ECO's configuration with
``--record``. The whole target took about 58 minutes and exited 0. The
changed paths were timed afterwards by ``make eco-paths`` (49 s), and the
base release's bench on the ECO's RTL by ``make eco-unpatched-bench``.

Sign-off command
----------------

::

    SIGNOFF PASS emt_way: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS emt_slice: 31 passed; not applicable: frozen, antenna, rebuilt

    PASS  bench        16 of 16 items passed, 88 s
    PASS  frozen       5 of 5 items passed, 99 s
    PASS  slack        42 of 42 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 103 s
    PASS  gatesim      24 of 24 items passed, 314 s
    PASS  drc          3 of 3 items passed, 893 s
    PASS  mutants      2 of 2 items passed, 1058 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       9 of 9 items passed, 164 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS emt_slice-irq-drained: 31 passed; not applicable: antenna, rebuilt, record

The base levels' runs compared their figures with ``runs/signoff.csv`` and
passed; the ECO's run wrote its figures there, so its record was not
compared in this run (the release run compares it). The lock was compared
in all three runs. Antenna and rebuilt are not applicable to this kit and
flow, as at the base.

Base
----

The base is release 1.1's routed top, rebuilt from the committed flow by
``make signoff``. ``make base-release RELEASE=0790b23 RELEASED=build`` then
rebuilt release 1.1 from its own commit in a worktree (383 s) and compared
its six routed files, DEF, netlist and GDS of both levels, with this
build's base: all six "same", exit 0. The digests, first 16 digits as the
comparison computes them, are ``23ebd357f35b83c0``, ``60a610550746f722`` and
``1390e1a3d0cf4e09`` at the partition and ``e8cb3e10897739ee``,
``3a9add1c1e33dadd`` and ``c9b93cd162f4f36b`` at the top.

Spares taken
------------

The ECO file ``eco/irq-drained/irq-drained.eco`` takes 15 spares in three
clusters of the hub, at (194.7, 54.5) um for ``c25``, (191.6, 65.1) um for
``c31`` and (204.8, 65.1) um for ``c32``, the lower left corner of each
cluster's row. Every spare keeps its master and place.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Spare
     - Master
     - Function
   * - ``spare_c25_flop0``
     - DFFHQNx1
     - ``IRQ_STATUS`` bit 5, on ``clknet_leaf_10_clock_top`` beside
       ``irq_status[4]``
   * - ``spare_c25_nor0``
     - NOR2x1
     - write of one to ``IRQ_STATUS`` bit 5
   * - ``spare_c32_oai0``
     - OAI22x1
     - status bit set by the drain, or kept and not cleared
   * - ``spare_c32_inv0``
     - INVx2
     - complement of the status bit's next value
   * - ``spare_c32_nor0``
     - NOR2x1
     - status bit cleared by the core reset
   * - ``spare_c25_flop1``
     - DFFHQNx1
     - ``IRQ_ENABLE`` bit 5, on the settings registers' gated clock
       ``clknet_leaf_3__04608_``
   * - ``spare_c25_inv0``
     - INVx2
     - enable bit, true sense
   * - ``spare_c31_inv1``
     - INVx2
     - ``IRQ_ENABLE`` addressed, from the read decode
   * - ``spare_c25_aoi0``
     - AOI22x1
     - enable bit kept or written, complement
   * - ``spare_c25_nor1``
     - NOR2x1
     - enable bit cleared by the core reset
   * - ``spare_c25_oai0``
     - OAI22x1
     - enabled bit 5, or bits 2 to 4 raised
   * - ``spare_c32_inv1``
     - INVx2
     - no enabled interrupt among bits 2 to 5
   * - ``spare_c31_oai0``
     - OAI22x1
     - bit 5 of ``IRQ_STATUS`` or ``IRQ_ENABLE`` read
   * - ``spare_c31_inv0``
     - INVx2
     - read data bit 5 of the other registers
   * - ``spare_c31_nor0``
     - NOR2x1
     - complement of read data bit 5

Cuts and joins
--------------

Two pins of the base are cut and joined to new nets: the interrupt level's
gate ``_24856_/C2`` leaves ``_14715_`` (no enabled interrupt among bits 2 to
4) for ``eco_quiet``, and the read data gate ``_15922_/B`` leaves
``_05776_`` for ``eco_read_n``. The spares' inputs leave their tie nets and
join 11 nets of the base: ``_06440_`` (no write to ``IRQ_STATUS``),
``_00591_`` and ``_06765_`` (the complement of write data bit 5 and the
bit),
``net3480`` (the park queue's last pop), ``net7313`` (core reset),
``_05704_`` and ``_05721_`` (read address is not ``IRQ_STATUS``, not
``IRQ_ENABLE``), ``_14715_`` and ``_05776_`` (the two cut nets, now read by
the spares) and the two clock nets named above. Fifteen new nets join the
spares to each other and to the two cut pins.

The stage measured each new pin's reach to the nearest pin of another cell
on its net: the longest is 22.56 um, ``spare_c25_aoi0/B2`` on ``_06765_``,
within the stage's 30 um.

Nets routed again and frozen figures
------------------------------------

The stage routed 32 nets again: the 11 nets of the base above
(``_00591_``, ``_05704_``, ``_05721_``, ``_05776_``, ``_06440_``,
``_06765_``, ``_14715_``, ``clknet_leaf_10_clock_top``,
``clknet_leaf_3__04608_``, ``net3480``, ``net7313``), the 15 new nets and
the six tie nets of the three clusters. The sign-off command's frozen check
against the base's routed DEF found 0 changes to base layers, placement,
ports, pins and outline, and gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0, 0, 0, 0
     - at most 0 each
   * - nets_rerouted
     - 32
     - at most 32

The router had 1 violation after its first pass and 0 after the second.
It left 20 markers inside cells uncounted (first: an end-of-line keep-out
on M2), the same 20 as the base's route. The sign-off DRC found 0
violations; it does not judge 17 rules that the kit's stock cells break,
where it counted 233,662 markers against 233,631 on the base.

.. image:: emt_slice-irq-drained.png

The picture (``make runs/emt_slice-irq-drained.png``, from the ECO's DEF)
shows the window of the three clusters with the 15 spares taken in red,
the free spares in pink, the new nets in green and the base's nets routed
again in blue.

Timing of the changed paths
---------------------------

Flat timing of both levels with extracted parasitics (``make eco-paths``),
functional mode, slack in ps, base and ECO. The new registers have no path
on the base, where the spares' inputs are tied. A pin with no path, or no
such pin, fails the report: ``make eco-paths-case`` gives the new status
register's input and a missing pin at the base and fails, as it must
(``FAIL: no max path to spare_c25_flop0/D; no min path to
spare_c25_flop0/D; no pin no_such_cell/D``).

.. list-table::
   :header-rows: 1

   * - Into
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``u_reg_port.u_irq_sync.irq_core`` D
     - 322.3, 313.5
     - 105.0, 106.8
     - 558.9, 554.0
     - 34.9, 35.7
   * - ``u_sequencer.cmd_rdata[5]`` D
     - 168.7, 128.7
     - 133.0, 114.6
     - 502.4, 482.7
     - 48.6, 38.0
   * - ``spare_c25_flop0`` D (status)
     - 152.1
     - 157.3
     - 473.6
     - 66.4
   * - ``spare_c25_flop1`` D (enable)
     - 246.5
     - 144.9
     - 533.7
     - 59.2

In the shift mode every one of these paths has more than 9 ns of setup
slack and the same hold slack as in the functional mode. The new status
register's worst setup path starts at the park queue's tail pointer; its
hold path is its own loop. Read data bit 5's hold path now starts at the
new enable register.

Worst slacks of the level, in ps:

.. list-table::
   :header-rows: 1

   * - Measure
     - Base
     - ECO
   * - Sign-off, setup at SS and hold at FF
     - +49.2, +7.3
     - +49.2, +7.3
   * - Flat, functional, setup and hold at SS
     - +35.6, +26.4
     - +35.5, +26.4
   * - Flat, functional, setup and hold at FF
     - +232.4, +8.6
     - +232.4, +8.6
   * - Flat, shift, setup at SS and hold at FF
     - +643.2, +8.6
     - +643.2, +8.6

The sign-off setup slack moved from 49.219 to 49.178 ps on the same path,
from ``u_repair.state[2]`` to the enable of ``u_key_stage``'s clock gate.
The cause of the 0.04 ps was not traced.

Project checks on the ECO's top
-------------------------------

``eco-checks`` ran the top's checks on the ECO's routed results, in
folders of their own: 12 of 12 targets met (flat figures above, insertion
528.9 ps, skew between communicating flops across levels 29.5 ps, cells
86,571, the spares not counted), the latency table within -0.2 and +0.4
ps of flat timing, SCAN PASS on 21 chains of 15,734 flops (the chains do
not change and the two new registers are on none), the top's power and
drop on the gate-level workload (136.1 mW, VDD 0.66% and VSS 0.78%, 1.28%
and 1.40% with the partition's 0.62% read from its own sign-off run), the
four-state reset check on the patched RTL (455 core cycles, 0 unknown
outputs) and the register block's bit 5 check (``IRQ DRAINED CHECK
PASS``).

Release 1.1's bench on the ECO
------------------------------

``make eco-unpatched-bench`` ran the project's own bench, runs and model,
which know no bit 5, on the patched RTL. The bench failed 5 of its 12
runs, each at a read of ``IRQ_STATUS`` with bit 5 set::

    FAIL  bench        11 of 16 items passed, 54 s
    fail run/test=fence: BENCH FAIL (too many errors), after: 7285337 ERROR read 02c: 00000029, expected 00000009 (mask ffffffff)
    fail run/test=repair: BENCH FAIL (3 errors), after: 23333337 ERROR read 02c: 0000002d, expected 0000000d (mask ffffffff)
    fail run/test=park: BENCH FAIL (2 errors), after: 14573337 ERROR read 02c: 0000002f, expected 0000000b (mask fffffffb)
    fail run/test=aging: BENCH FAIL (2 errors), after: 75609337 ERROR read 02c: 00000029, expected 00000009 (mask ffffffff)
    fail run/test=mixed: BENCH FAIL (4 errors), after: 12717337 ERROR read 02c: 00000029, expected 00000009 (mask ffffffff)
    SIGNOFF FAIL emt_slice-irq-drained (not signed off): 2 passed; failed: bench

The patched bench (``eco/irq-drained/bench.patch``) passes all 12 runs in
the ECO's sign-off run above.

Other figures
-------------

Power on the workload is 156.74 mW by the sign-off command at base and ECO
alike, and the drop 1.51%. Coverage is 99.3% of lines and 97.2% of
branches. Mutants: 96.7% caught over all and 90.0% in control logic, with
the same three survivors as the base, which the design review lists as the
bench's known weaknesses. Faults of the project's own checks: 9 of 9
caught.

What was not run
----------------

- No fault simulation: the 84 stuck-at faults that scan leaves untested on
  the change were counted by tracing the new cells' pins (integration
  notes, section Known limits).
- A write of one to bit 5 in the cycle of its set cannot be made from the
  ports; it is tested at the register block alone (``make eco-regs-check``).
- The sign-off DRC ran its deck on 168 of the die's 840 windows, as at the
  base, and LVS traced metal and vias to the cells' pins without device
  extraction, since the kit has no LVS deck.
- The partition was not changed and was not judged again with the ECO; its
  sign-off run is the base's (SIGNOFF PASS above).
