Metal-only ECO, fourth trials at both levels
============================================

The slice top ``emt_slice`` and its partition ``emt_way`` were changed in
metal alone a fourth time, now on the 1.2 GHz grade's shipped layouts of
release 1.5, with the trial changes of runs ``eco-trial-1`` to
``eco-trial-3``. At the top ``reg_irq`` is driven low while an interrupt is
raised (run ``eco-trial-4-top``), and in the partition each corrected event
is held for two cycles (run ``eco-trial-4-way``). Both ECOs pass the
structure, frozen, equivalence, LVS, routing, electrical, parasitics, slack,
RTL and DRC checks of the sign-off command at their own level, with no cell
added, removed, resized or moved. The worst setup and hold of each level
did not move, except hold at FF in the partition, which gained 0.3 ps as in
``eco-trial-3``.

The bases are the top of run ``emt_slice-route-11`` (routed DEF SHA-256
``eaa51727``) and the partition of run ``emt_way-route-4`` (DEF
``331737f8``), read in a copy of the release run's build folder prepared as
``cross-boundary-4`` describes. No layout of the copy was built again.
``eco-trial-3`` ran on release 1.4's top of run ``emt_slice-route-10`` (DEF
``c67661c2``) and on the same partition. The RTL and bench patches under
``eco/trial-top/`` and ``eco/trial-way/`` apply to release 1.5 unchanged.
The partition's ECO file ``tests/eco/trial-way.eco`` and the refused file
``tests/eco/refused.eco`` still name the right cells and nets, because the
partition did not change. The edits of ``tests/eco/trial-top.eco`` did not
apply to the new top, which has no ``hold3675`` and in which ``net3396`` is
the output of a slew buffer. They were rewritten for the cells and nets of
``emt_slice-route-11``, and the example in the specification with them.

Commands
--------

The record is made by these commands, from the worktree's root, in this
order. Each sign-off run has its own output folder, and only one runs at a
time::

    make eco-source ECO_NAME=trial-way
    make ECO_THREADS=4 eco-synth-way NAME=trial-way
    make ECO_THREADS=4 LAYOUT_THREADS=4 eco-way ECO=tests/eco/trial-way.eco NAME=trial-way
    make eco-source ECO_NAME=trial-top
    make ECO_THREADS=4 eco-synth-slice NAME=trial-top
    make ECO_THREADS=4 LAYOUT_THREADS=4 eco-slice ECO=tests/eco/trial-top.eco NAME=trial-top
    make ECO_THREADS=4 LAYOUT_THREADS=4 eco-slice ECO=tests/eco/merge-only.eco WAY_ECO=trial-way
    make eco-refuse-case
    make eco-abstract-case
    ! make ECO_THREADS=4 LAYOUT_THREADS=4 eco-way ECO=tests/eco/trial-way.eco NAME=trial-way-twice \
        BASE=build/eco/trial-way/emt_way/results/asap7/emt_way/trial-way
    make spares-way spares-slice spares-way-case spares-slice-case

    NINE=structure,frozen,equiv,lvs,routing,electrical,parasitics,slack,rtl
    WAY="-D eco=trial-way -D way_final=build/eco/trial-way/emt_way/results/asap7/emt_way/trial-way \
        -D way_synth=build/eco/trial-way/synth/emt_way.v -D way_design=build/eco/trial-way/emt_way.json"
    TOP="-D eco=trial-top -D slice_final=build/eco/trial-top/emt_slice/results/asap7/emt_slice/trial-top \
        -D slice_synth=build/eco/trial-top/synth/emt_slice.v -D slice_design=build/eco/trial-top/design.json"
    signoff run signoff/emt_way.toml --only slack -j 3 --out build/signoff-eco4-way-base
    signoff run signoff/emt_way.eco.toml $WAY --only $NINE -j 3 --out build/signoff-eco4-way
    signoff run signoff/emt_way.eco.toml $WAY --only drc -j 3 --out build/signoff-eco4-way-drc
    signoff run signoff/emt_slice.toml --only slack -j 3 --out build/signoff-eco4-top-base
    signoff run signoff/emt_slice.eco.toml $TOP --only $NINE -j 3 --out build/signoff-eco4-top
    signoff run signoff/emt_slice.eco.toml $TOP --only drc -j 3 --out build/signoff-eco4-top-drc
    python3 scripts/eco_design.py --base design.json --copy build/eco/trial-top/src --own-bench \
        --out build/eco/trial-top/own-bench.json
    signoff run signoff/emt_slice.eco.toml $TOP --only bench -j 3 --out build/signoff-eco4-top-bench
    signoff run signoff/emt_slice.eco.toml $TOP -D slice_design=build/eco/trial-top/own-bench.json \
        --only bench -j 3 --out build/signoff-eco4-top-own-bench
    signoff run signoff/emt_way.eco.toml $WAY --only bench -j 3 --out build/signoff-eco4-way-bench

The sign-off runs of the top take the partition's GDS, views and sign-off
report from the copied build folder, where that report reads SIGNOFF PASS
from the release run. Each ECO stage took under 20 seconds, because only the
touched nets are routed again. The sign-off runs used three cores,
which left one for the other records' work beside them.

.. list-table:: Run times (s)
   :header-rows: 1

   * - Step
     - Partition
     - Top
   * - Patched copy and synthesis of the changed RTL
     - 3
     - 4
   * - ECO stage
     - 16
     - 18
   * - Slack-only run on the base
     - 75
     - 165
   * - Nine checks on the ECO
     - 275
     - 352
   * - DRC on the ECO
     - 398
     - 2,123
   * - Bench runs
     - 49
     - 55 and 51

The merge with the changed partition took 21 s, the refusal and abstract
cases 1 s each and the spare reports 2 s.

Interrupt polarity at the top
-----------------------------

The RTL inverts the output of ``u_reg_port.u_irq_sync`` at the port. In the
shipped top the register's output inverter ``_14746_`` drives ``net148``
into the hold buffer ``hold8137``, which drives ``net7820`` into the port's
output buffer ``output148``. ``output148`` drives the port through three
more hold buffers (``hold3295``, ``hold9407`` and ``hold8348``). As in
``eco-trial-3``, the spare goes on the net in front of the output buffer,
so that the hold buffer keeps its place on the register's side. The cells
lie at the lower edge of the top near x = 153 um. The two inverters of
cluster 2 are the nearest, under 8 um from both pins, and those of cluster 3
lie about 19 um away. The ECO takes ``spare_c02_inv0``, the spare of
``eco-trial-2`` and ``eco-trial-1300``, and leaves ``spare_c02_inv1``
free::

    reach spare_c02_inv0/A on net7820: 7.75 um to hold8137/Y
    reach spare_c02_inv0/Y on eco_irq_n: 7.78 um to output148/A
    [INFO FLW-1004] Nets to route again: eco_irq_n, net7820, spare_c02_low
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1007] ECO: 1 spares taken, 3 nets routed again.

The nine checks ran in one run and DRC in a run of its own after them, so
each time below counts from the start of its own run::

    PASS  structure    6 of 6 items passed, 42 s
    PASS  frozen       5 of 5 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  parasitics   3 of 3 items passed, 235 s
    PASS  electrical   13 of 13 items passed, 235 s
    PASS  slack        42 of 42 items passed, 236 s
    PASS  rtl          6 of 6 items passed, 263 s
    PASS  lvs          7 of 7 items passed, 268 s
    PASS  routing      6 of 6 items passed, 346 s

::

    PASS  drc          3 of 3 items passed, 2122 s

The equivalence and RTL checks proved all 69 outputs and 4,154 register
next states equal to the synthesized patched RTL and to the patched RTL,
two registers more than on release 1.4's top, from the read clear. The
bench ran on the patched RTL at the 1.2 GHz grade's 833 ps clock. With the
base's own bench every run fails on the new polarity, and with the bench
patch all runs pass (16 of 16 items, 53 s)::

    FAIL  bench        0 of 12 items passed, 50 s
    15237 ERROR reg_irq 1 during the register reset

Corrected event in the partition
--------------------------------

The RTL holds ``evt_corrected`` high for the cycle of a corrected read and
the next, with a new register that keeps the event of the cycle before and
needs no reset of its own. The partition's DEF is the one that
``eco-trial-3`` changed, so the ECO file applies as it stands. The event
arrives on ``_15039_`` at the D input of ``evt_corrected$_SDFF_PP0_``, which
is clocked from ``clknet_leaf_14_core_clk``, and cluster 27 is the nearest.
The flop keeps the event, the inverter makes its complement, and the OAI
gate joins the complement, the inverted core reset ``net1724`` and the
flop's ``QN`` into the register's D input::

    reach spare_c27_flop0/D on _15039_: 4.21 um to spare_c27_inv0/A
    reach spare_c27_flop0/CLK on clknet_leaf_14_core_clk: 1.25 um to lookup_at\[3\]$_SDFF_PP0_/CLK
    reach spare_c27_oai0/B1 on net1724: 1.99 um to _19369_/B
    reach spare_c27_oai0/Y on eco_corrected_stretched: 9.23 um to evt_corrected$_SDFF_PP0_/D
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1007] ECO: 3 spares taken, 8 nets routed again.
    the abstract build/eco/trial-way/handoff/emt_way/emt_way.lef equals the base's

::

    PASS  structure    6 of 6 items passed, 38 s
    PASS  frozen       5 of 5 items passed, 50 s
    PASS  lvs          7 of 7 items passed, 61 s
    PASS  routing      6 of 6 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 131 s
    PASS  electrical   13 of 13 items passed, 153 s
    PASS  parasitics   3 of 3 items passed, 154 s
    PASS  slack        36 of 36 items passed, 154 s
    PASS  rtl          7 of 7 items passed, 271 s

    PASS  drc          3 of 3 items passed, 397 s

Every reach, slack and count of this trial equals that of
``eco-trial-3-way``, as it should on the same base and edits. The eight
nets are the three new ones, the event, the clock leaf, the inverted reset
and the cluster's two tie nets. The new register ``spare_c27_flop0`` is on
no scan chain, so its stuck-at faults are not tested.

The partition's bench and reference model were left as they were, as in
``eco-trial-3``, and the bench fails on the top's corrected count in the
``fence`` and ``park`` runs::

    FAIL  bench        13 of 15 items passed, 46 s
    30557337 ERROR read 038: 00000007, expected 00000005 (mask ffffffff)
    23757337 ERROR read 038: 00000002, expected 00000001 (mask ffffffff)

The shipped top was also merged again with the changed partition (``make
eco-slice ECO=tests/eco/merge-only.eco WAY_ECO=trial-way``), which took no
spare and routed no net.

Refused edits
-------------

The stage refused ``tests/eco/refused.eco`` (``make eco-refuse-case``) with
the same lines as in ``eco-trial-3``::

    ECO refused: line 5: evt_corrected$_SDFF_PP0_ is not a spare cell
    ECO refused: line 6: there is no cell spare_c99_nand0
    ECO refused: line 8: spare_c27_nand0 is taken twice
    ECO refused: net spare_c27_low gets 2 drivers
    ECO refused: spare_c05_flop0/D is 146.74 um from the nearest other pin of net _15039_ (_26121_/Y), beyond the reach of 30 um

It refused the partition's trial again on its own result (``make eco-way``
with ``BASE`` at the ECO's results and ``NAME=trial-way-twice``), because
its spares and nets are then in use::

    ECO refused: line 6: spare_c27_flop0 is not a free spare: its CLK is on clknet_leaf_14_core_clk
    ECO refused: line 10: net eco_corrected_n already exists

``make eco-abstract-case`` failed a pin of the abstract moved by 0.144 um,
as it must.

Spare reach
-----------

The spare report ran through its make targets on the shipped DEFs (20 um
reach, and at the top the hub judged 10.8 um inside the channels with the
trunk kept 1.0 um clear)::

    spares: 38 clusters, 570 cells, 66.5 um2, 2.68% of 16157 own cells' 2482.9 um2
    spares: ok: farthest cell input200 lies 8.4 um from its nearest cluster, limit 20.0 um
    spares: all met

    spares: 54 clusters, 810 cells, 94.5 um2, 2.88% of 21135 own cells' 3275.3 um2
    spares: ok: farthest cell u_overflow_bank.gen_entry\[12\].stored_key\[0\]$_SDFF_PP0_ lies 17.0 um from its nearest cluster, limit 20.0 um
    spares: ok: 20 trunk buffers, the nearest cluster 2.3 um from clock_arm_u_way0_middle_buffer, at least 1.0 um
    spares: all met

Both failing cases failed a copy of the DEF with one cluster left, as they
must (170.0 um in the partition and 176.3 um at the top). The top's hub now
reaches 17.0 um, against 16.9 um in run ``spares-1`` and 16.8 um on the
1.3 GHz grade's top (``eco-trial-1300``).

Results
-------

Slacks are the sign-off command's, in the functional mode. Those of the
bases come from the slack-only runs above. The release 1.4 columns are those
of ``eco-trial-3``.

.. list-table:: Top
   :header-rows: 1

   * - Figure
     - Release 1.5 base
     - Release 1.5 ECO
     - Release 1.4 base
     - Release 1.4 ECO
   * - Spares taken
     -
     - ``spare_c02_inv0``
     -
     - ``spare_c06_inv0``
   * - Farthest spare pin from its net (um)
     -
     - 7.78
     -
     - 12.22
   * - Worst setup SS, FF (ps)
     - 48.5, 242.6
     - 48.5, 242.6
     - 52.4, 245.4
     - 52.4, 245.4
   * - Worst hold SS, FF (ps)
     - 24.3, 7.0
     - 24.3, 7.0
     - 28.3, 7.6
     - 28.3, 7.6
   * - Changed path, setup SS, FF (ps)
     - 1789.0, 1894.4
     - 1773.8, 1886.5
     - 1840.4, 1918.0
     - 1795.2, 1899.6
   * - Changed path, hold SS, FF (ps)
     - 141.5, 59.5
     - 159.2, 67.3
     - 105.2, 39.9
     - 135.1, 55.1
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
     - Release 1.5 base
     - Release 1.5 ECO
     - Release 1.4 base
     - Release 1.4 ECO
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
     - 48.6, 195.9
     - 48.6, 195.9
     - 48.6, 195.9
     - 48.6, 195.9
   * - Worst hold SS, FF (ps)
     - 32.0, 12.8
     - 32.0, 13.1
     - 32.0, 12.8
     - 32.0, 13.1
   * - Changed path, setup SS, FF (ps)
     - 236.1, 343.3
     - 143.5, 300.3
     - 236.1, 343.3
     - 143.5, 300.3
   * - Changed path, hold SS, FF (ps)
     - 80.5, 47.3
     - 85.5, 36.0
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
input of ``evt_corrected`` in the partition. The top's path loses 15.2 ps
of setup at SS, against 45.2 ps in ``eco-trial-3``, because the spare
stands 7.8 um from its two pins in place of 12, and it gains 17.8 ps of
hold at SS and 7.9 ps at FF. Eight other endpoints' setup slacks at SS
moved by 0.1 ps or more, seven of them in the register port and its
outputs and one at the ``upd_result[10]`` pin of ``u_way1`` (0.2 ps). The
largest loss was 1.7 ps at the ``reg_rdata[10]`` output, which keeps
1787.2 ps. No endpoint lost hold. In the partition 47 endpoints' setup slacks at SS moved by 0.1 ps
or more, as in ``eco-trial-3``, and the largest loss outside the changed
path was again 2.9 ps of setup at ``hits_at[1]``, which keeps 190.7 ps. The
new flop's own D input has 220.2 ps of setup at SS and 46.8 ps of hold at
FF.

What was not checked
--------------------

The trials ran only the checks listed above, so neither is signed off.
Design, coverage, mutants, gate-level simulation, crossings, clocks, power,
drop and flat timing were not run on the ECOs. The partition's bench was not
patched, so the partition ECO has no passing bench run. The top merged with
the changed partition was built but not judged. The DRC deck ran on a sample
of windows (36 of 121 in the partition, 168 of 840 at the top), and markers
in the rules that stock blocks break too were left out by the command. The
top's DRC and LVS took the partition as given in the hand-off and did not
check inside it, and LVS traced metal to pins with no device extraction, as
ASAP7 has no LVS deck. The partition's base was not signed off again in
this build folder: the top's checks read the release run's partition report.
The RTL check of the partition rests on random cycles for 119 of 9,316
compare points, the memories' address pins.
