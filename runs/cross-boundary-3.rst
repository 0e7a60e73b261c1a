Timing across the partition boundary, third run
===============================================

The exact-match slice ``emt_slice`` drives four copies of the hardened
partition ``emt_way`` from its key stage and collects their answers in the
merge. This record repeats ``cross-boundary-2`` on the layouts of release
1.4, the first release with power recovery on the global route of both
levels. The top is run ``emt_slice-route-10``, built in the working tree at
commit ``13e2127``, and the partition is run ``emt_way-route-4``. An earlier
top of this release, run ``emt_slice-route-10a``, was superseded because a
core scan chain ended behind the merge's input gate and failed the sign-off's
port skew (42.7 ps against 41.7 ps), so none of its figures appear here.

The layouts were taken from a copy of that build folder in a second checkout
of the same commit and were not built again. The routed DEFs have SHA-256
``331737f8`` for the partition and ``c67661c2`` for the top. The working
tree's sign-off run wrote the flat timing of this pair with ``make
flat-timing``, and its folder was copied once it was newer than the top's
``6_final.def``. Every timing figure below comes from these files (``slow.``
and ``fast.`` ``cross_boundary.rpt``, ``cross_boundary.csv``, ``summary``,
``cross_skew.rpt``, ``setup.rpt``, ``hold.rpt`` and ``partition_pins.csv``).
Release 1.3's figures are those of ``cross-boundary-2``, except the skew of
each copy, which was read from the ``cross_skew.rpt`` files of that record's
build. The hold cells and the cells left as built were counted in the top's
netlists.

What changed since release 1.3
------------------------------

The recovery step leaves the top's cells between the partitions' pins and
the top's first registers as built. These are the fan-in of every copy's
``lkp_*``, ``upd_*``, ``way_id``, ``scan_in`` and ``core_rst_n`` pins back to
the launching registers and the fan-out of its ``res_*``, ``evt_*`` and
``scan_out`` pins to the capturing registers. The top's global route log
gives the count::

    [INFO FLW-0962] Held for the recovery: 544 clock cells, 1979 port cells, 7668 cells of kept groups, 9571 in all.

The top was built again against the new partition. Its arms now reach the
copies' clock pins 10 to 16 ps earlier at SS and within 1.0 ps of one
another. The top's launching registers arrive at 513.6 ps at SS, 4.6 ps later
than in release 1.3, so they now arrive 20.7 to 21.3 ps after the copies'
port registers there, where release 1.3 had 2.5 to 7.9 ps. The flat run sums
it up as follows::

    flat func slow: setup 40.4 ps, hold 30.3 ps, insertion 543.1 ps (u_sequencer.job_key[76]$_SDFFE_PP0P_/CLK), cross-boundary skew 57.6 ps over 8408 paths
    flat func fast: setup 238.0 ps, hold 8.5 ps, insertion 283.9 ps (u_park_queue.park_map[178]$_SDFF_PP0_/CLK), cross-boundary skew 37.2 ps over 8408 paths
    cross_skew_ps 57.6 u_way2/res_bucket[1]$_SDFF_PP0_/CLK -> u_merge.in_bucket[17]$_SDFF_PP0_/CLK

Both corners still time 8,408 paths across the boundary, and no driven net
lacks its extracted wires. The worst setup of the whole top at SS, 40.4 ps,
lies on ``u_sequencer.park_hit[2]``, and the worst hold at FF, 8.5 ps, on the
register port's ``u_reg_port.u_front.key0[16]`` in the ``reg_clk`` domain.
Neither is across the boundary.

Results by copy
---------------

The table gives, for each copy, the worst slack over the paths between the
top's registers and the copy in each direction, the widest clock skew of
those paths, and the hold repair cells whose output reaches one of the
copy's pins past buffers and inverters. No boundary path of either release
comes within 10 ps of failing.

.. list-table:: Boundary of each copy (ps), releases 1.3 (``emt_slice-route-9``) and 1.4 (``emt_slice-route-10``)
   :header-rows: 1

   * - Copy, release
     - Setup into, SS
     - Setup out of, SS
     - Hold into, FF
     - Hold out of, FF
     - Widest skew, SS
     - Widest skew, FF
     - Hold cells at its pins
   * - ``u_way0``, 1.3
     - 115.6
     - 237.0
     - 33.6
     - 70.2
     - 40.4
     - 36.2
     - 7 on ``scan_in``
   * - ``u_way0``, 1.4
     - 78.3
     - 219.7
     - 54.1
     - 71.7
     - 56.5
     - 36.2
     - 8 on ``scan_in``
   * - ``u_way1``, 1.3
     - 149.7
     - 205.9
     - 31.7
     - 73.9
     - 43.7
     - 30.7
     - 7 on ``scan_in``
   * - ``u_way1``, 1.4
     - 83.3
     - 125.3
     - 53.4
     - 74.9
     - 56.7
     - 37.2
     - 8 on ``scan_in``
   * - ``u_way2``, 1.3
     - 99.1
     - 211.6
     - 48.1
     - 86.1
     - 42.2
     - 33.8
     - 0
   * - ``u_way2``, 1.4
     - 68.8
     - 266.6
     - 74.2
     - 69.0
     - 57.6
     - 36.5
     - 0
   * - ``u_way3``, 1.3
     - 100.2
     - 257.2
     - 59.4
     - 63.8
     - 41.0
     - 34.5
     - 0
   * - ``u_way3``, 1.4
     - 69.5
     - 225.7
     - 47.5
     - 44.4
     - 57.4
     - 36.6
     - 0

Hold into the copies at FF gained 20.5 to 26.1 ps on ``u_way0`` to ``u_way2``
and lost 11.9 ps on ``u_way3``. The widest skew at SS is on the result paths
of every copy, from its ``res_*`` registers to the merge inputs, which
capture 40.3 to 43.0 ps ahead of the port registers. Setup into the copies
at SS fell by 30.3 to 66.4 ps, and at every copy its worst path is now the
core reset. The lowest setup into a copy is on ``u_way2``, and the lowest
hold of any copy at FF is out of ``u_way3``::

    u_way0  setup      78.3  u_reg_port.u_core_reset_sync.stage2$_DFF_PN0_/QN -> u_way0/u_hit_map.g_bank[4].u_gate.u_icg/ENA (other in)
    u_way2  setup      68.8  u_reg_port.u_core_reset_sync.stage2$_DFF_PN0_/QN -> u_way2/u_hit_map.g_bank[4].u_gate.u_icg/ENA (other in)
    u_way3  hold       44.4  u_way3/evt_corrected$_SDFF_PP0_/QN -> u_merge.in_evt_corrected[3]$_SDFF_PP0_/D (other out)

The reset enters each copy at ``core_rst_n``, whose paths are now among the
kept groups. Its cells are described under Cells left as built below.

Clock arrival
-------------

Each copy still has 184 port registers, and the top keeps 213 launching and
51 capturing registers for every copy. The launching registers arrive 20.7
to 21.3 ps after the port registers at SS and 2.6 to 3.5 ps after them at
FF. The capturing registers arrive 40.3 to 43.0 ps ahead of the port
registers at SS and 27.2 to 29.7 ps ahead at FF. Their spread from 443.9 to
534.4 ps at SS shows the merge gate's branch apart from the ungated
capturing registers, as in release 1.3. The arms deliver 13.5 to 14.3 ps of
transition at the clock pins at SS and 7.3 to 7.6 ps at FF.

.. list-table:: Late clock arrival (ps), mean over the registers, ``emt_slice-route-10``
   :header-rows: 1

   * - Copy
     - Clock pin, SS
     - Port registers, SS
     - Launching, SS
     - Capturing, SS
     - Clock pin, FF
     - Port registers, FF
     - Launching, FF
     - Capturing, FF
   * - ``u_way0``
     - 201.0
     - 492.3
     - 513.6
     - 452.0
     - 109.5
     - 267.3
     - 270.8
     - 239.6
   * - ``u_way1``
     - 201.9
     - 492.9
     - 513.6
     - 450.3
     - 110.6
     - 268.2
     - 270.8
     - 238.5
   * - ``u_way2``
     - 201.5
     - 492.4
     - 513.6
     - 450.3
     - 110.0
     - 267.5
     - 270.8
     - 240.3
   * - ``u_way3``
     - 201.6
     - 492.7
     - 513.6
     - 449.7
     - 109.9
     - 267.5
     - 270.8
     - 239.9

Worst slack by group
--------------------

.. list-table:: Worst slack (ps), ``emt_slice-route-10``, endpoints within 10 ps in every group 0
   :header-rows: 1

   * - Copy, check
     - Key
     - Other in
     - Result
     - Other out
   * - ``u_way0`` setup SS
     - 344.3
     - 78.3
     - 312.0
     - 219.7
   * - ``u_way1`` setup SS
     - 206.2
     - 83.3
     - 125.3
     - 352.1
   * - ``u_way2`` setup SS
     - 158.5
     - 68.8
     - 287.9
     - 266.6
   * - ``u_way3`` setup SS
     - 159.3
     - 69.5
     - 344.7
     - 225.7
   * - ``u_way0`` hold SS
     - 144.5
     - 151.9
     - 210.7
     - 154.3
   * - ``u_way1`` hold SS
     - 232.6
     - 132.4
     - 230.3
     - 155.5
   * - ``u_way2`` hold SS
     - 261.3
     - 188.5
     - 198.3
     - 150.2
   * - ``u_way3`` hold SS
     - 260.8
     - 122.8
     - 161.2
     - 93.8
   * - ``u_way0`` setup FF
     - 574.7
     - 396.6
     - 558.2
     - 514.7
   * - ``u_way1`` setup FF
     - 523.7
     - 409.2
     - 472.0
     - 574.1
   * - ``u_way2`` setup FF
     - 497.9
     - 387.8
     - 547.1
     - 537.2
   * - ``u_way3`` setup FF
     - 498.5
     - 388.2
     - 573.9
     - 517.1
   * - ``u_way0`` hold FF
     - 54.1
     - 57.6
     - 104.5
     - 71.7
   * - ``u_way1`` hold FF
     - 100.9
     - 53.4
     - 115.3
     - 74.9
   * - ``u_way2`` hold FF
     - 118.0
     - 74.2
     - 97.1
     - 69.0
   * - ``u_way3`` hold FF
     - 117.5
     - 47.5
     - 78.8
     - 44.4

Under the script's 20 ps arm growth, measured in the same flat run, hold
into ``u_way3`` at FF is the first check to go, with 26.5 ps left against
10.7 ps into ``u_way1`` in ``cross-boundary-2``. By the rule of that record
a growth of about 46 ps would fail it. At SS setup into ``u_way2`` goes
first, with 87.8 ps left.

Hold cells on the buses
-----------------------

The flat report finds no hold repair cell among the 2,255 top buffers and
inverters (188.6 um2) between the top's registers and the copies, and no
``HB`` cell among them either. The top's hold repair as a whole takes 1,431
cells, 3.17% of its 3,405.6 um2, with 365 of them feeding the overflow bank.

The top's final netlist ``6_final.v`` holds the same 1,431 hold cells.
Traced past buffers and inverters, 16 of them reach a partition input. They
are eight on ``scan_in`` of ``u_way0`` and eight on ``scan_in`` of
``u_way1``, and they start at the top's own scan inputs ``scan_in[0]`` to
``scan_in[7]``. None reaches the key or update buses or ``core_rst_n``, and
no partition output drives a hold cell. The same trace gives 14 on release
1.3's netlist, as ``cross-boundary-2`` found, and the timer of run
``hold-bank-3`` found the same 16 on this top.

Cells left as built
-------------------

The cells between the copies' pins and the top's registers were traced in
the netlist from every copy's kept pins, ``core_rst_n`` included. The trace
runs through any cell and stops at registers, clock gates and memories,
which count too. In ``6_final.v`` it finds 2,991 cells, of which 424 are
registers. A cell that serves several copies counts once in the total and
for each copy (``u_way0`` 1,066, ``u_way1`` 1,375, ``u_way2`` 1,518 and
``u_way3`` 1,446).

The build keeps no netlist from just before the recovery step. The top's
global route stage was therefore run again in a scratch copy of the build,
with the recovery script wrapped so that the netlist was written before and
after the step. The stage's database equals the build's ``5_1_grt.odb``
(MD5 ``dfa388aa``), and its log gives the same recovery counts.

.. list-table:: Cells between the copies' pins and the top's registers, compared by instance name
   :header-rows: 1

   * - Netlists compared
     - Same master
     - Master changed
     - Removed
     - Added
   * - Before the recovery step, and ``6_final.v``
     - 2,989
     - 0
     - 0
     - 2
   * - ``5_1_grt`` after the step, and ``6_final.v``
     - 2,991
     - 0
     - 0
     - 0
   * - Release 1.3's and release 1.4's ``6_final.v``, registers only
     - 424
     - 0
     - 0
     - 0

The recovery step changed no master on these paths and removed no cell.
The two added cells, ``hold10087`` and ``hold10090``, come from the hold
repair at the end of the step. They sit on ``scan_in[1]`` into ``u_way0``
and ``scan_in[5]`` into ``u_way1`` and are counted among the 16 above. The
same comparison on the fan-in of the overflow bank's ``data`` and ``hit``
registers (5,286 cells) finds no change of master and no removal, and 51
hold cells added by the step.

The core reset's path from ``u_reg_port.u_core_reset_sync.stage2`` to the
copies' ``core_rst_n`` pins holds 20 cells, the synchronizer included, and
all 20 keep their masters through the step. The reset leaves the
synchronizer through five inverters and a ``BUFx12f`` common to all four
copies. From there three buffers drive ``u_way1``, five drive ``u_way0`` and
five drive the branch of ``u_way2`` and ``u_way3``. Release 1.3's path had one inverter and eight cells in all.
Seventeen of the 20 cells are SLVT.

The instance names of the logic cannot be matched between the two releases.
The top is synthesized against the partition's slow timing view, which
changed, and the two synthesis netlists differ throughout, so a name such as
``_15030_`` stands for different logic in each. Only the registers keep their
RTL names, and all 424 keep their masters. The mix of thresholds on these
paths moved toward the super low one, as the build differs from placement
on:

.. list-table:: Cells between the copies' pins and the top's registers by threshold, ``core_rst_n`` included
   :header-rows: 1

   * - Release
     - Cells
     - RVT
     - LVT
     - SLVT
   * - 1.3 (``emt_slice-route-9``)
     - 2,945
     - 2,372
     - 333
     - 240
   * - 1.4 (``emt_slice-route-10``)
     - 2,991
     - 2,298
     - 293
     - 400

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``emt_slice-route-9``)
     - Release 1.4 (``emt_slice-route-10``)
   * - Flat setup at SS, hold at FF
     - 38.8, 11.1 ps
     - 40.4, 8.5 ps
   * - Insertion delay at SS
     - 536.7 ps
     - 543.1 ps
   * - Skew across the boundary, SS and FF
     - 43.7, 36.2 ps
     - 57.6, 37.2 ps
   * - Arm spread at SS and FF
     - 5.3, 3.7 ps
     - 1.0, 1.1 ps
   * - Port registers at SS, late mean
     - 501.1 to 506.5 ps
     - 492.3 to 492.9 ps
   * - Launching less port registers at SS
     - +2.5 to +7.9 ps
     - +20.7 to +21.3 ps
   * - Capturing less port registers at SS
     - -29.1 to -23.3 ps
     - -43.0 to -40.3 ps
   * - Worst setup into the copies at SS
     - 99.1 ps (``u_way2``, input gate)
     - 68.8 ps (``u_way2``, core reset)
   * - Worst hold into the copies at FF
     - 31.7 ps (``u_way1``)
     - 47.5 ps (``u_way3``)
   * - Worst hold out of the copies at FF
     - 63.8 ps (``u_way3``)
     - 44.4 ps (``u_way3``)
   * - Endpoints within 10 ps
     - 0
     - 0
   * - Left after a 20 ps longer arm
     - 10.7 ps (hold into ``u_way1``)
     - 26.5 ps (hold into ``u_way3``)
   * - Hold cells between the top's registers and the copies
     - 0
     - 0
   * - Hold cells at the partition inputs, by netlist
     - 14, all on ``scan_in``
     - 16, all on ``scan_in``
   * - Hold cells of the top
     - 1,200 (2.63%)
     - 1,431 (3.17%)
   * - Boundary cells changed by the recovery step
     - no such step
     - 0 of 2,989, 2 hold cells added

Not measured
------------

- The shift mode. The same run wrote its flat files (setup 590.7 ps at SS,
  hold 8.5 ps at FF), but they were not read for this record.
- ``make flat-timing`` was not run again in the second checkout. The flat
  files are those of the working tree's sign-off run, copied unchanged.
- The memory clocks' advance against the flops of each copy and the stage
  boundaries of the far leg are in the flat files but were left out. The
  far copy is still ``u_way1``.
- The failing cases of the cross-boundary script (``make
  cross-boundary-case`` and the two cut cases) were not run again on this
  top.
- The netlist trace counts every cell it meets between a pin and a
  register, logic included. It was not checked cell by cell against the
  recovery script's own list of held cells.
- The cross-release comparison covers the registers alone, since the other
  cells cannot be matched by name.
