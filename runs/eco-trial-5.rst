Metal-only ECO, fifth trials at both levels
===========================================

The slice top ``emt_slice`` and its partition ``emt_way`` were changed in
metal alone a fifth time, now on the 1.2 GHz grade's layouts of release 1.6,
with the trial changes of runs ``eco-trial-1`` to ``eco-trial-4``. At the top
``reg_irq`` is driven low while an interrupt is raised (run
``eco-trial-5-top``), and in the partition each corrected event is held for
two cycles (run ``eco-trial-5-way``). Both ECOs pass the structure, frozen,
equivalence, LVS, routing, electrical, parasitics, slack and RTL checks of
the sign-off command at their own level, with no cell added, removed,
resized or moved, and both pass DRC on the deck's sample of windows. The worst setup and hold of each level
did not move by more than 0.3 ps.

The bases are the top with routed DEF SHA-256 ``0fc9af7b`` and the partition
with DEF ``1fcadfa2``, read in the copy of the development build that
``cross-boundary-5`` describes. No layout of the copy was built again.
``eco-trial-4`` ran on release 1.5's top of run ``emt_slice-route-11`` (DEF
``eaa51727``) and partition of run ``emt_way-route-4`` (DEF ``331737f8``).
The RTL and bench patches under ``eco/trial-top/`` and ``eco/trial-way/``
apply unchanged. The partition's ECO file ``tests/eco/trial-way.eco`` and
the refused file ``tests/eco/refused.eco`` still name the right cells and
nets, because the partition's layout kept them around ``evt_corrected``. The
edits of ``tests/eco/trial-top.eco`` did not apply to the new top, which has
no ``output148``, ``hold8137`` or ``net7820``. They were rewritten for the
release 1.6 top, and the example in the specification with them.

Commands
--------

From the worktree's root, in this order, with ``O`` holding the equal
content stamps as in ``cross-boundary-5``. Each sign-off run has its own
output folder, and only one runs at a time::

    make $O eco-source ECO_NAME=trial-way
    make $O ECO_THREADS=4 eco-synth-way NAME=trial-way
    make $O ECO_THREADS=4 LAYOUT_THREADS=4 eco-way ECO=tests/eco/trial-way.eco NAME=trial-way
    make $O eco-source ECO_NAME=trial-top
    make $O ECO_THREADS=4 eco-synth-slice NAME=trial-top
    make $O ECO_THREADS=4 LAYOUT_THREADS=4 eco-slice ECO=tests/eco/trial-top.eco NAME=trial-top
    make $O ECO_THREADS=1 LAYOUT_THREADS=1 eco-refuse-case
    make $O ECO_THREADS=1 LAYOUT_THREADS=1 eco-abstract-case
    ! make $O ECO_THREADS=1 LAYOUT_THREADS=1 eco-way ECO=tests/eco/trial-way.eco NAME=trial-way-twice \
        BASE=build/eco/trial-way/emt_way/results/asap7/emt_way/trial-way
    make $O LAYOUT_THREADS=1 spares-way spares-slice spares-way-case spares-slice-case
    make $O ECO_THREADS=1 LAYOUT_THREADS=1 eco-slice ECO=tests/eco/merge-only.eco WAY_ECO=trial-way

    NINE=structure,frozen,equiv,lvs,routing,electrical,parasitics,slack,rtl
    WAY="-D eco=trial-way -D way_final=build/eco/trial-way/emt_way/results/asap7/emt_way/trial-way \
        -D way_synth=build/eco/trial-way/synth/emt_way.v -D way_design=build/eco/trial-way/emt_way.json"
    TOP="-D eco=trial-top -D slice_final=build/eco/trial-top/emt_slice/results/asap7/emt_slice/trial-top \
        -D slice_synth=build/eco/trial-top/synth/emt_slice.v -D slice_design=build/eco/trial-top/design.json \
        -D way_report=build/so-pw12/report.json"
    signoff run signoff/emt_way.toml --only slack -j 3 --out build/signoff-eco5-way-base
    signoff run signoff/emt_way.eco.toml $WAY --only $NINE -j 3 --out build/signoff-eco5-way
    signoff run signoff/emt_slice.toml -D way_report=build/so-pw12/report.json --only slack -j 3 \
        --out build/signoff-eco5-top-base
    signoff run signoff/emt_slice.eco.toml $TOP --only $NINE -j 3 --out build/signoff-eco5-top
    signoff run signoff/emt_way.eco.toml $WAY --only drc -j 3 --out build/signoff-eco5-way-drc
    signoff run signoff/emt_slice.eco.toml $TOP --only drc -j 3 --out build/signoff-eco5-top-drc
    python3 scripts/eco_design.py --base design.json --copy build/eco/trial-top/src --own-bench \
        --out build/eco/trial-top/own-bench.json
    signoff run signoff/emt_slice.eco.toml $TOP --only bench -j 3 --out build/signoff-eco5-top-bench
    signoff run signoff/emt_slice.eco.toml $TOP -D slice_design=build/eco/trial-top/own-bench.json \
        --only bench -j 3 --out build/signoff-eco5-top-own-bench
    signoff run signoff/emt_way.eco.toml $WAY --only bench -j 3 --out build/signoff-eco5-way-bench

The copied build's own ``build/signoff-way`` holds release 1.5's partition
report, so the top's runs name the partition's power step on release 1.6's
DEF (``build/so-pw12``) instead. The ten checks do not read it. The ECO
stages ran with four threads, and the sign-off runs with three, beside one
thread of the power record's work.

.. list-table:: Run times (s)
   :header-rows: 1

   * - Step
     - Partition
     - Top
   * - Patched copy and synthesis of the changed RTL
     - 3
     - 4
   * - ECO stage
     - 20
     - 19
   * - Slack-only run on the base
     - 86
     - 169
   * - Nine checks on the ECO
     - 238
     - 329
   * - DRC on the ECO
     - 338
     - 2,139
   * - Bench runs
     - 51
     - 49 and 45

The merge with the changed partition took 19 s on one thread, the refusal
and abstract cases 2 s and under a second, and the spare reports 3 s.

Interrupt polarity at the top
-----------------------------

The RTL inverts the output of ``u_reg_port.u_irq_sync`` at the port. In the
release 1.6 top the register's output inverter ``_14773_`` drives ``net150``
straight into the port's output buffer ``output150``, which drives the port
through four hold buffers (``hold3237``, ``hold7878``, ``hold8188`` and
``hold8647``). Release 1.5's top had a hold buffer between the inverter and
the output buffer. As before, the spare goes on the net in front of the
output buffer, so that the hold buffers keep their place on the port's
side. The cells lie at the lower edge of the top near x = 198 um, between
clusters 5 and 6. The inverters of cluster 5 are the nearest, about 9 um
from both pins. The ECO takes ``spare_c05_inv0`` and leaves
``spare_c05_inv1`` free::

    reach spare_c05_inv0/A on net150: 8.89 um to _14773_/Y
    reach spare_c05_inv0/Y on eco_irq_n: 9.42 um to output150/A
    [INFO FLW-1004] Nets to route again: eco_irq_n, net150, spare_c05_low
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1007] ECO: 1 spares taken, 3 nets routed again.

The nine checks ran in one run and DRC in a run of its own after them::

    PASS  structure    6 of 6 items passed, 34 s
    PASS  frozen       5 of 5 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  electrical   13 of 13 items passed, 223 s
    PASS  parasitics   3 of 3 items passed, 224 s
    PASS  slack        42 of 42 items passed, 225 s
    PASS  lvs          7 of 7 items passed, 242 s
    PASS  routing      6 of 6 items passed, 324 s
    PASS  rtl          6 of 6 items passed, 324 s

::

    PASS  drc          3 of 3 items passed, 2138 s
        note: the deck ran on 168 of the die's 840 windows; --seed draws others
        note: 234871 markers lie in 17 rules that stock blocks break too, and are not judged

The equivalence and RTL checks proved all 69 outputs and 4,154 register
next states equal to the synthesized patched RTL and to the patched RTL.
The bench ran on the patched RTL at the 1.2 GHz grade's 833 ps clock. With
the bench patch all runs pass (16 of 16 items, 48 s), and with the base's
own bench every run fails on the new polarity::

    FAIL  bench        0 of 12 items passed, 43 s
    175237 ERROR reg_irq 1 during the register reset

Corrected event in the partition
--------------------------------

The RTL holds ``evt_corrected`` high for the cycle of a corrected read and
the next, with a new register that keeps the event of the cycle before. The
event still arrives on ``_15039_`` from ``_26121_`` at the D input of
``evt_corrected$_SDFF_PP0_``, which is clocked from
``clknet_leaf_14_core_clk``, and ``net1724`` is still the inverted core
reset, now from ``rebuffer1724``. Cluster 27 is the nearest, and every reach
equals that of ``eco-trial-4``::

    reach spare_c27_flop0/D on _15039_: 4.21 um to spare_c27_inv0/A
    reach spare_c27_flop0/CLK on clknet_leaf_14_core_clk: 1.25 um to lookup_at\[3\]$_SDFF_PP0_/CLK
    reach spare_c27_oai0/B1 on net1724: 1.99 um to _19369_/B
    reach spare_c27_oai0/Y on eco_corrected_stretched: 9.23 um to evt_corrected$_SDFF_PP0_/D
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1007] ECO: 3 spares taken, 8 nets routed again.
    the abstract build/eco/trial-way/handoff/emt_way/emt_way.lef equals the base's

::

    PASS  structure    6 of 6 items passed, 40 s
    PASS  frozen       5 of 5 items passed, 52 s
    PASS  lvs          7 of 7 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 81 s
    PASS  routing      6 of 6 items passed, 111 s
    PASS  electrical   13 of 13 items passed, 152 s
    PASS  parasitics   3 of 3 items passed, 152 s
    PASS  slack        36 of 36 items passed, 153 s
    PASS  rtl          7 of 7 items passed, 234 s

::

    PASS  drc          3 of 3 items passed, 337 s
        note: the deck ran on 36 of the die's 121 windows; --seed draws others
        note: 14668 markers lie in 13 rules that stock blocks break too, and are not judged

The RTL check proved 2,856 of 2,903 register next states and found no
difference in 64 random runs of 20,000 cycles. The new
register ``spare_c27_flop0`` is on no scan chain, so its stuck-at faults
are not tested.

The partition's bench and reference model were left as they were, as in
``eco-trial-4``, and the bench fails on the top's corrected count in the
``fence`` and ``park`` runs::

    FAIL  bench        13 of 15 items passed, 49 s
    23757337 ERROR read 038: 00000002, expected 00000001 (mask ffffffff)

The release 1.6 top was also merged again with the changed partition
(``make eco-slice ECO=tests/eco/merge-only.eco WAY_ECO=trial-way``), which
took no spare and routed no net.

Refused edits
-------------

The stage refused ``tests/eco/refused.eco`` (``make eco-refuse-case``). The
first lines are those of ``eco-trial-4``, and the log now goes on with the
reach of every other pin that the far flop joins::

    ECO refused: line 5: evt_corrected$_SDFF_PP0_ is not a spare cell
    ECO refused: line 6: there is no cell spare_c99_nand0
    ECO refused: line 8: spare_c27_nand0 is taken twice
    ECO refused: net spare_c27_low gets 2 drivers
    ECO refused: spare_c05_flop0/D is 146.74 um from the nearest other pin of net _15039_ (_26121_/Y), beyond the reach of 30 um
    ECO refused: spare_c05_flop0/CLK is 137.92 um from the nearest other pin of net clknet_leaf_14_core_clk (mem_read_at\[5\]$_SDFF_PP0_/CLK), beyond the reach of 30 um

It refused the partition's trial again on its own result, because its
spares and nets are then in use (make exit 2)::

    ECO refused: line 6: spare_c27_flop0 is not a free spare: its CLK is on clknet_leaf_14_core_clk
    ECO refused: line 10: net eco_corrected_n already exists

``make eco-abstract-case`` failed a pin of the abstract moved by 0.144 um,
as it must.

Spare reach
-----------

The spare report ran through its make targets on the release 1.6 DEFs
(20 um reach, and at the top the hub judged inside the channels with the
trunk kept 1.0 um clear)::

    spares: 38 clusters, 570 cells, 66.5 um2, 2.68% of 16146 own cells' 2478.8 um2
    spares: ok: farthest cell input200 lies 8.4 um from its nearest cluster, limit 20.0 um

    spares: 54 clusters, 810 cells, 94.5 um2, 2.85% of 21670 own cells' 3318.5 um2
    spares: ok: farthest cell u_core_regs.locate_data_q\[6\]$_SDFF_PP0_ lies 17.0 um from its nearest cluster, limit 20.0 um
    spares: ok: 20 trunk buffers, the nearest cluster 1.8 um from clock_arm_u_way0_middle_buffer, at least 1.0 um

Both failing cases failed a copy of the DEF with one cluster left, as they
must (170.0 um in the partition and 177.3 um at the top). The top's hub
still reaches 17.0 um, now at a register of ``u_core_regs`` where release
1.5's farthest cell was in the overflow bank, and the trunk's nearest
cluster stands 1.8 um off (2.3 um on release 1.5).

Results
-------

Slacks are the sign-off command's, in the functional mode, the worst over
register and port endpoints. Those of the bases come from the slack-only
runs above. The release 1.5 columns are those of ``eco-trial-4``.

.. list-table:: Top
   :header-rows: 1

   * - Figure
     - Release 1.6 base
     - Release 1.6 ECO
     - Release 1.5 base
     - Release 1.5 ECO
   * - Spares taken
     -
     - ``spare_c05_inv0``
     -
     - ``spare_c02_inv0``
   * - Farthest spare pin from its net (um)
     -
     - 9.42
     -
     - 7.78
   * - Worst setup SS, FF (ps)
     - 50.0, 244.6
     - 50.0, 244.6
     - 48.5, 242.6
     - 48.5, 242.6
   * - Worst hold SS, FF (ps)
     - 36.1, 11.3
     - 36.1, 11.3
     - 24.3, 7.0
     - 24.3, 7.0
   * - Changed path, setup SS, FF (ps)
     - 1812.7, 1902.8
     - 1775.8, 1887.9
     - 1789.0, 1894.4
     - 1773.8, 1886.5
   * - Changed path, hold SS, FF (ps)
     - 128.9, 53.3
     - 149.9, 65.1
     - 141.5, 59.5
     - 159.2, 67.3
   * - Frozen: cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - Frozen: nets routed again
     -
     - 3
     -
     - 3
   * - Router markers after the ECO
     -
     - 0
     -
     - 0

.. list-table:: Partition
   :header-rows: 1

   * - Figure
     - Release 1.6 base
     - Release 1.6 ECO
     - Release 1.5 base
     - Release 1.5 ECO
   * - Spares taken
     -
     - ``spare_c27_flop0``, ``spare_c27_inv0``, ``spare_c27_oai0``
     -
     - the same
   * - Farthest spare pin from its net (um)
     -
     - 9.23
     -
     - 9.23
   * - Worst setup SS, FF (ps)
     - 50.3, 203.5
     - 50.3, 203.5
     - 48.6, 195.9
     - 48.6, 195.9
   * - Worst hold SS, FF (ps)
     - 31.3, 12.9
     - 31.2, 13.2
     - 32.0, 12.8
     - 32.0, 13.1
   * - Changed path, setup SS, FF (ps)
     - 236.9, 343.7
     - 144.4, 300.8
     - 236.1, 343.3
     - 143.5, 300.3
   * - Changed path, hold SS, FF (ps)
     - 79.9, 43.1
     - 83.5, 35.2
     - 80.5, 47.3
     - 85.5, 36.0
   * - Frozen: cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - Frozen: nets routed again
     -
     - 8
     -
     - 8
   * - Router markers after the ECO
     -
     - 0
     -
     - 0

The changed path is the output path to ``reg_irq`` at the top, and the D
input of ``evt_corrected`` in the partition. The top's path loses 36.9 ps
of setup at SS, against 15.2 ps in ``eco-trial-4``, because the register's
own ``INVx1`` now drives the 8.9 um to the spare where a hold buffer drove
it before, and the path keeps 1,775.8 ps. It gains 21.0 ps of hold at SS and
11.8 ps at FF. Only two other endpoints' setup slacks at SS moved by 0.1 ps
or more (``reg_rdata[12]`` and ``reg_rdata[30]``), and no endpoint lost
hold. In the partition 79 endpoints' setup slacks at SS moved by 0.1 ps or
more (47 in ``eco-trial-4``). The largest loss outside the changed path was
3.3 ps at ``hits_at[1]``, and the largest hold loss 0.7 ps at SS and 0.6 ps
at FF, both at ``lookup_at[3]``. The new flop's own D input has 220.7 ps of
setup at SS and 42.7 ps of hold at FF.

What was not checked
--------------------

The trials ran only the checks listed above, so neither is signed off.
Design, coverage, mutants, gate-level simulation, crossings, clocks, power,
drop and flat timing were not run on the ECOs. The partition's bench was
not patched, so the partition ECO has no passing bench run. The top merged
with the changed partition was built but not judged. The DRC deck ran on a
sample of windows, and the top's DRC and LVS took the partition as given in
the hand-off and did not check inside it. Note that the copied build's
partition GDS (and so the hand-off copy that the top's ECO merged) was
written before the partition's last layout and differs from release 1.6's
partition GDS, although its DEF is the release's. The partition's own ECO
wrote its GDS again from its database, so its DRC and LVS are not affected.
The RTL check of the partition rests on random cycles for 119 of 9,316
compare points, the memories' address pins.
