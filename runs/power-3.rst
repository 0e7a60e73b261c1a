Power of release 1.4 against release 1.3
========================================

Release 1.4 keeps release 1.3's RTL and takes power back on the cells of
both levels with a recovery step on the global route (specification,
section Sizes and margins, Power recovery). This record gives the bound of
that recovery on release 1.3's layouts, what release 1.4 recovered against
it, what was tried and did not gain, and each partition copy's power from
its own activity. Power is counted as in the earlier records: the bench's
workload at the typical corner with extracted parasitics, and the
specification's 3 mW for each table memory and 1 mW for each register file
added.

Release 1.3's figures come from a rebuild of commit ``d26a4df`` in the
working tree, whose routed DEFs equal release 1.3's (``sha256`` beginning
``21f9cd3a`` and ``f876d3a7``), with the sign-off command's power step
alone on each level. Release 1.4's come from the working tree's ``make
signoff SIGNOFF_FLAGS=--record`` at commit ``13e2127`` (runs
``emt_way-route-4`` and ``emt_slice-route-10``). The tables were printed by
``make power-bound-way power-bound-slice`` and ``make power-copies``, with
``POWER_*`` pointing at release 1.3's build for its columns. The scripts
stop on a missing or unreadable input, and ``make power-bound-way-bad``
fails on a slack table cut in mid-line, as it must.

The bound before any change
---------------------------

Leakage is almost all the memories'. The cells of the partition leak
0.035 mW at the typical corner, under a tenth of a percent of its power, so
a swap to a higher threshold gains mostly through the smaller internal
energy of slower edges, not through leakage.

.. list-table:: Release 1.3, cells, area and leakage by threshold
   :header-rows: 1

   * - Class
     - ``emt_way`` cells
     - Area, um2
     - Leakage, mW
     - ``emt_slice`` cells
     - Area, um2
     - Leakage, mW
   * - SLVT
     - 2,372
     - 278.0
     - 0.0316
     - 1,251
     - 124.7
     - 0.0163
   * - LVT
     - 1,379
     - 174.8
     - 0.0016
     - 2,204
     - 196.3
     - 0.0021
   * - RVT
     - 13,195
     - 2,129.2
     - 0.0020
     - 19,872
     - 3,171.4
     - 0.0033
   * - Memories (and partitions at the top)
     - 4
     - 5,503.8
     - 0.5156
     - 8
     - 33,352.2
     - 0.5156

Almost every cell has more than 50 ps of setup slack at SS. In the
partition that holds 10,861 of the 11,080 logic cells (0.834 of 0.936 mW),
2,037 of the 2,101 repair buffers (0.659 of 0.697 mW), 243 of the 264 clock
tree buffers and every read data and match register. At the top it holds
all logic and 7,488 of the 7,491 repair buffers (1.482 mW).

The bound counts, for each cell with more than 50 ps that is not a clock
cell, a clock gate, a spare or a port register, what a swap to the smallest
RVT cell of its function saves (leakage from the Liberty at the typical
corner, internal and switching power from the input capacitance and
internal energy of the smaller cell), and the power of repair buffers whose
setup and hold at their pins both exceed 50 ps. Every cell is counted as if
it alone used its path's slack, so the bound is an upper one.

.. list-table:: Release 1.3, the bound, mW
   :header-rows: 1

   * - Part
     - ``emt_way``
     - ``emt_slice``, own cells
   * - Swaps from SLVT
     - 0.124 (1,581 cells)
     - 0.065 (858 cells)
   * - Swaps from LVT
     - 0.018 (1,073 cells)
     - 0.041 (1,331 cells)
   * - Smaller RVT cells
     - 0.033 (11,599 cells)
     - 0.069 (14,349 cells)
   * - Timing repair buffers with slack on both sides
     - 0.424 (1,308 cells)
     - 0.432 (1,636 cells)
   * - Electrical and port buffers with that slack
     - 0.006 (21 cells)
     - 0.621 (3,289 cells)
   * - Bound
     - 0.605 (2.0% of 30.65 mW)
     - 1.228 (12.0% of the top's own 10.25 mW)

The margin a swap takes follows from the Liberty at SS, at each cell's
median slew and load. A swap from SLVT to RVT adds 8.4 ps to ``INVx1``,
13.1 ps to ``BUFx2``, 21.6 ps to ``AND2x2`` and about 25 ps to the complex
gates, and a swap from LVT about two thirds of that. Most of the common
cells are already at their smallest allowed size. So 50 ps of slack allows
one or two swaps from SLVT on a path, and the bound on the buffers holds
only where their drivers can take their loads, which the slack alone does
not tell.

What release 1.4 recovered
--------------------------

.. list-table:: Totals, mW
   :header-rows: 1

   * - mW
     - ``emt_way`` 1.3
     - ``emt_way`` 1.4
     - Change
     - ``emt_slice`` 1.3
     - ``emt_slice`` 1.4
     - Change
   * - Total
     - 30.65
     - 30.46
     - -0.19
     - 132.87
     - 132.11
     - -0.76
   * - Goal
     - 
     - 30.5
     - 
     - 
     - 132.2
     - 
   * - Clock
     - 1.41
     - 1.36
     - -0.05
     - 1.43
     - 1.36
     - -0.07
   * - Sequential
     - 2.13
     - 2.13
     - 0.00
     - 1.63
     - 1.64
     - +0.01
   * - Combinational
     - 1.63
     - 1.50
     - -0.13
     - 2.54
     - 2.60
     - +0.06
   * - Macro (partitions included at the top)
     - 25.48
     - 25.48
     - 0.00
     - 127.26
     - 126.51
     - -0.75
   * - Leakage
     - 0.55
     - 0.54
     - -0.01
     - 0.54
     - 0.54
     - 0.00
   * - Top's own (total less 4 x ``emt_way``)
     - 
     - 
     - 
     - 10.25
     - 10.25
     - 0.00

Both goals are met, the partition's by 0.04 mW and the slice's by 0.09 mW.
The partition gained 0.19 mW, 31% of its bound. The top's own power did not
move, so the slice's gain is the four partitions'.

.. list-table:: Release 1.4, cells, area and leakage by threshold
   :header-rows: 1

   * - Class
     - ``emt_way`` cells
     - Area, um2
     - Leakage, mW
     - ``emt_slice`` cells
     - Area, um2
     - Leakage, mW
   * - SLVT
     - 1,500
     - 172.8
     - 0.0205
     - 1,562
     - 157.4
     - 0.0200
   * - LVT
     - 1,126
     - 144.9
     - 0.0013
     - 1,638
     - 157.0
     - 0.0014
   * - RVT
     - 14,101
     - 2,231.7
     - 0.0021
     - 19,285
     - 3,091.1
     - 0.0031

.. list-table:: Groups, mW (cells)
   :header-rows: 1

   * - Group
     - 1.3
     - 1.4
     - Change
   * - ``emt_way``, logic and tie cells
     - 0.936 (11,080)
     - 0.884 (11,003)
     - -0.052
   * - ``emt_way``, buffers of placement, timing and hold repair
     - 0.697 (2,101)
     - 0.612 (1,964)
     - -0.085
   * - ``emt_way``, of which hold
     - 0.086 (298)
     - 0.030 (155)
     - -0.056
   * - ``emt_way``, clock tree buffers
     - 1.388 (264)
     - 1.333 (259)
     - -0.055
   * - ``emt_way``, registers and maps
     - 2.155
     - 2.158
     - +0.003
   * - ``emt_slice``, buffers of placement, timing and hold repair
     - 1.482 (7,491)
     - 1.524 (6,536)
     - +0.042
   * - ``emt_slice``, logic and tie cells
     - 1.057 (10,336)
     - 1.076 (10,447)
     - +0.019
   * - ``emt_slice``, clock tree buffers
     - 1.416 (505)
     - 1.343 (507)
     - -0.073

The partition's gain came from three places: the logic, smaller and of
higher threshold where the slack allows, the repair buffers, of which
placement repair added fewer once it could use thresholds, and the hold
cells, fewer on a placement whose tree spreads the flops over 21.8 ps
instead of 32.8 ps. The clock tree lost 0.055 mW with five fewer buffers on
that placement. The memories did not change.

At the top the step removed 1,451 repair buffers on the global route, but
the fanout buffers that stayed, and those that placement repair added, are
larger, and the top's own power ended where it began. Its cell area fell
from 3,492.5 to 3,405.6 um2 by the sign-off's count.

What was tried
--------------

.. list-table::
   :header-rows: 1

   * - Attempt (run)
     - ``emt_way``, mW
     - What limited it
   * - Recovery step with every buffer that has slack at its own pins
       removed (``emt_way-route-4a``, first form)
     - none, stopped on the global route
     - Setup fell to -145.1 ps: the buffers split fanout, and their drivers
       slowed every path when they took all the loads.
   * - The router's own power recovery with a 40 ps margin
     - no change
     - It repairs every path to the margin first, and paths under the
       floor exist on the global route, so it gives nothing back.
   * - Recovery step judged at the drivers, one size down, then a design
       repair (``emt_way-route-4a``)
     - 30.59
     - The design repair put 112 buffers back for transitions the
       removals had caused.
   * - Recovery step with the transition bound, the smallest size first
       and a second removal (``emt_way-route-4b``)
     - 30.60
     - 296 of 333 candidate buffers went back, their drivers reaching 200
       to 385 ps. Placement repair had bought its speed with buffers and
       size, which the step takes back only in part.
   * - Removal of hold buffers after the threshold swaps (within
       ``emt_way-route-4b``)
     - no gain
     - 53 were removed, and hold repair added 82 back, padding the ends
       that met hold narrowly.
   * - Placement repair with thresholds allowed, then the recovery step
       (``emt_way-route-4``, released)
     - 30.46
     - Goal met. The SLVT share after recovery is 9.3% of the cells.

Each copy's own power
---------------------

The sign-off command takes every copy at ``u_way0``'s activity. ``make
power-copies`` runs the workload once with the partitions as their routed
netlist, dumps each copy's nets over the whole run, and times each copy
with its own activity in a session of its own. Every copy had all its
68,097 pins (68,500 in release 1.3) annotated from the dump, and ``u_way0``
comes within 0.10 mW of the sign-off figure in both releases.

.. list-table:: Each copy, mW, with the memories' 12 mW
   :header-rows: 1

   * - Copy
     - 1.3
     - 1.4
   * - ``u_way0``
     - 30.75
     - 30.56
   * - ``u_way1``
     - 29.98
     - 29.82
   * - ``u_way2``
     - 29.98
     - 29.82
   * - ``u_way3``
     - 29.98
     - 29.81
   * - Sign-off figure, ``u_way0``'s activity
     - 30.65
     - 30.46
   * - Slice with the four copies' own figures
     - 130.95
     - 130.26
   * - Slice by the sign-off command
     - 132.87
     - 132.11

Only ``u_way0`` takes the workload's updates, so the other three copies
draw about 0.65 mW less, and the slice by its copies' own activity is
1.85 mW under the sign-off's figure.

What was not checked
--------------------

The trial layouts ``4a`` and ``4b`` were judged by the sign-off's power
step alone. The bound was not computed again after each attempt, only on
release 1.3 and on release 1.4's layouts. Power rests on the memories'
typical-only models and the specification's figures for them, so every
figure here is an estimate.
