Power of the 1.3 GHz grade against the 1.2 GHz grade
====================================================

The 1.3 GHz grade runs the same RTL and bench as the released 1.2 GHz
grade, with ``core_clk`` at 0.769 ns instead of 0.833 ns. Its partition and
top were laid out again on the grade's settings, which spend more SLVT cells
and more logic on speed. This record splits each level's power on the
bench workload into what the clock alone scales, what the memories' figures
add and what the grade's cells add. Power is counted as in the earlier
records: the bench's workload at the typical corner with extracted
parasitics, and a fixed figure for each memory added to its Liberty power.
The specification gives 3 mW for each table memory and 1 mW for each
register file (section Power), and the grade's locked limits scale them
with the clock to 3.25 mW and 1.1 mW.

The 1.2 GHz figures come from run ``release-1.4``, layouts
``emt_way-route-4`` and ``emt_slice-route-10`` (routed DEFs ``331737f8``
and ``c67661c2``), and their sign-off runs. The 1.3 GHz figures come from
layouts ``emt_way-1300-route-4``, in its form 4b with the grade's settings,
and ``emt_slice-1300-route-2`` (routed DEFs ``f3272a39`` and
``3218cd7c``), and the grade's sign-off runs (``make signoff-1300`` without
``--record``). The power step passed at both
levels of the grade::

    total: 33.08 mW on the run test=workload, mode func, corner TT
    period/core_clk: the workload test=workload runs core_clk at 0.769 ns, and the mode func signs it off at 0.769 ns
    total: 143.6 mW on the run test=workload, mode func, corner TT
    note: each emt_way counts with the 33.08 mW of its own run

Both grade runs end in ``SIGNOFF FAIL`` only because they have no row in
the sign-off record yet, and the top also because its level check reads the
partition's verdict. No check of power, timing or the bench failed.

The tables were printed at commit ``d4fd348`` with this record's script
changes, by ``make GRADE=1300 power-bound-way power-bound-slice
power-copies power-top power-grade``, with ``POWER_*`` pointing at the
grade's build and ``POWER_BASE_*`` at the 1.2 GHz grade's tables. The
1.2 GHz columns come from the same targets with ``GRADE=1200`` and
``POWER_*`` at the 1.2 GHz build. The power scripts now take the
memories' figures from the grade's locked limits. With the 1.2 GHz figures,
the partition's instances add up to 1.00 mW less than the grade's run, and
``make power-grade-bad`` fails on that, as it must. The 1.2 GHz tables of
``power-bound-way``, ``power-bound-slice`` and ``power-copies`` are the
same, byte for byte, as those printed for release 1.4's record.

Totals
------

.. list-table:: Totals, mW
   :header-rows: 1

   * - Part
     - ``emt_way``
     - ``emt_slice``, top's own
     - ``emt_slice``
   * - 1.2 GHz grade
     - 30.46
     - 10.25
     - 132.11
   * - Clock, 1300/1200 of the power that toggles
     - +1.49
     - +0.48
     - +6.45
   * - Memories' figures
     - +1.00
     - +0.40
     - +4.40
   * - What the cells add
     - +0.12
     - +0.12
     - +0.60
   * - 1.3 GHz grade
     - 33.08
     - 11.25
     - 143.56

The clock row is 1/12 of the 1.2 GHz grade's internal and switching power,
17.92 mW in the partition and 5.71 mW in the top's own cells and register
files. The memories add 16 x 0.25 mW in the partitions and 4 x 0.1 mW at
the top. What is left is the grade's cells.

The clock rule overstates what the bench draws at the grade, because the
workload is not 1/13 shorter. It ran 25,502.3 ns against 26,872.6 ns, 5.1%
shorter, because the parts of the workload that the register port's 4 ns
clock paces take the same time at both grades. The core clock ran 33,163
cycles instead of 32,260. The free-running clock and the memories' clock
pins toggle 8.3% more often a second, but the lookups and the data only
5.4% more often (``lkp_valid`` 12.70 against 12.06 million transitions a
second, the partition's register outputs +5.0%). To measure that, the
workload was run at both periods on the 1.2 GHz netlists, and at 0.769 ns
on the grade's netlists, with ``make power-copies`` for the partition
copies and ``make power-top`` for the top's own cells. The runs of the
1.2 GHz netlists at 0.769 ns took ``GRADE=1300`` with ``POWER_*`` at the
1.2 GHz build. These sessions read about 0.10 mW above the sign-off's power
step at both grades, so only their differences are used.

.. list-table:: The same cells on both benches, Liberty power without the memories' figures, mW
   :header-rows: 1

   * - Run
     - ``u_way0``
     - Top's own
   * - 1.2 GHz netlist, bench at 0.833 ns
     - 18.56
     - 6.35
   * - 1.2 GHz netlist, bench at 0.769 ns
     - 19.94
     - 6.79
   * - 1.3 GHz netlist, bench at 0.769 ns
     - 20.18
     - 6.95
   * - Clock by the rule
     - +1.50
     - +0.48
   * - Clock and bench, measured
     - +1.37
     - +0.44
   * - What the cells add on the same bench
     - +0.25
     - +0.16

Between the two benches on the 1.2 GHz netlist, the memories' Liberty
power rose 8.0% and that of the other cells 5.8%. So, on the same bench, the grade's cells add 0.25 mW to each
partition (0.12 mW by the split, plus the 0.13 mW that the rule gave the
clock) and 0.16 mW to the top. In the slice that is 1.14 mW, with every
copy at ``u_way0``'s activity as the sign-off counts it.

Partition
---------

.. list-table:: ``emt_way`` by group, mW
   :header-rows: 1

   * - Group
     - 1.2 GHz
     - Clock
     - Memories' figures
     - Cells
     - 1.3 GHz
   * - Table memories, Liberty power
     - 13.476
     - +1.080
     - 
     - +0.003
     - 14.560
   * - Table memories, figures
     - 12.000
     - 
     - +1.000
     - 
     - 13.000
   * - Clock tree buffers
     - 1.333
     - +0.111
     - 
     - -0.036
     - 1.408
   * - Clock gates
     - 0.024
     - +0.002
     - 
     - 0.000
     - 0.026
   * - Registers and maps
     - 2.134
     - +0.178
     - 
     - -0.048
     - 2.264
   * - Logic and tie cells
     - 0.884
     - +0.073
     - 
     - +0.233
     - 1.190
   * - Repair buffers of placement and timing
     - 0.581
     - +0.048
     - 
     - -0.037
     - 0.592
   * - Hold buffers
     - 0.030
     - +0.003
     - 
     - +0.005
     - 0.038
   * - Total
     - 30.46
     - +1.49
     - +1.00
     - +0.12
     - 33.08

.. list-table:: ``emt_way`` cells by group
   :header-rows: 1

   * - Group
     - Cells, 1.2 GHz
     - Cells, 1.3 GHz
     - Area, 1.2 GHz, um2
     - Area, 1.3 GHz, um2
     - SLVT area, 1.2 GHz, %
     - SLVT area, 1.3 GHz, %
   * - Logic and tie cells
     - 11,003
     - 11,814
     - 1,211.4
     - 1,297.6
     - 10.0
     - 15.1
   * - Repair buffers of placement and timing
     - 1,809
     - 1,385
     - 134.6
     - 105.8
     - 38.1
     - 44.0
   * - Hold buffers
     - 155
     - 200
     - 11.6
     - 14.7
     - 0.0
     - 0.0
   * - Clock tree buffers
     - 259
     - 261
     - 59.9
     - 60.4
     - 0.0
     - 0.0
   * - Registers and maps
     - 2,902
     - 2,902
     - 1,057.9
     - 1,057.9
     - 0.0
     - 0.2

The grade's cells go into the logic. The partition has 811 more logic cells
than release 1.4 (86 um2), 3,379 of them at x2 or larger against 2,884, and
their SLVT share of area rose from 10.0% to 15.1%. It has 424 fewer repair
buffers of placement and timing, most of them rebuffers (1,102 against
1,527). The registers keep their cells, so their -0.048 mW is the bench's.
Their data and the gated clocks of the tree follow the bench's 5.4%, not
the clock's 8.3%, and the registers and the clock tree make up most of the
0.13 mW that the rule overstates.

Top
---

.. list-table:: ``emt_slice`` by group, mW
   :header-rows: 1

   * - Group
     - 1.2 GHz
     - Clock
     - Memories' figures
     - Cells
     - 1.3 GHz
   * - Register files, Liberty power
     - 0.651
     - +0.011
     - 
     - -0.011
     - 0.652
   * - Register files, figures
     - 4.000
     - 
     - +0.400
     - 
     - 4.400
   * - Clock tree buffers
     - 1.343
     - +0.112
     - 
     - +0.036
     - 1.491
   * - Clock gates
     - 0.017
     - +0.001
     - 
     - 0.000
     - 0.019
   * - Registers
     - 1.639
     - +0.136
     - 
     - -0.012
     - 1.763
   * - Logic and tie cells
     - 1.076
     - +0.089
     - 
     - +0.133
     - 1.297
   * - Repair buffers of placement and timing
     - 1.456
     - +0.120
     - 
     - +0.032
     - 1.608
   * - Hold buffers
     - 0.068
     - +0.006
     - 
     - -0.057
     - 0.017
   * - Partitions (4 x ``emt_way``)
     - 121.857
     - +5.975
     - +4.000
     - +0.478
     - 132.310
   * - Total
     - 132.11
     - +6.45
     - +4.40
     - +0.60
     - 143.56

.. list-table:: ``emt_slice`` cells by group
   :header-rows: 1

   * - Group
     - Cells, 1.2 GHz
     - Cells, 1.3 GHz
     - Area, 1.2 GHz, um2
     - Area, 1.3 GHz, um2
     - SLVT area, 1.2 GHz, %
     - SLVT area, 1.3 GHz, %
   * - Logic and tie cells
     - 10,447
     - 11,116
     - 1,145.6
     - 1,211.0
     - 8.2
     - 10.2
   * - Repair buffers of placement and timing
     - 5,105
     - 4,980
     - 421.0
     - 427.3
     - 14.0
     - 16.9
   * - Hold buffers
     - 1,431
     - 1,144
     - 108.1
     - 87.2
     - 1.1
     - 0.0
   * - Clock tree buffers
     - 507
     - 521
     - 114.6
     - 118.2
     - 0.0
     - 0.0
   * - Registers
     - 4,148
     - 4,148
     - 1,512.1
     - 1,512.1
     - 0.2
     - 0.2

At the top the logic again takes the most (669 more cells, 65 um2), and
the clock tree has 14 more buffers. The hold buffers fell from 1,431 to
1,144 and from 0.068 to 0.017 mW. The register files' Liberty power barely
moves, because their clocks are gated. The park queue's files see no clock
edge in the workload and draw only leakage, and the command FIFO's files
toggle with the register commands, which a faster core clock does not
multiply. The clock rule gives them 0.011 mW that the bench does not.

Thresholds and leakage
----------------------

.. list-table:: Standard cells by threshold, leakage at the typical corner
   :header-rows: 1

   * - Class
     - ``emt_way`` 1.2 GHz
     - ``emt_way`` 1.3 GHz
     - ``emt_slice`` 1.2 GHz
     - ``emt_slice`` 1.3 GHz
   * - SLVT cells
     - 1,500
     - 2,061
     - 1,562
     - 1,908
   * - SLVT area, um2
     - 172.8
     - 245.0
     - 157.4
     - 198.1
   * - SLVT leakage, mW
     - 0.0205
     - 0.0280
     - 0.0200
     - 0.0265
   * - LVT cells
     - 1,126
     - 976
     - 1,638
     - 1,849
   * - LVT area, um2
     - 144.9
     - 122.2
     - 157.0
     - 189.6
   * - LVT leakage, mW
     - 0.0013
     - 0.0012
     - 0.0014
     - 0.0017
   * - RVT cells
     - 14,101
     - 14,124
     - 19,285
     - 18,999
   * - RVT area, um2
     - 2,231.7
     - 2,243.4
     - 3,091.1
     - 3,072.4
   * - RVT leakage, mW
     - 0.0021
     - 0.0021
     - 0.0031
     - 0.0032
   * - Memories' leakage, mW
     - 0.5156
     - 0.5156
     - 0.5156
     - 0.5156
   * - Cells less spares
     - 16,157
     - 16,591
     - 21,675
     - 21,946
   * - SLVT share of those cells, %
     - 9.3
     - 12.4
     - 7.2
     - 8.7
   * - SLVT share of their area, %
     - 7.0
     - 9.6
     - 4.8
     - 5.9
   * - Hold buffers (area, um2)
     - 155 (11.6)
     - 200 (14.7)
     - 1,431 (108.1)
     - 1,144 (87.2)

Leakage rose by 0.007 mW at each level, almost all of it in the SLVT cells.
The memories still leak 94% of each level's 0.547 mW.

What the thresholds cost was estimated as in the bound of release 1.3. Each
SLVT and LVT cell is compared with its RVT twin of the same size, by the
ratio of their leakage and of their internal energy at the level's median
slew and load at TT, and by the input capacitance that its drivers charge.

.. list-table:: SLVT and LVT cells above their RVT twins, mW
   :header-rows: 1

   * - Group
     - ``emt_way`` 1.2 GHz with the clock
     - ``emt_way`` 1.3 GHz
     - Top 1.2 GHz with the clock
     - Top 1.3 GHz
   * - Logic and tie cells
     - 0.121
     - 0.181
     - 0.096
     - 0.143
   * - Repair buffers
     - 0.045
     - 0.045
     - 0.093
     - 0.111
   * - Registers
     - 0.026
     - 0.027
     - 0.007
     - 0.007
   * - Total
     - 0.192
     - 0.254
     - 0.196
     - 0.261

The thresholds account for 0.062 mW of the partition's 0.25 mW on the same
bench and 0.065 mW of the top's 0.16 mW. The rest comes from more and larger
cells. The recovery bound of the grade, by ``make power-bound-way
power-bound-slice``, is 0.381 mW in the partition (0.527 mW at 1.2 GHz) and
1.482 mW in the top's own cells (1.304 mW), which shows that the grade's
partition has less slack to give back.

Each copy's own power
---------------------

.. list-table:: Each copy by its own activity, with the memories' figures, mW
   :header-rows: 1

   * - Copy
     - 1.2 GHz
     - 1.3 GHz
   * - ``u_way0``
     - 30.56
     - 33.18
   * - ``u_way1``
     - 29.82
     - 32.36
   * - ``u_way2``
     - 29.82
     - 32.36
   * - ``u_way3``
     - 29.81
     - 32.36
   * - Slice with the four copies' own figures
     - 130.26
     - 141.51
   * - Slice by the sign-off command
     - 132.11
     - 143.56

Every copy had all its pins annotated from the dump (68,097 and 68,011).
The three copies without the workload's updates draw 0.82 mW less than
``u_way0`` at the grade, against 0.74 mW at 1.2 GHz.

What was not checked
--------------------

No layout or sign-off was run for this record. The layouts are those of
commit ``d4fd348``. The register port's RTL changed after it (the pop
pointer and read return now clear at the eighteenth ``core_clk`` edge of a
core reset), so the top's figures hold for these layouts only and must be
taken again on the next top of either grade. The grade's sign-off runs
are not in the sign-off record, so neither level of the grade is signed off
yet. The benches at 0.769 ns on the 1.2 GHz netlists are zero-delay runs
and say nothing of that netlist's timing at the grade. The threshold cost
is an estimate from Liberty ratios, not a timed swap. Flat power of the
whole slice and glitch power were not computed, and every figure rests on
the memories' typical-only models and their locked figures, so each is an
estimate.
