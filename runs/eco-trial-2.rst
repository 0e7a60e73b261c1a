Metal-only ECO, second trials at both levels
============================================

The slice top ``emt_slice`` and its partition ``emt_way`` were changed again
in metal alone, this time on the spare-cell build of release 1.3, with the
same two trial changes as run ``eco-trial-1``. At the top ``reg_irq`` is
driven low while an interrupt is raised (run ``eco-trial-2-top``), and in the
partition each corrected event is held for two cycles (run
``eco-trial-2-way``). Both ECOs pass the structure, frozen, equivalence, LVS,
routing, electrical, parasitics, slack, RTL and DRC checks of the sign-off
command at their own level, with no cell added, removed, resized or moved.

Both runs started from a copy of release 1.3's first routed layouts,
``emt_way-route-3`` and ``emt_slice-route-7``, at commit ``b7359b5``; the
ECO files name cells and nets that synthesis and the partition's flow give
again in a rebuild from the same inputs. The RTL and bench changes are patches under ``eco/trial-top/``
and ``eco/trial-way/``, which ``make eco-source`` applies to a copy, and the
edits are ``tests/eco/trial-top.eco`` and ``tests/eco/trial-way.eco``. The
partition's sign-off configuration now takes its design description as a
variable (``way_design``), and ``make eco-source`` writes one for the
partition beside the top's, so that the RTL check of a partition ECO reads
the patched RTL.

Interrupt polarity at the top
-----------------------------

The RTL inverts the output of ``u_reg_port.u_irq_sync`` at the port. With
the base's own bench, every run fails on it::

    FAIL  bench        0 of 12 items passed, 51 s
    15237 ERROR reg_irq 1 during the register reset

With the bench patch, which expects ``reg_irq`` high in reset and low while
an interrupt is raised, all runs pass (16 of 16 items, 41 s). As in the
first trial, the spare inverter ``spare_c02_inv0`` goes between the
register's output inverter, here ``_14682_``, and the port's output buffer
``output148``::

    reach spare_c02_inv0/A on net148: 1.13 um to _14682_/Y
    reach spare_c02_inv0/Y on eco_irq_n: 1.46 um to output148/A
    [INFO FLW-1004] Nets to route again: eco_irq_n, net148, spare_c02_low
    [INFO DRT-0199]   Number of violations = 0.

The sign-off run took the partition's GDS and views from the base's
hand-off, as judged by the partition's own sign-off run of release 1.3,
which is open only on its listed power goal::

    PASS  structure    6 of 6 items passed, 40 s
    PASS  frozen       5 of 5 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 144 s
    PASS  electrical   13 of 13 items passed, 201 s
    PASS  parasitics   3 of 3 items passed, 201 s
    PASS  slack        42 of 42 items passed, 203 s
    PASS  routing      6 of 6 items passed, 226 s
    PASS  rtl          6 of 6 items passed, 226 s
    PASS  lvs          7 of 7 items passed, 293 s
    PASS  drc          3 of 3 items passed, 1760 s

Corrected event in the partition
--------------------------------

The RTL holds ``evt_corrected`` high for the cycle of a corrected read and
the next. A new register keeps the event of the cycle before, with reset
already applied, so it needs no reset of its own, and ``evt_corrected``
still clears in reset. The partition's bench and reference model were left
as they were, and the bench fails on the top's corrected count, as it did
in the first trial::

    FAIL  bench        13 of 15 items passed, 62 s
    30557337 ERROR read 038: 00000007, expected 00000005 (mask ffffffff)

The base of release 1.3 has no net that carries the complement of the
event, which the first trial found in place, so this ECO takes three spares
of cluster 27 instead of two. The flop keeps the event ``_15039_``, the
inverter makes its complement, and the OAI gate joins the complement, the
inverted core reset ``net1135`` and the flop's ``QN`` into the D input of
``evt_corrected$_SDFF_PP0_``. The flop is clocked from
``clknet_leaf_15_core_clk``, which clocks that register too::

    reach spare_c27_flop0/D on _15039_: 4.21 um to spare_c27_inv0/A
    reach spare_c27_flop0/CLK on clknet_leaf_15_core_clk: 1.30 um to lookup_at\[3\]$_SDFF_PP0_/CLK
    reach spare_c27_flop0/QN on eco_corrected_before_n: 2.09 um to spare_c27_oai0/B2
    reach spare_c27_inv0/A on _15039_: 4.21 um to spare_c27_flop0/D
    reach spare_c27_inv0/Y on eco_corrected_n: 3.04 um to spare_c27_oai0/A1
    reach spare_c27_oai0/A1 on eco_corrected_n: 3.04 um to spare_c27_inv0/Y
    reach spare_c27_oai0/A2 on eco_corrected_n: 3.10 um to spare_c27_inv0/Y
    reach spare_c27_oai0/B1 on net1135: 1.97 um to _26102_/B
    reach spare_c27_oai0/B2 on eco_corrected_before_n: 2.09 um to spare_c27_flop0/QN
    reach spare_c27_oai0/Y on eco_corrected_stretched: 9.28 um to evt_corrected$_SDFF_PP0_/D
    [INFO DRT-0199]   Number of violations = 0.
    the abstract build/eco/trial-way/handoff/emt_way/emt_way.lef equals the base's

::

    PASS  structure    6 of 6 items passed, 33 s
    PASS  frozen       5 of 5 items passed, 45 s
    PASS  lvs          7 of 7 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 96 s
    PASS  electrical   13 of 13 items passed, 98 s
    PASS  parasitics   3 of 3 items passed, 99 s
    PASS  slack        36 of 36 items passed, 100 s
    PASS  routing      6 of 6 items passed, 110 s
    PASS  rtl          7 of 7 items passed, 266 s
    PASS  drc          3 of 3 items passed, 354 s

The new register ``spare_c27_flop0`` is on no scan chain, so its stuck-at
faults are not tested. The top was merged again with the changed partition
(``make eco-slice ECO=tests/eco/merge-only.eco WAY_ECO=trial-way``), which
took no spare and routed no net.

Results
-------

Slacks are the sign-off command's, in the functional mode, and those of the
base come from slack-only runs of the command on the base, made within the
runs ``eco-trial-2-top`` and ``eco-trial-2-way``. The worst setup and hold
of each level did not move.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, base
     - Top, ECO
     - Partition, base
     - Partition, ECO
   * - Spares taken
     -
     - ``spare_c02_inv0``
     -
     - ``spare_c27_flop0``, ``spare_c27_inv0``, ``spare_c27_oai0``
   * - Worst setup SS, FF (ps)
     - 59.7, 237.6
     - 59.7, 237.6
     - 46.3, 192.1
     - 46.3, 192.1
   * - Worst hold SS, FF (ps)
     - 24.6, 8.1
     - 24.6, 8.1
     - 20.7, 14.7
     - 20.7, 14.7
   * - Changed path, setup SS, FF (ps)
     - 1836.1, 1915.2
     - 1814.7, 1906.9
     - 242.3, 345.9
     - 154.6, 305.4
   * - Changed path, hold SS, FF (ps)
     - 110.9, 42.6
     - 118.4, 48.2
     - 89.3, 43.8
     - 84.7, 35.8
   * - Frozen: cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - Frozen: nets routed again
     -
     - 3
     -
     - 8
   * - Router markers after the ECO
     -
     - 0
     -
     - 0

The changed path is the output path to ``reg_irq`` at the top, and the D
input of ``evt_corrected`` in the partition. The new flop's own D input has
228.0 ps of setup at SS and 42.3 ps of hold at FF. At the top no other
endpoint's slack moved. In the partition 61 endpoint slacks moved at SS,
as the event, the clock leaf and the inverted reset gained loads. Outside
the changed path the largest loss was 2.9 ps of setup at ``read_at[3]``,
which keeps 172.7 ps. The eight nets of the partition are the three new ones, the event,
the clock leaf, the inverted reset and the cluster's two tie nets.

The stage refused ``tests/eco/refused.eco`` (``make eco-refuse-case``),
whose flop of cluster 5 now joins the event and clock leaf of the new base::

    ECO refused: line 5: evt_corrected$_SDFF_PP0_ is not a spare cell
    ECO refused: line 6: there is no cell spare_c99_nand0
    ECO refused: line 8: spare_c27_nand0 is taken twice
    ECO refused: net spare_c27_low gets 2 drivers
    ECO refused: spare_c05_flop0/D is 146.53 um from the nearest other pin of net _15039_ (_26121_/Y), beyond the reach of 30 um
    ECO refused: spare_c05_flop0/CLK is 139.43 um from the nearest other pin of net clknet_leaf_15_core_clk (lookup_at\[3\]$_SDFF_PP0_/CLK), beyond the reach of 30 um
    ECO refused: spare_c05_flop0/QN is 135.07 um from the nearest other pin of net eco_far (spare_c27_nand0/A), beyond the reach of 30 um
    ECO refused: spare_c27_nand0/A is 135.07 um from the nearest other pin of net eco_far (spare_c05_flop0/QN), beyond the reach of 30 um

It refused the partition's trial again on its own result, because its
spares and nets are then in use::

    ECO refused: line 6: spare_c27_flop0 is not a free spare: its CLK is on clknet_leaf_15_core_clk
    ECO refused: line 7: spare_c27_inv0 is not a free spare: its A is on _15039_
    ECO refused: line 8: spare_c27_oai0 is not a free spare: its A1 is on eco_corrected_n
    ECO refused: line 10: net eco_corrected_n already exists
    ECO refused: line 11: net eco_corrected_before_n already exists
    ECO refused: line 12: net eco_corrected_stretched already exists

``make eco-abstract-case`` failed the moved pin, as it must.

What was not checked
--------------------

The trials ran only the checks listed above, so neither is signed off.
Coverage, mutants, gate-level simulation, crossings, clocks, power and drop
were not run on the ECOs. The top's bench ran on the patched RTL, but the
partition's bench was not patched, so the partition ECO has no passing
bench run. The top merged with the changed partition was built but not
judged. The DRC deck ran on a sample of windows (36 of 121 in the
partition, 168 of 840 at the top), and markers in the rules that stock
blocks break too were left out by the command. The top's DRC and LVS took
the partition as judged by its own run, and LVS traced metal to pins with
no device extraction, as ASAP7 has no LVS deck.
The RTL check of the partition rests on random cycles for 119 of 9,316
compare points, the memories' address pins. Unlike the first trial, these
runs did not rebuild the base and compare it with the release. They worked
from the copy of the base's routed layouts that their build folder held.
