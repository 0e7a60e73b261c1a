Metal-only ECO, first trials at both levels
===========================================

Two small functional changes were made in metal alone on the spare-cell
build of release 1.1, each on a scratch branch that is neither released nor
merged: at the top, ``reg_irq`` driven low while an interrupt is raised
(branch ``eco-trial-top``), and in the partition, each corrected event held
for two cycles (branch ``eco-trial-way``). Both ECOs pass the frozen,
equivalence, RTL, structure, timing, routing, LVS and DRC checks of the
sign-off command at their own level, with no cell added, moved or resized.

The base was rebuilt from commit ``8a6682a`` in a worktree with ``make
base-release RELEASE=8a6682a RELEASED=...`` at four threads, and came out
equal to the released build, which was made at the Makefile's own counts::

    same    23ebd357f35b83c0 emt_way/flow/results/asap7/emt_way/base/6_final.def
    same    60a610550746f722 emt_way/flow/results/asap7/emt_way/base/6_final.v
    same    1390e1a3d0cf4e09 emt_way/flow/results/asap7/emt_way/base/6_final.gds
    same    e8cb3e10897739ee emt_slice/results/asap7/emt_slice/base/6_final.def
    same    3a9add1c1e33dadd emt_slice/results/asap7/emt_slice/base/6_final.v
    same    c9b93cd162f4f36b emt_slice/results/asap7/emt_slice/base/6_final.gds

The GDS files are compared without the dates that each write stamps into
their library and structure records (284 in the top's file). Their plain
sha256 differs between the two builds, and nothing else does. The rebuild
of both levels took 6 minutes 38 seconds.

Interrupt polarity at the top
-----------------------------

The RTL inverts the output of ``u_reg_port.u_irq_sync`` at the port. The
unchanged bench fails every run on it::

    FAIL  bench        0 of 12 items passed, 35 s
    15237 ERROR reg_irq 1 during the register reset
    9113337 ERROR reg_irq 1, expected 0 (status 00000 enable 00100)

With the bench expecting ``reg_irq`` high in reset and low while an
interrupt is raised, all runs pass (16 of 16 items). The ECO puts the spare
inverter ``spare_c02_inv0`` between the register's output inverter and the
port's output buffer ``output148`` (``tests/eco/trial-top.eco``)::

    reach spare_c02_inv0/A on net148: 5.56 um to _14787_/Y
    reach spare_c02_inv0/Y on eco_irq_n: 5.78 um to output148/A
    [INFO FLW-1004] Nets to route again: eco_irq_n, net148, spare_c02_low
    [INFO DRT-0199]   Number of violations = 0.

The sign-off run took the partition's GDS from a drc and lvs run of its own
on the same file::

    PASS  structure    6 of 6 items passed, 27 s
    PASS  frozen       5 of 5 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 69 s
    PASS  parasitics   3 of 3 items passed, 148 s
    PASS  electrical   13 of 13 items passed, 148 s
    PASS  slack        42 of 42 items passed, 150 s
    PASS  rtl          6 of 6 items passed, 162 s
    PASS  routing      6 of 6 items passed, 190 s
    PASS  lvs          7 of 7 items passed, 246 s
    PASS  drc          3 of 3 items passed, 1476 s

Corrected event in the partition
--------------------------------

The RTL holds ``evt_corrected`` high for the cycle of a corrected read and
the next, so that the top's corrected count grows by two for a lone event.
The register of the cycle before has no reset of its own, because the event
that it takes is already cleared in reset. The unchanged bench fails the
fence run on the count::

    FAIL  bench        14 of 15 items passed, 30 s
    30769337 ERROR read 038: 00000007, expected 00000005 (mask ffffffff)

The model then counts each corrected read twice, once when it follows a
corrected read of the same way in the cycle before, and all 15 runs pass.
The ECO (``tests/eco/trial-way.eco``) takes the flop and a NAND of cluster
27, beside the ``evt_corrected`` register. The flop keeps the event
(``_14799_``), and the NAND joins its complement (``_08827_``) with the
flop's ``QN`` into the register's D input. The flop is clocked from
``clknet_leaf_23_core_clk``, which clocks the register too::

    reach spare_c27_flop0/D on _14799_: 6.75 um to _25628_/Y
    reach spare_c27_flop0/CLK on clknet_leaf_23_core_clk: 2.92 um to data_e4\[0\]\[103\]$_SDFF_PP0_/CLK
    reach spare_c27_flop0/QN on eco_corrected_before_n: 3.84 um to spare_c27_nand0/B
    reach spare_c27_nand0/A on _08827_: 3.43 um to _25628_/A
    reach spare_c27_nand0/B on eco_corrected_before_n: 3.84 um to spare_c27_flop0/QN
    reach spare_c27_nand0/Y on eco_corrected_stretched: 6.05 um to evt_corrected$_SDFF_PP0_/D
    the abstract build/eco/trial-way/handoff/emt_way/emt_way.lef equals the base's

::

    PASS  structure    6 of 6 items passed, 32 s
    PASS  frozen       5 of 5 items passed, 40 s
    PASS  equiv        6 of 6 items passed, 47 s
    PASS  lvs          7 of 7 items passed, 76 s
    PASS  routing      6 of 6 items passed, 80 s
    PASS  electrical   13 of 13 items passed, 98 s
    PASS  parasitics   3 of 3 items passed, 99 s
    PASS  slack        36 of 36 items passed, 99 s
    PASS  rtl          7 of 7 items passed, 196 s
    PASS  drc          3 of 3 items passed, 348 s

The new register ``spare_c27_flop0`` is not on a scan chain, so its
stuck-at faults are not tested. The top was merged again with the changed
partition (``make eco-slice ECO=tests/eco/merge-only.eco WAY_ECO=trial-way``),
with the partition's new timing views in its final report.

Results
-------

Slacks are the sign-off command's, in the functional mode. The worst setup
and hold of each level did not move, except hold at FF in the partition,
where the leaf net that the spare flop joined was routed again and
``lookup_at[4]``, another of its sinks, lost 0.9 ps.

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
     - ``spare_c27_flop0``, ``spare_c27_nand0``
   * - Worst setup SS, FF (ps)
     - 49.2, 247.8
     - 49.2, 247.8
     - 54.3, 236.3
     - 54.3, 236.3
   * - Worst hold SS, FF (ps)
     - 25.6, 7.3
     - 25.6, 7.3
     - 26.6, 11.9
     - 26.7, 11.2
   * - Changed path, setup SS, FF (ps)
     - 1834.6, 1914.8
     - 1804.0, 1902.8
     - 162.1, 298.8
     - 138.3, 288.3
   * - Changed path, hold SS, FF (ps)
     - 106.7, 41.9
     - 122.4, 51.3
     - 99.8, 41.5
     - 81.5, 30.6
   * - Frozen: cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - Frozen: nets routed again
     -
     - 3
     -
     - 6
   * - Router markers after the ECO
     -
     - 0
     -
     - 0

The changed path is the output path to ``reg_irq`` at the top, and the D
input of ``evt_corrected`` in the partition. The new flop's own D input has
151.1 ps of setup at SS and 39.1 ps of hold at FF. The six nets of the
partition are the two new ones, the event, its complement, the clock leaf
and the cluster's tie net, which lost two pins, and the router touched no
other net.

The stage refused the file ``tests/eco/refused.eco`` (``make
eco-refuse-case``)::

    ECO refused: line 5: evt_corrected$_SDFF_PP0_ is not a spare cell
    ECO refused: line 6: there is no cell spare_c99_nand0
    ECO refused: line 8: spare_c27_nand0 is taken twice
    ECO refused: net spare_c27_low gets 2 drivers
    ECO refused: spare_c05_flop0/D is 137.05 um from the nearest other pin of net _14799_ (evt_corrected$_SDFF_PP0_/D), beyond the reach of 30 um

and the partition's trial again on its own result, because its spares are
then in use::

    ECO refused: line 5: spare_c27_flop0 is not a free spare: its CLK is on clknet_leaf_23_core_clk
    ECO refused: line 6: spare_c27_nand0 is not a free spare: its A is on _08827_

What was not checked
--------------------

The trials ran only the checks listed above, so neither is signed off.
Bench, coverage, mutants, gate-level simulation, crossings, clocks, power
and drop were not run on the ECOs, and the top merged with the changed
partition was built but not judged. The DRC deck ran on a sample of windows
(36 of 121 in the partition, 168 of 840 at the top), and markers in the
rules that stock blocks break too were left out by the command. The top's
DRC and LVS took the partition as judged by its own run, and LVS traced
metal to pins with no device extraction, as ASAP7 has no LVS deck. The RTL
check of the partition rests on random cycles for 119 of 9,304 compare
points, the memories' address pins. The rebuilt base showed the thread
counts not to matter at four against eight threads only. The partition's
sign-off run was taken on its branch before the branch was rebased onto
``8a6682a``. The commits between changed the bench, the flow and the
documents, not the RTL, and the partition layout that the ECO started from
equals the rebuilt base's. Its bench runs were taken again after the rebase,
with the same result.
