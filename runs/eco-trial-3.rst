Metal-only ECO, third trials at both levels
===========================================

The slice top ``emt_slice`` and its partition ``emt_way`` were changed in
metal alone a third time, now on the spare-cell build of release 1.4, with
the same two trial changes as runs ``eco-trial-1`` and ``eco-trial-2``. At
the top ``reg_irq`` is driven low while an interrupt is raised (run
``eco-trial-3-top``), and in the partition each corrected event is held for
two cycles (run ``eco-trial-3-way``). Both ECOs pass the structure, frozen,
equivalence, LVS, routing, electrical, parasitics, slack, RTL and DRC checks
of the sign-off command at their own level, with no cell added, removed,
resized or moved.

The bases are release 1.4's routed layouts, ``emt_way-route-4`` and
``emt_slice-route-10``, at commit ``13e2127``. The partition's run was made
at ``7e23053``, whose partition sources equal those of ``13e2127``, on the
same routed DEF (sha256 ``331737f8``). The top's run was made again on the
release's final top, whose scan chains start and end on ungated flops and
whose power recovery holds the core reset's paths into the partitions. The
top's build was copied from the release's build, and because the checkout
gave the sources new dates, make rebuilt the top at four threads (6 minutes
38 seconds); the partition's inputs had not changed in content, so make left
it as built. The top's routed DEF came out equal to the copy (sha256
``c67661c2``), as did its netlist and, without its dates, its GDS. The RTL
and bench patches under ``eco/trial-top/`` and ``eco/trial-way/`` apply to
release 1.4 unchanged. The edits in ``tests/eco/trial-top.eco`` and
``tests/eco/trial-way.eco`` were rewritten for the cells and nets of the new
layouts, and ``tests/eco/refused.eco`` names the partition's new clock leaf.

Interrupt polarity at the top
-----------------------------

The RTL inverts the output of ``u_reg_port.u_irq_sync`` at the port. With
the base's own bench, every run fails on it::

    FAIL  bench        0 of 12 items passed, 43 s
    15237 ERROR reg_irq 1 during the register reset

With the bench patch all runs pass (16 of 16 items, 44 s). The register's
output inverter is now ``_14777_``, and the port's output buffer is still
``output148``, but in the final top the hold buffer ``hold3675`` lies
between them: ``_14777_`` drives ``net148`` into the hold buffer, which
drives ``net3396`` into ``output148``, and ``output148`` drives the port
through two more hold buffers. The spare goes on ``net3396``, in front of
the output buffer, so that the hold buffer keeps its place on the register's
side. The cells lie at the lower edge of the top near x = 199 um, about
51 um from cluster 2 and beyond the reach. The inverters of clusters 5 and 6
are the nearest, both about 12 um from these pins, and the ECO takes
``spare_c06_inv0``::

    reach spare_c06_inv0/A on net3396: 12.22 um to hold3675/Y
    reach spare_c06_inv0/Y on eco_irq_n: 11.97 um to output148/A
    [INFO FLW-1004] Nets to route again: eco_irq_n, net3396, spare_c06_low
    [INFO DRT-0199]   Number of violations = 0.

The sign-off runs took the partition's GDS and views from a copy of the
final build's hand-off, and the partition's report from a copy of its
sign-off report in that build, which reads SIGNOFF PASS. The nine checks ran
in one run and DRC in a run of its own after all others, so each time below
counts from the start of its own run::

    PASS  structure    6 of 6 items passed, 32 s
    PASS  frozen       5 of 5 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  electrical   13 of 13 items passed, 168 s
    PASS  parasitics   3 of 3 items passed, 170 s
    PASS  slack        42 of 42 items passed, 170 s
    PASS  rtl          6 of 6 items passed, 192 s
    PASS  lvs          7 of 7 items passed, 217 s
    PASS  routing      6 of 6 items passed, 225 s

    PASS  drc          3 of 3 items passed, 1863 s

Corrected event in the partition
--------------------------------

The RTL holds ``evt_corrected`` high for the cycle of a corrected read and
the next, with a new register that keeps the event of the cycle before and
needs no reset of its own. The partition's bench and reference model were
left as they were, and the bench fails on the top's corrected count in the
``fence`` and ``park`` runs::

    FAIL  bench        13 of 15 items passed, 40 s
    30557337 ERROR read 038: 00000007, expected 00000005 (mask ffffffff)
    23757337 ERROR read 038: 00000002, expected 00000001 (mask ffffffff)

The event still arrives on ``_15039_`` at the D input of
``evt_corrected$_SDFF_PP0_``, and cluster 27 is still the nearest, so the
ECO takes the same three spares as in ``eco-trial-2``. The register is now
clocked from ``clknet_leaf_14_core_clk``, and the inverted core reset
nearest the cluster is ``net1724``, five inversions from the
``core_rst_n`` port. The flop keeps the event, the inverter makes its
complement, and the OAI gate joins the complement, the inverted reset and
the flop's ``QN`` into the register's D input::

    reach spare_c27_flop0/D on _15039_: 4.21 um to spare_c27_inv0/A
    reach spare_c27_flop0/CLK on clknet_leaf_14_core_clk: 1.25 um to lookup_at\[3\]$_SDFF_PP0_/CLK
    reach spare_c27_flop0/QN on eco_corrected_before_n: 2.09 um to spare_c27_oai0/B2
    reach spare_c27_inv0/A on _15039_: 4.21 um to spare_c27_flop0/D
    reach spare_c27_inv0/Y on eco_corrected_n: 3.04 um to spare_c27_oai0/A1
    reach spare_c27_oai0/A1 on eco_corrected_n: 3.04 um to spare_c27_inv0/Y
    reach spare_c27_oai0/A2 on eco_corrected_n: 3.10 um to spare_c27_inv0/Y
    reach spare_c27_oai0/B1 on net1724: 1.99 um to _19369_/B
    reach spare_c27_oai0/B2 on eco_corrected_before_n: 2.09 um to spare_c27_flop0/QN
    reach spare_c27_oai0/Y on eco_corrected_stretched: 9.23 um to evt_corrected$_SDFF_PP0_/D
    [INFO DRT-0199]   Number of violations = 0.
    the abstract build/eco/trial-way/handoff/emt_way/emt_way.lef equals the base's

::

    PASS  structure    6 of 6 items passed, 34 s
    PASS  frozen       5 of 5 items passed, 46 s
    PASS  lvs          7 of 7 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 74 s
    PASS  routing      6 of 6 items passed, 94 s
    PASS  electrical   13 of 13 items passed, 120 s
    PASS  parasitics   3 of 3 items passed, 121 s
    PASS  slack        36 of 36 items passed, 121 s
    PASS  rtl          7 of 7 items passed, 214 s

    PASS  drc          3 of 3 items passed, 253 s

The new register ``spare_c27_flop0`` is on no scan chain, so its stuck-at
faults are not tested. The final top was merged again with the changed
partition (``make eco-slice ECO=tests/eco/merge-only.eco WAY_ECO=trial-way``),
which took no spare and routed no net.

Results
-------

Slacks are the sign-off command's, in the functional mode. Those of the
base come from slack-only runs of the command on the base, made within the
runs ``eco-trial-3-top`` and ``eco-trial-3-way``. The worst setup and hold
of each level did not move, except hold at FF in the partition, which
gained 0.3 ps because its launching flop ``mem_read_at[5]`` sits on the
clock leaf that the spare flop joined.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, base
     - Top, ECO
     - Partition, base
     - Partition, ECO
   * - Spares taken
     -
     - ``spare_c06_inv0``
     -
     - ``spare_c27_flop0``, ``spare_c27_inv0``, ``spare_c27_oai0``
   * - Worst setup SS, FF (ps)
     - 52.4, 245.4
     - 52.4, 245.4
     - 48.6, 195.9
     - 48.6, 195.9
   * - Worst hold SS, FF (ps)
     - 28.3, 7.6
     - 28.3, 7.6
     - 32.0, 12.8
     - 32.0, 13.1
   * - Changed path, setup SS, FF (ps)
     - 1840.4, 1918.0
     - 1795.2, 1899.6
     - 236.1, 343.3
     - 143.5, 300.3
   * - Changed path, hold SS, FF (ps)
     - 105.2, 39.9
     - 135.1, 55.1
     - 80.5, 47.3
     - 85.5, 36.0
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
input of ``evt_corrected`` in the partition. The top's path loses 45.2 ps
of setup at SS, against 21.4 ps in ``eco-trial-2``, where the spare stood
about 1 um from the register's output inverter instead of 12 um from the
hold buffer. The new flop's own D input has 220.2 ps of setup at SS and
46.8 ps of hold at FF. At the top only one other endpoint's slack moved by
0.1 ps or more: the setup of ``u_merge.in_data[59]``, by 0.2 ps at SS to
132.6 ps and by 0.1 ps at TT. In the partition 47 endpoints' setup slacks at
SS moved by 0.1 ps or more, as the event, the clock leaf and the inverted
reset gained loads. Outside the changed path the largest loss was 2.9 ps of
setup at ``hits_at[1]``, which keeps 190.7 ps. The eight nets of the
partition are the three new ones, the event, the clock leaf, the inverted
reset and the cluster's two tie nets.

The stage refused ``tests/eco/refused.eco`` (``make eco-refuse-case``)::

    ECO refused: line 5: evt_corrected$_SDFF_PP0_ is not a spare cell
    ECO refused: line 6: there is no cell spare_c99_nand0
    ECO refused: line 8: spare_c27_nand0 is taken twice
    ECO refused: net spare_c27_low gets 2 drivers
    ECO refused: spare_c05_flop0/D is 146.74 um from the nearest other pin of net _15039_ (_26121_/Y), beyond the reach of 30 um
    ECO refused: spare_c05_flop0/CLK is 137.92 um from the nearest other pin of net clknet_leaf_14_core_clk (mem_read_at\[5\]$_SDFF_PP0_/CLK), beyond the reach of 30 um
    ECO refused: spare_c05_flop0/QN is 135.07 um from the nearest other pin of net eco_far (spare_c27_nand0/A), beyond the reach of 30 um
    ECO refused: spare_c27_nand0/A is 135.07 um from the nearest other pin of net eco_far (spare_c05_flop0/QN), beyond the reach of 30 um

It refused the partition's trial again on its own result, because its
spares and nets are then in use::

    ECO refused: line 6: spare_c27_flop0 is not a free spare: its CLK is on clknet_leaf_14_core_clk
    ECO refused: line 7: spare_c27_inv0 is not a free spare: its A is on _15039_
    ECO refused: line 8: spare_c27_oai0 is not a free spare: its A1 is on eco_corrected_n
    ECO refused: line 10: net eco_corrected_n already exists
    ECO refused: line 11: net eco_corrected_before_n already exists
    ECO refused: line 12: net eco_corrected_stretched already exists

``make eco-abstract-case`` failed the moved pin, as it must. Both cases
touch only the partition and were not run again for the top's new base.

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
the partition as given in the base's hand-off and did not check inside it,
and LVS traced metal to pins with no device extraction, as ASAP7 has no LVS
deck. The partition's base was not signed off in this build folder: the
top's checks read the partition's sign-off report of the final build
through a copy, with hand-off views equal to that build's. The RTL check of
the partition rests on random cycles for 119 of 9,316 compare points, the
memories' address pins.
