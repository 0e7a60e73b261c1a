Metal-only ECO trials on the 1.3 GHz grade, second run
======================================================

The 1.3 GHz grade's slice top ``emt_slice`` and its partition ``emt_way``
were changed in metal alone again, now on the grade's layouts of release
1.6, with the trial changes of ``eco-trial-1300``. The top is the released
one of run ``emt_slice-1300-route-9``, whose clock root area is opened to
decap and fill before detailed routing. At the top ``reg_irq`` is driven
low while an interrupt is raised (run ``eco-trial-1300-2-top``), and in the
partition each corrected event is held for two cycles (run
``eco-trial-1300-2-way``). Neither ECO added, removed, resized or moved a
cell, and the worst setup and hold of each level did not move. The top's
ECO passes all ten checks of the sign-off command under the grade's ECO
configuration, LVS included. The partition's ECO passes the nine checks
other than DRC with the figures of the first version, and its DRC was not
run again.

A first version of this record was made on the superseded top of run
``emt_slice-1300-route-8`` (DEF ``efdf7fa1``). There the top's ECO and its
base failed LVS on 13 n-wells without a tap in the clock root area, the
spare report failed its trunk clearance with a cluster 0.1 um from
``clock_arm_u_way1_middle_buffer``, and the top's worst setup and hold were
22.5 and 6.7 ps at SS and FF.

The bases are the grade's release 1.6 layouts, the partition with routed
DEF SHA-256 ``dfc8bd03`` and the top with ``7b16ded7``, read in the copy of
the development build that ``cross-boundary-1300-2`` prepared. The copy's
partition netlist and typical timing view had been written again from the
partition's routed DEF there, and the top's sign-off runs read that view.
No layout of the copy was built again, and the ECO stages wrote only under
``build/grade_1300/eco/``. ``eco-trial-1300`` ran on the partition of run
``emt_way-1300-route-4b`` (DEF ``f3272a39``) and on the grade's route-2 top
(DEF ``3218cd7c``), not on release 1.5's top of run
``emt_slice-1300-route-3``, and its figures are the "before" columns below.

The RTL and bench patches under ``eco/trial-top/`` and ``eco/trial-way/``
apply unchanged. The partition's ECO file ``tests/eco/trial-way-1300.eco``
and the refused file ``tests/eco/refused-1300.eco`` still name the right
cells and nets: the corrected event still arrives on ``_14720_`` from
``remap5099``, the register is still clocked from
``clknet_leaf_13_core_clk``, and ``net6014`` is still the inverted core
reset, three inversions from the port. The spare of the top's file of
``eco-trial-1300`` no longer fits a release 1.6 top. The register's output
inverter is now ``_14816_``, which drives ``net148`` into ``output148``
near x = 161 um, and the inverter of cluster 2 lies 12.3 and 11.0 um from
the two pins, where that of cluster 3 lies 8.0 and 7.1 um away. The edits
of ``tests/eco/trial-top-1300.eco`` were therefore rewritten to take
``spare_c03_inv0``, and its comment names the new inverter. The cells and
nets are the same on the route-9 top as on the route-8 top, for which the
file was first rewritten.

Commands
--------

From the worktree's root, with ``STAMPS`` the ``-o`` options of
``cross-boundary-1300-2`` and ``G`` the grade's build folder
``build/grade_1300``, in this order. The ECO stages and the sign-off runs
of the top ran first, so that the top's DRC could start early. Each
sign-off run has its own output folder, and only one ran at a time::

    make GRADE=1300 $STAMPS eco-source ECO_NAME=trial-way
    make GRADE=1300 $STAMPS ECO_THREADS=4 eco-synth-way NAME=trial-way
    make GRADE=1300 $STAMPS ECO_THREADS=4 LAYOUT_THREADS=4 eco-way ECO=tests/eco/trial-way-1300.eco NAME=trial-way
    make GRADE=1300 $STAMPS eco-source ECO_NAME=trial-top
    make GRADE=1300 $STAMPS ECO_THREADS=4 eco-synth-slice NAME=trial-top
    make GRADE=1300 $STAMPS ECO_THREADS=1 LAYOUT_THREADS=1 eco-slice ECO=tests/eco/trial-top-1300.eco NAME=trial-top

    NINE=structure,frozen,equiv,lvs,routing,electrical,parasitics,slack,rtl
    WAY="-D eco=trial-way -D way_final=$G/eco/trial-way/emt_way/results/asap7/emt_way/trial-way \
        -D way_synth=$G/eco/trial-way/synth/emt_way.v -D way_design=$G/eco/trial-way/emt_way.json"
    TOP="-D eco=trial-top -D slice_final=$G/eco/trial-top/emt_slice/results/asap7/emt_slice/trial-top \
        -D slice_synth=$G/eco/trial-top/synth/emt_slice.v -D slice_design=$G/eco/trial-top/design.json"
    signoff run signoff/emt_slice-1300.eco.toml $TOP --only $NINE -j 3 --out build/signoff-eco1300-2-top
    signoff run signoff/emt_slice-1300.eco.toml $TOP --only drc -j 3 --out build/signoff-eco1300-2-top-drc
    signoff run signoff/emt_way-1300.eco.toml $WAY --only $NINE -j 3 --out build/signoff-eco1300-2-way
    signoff run signoff/emt_slice-1300.toml --only slack -j 3 --out build/signoff-eco1300-2-top-base
    signoff run signoff/emt_way-1300.toml --only slack -j 3 --out build/signoff-eco1300-2-way-base
    signoff run signoff/emt_slice-1300.eco.toml $TOP --only bench -j 3 --out build/signoff-eco1300-2-top-bench
    signoff run signoff/emt_slice-1300.eco.toml $TOP -D slice_design=$G/eco/trial-top/own-bench.json \
        --only bench -j 3 --out build/signoff-eco1300-2-top-own-bench
    signoff run signoff/emt_way-1300.eco.toml $WAY --only bench -j 3 --out build/signoff-eco1300-2-way-bench
    signoff run signoff/emt_slice-1300.eco.toml -D eco=merge-base \
        -D slice_final=$G/eco/merge-base/emt_slice/results/asap7/emt_slice/merge-base \
        --only lvs -j 3 --out build/signoff-eco1300-2-base-lvs

Beside the sign-off runs, on one thread and in this order::

    python3 scripts/eco_design.py --base designs/emt_slice-1300.json --copy $G/eco/trial-top/src --own-bench \
        --out $G/eco/trial-top/own-bench.json
    make GRADE=1300 $STAMPS ECO_THREADS=1 LAYOUT_THREADS=1 eco-slice ECO=tests/eco/merge-only.eco NAME=merge-base
    make GRADE=1300 $STAMPS ECO_THREADS=1 eco-refuse-case ECO_REFUSE_CASE=tests/eco/refused-1300.eco
    make GRADE=1300 $STAMPS eco-abstract-case
    ! make GRADE=1300 $STAMPS ECO_THREADS=1 LAYOUT_THREADS=1 eco-way ECO=tests/eco/trial-way-1300.eco \
        NAME=trial-way-twice BASE=$G/eco/trial-way/emt_way/results/asap7/emt_way/trial-way
    make GRADE=1300 $STAMPS ECO_THREADS=1 LAYOUT_THREADS=1 eco-slice ECO=tests/eco/merge-only.eco WAY_ECO=trial-way
    make GRADE=1300 $STAMPS spares-way spares-slice spares-way-case spares-slice-case

The sign-off runs used three cores and left one for this work and for the
other records' steps. The first version's DRC run on the partition ECO
(``--only drc`` with ``$WAY``) was not repeated, because the top's DRC took
most of the time available.

.. list-table:: Run times (s)
   :header-rows: 1

   * - Step
     - Partition
     - Top
   * - Patched copy and synthesis of the changed RTL
     - 3
     - 4
   * - ECO stage
     - 22
     - 30 (one thread)
   * - Slack-only run on the base
     - 93
     - 177
   * - Nine checks on the ECO
     - 209
     - 271
   * - DRC on the ECO
     - not run
     - 2,127
   * - Bench runs
     - 48
     - 56 and 52

The merge with the changed partition took 21 s and the merge of the base
23 s, both on one thread, the refusal case 2 s, and the spare reports 3 s.

Interrupt polarity at the top
-----------------------------

The RTL inverts the output of ``u_reg_port.u_irq_sync`` at the port. In the
release 1.6 top the register's ``QN`` drives the inverter ``_14816_``, which
drives ``net148`` straight into the port's output buffer ``output148``, and
``output148`` drives the port through one hold buffer (``hold14579``),
where the route-2 top had four. The spare goes on ``net148`` in front of
``output148``, as in ``eco-trial-1300``. The cells lie at the lower edge of
the top near x = 161 um::

    reach spare_c03_inv0/A on net148: 7.99 um to _14816_/Y
    reach spare_c03_inv0/Y on eco_irq_n: 7.07 um to output148/A
    [INFO FLW-1004] Nets to route again: eco_irq_n, net148, spare_c03_low
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1007] ECO: 1 spares taken, 3 nets routed again.

The nine checks ran in one run and DRC in a run of its own after them, so
each time below counts from the start of its own run::

    PASS  structure    6 of 6 items passed, 37 s
    PASS  frozen       5 of 5 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 95 s
    PASS  electrical   13 of 13 items passed, 211 s
    PASS  parasitics   3 of 3 items passed, 212 s
    PASS  slack        42 of 42 items passed, 213 s
    PASS  rtl          6 of 6 items passed, 233 s
    PASS  lvs          7 of 7 items passed, 237 s
    PASS  routing      6 of 6 items passed, 267 s

::

    PASS  drc          3 of 3 items passed, 2127 s

The equivalence and RTL checks proved all 69 outputs and 4,154 register
next states equal to the synthesized patched RTL and to the patched RTL.
The bench ran on the patched RTL with the grade's 769 ps clock. With the
base's own bench every run fails on the new polarity, and with the bench
patch all runs pass (16 of 16 items, 55 s)::

    FAIL  bench        0 of 12 items passed, 50 s
    15237 ERROR reg_irq 1 during the register reset

Wells in the clock root area
----------------------------

On the route-8 top the LVS check found 13 n-wells without a tap, all in the
clock root area, (170.826, 55.320) to (179.148, 66.450) um in the tree log,
and the base failed in the same way. The route-9 top opens that area to
decap and fill before detailed routing, and the ECO's LVS run now passes
its wells item with the rest::

    wells: 0 n-wells reach no tap (fill every row)
    opens: 0 of 22432 nets open

The base was also written to GDS as it stands, by the ECO stage with an
empty file (``NAME=merge-base``), whose DEF equals ``7b16ded7``, and its LVS
was run alone. It passes as well (7 of 7 items, 209 s), so the fix of the
root area holds for the base and the ECO alike.

Note that the copied build holds no sign-off of these layouts. Its grade
reports ``signoff-way/report.json`` and ``signoff-slice/report.json`` were
written before release 1.6's layouts and name release 1.5's DEFs
(``f3272a39`` for the partition and ``0fc747f3`` for the top). The top's
sign-off runs above read the partition's report from that folder through
the grade configuration's ``way_report``, so the partition status that they
took is that of release 1.5's partition. They read the partition's abstract,
GDS and timing views from ``build/grade_1300/handoff/emt_way``, whose
typical view had been written again from ``dfc8bd03``. The slack-only runs
read the routed results of ``7b16ded7`` and ``dfc8bd03``, and the frozen
checks compare DEFs only. The grade's ``6_final.gds`` files of both levels
are as new as their routed DEFs or newer in the copy.

Corrected event in the partition
--------------------------------

The RTL holds ``evt_corrected`` high for the cycle of a corrected read and
the next, with a new register that keeps the event of the cycle before and
needs no reset of its own. The flop keeps the event, the inverter makes its
complement, and the OAI gate joins the complement, the inverted reset
``net6014`` and the flop's ``QN`` into the register's D input. Cluster 28
is still the nearest, and every reach equals that of ``eco-trial-1300``::

    reach spare_c28_flop0/D on _14720_: 4.21 um to spare_c28_inv0/A
    reach spare_c28_flop0/CLK on clknet_leaf_13_core_clk: 4.84 um to lookup_at\[5\]$_SDFF_PP0_/CLK
    reach spare_c28_oai0/B1 on net6014: 0.48 um to _19092_/B
    reach spare_c28_oai0/Y on eco_corrected_stretched: 5.44 um to evt_corrected$_SDFF_PP0_/D
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1007] ECO: 3 spares taken, 8 nets routed again.
    the abstract build/grade_1300/eco/trial-way/handoff/emt_way/emt_way.lef equals the base's

::

    PASS  structure    6 of 6 items passed, 31 s
    PASS  frozen       5 of 5 items passed, 40 s
    PASS  lvs          7 of 7 items passed, 50 s
    PASS  routing      6 of 6 items passed, 91 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  electrical   13 of 13 items passed, 124 s
    PASS  parasitics   3 of 3 items passed, 125 s
    PASS  slack        36 of 36 items passed, 125 s
    PASS  rtl          7 of 7 items passed, 205 s

The stage's result is the same as in the first version of this record,
down to the routed DEF (``2dae31bc``), and so are the partition's slack
figures below.

The eight nets are the three new ones, the event, the clock leaf, the
inverted reset and the cluster's two tie nets. The new register
``spare_c28_flop0`` is on no scan chain, so its stuck-at faults are not
tested.

The partition's bench and reference model were left as they were, and the
bench fails on the top's corrected count in the ``fence`` and ``park``
runs, as in ``eco-trial-1300``::

    FAIL  bench        13 of 15 items passed, 46 s
    30617337 ERROR read 038: 00000007, expected 00000005 (mask ffffffff)
    23569337 ERROR read 038: 00000002, expected 00000001 (mask ffffffff)

The top was also merged again with the changed partition (``make eco-slice
ECO=tests/eco/merge-only.eco WAY_ECO=trial-way``), which took no spare and
routed no net.

Refused edits
-------------

The stage refused ``tests/eco/refused-1300.eco`` with the same lines as in
``eco-trial-1300``, cluster 5 being still the farthest from the
``evt_corrected`` register::

    ECO refused: line 5: evt_corrected$_SDFF_PP0_ is not a spare cell
    ECO refused: line 6: there is no cell spare_c99_nand0
    ECO refused: line 8: spare_c28_nand0 is taken twice
    ECO refused: net spare_c28_low gets 2 drivers
    ECO refused: spare_c05_flop0/D is 154.04 um from the nearest other pin of net _14720_ (remap5099/Y), beyond the reach of 30 um

It refused the partition's trial again on its own result, because its
spares and nets are then in use::

    ECO refused: line 6: spare_c28_flop0 is not a free spare: its CLK is on clknet_leaf_13_core_clk
    ECO refused: line 10: net eco_corrected_n already exists

``make eco-abstract-case`` failed a pin of the grade's abstract moved by
0.144 um, as it must.

Spare reach
-----------

The spare reports ran through their make targets on the release 1.6 DEFs
(20 um reach, and at the top the hub judged 10.8 um inside the channels
with the trunk kept 1.0 um clear). The partition's spares reach as far as
before. At the top every cell lies within 16.0 um of a cluster, and the
trunk buffers now keep their clearance, where the route-8 top failed it
with a cluster 0.1 um from ``clock_arm_u_way1_middle_buffer``::

    spares: 38 clusters, 570 cells, 66.5 um2, 2.62% of 16604 own cells' 2540.8 um2
    spares: ok: farthest cell rebuffer2986 lies 8.6 um from its nearest cluster, limit 20.0 um
    spares: all met

    spares: 54 clusters, 810 cells, 94.5 um2, 2.86% of 21683 own cells' 3305.1 um2
    spares: ok: farthest cell _17734_ lies 16.0 um from its nearest cluster, limit 20.0 um
    spares: ok: 21 trunk buffers, the nearest cluster 2.1 um from clock_arm_u_way2_middle_buffer, at least 1.0 um
    spares: all met

On the route-2 top the nearest cluster was 2.6 um from the arms. Both
failing cases failed a copy of the DEF with one cluster left, as they must
(168.6 um in the partition and 161.2 um at the top).

Results
-------

Slacks are the sign-off command's, in the functional mode, read per
endpoint from the timers' tables (``timing/func/*/sta.tsv``). Those of the
bases come from the slack-only runs above.

.. list-table:: Top
   :header-rows: 1

   * - Figure
     - Release 1.6 base
     - Release 1.6 ECO
     - Route-2 base
     - Route-2 ECO
   * - Spares taken
     -
     - ``spare_c03_inv0``
     -
     - ``spare_c02_inv0``
   * - Farthest spare pin from its net (um)
     -
     - 7.99
     -
     - 7.62
   * - Worst setup SS, FF (ps)
     - 33.7, 214.2
     - 33.7, 214.2
     - 38.6, 216.7
     - 38.6, 216.7
   * - Worst hold SS, FF (ps)
     - 26.9, 9.3
     - 26.9, 9.3
     - 22.5, 9.1
     - 22.5, 9.1
   * - Changed path, setup SS, FF (ps)
     - 1862.9, 1926.2
     - 1830.2, 1912.5
     - 1798.5, 1899.4
     - 1764.9, 1886.1
   * - Changed path, hold SS, FF (ps)
     - 89.1, 33.8
     - 109.6, 44.9
     - 132.5, 55.0
     - 150.6, 65.6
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
   * - LVS
     - passes
     - passes
     -
     - passes
   * - DRC
     -
     - passes
     -
     - passes

.. list-table:: Partition
   :header-rows: 1

   * - Figure
     - Release 1.6 base
     - Release 1.6 ECO
     - ``emt_way-1300-route-4b`` base
     - ``emt_way-1300-route-4b`` ECO
   * - Spares taken
     -
     - ``spare_c28_flop0``, ``spare_c28_inv0``, ``spare_c28_oai0``
     -
     - the same
   * - Farthest spare pin from its net (um)
     -
     - 5.44
     -
     - 5.44
   * - Worst setup SS, FF (ps)
     - 34.9, 167.9
     - 34.9, 167.9
     - 32.0, 162.7
     - 32.0, 162.7
   * - Worst hold SS, FF (ps)
     - 21.4, 12.5
     - 21.4, 12.5
     - 21.9, 12.7
     - 21.9, 12.7
   * - Changed path, setup SS, FF (ps)
     - 143.6, 272.2
     - 68.1, 236.9
     - 145.5, 273.6
     - 72.9, 239.5
   * - Changed path, hold SS, FF (ps)
     - 82.6, 28.4
     - 79.0, 33.4
     - 83.0, 28.5
     - 78.4, 33.2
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
input of ``evt_corrected`` in the partition. The top's path loses 32.7 ps
of setup at SS, against 33.7 ps on the route-2 top, with the spare 8.0 and
7.1 um from its pins, and gains 20.5 ps of hold at SS and 11.1 ps at FF.
Six other endpoints' setup slacks at SS moved by 0.1 ps or more: three
``reg_rdata`` outputs, the command FIFO memory's ``wdata_in[36]`` and the D
inputs of ``key0[20]`` and ``key1[20]`` of the register port. The
``reg_rdata[18]`` output lost the most, 0.7 ps, and keeps 1,845.5 ps. No
endpoint lost hold.

The partition's path loses 75.5 ps of setup at SS and keeps 68.1 ps, above
the grade's 10 ps for metal-only changes, and 4.8 ps less than on
``emt_way-1300-route-4b``. The new flop's own D input has 137.3 ps of setup
at SS and 24.6 ps of hold at FF. Outside the changed path 71 endpoints'
setup slacks at SS moved by 0.1 ps or more, as the event, the clock leaf and
the inverted reset gained loads. The largest loss was 1.9 ps at
``data_e4[1][17]``, which keeps 131.1 ps. The flops on the clock leaf that
the spare flop joined lost up to 1.3 ps of hold at SS and 0.7 ps at FF
(``lookup_at[5]`` scan input, 20.1 ps left at FF).

What was not checked
--------------------

The trials ran only the checks listed above, so neither is signed off.
Design, coverage, mutants, gate-level simulation, crossings, clocks, power,
drop and the grade's flat timing were not run on the ECOs. The partition's DRC was not run
again. The first version's DRC run passed on a partition ECO whose DEF
(``2dae31bc``) equals this one's. The
partition's bench was not patched, so the partition ECO has no passing
bench run. The top merged with the changed partition was built but not
judged. The DRC deck ran on a sample of windows (168 of the top's 840), and
markers in the rules that stock blocks break too were left out by the
command. The top's DRC and LVS took the partition as given in the grade's
hand-off and did not check inside it, and LVS traced metal to pins with no
device extraction, as ASAP7 has no LVS deck. The top's runs read a
partition sign-off report of release 1.5's partition, as noted above. The
RTL check of the partition rests on random cycles for 118 of 9,316 compare
points, the memories' address pins.
