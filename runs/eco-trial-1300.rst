Metal-only ECO trials on the 1.3 GHz grade
==========================================

The 1.3 GHz grade's slice top ``emt_slice`` and its partition ``emt_way``
were changed in metal alone with the two trial changes of runs
``eco-trial-1`` to ``eco-trial-3``. At the top ``reg_irq`` is driven low
while an interrupt is raised (run ``eco-trial-1300-top``), and in the
partition each corrected event is held for two cycles (run
``eco-trial-1300-way``). Both ECOs pass the structure, frozen, equivalence,
LVS, routing, electrical, parasitics, slack, RTL and DRC checks of the
sign-off command under the grade's ECO configurations
(``emt_slice-1300.eco`` and ``emt_way-1300.eco``), with no cell added,
removed, resized or moved, and the worst setup and hold of each level did
not move.

The bases are the grade's routed layouts in its build folder, the
partition of run ``emt_way-1300-route-4b`` (routed DEF sha256
``f3272a39``) and the grade's top built on that partition's views (routed
DEF sha256 ``3218cd7c``), which has no run record yet. The ECO stages ran
in a worktree of ``f2631e3``, whose RTL, constraints, flow, tool settings
and sign-off configurations equal those of ``d4fd348``, where the
partition was laid out. They had a build folder of their own and read the
bases in place with ``BASE``. Nothing in the grade's build folder was written or built
again. The top's stage, synthesis and sign-off took the partition's views
from a copy of the grade's hand-off, and the partition's report from a copy
of its sign-off report, both equal to the originals by sha256. That report
reads SIGNOFF FAIL on its record check alone, as the grade's partition has
no row in the sign-off record yet, and every other check passed or had
nothing to judge.

The RTL and bench patches under ``eco/trial-top/`` and ``eco/trial-way/``
apply to the grade unchanged, since the grades share the RTL. The spares
and nets of the 1.2 GHz ECO files do not exist or mean something else in
the grade's layouts, so the grade has its own ECO files,
``tests/eco/trial-top-1300.eco``, ``tests/eco/trial-way-1300.eco`` and
``tests/eco/refused-1300.eco``, chosen from the grade's routed DEFs as
``eco-trial-3`` chose them. The patched copy used to take the 1.2 GHz
design descriptions in every grade, which name an 833 ps clock. It now
starts from the grade's own (``designs/emt_slice-1300.json`` and
``designs/emt_way-1300.json``, 769 ps), which ``flow/grade_1200.mk`` and
``flow/grade_1300.mk`` name.

The commands were these, with ``B`` the ECO build folder and ``G`` the
grade's build folder::

    make GRADE=1300 BUILD=$B eco-source ECO_NAME=trial-way
    make GRADE=1300 BUILD=$B ECO_THREADS=4 eco-synth-way NAME=trial-way
    make GRADE=1300 BUILD=$B ECO_THREADS=4 LAYOUT_THREADS=4 eco-way \
        ECO=tests/eco/trial-way-1300.eco NAME=trial-way \
        BASE=$G/emt_way/flow/results/asap7/emt_way/base ECO_WAY_BASE_VIEWS=$G/handoff/emt_way
    signoff run signoff/emt_way-1300.eco.toml -D eco=trial-way \
        -D way_final=$B/eco/trial-way/emt_way/results/asap7/emt_way/trial-way \
        -D way_synth=$B/eco/trial-way/synth/emt_way.v -D way_design=$B/eco/trial-way/emt_way.json \
        -D way_base=$G/emt_way/flow/results/asap7/emt_way/base \
        --only structure,frozen,equiv,lvs,routing,electrical,parasitics,slack,rtl -j 4 --out $B/signoff-eco-way

The top ran the same way with ``trial-top``, ``eco-synth-slice``,
``eco-slice`` and ``BASE`` at the grade's top, and its sign-off was given
``slice_final``, ``slice_synth``, ``slice_design``, ``slice_base``,
``way_views``, ``way_report`` and ``slice_lef``. DRC ran at each level in a
run of its own (``--only drc``) after the nine checks, with its own
``--out`` folder. Each stage took under 30 seconds, because only the
touched nets are routed again.

Interrupt polarity at the top
-----------------------------

The RTL inverts the output of ``u_reg_port.u_irq_sync`` at the port. In the
grade's top the register's output inverter ``_15440_`` drives ``net148``
straight into the port's output buffer ``output148``, and ``output148``
drives the port through four hold buffers (``hold9511``, ``hold14465``,
``hold15813`` and ``hold14466``). No hold buffer lies between the inverter
and the output buffer, as in release 1.3's top of ``eco-trial-2``, so the
spare goes on ``net148`` in front of ``output148``. The cells lie at the lower edge of the
top near x = 153.5 um. The two inverters of cluster 2 are the nearest, 6.3
and 6.5 um from ``_15440_/Y``, and those of the next cluster are 17 um
away. The ECO takes ``spare_c02_inv0``, the spare that ``eco-trial-2`` took on
a net of the same name, and leaves ``spare_c02_inv1`` free::

    reach spare_c02_inv0/A on net148: 6.48 um to _15440_/Y
    reach spare_c02_inv0/Y on eco_irq_n: 7.62 um to output148/A
    [INFO FLW-1004] Nets to route again: eco_irq_n, net148, spare_c02_low
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1007] ECO: 1 spares taken, 3 nets routed again.

The nine checks ran in one run and DRC in a run of its own after them, so
each time below counts from the start of its own run::

    PASS  structure    6 of 6 items passed, 42 s
    PASS  frozen       5 of 5 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 86 s
    PASS  parasitics   3 of 3 items passed, 192 s
    PASS  electrical   13 of 13 items passed, 193 s
    PASS  slack        42 of 42 items passed, 193 s
    PASS  routing      6 of 6 items passed, 258 s
    PASS  rtl          6 of 6 items passed, 259 s
    PASS  lvs          7 of 7 items passed, 272 s

    PASS  drc          3 of 3 items passed, 1873 s

The equivalence and RTL checks proved all 69 outputs and 4,152 register
next states equal to the synthesized patched RTL and to the patched RTL.
The bench ran on the patched RTL with the grade's 769 ps clock. With the
base's own bench every run fails on the new polarity, and with the bench
patch all runs pass (16 of 16 items, 48 s)::

    FAIL  bench        0 of 12 items passed, 46 s
    15237 ERROR reg_irq 1 during the register reset

Corrected event in the partition
--------------------------------

The RTL holds ``evt_corrected`` high for the cycle of a corrected read and
the next, with a new register that keeps the event of the cycle before and
needs no reset of its own. In the grade's partition the event arrives on
``_14720_``, driven by ``remap5099``, at the D input of
``evt_corrected$_SDFF_PP0_``, which is clocked from
``clknet_leaf_13_core_clk`` (six sinks). Cluster 28 is now the nearest, its
flop 6.5 um from the register's D input, and cluster 27, which the 1.2 GHz
trials took, lies 15.9 um away. The inverted core reset nearest the
cluster's OAI gate is ``net6014``, three inversions from the ``core_rst_n``
port, a buffer's output that feeds the B inputs of thirteen NOR gates. The
flop keeps the event, the inverter makes its complement, and the OAI gate
joins the complement, the inverted reset and the flop's ``QN`` into the
register's D input::

    reach spare_c28_flop0/D on _14720_: 4.21 um to spare_c28_inv0/A
    reach spare_c28_flop0/CLK on clknet_leaf_13_core_clk: 4.84 um to lookup_at\[5\]$_SDFF_PP0_/CLK
    reach spare_c28_flop0/QN on eco_corrected_before_n: 2.09 um to spare_c28_oai0/B2
    reach spare_c28_inv0/A on _14720_: 4.21 um to spare_c28_flop0/D
    reach spare_c28_inv0/Y on eco_corrected_n: 3.04 um to spare_c28_oai0/A1
    reach spare_c28_oai0/A1 on eco_corrected_n: 3.04 um to spare_c28_inv0/Y
    reach spare_c28_oai0/A2 on eco_corrected_n: 3.10 um to spare_c28_inv0/Y
    reach spare_c28_oai0/B1 on net6014: 0.48 um to _19092_/B
    reach spare_c28_oai0/B2 on eco_corrected_before_n: 2.09 um to spare_c28_flop0/QN
    reach spare_c28_oai0/Y on eco_corrected_stretched: 5.44 um to evt_corrected$_SDFF_PP0_/D
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1007] ECO: 3 spares taken, 8 nets routed again.
    the abstract /var/cache/wt-eco1300-build/grade_1300/eco/trial-way/handoff/emt_way/emt_way.lef equals the base's

::

    PASS  structure    6 of 6 items passed, 40 s
    PASS  frozen       5 of 5 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 75 s
    PASS  lvs          7 of 7 items passed, 77 s
    PASS  routing      6 of 6 items passed, 93 s
    PASS  parasitics   3 of 3 items passed, 114 s
    PASS  electrical   13 of 13 items passed, 114 s
    PASS  slack        36 of 36 items passed, 115 s
    PASS  rtl          7 of 7 items passed, 209 s

    PASS  drc          3 of 3 items passed, 302 s

The eight nets are the three new ones, the event, the clock leaf, the
inverted reset and the cluster's two tie nets. The new register
``spare_c28_flop0`` is on no scan chain, so its stuck-at faults are not
tested.

The partition's bench and reference model were left as they were, as in
``eco-trial-3``, and the bench fails on the top's corrected count in the
``fence`` and ``park`` runs::

    FAIL  bench        13 of 15 items passed, 47 s
    30617337 ERROR read 038: 00000007, expected 00000005 (mask ffffffff)
    23569337 ERROR read 038: 00000002, expected 00000001 (mask ffffffff)

The grade's top was also merged again with the changed partition (``make
eco-slice ECO=tests/eco/merge-only.eco WAY_ECO=trial-way``), which took no
spare and routed no net.

Refused edits
-------------

The stage refused ``tests/eco/refused-1300.eco`` on the grade's partition
(``make eco-refuse-case ECO_REFUSE_CASE=tests/eco/refused-1300.eco``).
Cluster 5 is still the farthest from the ``evt_corrected`` register::

    ECO refused: line 5: evt_corrected$_SDFF_PP0_ is not a spare cell
    ECO refused: line 6: there is no cell spare_c99_nand0
    ECO refused: line 8: spare_c28_nand0 is taken twice
    ECO refused: net spare_c28_low gets 2 drivers
    ECO refused: spare_c05_flop0/D is 154.04 um from the nearest other pin of net _14720_ (remap5099/Y), beyond the reach of 30 um
    ECO refused: spare_c05_flop0/CLK is 152.79 um from the nearest other pin of net clknet_leaf_13_core_clk (lookup_at\[5\]$_SDFF_PP0_/CLK), beyond the reach of 30 um
    ECO refused: spare_c05_flop0/QN is 149.81 um from the nearest other pin of net eco_far (spare_c28_nand0/A), beyond the reach of 30 um
    ECO refused: spare_c28_nand0/A is 149.81 um from the nearest other pin of net eco_far (spare_c05_flop0/QN), beyond the reach of 30 um

It refused the partition's trial again on its own result, because its
spares and nets are then in use::

    ECO refused: line 6: spare_c28_flop0 is not a free spare: its CLK is on clknet_leaf_13_core_clk
    ECO refused: line 7: spare_c28_inv0 is not a free spare: its A is on _14720_
    ECO refused: line 8: spare_c28_oai0 is not a free spare: its A1 is on eco_corrected_n
    ECO refused: line 10: net eco_corrected_n already exists
    ECO refused: line 11: net eco_corrected_before_n already exists
    ECO refused: line 12: net eco_corrected_stretched already exists

``make eco-abstract-case`` failed a pin of the grade's abstract moved by
0.144 um, as it must.

Spare reach
-----------

``make GRADE=1300 BUILD=G spares-way spares-slice -n`` showed that make
would synthesize and lay out both levels of the grade's build folder again,
because the worktree's checkout gave the sources newer dates than the
build. The targets were therefore not run, and ``scripts/spare_report.py``
was run directly on the grade's routed DEFs with the targets' arguments
(20 um reach, and at the top the hub judged 10.8 um inside the channels
with the trunk kept 1.0 um clear)::

    spares: 38 clusters, 570 cells, 66.5 um2, 2.61% of 16591 own cells' 2544.1 um2
    spares: ok: farthest cell rebuffer2986 lies 8.6 um from its nearest cluster, limit 20.0 um
    spares: all met

    spares: 54 clusters, 810 cells, 94.5 um2, 2.81% of 21946 own cells' 3365.6 um2
    spares: ok: farthest cell remap4527 lies 16.8 um from its nearest cluster, limit 20.0 um
    spares: ok: 21 trunk buffers, the nearest cluster 2.6 um from clock_arm_u_way0_middle_buffer, at least 1.0 um
    spares: all met

The report failed a copy of the grade's partition DEF with one cluster
left, as it must (``farthest cell ... lies 168.6 um from its nearest
cluster``). The grade's layouts reach as far as release 1.4's (8.6 um in
the partition and 16.9 um in the hub, run ``spares-1``).

Results
-------

Slacks are the sign-off command's, in the functional mode. Those of the
bases come from slack-only runs of the command on the bases, made within
these runs with the grade's configurations (``emt_way-1300`` and
``emt_slice-1300``). The 1.2 GHz columns are those of ``eco-trial-3``.

.. list-table:: Top
   :header-rows: 1

   * - Figure
     - 1.3 GHz base
     - 1.3 GHz ECO
     - 1.2 GHz base
     - 1.2 GHz ECO
   * - Spares taken
     -
     - ``spare_c02_inv0``
     -
     - ``spare_c06_inv0``
   * - Farthest spare pin from its net (um)
     -
     - 7.62
     -
     - 12.22
   * - Worst setup SS, FF (ps)
     - 38.6, 216.7
     - 38.6, 216.7
     - 52.4, 245.4
     - 52.4, 245.4
   * - Worst hold SS, FF (ps)
     - 22.5, 9.1
     - 22.5, 9.1
     - 28.3, 7.6
     - 28.3, 7.6
   * - Changed path, setup SS, FF (ps)
     - 1798.5, 1899.4
     - 1764.9, 1886.1
     - 1840.4, 1918.0
     - 1795.2, 1899.6
   * - Changed path, hold SS, FF (ps)
     - 132.5, 55.0
     - 150.6, 65.6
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
     - 1.3 GHz base
     - 1.3 GHz ECO
     - 1.2 GHz base
     - 1.2 GHz ECO
   * - Spares taken
     -
     - ``spare_c28_flop0``, ``spare_c28_inv0``, ``spare_c28_oai0``
     -
     - ``spare_c27_flop0``, ``spare_c27_inv0``, ``spare_c27_oai0``
   * - Farthest spare pin from its net (um)
     -
     - 5.44
     -
     - 9.23
   * - Worst setup SS, FF (ps)
     - 32.0, 162.7
     - 32.0, 162.7
     - 48.6, 195.9
     - 48.6, 195.9
   * - Worst hold SS, FF (ps)
     - 21.9, 12.7
     - 21.9, 12.7
     - 32.0, 12.8
     - 32.0, 13.1
   * - Changed path, setup SS, FF (ps)
     - 145.5, 273.6
     - 72.9, 239.5
     - 236.1, 343.3
     - 143.5, 300.3
   * - Changed path, hold SS, FF (ps)
     - 83.0, 28.5
     - 78.4, 33.2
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
input of ``evt_corrected`` in the partition. The top's path loses 33.7 ps
of setup at SS, against 45.2 ps in ``eco-trial-3``, because the spare
stands 6.5 and 7.6 um from its two pins in place of 12. Its hold gained
18.1 ps at SS and 10.6 ps at FF. Only endpoints of the register port moved
otherwise, by 1.3 ps at most (setup of the ``reg_rdata[2]`` output at SS,
which keeps 1824.9 ps), and none lost hold.

The partition's path loses 72.5 ps of setup at SS and keeps 72.9 ps, well
above the grade's 10 ps for metal-only changes. Its worst path starts at
the ``core_rst_n`` port in both, and in the ECO it runs through
``net6014`` and the OAI gate. The new flop's own D input has 140.8 ps of
setup at SS and 24.3 ps of hold at FF. Outside the changed path 115
endpoints' setup slacks at SS moved by 0.1 ps or more, as the event, the
clock leaf and the inverted reset gained loads. The largest loss was 1.7 ps
of setup at ``data_e4[1][17]``, which keeps 132.5 ps. The flops on the
clock leaf that the spare flop joined lost up to 1.3 ps of hold at SS and
0.7 ps at FF (``lookup_at[5]`` scan input, 20.1 ps left at FF), because
the leaf's arrival came later.

What was not checked
--------------------

The trials ran only the checks listed above, so neither is signed off.
Design, coverage, mutants, gate-level simulation, crossings, clocks,
power, drop and the grade's flat timing were not run on the ECOs. The
partition's bench was not patched, so the partition ECO has no passing
bench run. The top merged with the changed partition was built but not
judged. The DRC deck ran on a sample of windows (36 of 121 in the
partition, 168 of 840 at the top), and markers in the rules that stock
blocks break too were left out by the command. The top's DRC and LVS took the partition as given
in the grade's hand-off and did not check inside it, and LVS traced metal
to pins with no device extraction, as ASAP7 has no LVS deck. The grade's
top had no sign-off report of its own when these runs were made, and the
partition's base report reads SIGNOFF FAIL on its record check, as said
above. The RTL check of the partition rests on random cycles for 118 of
9,316 compare points, the memories' address pins.
