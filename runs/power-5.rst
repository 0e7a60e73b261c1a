Power of the 1.3 GHz grade against the 1.2 GHz grade, release 1.8
==================================================================

The 1.3 GHz grade runs the same RTL and bench as the 1.2 GHz grade, with
``core_clk`` at 0.769 ns instead of 0.833 ns, and its partition and top are
laid out on the grade's settings. This record repeats ``power-4`` on release
1.8's layouts. It splits each level's power on the bench workload into what
the clock alone scales, what the memories' figures add and what the grade's
cells add. Power is counted as in the earlier records: the bench's workload
at the typical corner with extracted parasitics, and a fixed figure for each
memory added to its Liberty power. The specification gives 3 mW for each
table memory and 1 mW for each register file (section Power), and the
grade's locked limits scale them with the clock to 3.25 mW and 1.1 mW.

Release 1.8 builds the 1.2 GHz partition's clock tree from buffers sized by
load (run ``emt_way-route-7``) and drives the 1.3 GHz partition's tree root
from a buffer beside the clock pin (run ``emt_way-1300-route-7``). Both tops
were laid out again on the new partitions.

.. list-table:: Layouts of the record, routed DEFs
   :header-rows: 1

   * - Level
     - Release 1.6 (``power-4``)
     - Release 1.8
   * - ``emt_way``, 1.2 GHz
     - ``1fcadfa2``
     - ``1b01bff0``
   * - ``emt_slice``, 1.2 GHz
     - ``0fc9af7b``
     - ``c8356576``
   * - ``emt_way``, 1.3 GHz
     - ``dfc8bd03``
     - ``af71d0d8``
   * - ``emt_slice``, 1.3 GHz
     - ``efdf7fa1``
     - ``e2375b58``

The layouts were read in a copy of the release build, made from a clean
clone of ``ab4deb8`` by ``make -j4 signoff SIGNOFF_FLAGS=--record`` (run
``release-1.8``), in a worktree of the same commit. No layout was built
again. The tracked files were dated back to before the build's first file,
every content stamp of both grades came out equal, and with the stamps held
by ``-o``, ``make -n`` listed only the power steps below. The release build
wrote the partition's hand-off views from its routed DEF at both grades, so
none had to be written again, as they had for ``power-4``.

All four power figures are the release run's own sign-off power steps
(``build/signoff-way``, ``build/signoff-slice`` and the same under
``build/grade_1300/``), copied once each report existed. No power step was
run alone for this record. In ``power-4`` the 1.2 GHz partition's figure was
the development build's step and the other three were steps run alone.
Every report's verdict is PASS, and the power steps read::

    total: 30.21 mW on the run test=workload, mode func, corner TT
    total: 33.06 mW on the run test=workload, mode func, corner TT
    total: 131.1 mW on the run test=workload, mode func, corner TT
    note: each emt_way counts with the 30.21 mW of its own run
    total: 143.3 mW on the run test=workload, mode func, corner TT
    note: each emt_way counts with the 33.06 mW of its own run

In the full sign-off the top's step takes each partition copy at its own
run's figure, so the top's own power is the slice figure less four times the
partition's. The top's step run alone in ``power-4`` took the partitions at
their Liberty views instead. Because the release run's folders hold both
levels, ``make power-grade`` could run again, and its group and threshold
tables are given below.

Commands
--------

From the worktree's root, with ``S12`` and ``S13`` holding ``-o`` and the
path of each grade's eight content stamps, and ``SIM`` the simulator command
of ``tools/tools.mk`` with three threads in place of four::

    git ls-files | xargs -d '\n' touch -h -d '2026-12-20 00:00:00 UTC'
    make GRADE=1200 $S12 LAYOUT_THREADS=1 SIMULATE="$SIM" build/power_bound/way/slow.tsv \
        build/power_bound/way/fast.tsv build/power_bound/slice/slow.tsv build/power_bound/slice/fast.tsv
    make GRADE=1200 $S12 LAYOUT_THREADS=1 SIMULATE="$SIM" build/power_bound/copies/u_way0.tsv \
        build/power_bound/copies/u_way1.tsv build/power_bound/copies/u_way2.tsv build/power_bound/copies/u_way3.tsv
    make GRADE=1200 $S12 LAYOUT_THREADS=1 SIMULATE="$SIM" power-top
    # the same three at GRADE=1300 with $S13, under build/grade_1300/power_bound
    make GRADE=1300 $S13 LAYOUT_THREADS=1 SIMULATE="$SIM" POWER_WORK=build/power_bound_1200_at_769 \
        POWER_WAY_RESULTS=build/emt_way/flow/results/asap7/emt_way/base \
        POWER_SLICE_RESULTS=build/emt_slice/results/asap7/emt_slice/base POWER_WAY_VIEWS=build/handoff/emt_way \
        build/power_bound_1200_at_769/copies/u_way0.tsv build/power_bound_1200_at_769/top/power.tsv

    # once the sign-off folders were copied in
    make GRADE=1200 $S12 LAYOUT_THREADS=1 power-bound-way power-bound-slice power-copies power-top
    make GRADE=1300 $S13 LAYOUT_THREADS=1 power-bound-way power-bound-slice power-copies power-top
    make GRADE=1300 $S13 power-grade
    make GRADE=1300 $S13 power-grade-bad

Every layout session ran on one thread and the simulator on three, one run
at a time. The slack tables took 11 and 9 s for both levels, the copies'
workload dump 4 to 5 min and the top's under a minute, each copy's session
4.4 to 5.7 min and each top session about 1 min. The table scripts took
under 20 s. ``make power-grade-bad`` gave::

    power grade: 1.3 GHz: the groups add up to 32.056 mW, the run gives 33.056 mW
    power grade failed the grade with the base grade's memory figures, as it must

Totals
------

.. list-table:: Totals, mW, release 1.8
   :header-rows: 1

   * - Part
     - ``emt_way``
     - ``emt_slice``, top's own
     - ``emt_slice``
   * - 1.2 GHz grade
     - 30.21
     - 10.24
     - 131.09
   * - Clock, 1300/1200 of the power that toggles
     - +1.47
     - +0.48
     - +6.36
   * - Memories' figures
     - +1.00
     - +0.40
     - +4.40
   * - What the cells add
     - +0.37
     - -0.05
     - +1.43
   * - 1.3 GHz grade
     - 33.06
     - 11.06
     - 143.28

The split follows the rule of ``power-4``. The clock row is 1/12 of the
1.2 GHz grade's internal and switching power, 17.67 mW in the partition and
5.70 mW in the top's own cells and register files. The memories add 16 x
0.25 mW in the partitions and 4 x 0.1 mW at the top, and what is left is
the grade's cells. The slice at 1.3 GHz draws 9.3% more than at 1.2 GHz.
Leakage is 0.546 and 0.560 mW in the partition and 0.531 and 0.544 mW in
the top's own cells, at 1.2 and 1.3 GHz.

The grade's partition now adds 0.37 mW in its cells, where release 1.6's
added 0.11 mW. Of the 0.37 mW, 0.16 mW is the clock tree, which became
cheaper in the 1.2 GHz partition of release 1.8 and not in the grade's (see
By group). Release 1.6's split by group was not made, so the rest of the
change is not assigned. The grade's top draws 0.05 mW less in its own cells
than the clock rule gives.

As in ``power-4``, the clock rule overstates what the bench draws at the
grade, because the workload runs 25,502.3 ns against 26,872.6 ns, 5.1%
shorter rather than 1/13. The parts that the register port's 4 ns clock
paces take the same time at both grades. The workload was therefore run at
both periods on the 1.2 GHz netlists and at 0.769 ns on the grade's
netlists, with ``make power-copies`` for the partition copies and ``make
power-top`` for the top's own cells.

.. list-table:: The same cells on both benches, Liberty power without the memories' figures, mW
   :header-rows: 1

   * - Run
     - ``u_way0``
     - Top's own
   * - 1.2 GHz netlist, bench at 0.833 ns
     - 18.30
     - 6.34
   * - 1.2 GHz netlist, bench at 0.769 ns
     - 19.66
     - 6.78
   * - 1.3 GHz netlist, bench at 0.769 ns
     - 20.16
     - 6.77
   * - Clock by the rule
     - +1.48
     - +0.48
   * - Clock and bench, measured
     - +1.36
     - +0.44
   * - What the cells add on the same bench
     - +0.50
     - -0.01

These sessions read 0.09 to 0.11 mW above the power steps (18.30 mW
against 30.21 mW less 12.00 mW of memory figures in the partition), most
of it in switching power, so only their differences are used. On the same
bench the grade's cells add 0.50 mW to each partition, and the grade's top
draws 0.01 mW less than the 1.2 GHz top, with 0.06 mW less switching (2.54
against 2.59 mW) and 0.03 mW more internal power. In the slice that is
1.99 mW, with every copy at ``u_way0``'s activity as the sign-off counts it.

By group
--------

``make power-grade`` splits each level by group. Its totals equal those of
the table above.

.. list-table:: What the grade's cells add by group, beyond the clock rule, mW (``make power-grade``)
   :header-rows: 1

   * - Group
     - ``emt_way`` 1.2 GHz
     - ``emt_way`` cells
     - Top's own 1.2 GHz
     - Top's own cells
   * - Memories, Liberty power
     - 13.466
     - -0.004
     - 0.651
     - -0.011
   * - Clock tree buffers
     - 1.005
     - +0.156
     - 1.424
     - -0.119
   * - Clock gates
     - 0.025
     - 0.000
     - 0.017
     - 0.000
   * - Registers and maps
     - 2.104
     - -0.064
     - 1.645
     - -0.007
   * - Logic and tie cells
     - 0.889
     - +0.431
     - 1.058
     - +0.129
   * - Repair buffers, placement and timing
     - 0.643
     - -0.083
     - 1.436
     - -0.054
   * - Hold buffers
     - 0.083
     - -0.066
     - 0.004
     - +0.012
   * - Total, memories' figures included
     - 30.21
     - +0.37
     - 10.24
     - -0.05

In the partition the tree and the logic take the grade's share. The 1.2 GHz
tree is now 249 buffers sized by load (40.1 um2), while the grade keeps
BUFx12 alone (235 buffers, 54.3 um2), because its sized tree came out 55 ps
later (``emt_way-1300-route-7``). The grade's tree draws 1.245 against
1.005 mW, 0.156 mW above the clock rule. The grade has 1,275 more logic
cells (1,359.0 against 1,210.3 um2), and their SLVT share of area is 22.9%
against 14.9%. It has 560 fewer repair buffers of placement and timing and
146 hold buffers against 452. The registers keep their cells, so their
-0.064 mW is the bench's.

At the top the grade's tree has 404 buffers against 441 and draws the same
1.424 mW, 0.119 mW under the clock rule. Its logic adds 0.129 mW with 138
fewer cells, at 12.5% SLVT area against 3.2%. The register files' clocks
are gated, so the rule gives them 0.011 mW that the bench does not draw.

Thresholds and leakage
----------------------

.. list-table:: Standard cells by threshold, spare cells included, leakage at the typical corner
   :header-rows: 1

   * - Class
     - ``emt_way`` 1.2 GHz
     - ``emt_way`` 1.3 GHz
     - ``emt_slice`` 1.2 GHz
     - ``emt_slice`` 1.3 GHz
   * - SLVT cells
     - 2,036
     - 2,829
     - 818
     - 1,865
   * - SLVT area, um2
     - 242.5
     - 366.6
     - 77.5
     - 206.3
   * - SLVT leakage, mW
     - 0.0276
     - 0.0409
     - 0.0103
     - 0.0234
   * - LVT cells
     - 1,036
     - 803
     - 1,701
     - 1,829
   * - LVT area, um2
     - 142.6
     - 112.9
     - 147.8
     - 193.8
   * - RVT cells
     - 13,940
     - 13,775
     - 19,867
     - 17,877
   * - RVT area, um2
     - 2,170.5
     - 2,182.1
     - 3,165.1
     - 2,938.0
   * - Level's leakage, memories included, mW
     - 0.5465
     - 0.5597
     - 0.5306
     - 0.5438
   * - SLVT share of cells less spares, %
     - 12.4
     - 16.8
     - 3.8
     - 9.0

The grade keeps 793 more SLVT cells in the partition and 1,047 more in the
top, and leakage rose by 0.013 mW at each level, almost all of it in those
cells. The memories still leak 0.516 mW at each level. The counts come from
the bound tables of ``make power-bound-way power-bound-slice`` and the share
from ``make power-grade``.

``make power-grade`` estimates what the SLVT and LVT cells draw above their
RVT twins, as in the first version of ``power-4``. With the clock, the
1.2 GHz partition's cells would draw 0.235 mW above their twins and the
grade's draw 0.326 mW, so the thresholds account for 0.09 mW of the
partition's 0.50 mW on the same bench. At the top the figures are 0.103 and
0.308 mW, a rise of 0.21 mW, most of it in the logic (0.159 mW).

Recovery bound
--------------

The recovery bound of the grade, by ``make power-bound-way
power-bound-slice``, is 0.282 mW in the partition (0.368 mW at 1.2 GHz) and
1.408 mW in the top's own cells (1.098 mW). The grade's partition still has
less slack to give back. Its top now has more, where on release 1.6 it had
less. Most of the rise is in the grade's SLVT cells with more than 50 ps of
setup slack at SS (1,124 cells and 0.185 mW, against 274 cells and
0.024 mW at 1.2 GHz) and in the electrical and port buffers with that slack
(0.692 against 0.557 mW).

Each copy's own power
---------------------

.. list-table:: Each copy by its own activity, with the memories' figures, mW
   :header-rows: 1

   * - Copy
     - 1.2 GHz
     - 1.3 GHz
   * - ``u_way0``
     - 30.30
     - 33.16
   * - ``u_way1``
     - 29.56
     - 32.34
   * - ``u_way2``
     - 29.55
     - 32.34
   * - ``u_way3``
     - 29.55
     - 32.34
   * - Slice with the four copies' own figures
     - 129.20
     - 141.23
   * - Slice as the sign-off counts it
     - 131.09
     - 143.28

Every copy had all its pins annotated from the dump (68,845 and 68,566). The
three copies without the workload's updates draw 0.75 mW less than
``u_way0`` at 1.2 GHz and 0.82 mW less at the grade, as on release 1.6.

Against release 1.6
-------------------

.. list-table:: Release 1.6 (``power-4``) against release 1.8, mW
   :header-rows: 1

   * - Figure
     - 1.6, 1.2 GHz
     - 1.6, 1.3 GHz
     - 1.8, 1.2 GHz
     - 1.8, 1.3 GHz
   * - ``emt_way``
     - 30.48
     - 33.08
     - 30.21
     - 33.06
   * - Top's own
     - 10.37
     - 11.12
     - 10.24
     - 11.06
   * - ``emt_slice`` as the sign-off counts it
     - 132.30
     - 143.45
     - 131.09
     - 143.28
   * - Slice with the copies' own figures
     - 130.44
     - 141.41
     - 129.20
     - 141.23
   * - Grade's cells in the slice, by the split
     -
     - +0.29
     -
     - +1.43
   * - Grade's cells on the same bench, partition and top
     -
     - +0.23, -0.10
     -
     - +0.50, -0.01
   * - Recovery bound, partition and top's own
     - 0.563, 1.288
     - 0.429, 1.155
     - 0.368, 1.098
     - 0.282, 1.408
   * - SLVT cells, partition and top
     - 1,727, 895
     - 2,260, 1,337
     - 2,036, 818
     - 2,829, 1,865
   * - Leakage, partition and top's own
     - 0.543, 0.532
     - 0.551, 0.538
     - 0.546, 0.531
     - 0.560, 0.544

Release 1.7's sign-off gave 30.506, 32.94, 132.27 and 142.85 mW for the same
four totals (run ``release-1.7``). Its split was not made. The 1.2 GHz
partition and slice of release 1.8 meet their goals of 30.5 and 132.2 mW,
by 0.29 and 1.11 mW.

What was not checked
--------------------

No layout was run for this record, and no sign-off step. Every total comes
from the release run's own power steps. Why the power sessions read about
0.1 mW above the power steps, most of it in switching power, and why the
grade's top switches less on the same bench were not traced. The benches at
0.769 ns on the 1.2 GHz netlists are zero-delay runs and say nothing of that
netlist's timing at the grade. The threshold cost is an estimate from
Liberty ratios, not a timed swap. Flat power of the whole slice and glitch
power were not computed, and every figure rests on the memories'
typical-only models and their locked figures, so each is an estimate.
