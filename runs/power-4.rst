Power of the 1.3 GHz grade against the 1.2 GHz grade
====================================================

The 1.3 GHz grade runs the same RTL and bench as the released 1.2 GHz
grade, with ``core_clk`` at 0.769 ns instead of 0.833 ns. Its partition and
top are laid out on the grade's settings, which spend more SLVT cells and
more logic on speed. This record splits each level's power on the bench
workload into what the clock alone scales, what the memories' figures add
and what the grade's cells add. Power is counted as in the earlier records:
the bench's workload at the typical corner with extracted parasitics, and a
fixed figure for each memory added to its Liberty power. The specification
gives 3 mW for each table memory and 1 mW for each register file (section
Power), and the grade's locked limits scale them with the clock to 3.25 mW
and 1.1 mW.

Both grades' figures now come from release 1.6's layouts, which the
corrected power recovery moved at both levels of both grades:

.. list-table:: Layouts of the record
   :header-rows: 1

   * - Grade
     - ``emt_way`` routed DEF
     - ``emt_slice`` routed DEF
   * - 1.2 GHz
     - ``1fcadfa2``
     - ``0fc9af7b``
   * - 1.3 GHz
     - ``dfc8bd03``
     - ``efdf7fa1``

The 1.3 GHz top of this record is that of run ``emt_slice-1300-route-8``,
which was superseded before the release by the top of
``emt_slice-1300-route-9`` (``7b16ded7``), whose arm middle buffers keep
clear of the spares and whose root area takes fill. The released top's
power is given in the record ``release-1.6``; this record's split of the
1.3 GHz top was not made again on it.

They were read in a copy of the development build, whose routed DEFs equal
those of a first clean build of the release, prepared as run ``cross-boundary-5``
describes. No layout was built again. The copy's hand-off netlist and
typical timing view of the partition, at both grades, were older than the
partition's DEF, and the typical view is what the top's power reads for the
partitions' pins. Both were written again from the DEF (``make
build/handoff/emt_way/emt_way_typical.lib build/handoff/emt_way/emt_way.v``,
and the same under ``build/grade_1300/`` with ``GRADE=1300``), and now equal
those of the release build.

The power step of the sign-off was run alone on each level (``signoff run
... --only power``, into ``build/so-pw-slice``,
``build/grade_1300/so-pw-way`` and ``build/grade_1300/so-pw-slice``). The
1.2 GHz partition's step is the development build's own run of it
(``build/so-pw12``), whose 44 inputs equal this tree's files. Each passed::

    total: 30.48 mW on the run test=workload, mode func, corner TT
    total: 33.08 mW on the run test=workload, mode func, corner TT
    total: 10.37 mW on the run test=workload, mode func, corner TT
    total: 11.12 mW on the run test=workload, mode func, corner TT

Run alone, the top's power step took the partitions at what their Liberty
views state, as its note says (``the power of fakeregfile_128x64,
fakeregfile_64x64, emt_way is only what Liberty and power.macro_mw
state``), and so gives the top's own power. Why it did not take the
partition's own run was not traced. The slice figures below are therefore
the top's own power plus four times the partition's, which is how the
sign-off counts them. The release run's sign-off gives the partitions
30.48 and 33.08 mW as well. The tables were printed by ``make
power-bound-way power-bound-slice power-copies power-top`` at each grade,
with ``POWER_WAY_SIGNOFF`` and ``POWER_SLICE_SIGNOFF`` at the power steps
above, and the sessions on one thread.

Totals
------

.. list-table:: Totals, mW, release 1.6
   :header-rows: 1

   * - Part
     - ``emt_way``
     - ``emt_slice``, top's own
     - ``emt_slice``
   * - 1.2 GHz grade
     - 30.48
     - 10.37
     - 132.30
   * - Clock, 1300/1200 of the power that toggles
     - +1.49
     - +0.49
     - +6.47
   * - Memories' figures
     - +1.00
     - +0.40
     - +4.40
   * - What the cells add
     - +0.11
     - -0.14
     - +0.29
   * - 1.3 GHz grade
     - 33.08
     - 11.12
     - 143.45

The split was worked out from the power steps' figures by the rule of the
earlier version. The clock row is 1/12 of the 1.2 GHz grade's internal and
switching power, 17.94 mW in the partition and 5.84 mW in the top's own
cells and register files. The memories add 16 x 0.25 mW in the partitions
and 4 x 0.1 mW at the top. What is left is the grade's cells. Leakage is
0.543 and 0.551 mW in the partition and 0.532 and 0.538 mW in the top's own
cells, at 1.2 and 1.3 GHz.

The grade's top now draws 0.14 mW less in its own cells than the clock rule
gives, where the earlier layouts drew 0.12 mW more. The clock rule
overstates what the bench draws at the grade, because the workload is not
1/13 shorter. It ran 25,502.3 ns against 26,872.6 ns, 5.1% shorter, because
the parts of the workload that the register port's 4 ns clock paces take
the same time at both grades. To measure that, the workload was run at both
periods on the 1.2 GHz netlists, and at 0.769 ns on the grade's netlists,
with ``make power-copies`` for the partition copies and ``make power-top``
for the top's own cells. The runs of the 1.2 GHz netlists at 0.769 ns took
``GRADE=1300`` with ``POWER_*`` at the 1.2 GHz build and ``POWER_WORK`` at a
folder of their own.

.. list-table:: The same cells on both benches, Liberty power without the memories' figures, mW
   :header-rows: 1

   * - Run
     - ``u_way0``
     - Top's own
   * - 1.2 GHz netlist, bench at 0.833 ns
     - 18.58
     - 6.48
   * - 1.2 GHz netlist, bench at 0.769 ns
     - 19.95
     - 6.93
   * - 1.3 GHz netlist, bench at 0.769 ns
     - 20.18
     - 6.83
   * - Clock by the rule
     - +1.50
     - +0.50
   * - Clock and bench, measured
     - +1.37
     - +0.45
   * - What the cells add on the same bench
     - +0.23
     - -0.10

These sessions read the same figures as the power steps to within 0.1 mW
(18.58 mW against 30.48 mW less 12.00 mW of memory figures in the
partition), so only their differences are used. On the same bench the
grade's cells add 0.23 mW to each partition, and the grade's top draws
0.10 mW less than the 1.2 GHz top, almost all of it in switching power
(2.52 against 2.61 mW). In the slice that is 0.83 mW, with every copy at
``u_way0``'s activity as the sign-off counts it. Why the grade's top
switches less was not traced.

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
     - 1,727
     - 2,260
     - 895
     - 1,337
   * - SLVT area, um2
     - 200.0
     - 271.6
     - 90.5
     - 125.5
   * - SLVT leakage, mW
     - 0.0237
     - 0.0321
     - 0.0120
     - 0.0170
   * - LVT cells
     - 1,296
     - 1,065
     - 1,592
     - 1,908
   * - LVT area, um2
     - 171.2
     - 134.3
     - 146.1
     - 179.9
   * - RVT cells
     - 13,693
     - 13,849
     - 19,993
     - 19,603
   * - RVT area, um2
     - 2,174.1
     - 2,201.5
     - 3,176.2
     - 3,117.8
   * - Level's leakage, memories included, mW
     - 0.5429
     - 0.5510
     - 0.5323
     - 0.5376

The grade keeps 533 more SLVT cells in the partition and 442 more in the
top, and leakage rose by 0.008 and 0.005 mW, almost all of it in those
cells. The memories still leak 0.516 mW at each level. These figures come
from the bound tables of ``make power-bound-way power-bound-slice``. The
split of each level's power by group and the estimate of what the
thresholds cost (``make power-grade``) were not made again (see What was
not checked).

Recovery bound
--------------

The recovery bound of the grade, by ``make power-bound-way
power-bound-slice``, is 0.429 mW in the partition (0.563 mW at 1.2 GHz) and
1.155 mW in the top's own cells (1.288 mW). The grade's partition still has
less slack to give back, and now so has its top.

Each copy's own power
---------------------

.. list-table:: Each copy by its own activity, with the memories' figures, mW
   :header-rows: 1

   * - Copy
     - 1.2 GHz
     - 1.3 GHz
   * - ``u_way0``
     - 30.58
     - 33.18
   * - ``u_way1``
     - 29.83
     - 32.37
   * - ``u_way2``
     - 29.83
     - 32.37
   * - ``u_way3``
     - 29.83
     - 32.36
   * - Slice with the four copies' own figures
     - 130.44
     - 141.41
   * - Slice as the sign-off counts it
     - 132.30
     - 143.45

Every copy had all its pins annotated from the dump (68,075 and 68,037).
The three copies without the workload's updates draw 0.81 to 0.82 mW less than
``u_way0`` at the grade, against 0.75 mW at 1.2 GHz.

What was not checked
--------------------

No layout was run for this record, and of the sign-off only the power step,
on each level alone. The slice totals are sums of those steps, not the
sign-off's own slice figure, which comes from the release run. The split of each level by group and threshold cost (``make power-grade``)
was not made again, because the script checks each level's groups against
that level's sign-off figure, and the top's power step run alone gives no
figure with the partitions in it. The release run's sign-off folders will
serve it. ``make power-grade-bad`` was not run either.
The benches at 0.769 ns on the 1.2 GHz netlists are zero-delay runs and say
nothing of that netlist's timing at the grade. Flat power of the whole
slice and glitch power were not computed, and every figure rests on the
memories' typical-only models and their locked figures, so each is an
estimate.

Earlier version
---------------

The first version of this record compared the 1.3 GHz grade's layouts
``emt_way-1300-route-4`` (as 4b, DEF ``f3272a39``) and
``emt_slice-1300-route-2`` (DEF ``3218cd7c``) at commit ``d4fd348`` with
release 1.4's 1.2 GHz layouts ``emt_way-route-4`` and
``emt_slice-route-10`` (DEFs ``331737f8`` and ``c67661c2``). It gave
30.46 against 33.08 mW in the partition, 10.25 against 11.25 mW in the top's
own cells and 132.11 against 143.56 mW for the slice by the sign-off, split
into +6.45 mW of clock, +4.40 mW of memories' figures and +0.60 mW of cells
(+1.14 mW on the same bench). It also split each level by group and
threshold. The grade's partition then had 12.4% SLVT cells and 200 hold
cells, its top 8.7% SLVT cells and 1,144 hold cells, and the recovery bounds
were 0.381 and 1.482 mW at the grade against 0.527 and 1.304 mW.
