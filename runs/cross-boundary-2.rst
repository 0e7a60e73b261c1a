Timing across the partition boundary, second run
================================================

The exact-match slice ``emt_slice`` drives four copies of the hardened
partition ``emt_way`` from its key stage and collects their answers in the
merge. This record repeats ``cross-boundary-1`` on the layouts of release
1.3. The top is run ``emt_slice-route-9``, which ``make signoff`` built in
the release run ``release-1.3`` at commit ``f7b5cc4``, and the partition is
run ``emt_way-route-3``. Every timing figure below was read from the flat
timing of the functional mode that ``make flat-timing`` wrote for that pair
during the build's project checks (``slow.`` and ``fast.``
``cross_boundary.rpt``, ``cross_boundary.csv``, ``summary``,
``cross_skew.rpt``, ``setup.rpt``, ``hold.rpt`` and ``partition_pins.csv``).
The hold cells at the partition pins were counted in the top's final
netlist. Nothing was timed again for this record.

What changed since release 1.1
------------------------------

Release 1.3 put the partition's input and output registers behind clock
gates, so every port register of a copy now sits one level deeper on the
tree. In the top, the merge input registers of all four copies hang behind a
single gate, ``u_merge.u_input_gate``, which was hung on the top's tree at
its registers' aim. The copies' port registers therefore moved about 60 ps
later at SS, and the top's launching registers followed them. The merge
registers did not follow as far, and they now capture ahead of the copies'
output registers instead of behind them.

The flat run sums it up as follows::

    flat func slow: setup 38.8 ps, hold 30.6 ps, insertion 536.7 ps (u_park_queue.park_map[33]$_SDFF_PP0_/CLK), cross-boundary skew 43.7 ps over 8408 paths
    flat func fast: setup 234.4 ps, hold 11.1 ps, insertion 293.6 ps (u_way0/u_hit_map.g_bank[1].bank_hits[29]$_SDFFE_PP0P_/CLK), cross-boundary skew 36.2 ps over 8408 paths
    cross_skew_ps 36.2 u_way0/res_mask[3]$_SDFF_PP0_/CLK -> u_merge.in_mask[3]$_SDFF_PP0_/CLK

Both corners still time 8,408 paths across the boundary, and no driven net
lacks its extracted wires.

Clock arrival
-------------

The arms reach the copies' clock pins within 5.3 ps of one another at SS and
3.7 ps at FF, with ``u_way0`` the latest and ``u_way1`` the earliest. Each
copy still has 133 input and 51 output port registers, and the top keeps 213
launching and 51 capturing registers for every copy. The launching registers
arrive 2.5 to 7.9 ps after the port registers at SS and 1.9 to 5.6 ps ahead
of them at FF. The capturing registers arrive
23.3 to 29.1 ps ahead of the port registers at SS and 24.8 to 28.4 ps ahead
at FF. Their spread from 463 to 533 ps at SS shows the merge gate's branch
apart from the ungated capturing registers.

.. list-table:: Late clock arrival (ps), mean over the registers, ``emt_slice-route-9``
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
     - 217.0
     - 506.5
     - 509.0
     - 482.6
     - 119.4
     - 275.6
     - 270.0
     - 249.2
   * - ``u_way1``
     - 211.7
     - 501.1
     - 509.0
     - 477.8
     - 115.8
     - 271.9
     - 270.0
     - 247.1
   * - ``u_way2``
     - 213.3
     - 502.7
     - 509.0
     - 473.6
     - 116.7
     - 272.8
     - 270.0
     - 244.4
   * - ``u_way3``
     - 214.3
     - 503.8
     - 509.0
     - 476.5
     - 117.6
     - 273.8
     - 270.0
     - 246.5

Worst slack by group
--------------------

No endpoint of any group comes within 10 ps of failing at either corner. The
closest paths are hold at FF on the update fields into ``u_way1`` and
``u_way0``, where the launching registers now run ahead of the port
registers, and setup at SS into the partition's new input gate::

    u_way1  hold       31.7  u_key_stage.upd_way[3]$_SDFF_PP0_/QN -> u_way1/target_q[1]$_SDFF_PP0_/D (other in)
    u_way0  hold       33.6  u_key_stage.upd_way[0]$_SDFF_PP0_/QN -> u_way0/target_q[0]$_SDFF_PP0_/D (other in)
    u_way2  setup      99.1  u_key_stage.upd_op[2]$_SDFF_PP0_/QN -> u_way2/u_input_gate.u_icg/ENA (other in)

Out of the copies, the early merge capture costs setup and gives hold. The
result keeps 205.9 ps of setup at SS or more, and hold out of every copy at
FF rose to 63.8 ps or more.

.. list-table:: Worst slack (ps), ``emt_slice-route-9``, endpoints within 10 ps in every group 0
   :header-rows: 1

   * - Copy, check
     - Key
     - Other in
     - Result
     - Other out
   * - ``u_way0`` setup SS
     - 315.5
     - 115.6
     - 247.4
     - 237.0
   * - ``u_way1`` setup SS
     - 203.4
     - 149.7
     - 205.9
     - 324.9
   * - ``u_way2`` setup SS
     - 168.4
     - 99.1
     - 211.6
     - 284.4
   * - ``u_way3`` setup SS
     - 169.9
     - 100.2
     - 257.2
     - 343.9
   * - ``u_way0`` hold SS
     - 121.7
     - 102.1
     - 184.8
     - 145.3
   * - ``u_way1`` hold SS
     - 226.5
     - 92.5
     - 208.0
     - 148.8
   * - ``u_way2`` hold SS
     - 232.8
     - 125.5
     - 193.5
     - 176.5
   * - ``u_way3`` hold SS
     - 231.2
     - 146.5
     - 173.4
     - 133.7
   * - ``u_way0`` setup FF
     - 571.5
     - 445.7
     - 525.3
     - 525.3
   * - ``u_way1`` setup FF
     - 515.1
     - 461.4
     - 504.4
     - 565.3
   * - ``u_way2`` setup FF
     - 506.6
     - 440.8
     - 507.3
     - 544.2
   * - ``u_way3`` setup FF
     - 507.7
     - 442.5
     - 529.3
     - 566.6
   * - ``u_way0`` hold FF
     - 40.1
     - 33.6
     - 96.7
     - 70.2
   * - ``u_way1`` hold FF
     - 98.5
     - 31.7
     - 101.5
     - 73.9
   * - ``u_way2`` hold FF
     - 103.6
     - 48.1
     - 99.1
     - 86.1
   * - ``u_way3`` hold FF
     - 102.1
     - 59.4
     - 90.2
     - 63.8

The script's 20 ps arm growth, measured in the same flat run, leaves 10.7 ps
of hold into ``u_way1`` at FF as the first check to go, against 18.5 ps in
``cross-boundary-1``. By the rule of that record a growth of about 30 ps
would fail it. These arm cases were not run again, since the flat run
already measures them.

Hold cells on the buses
-----------------------

The flat report finds no hold repair cell among the 2,232 top buffers and
inverters (180.1 um2) between the top's registers and the copies, and only a
few ``HB`` cells (one at ``u_way0``, three at ``u_way2`` and two at
``u_way3``). The top's hold repair as a whole takes 1,200 cells, 2.63% of
its 3,492.5 um2, with 388 of them feeding the overflow bank.

The top's final netlist ``6_final.v`` holds the same 1,200 hold cells. Traced
past buffers and inverters, 14 of them reach a partition input, seven on
``scan_in`` of ``u_way0`` and seven on ``scan_in`` of ``u_way1``. They start
at the top's own scan inputs, which is why the flat report's count between
registers does not see them. None reaches the key or update buses, and no
partition output drives a hold cell. The timer of run ``hold-bank-2`` traced
the cells of the same top apart from this parse and found the same 14.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``emt_slice-route-5``)
     - Release 1.3 (``emt_slice-route-9``)
   * - Flat setup at SS, hold at FF
     - 47.3, 9.0 ps
     - 38.8, 11.1 ps
   * - Insertion delay at SS
     - 477.0 ps
     - 536.7 ps
   * - Skew across the boundary, SS and FF
     - 21.9, 19.1 ps
     - 43.7, 36.2 ps
   * - Arm spread at SS and FF
     - 5.5, 3.8 ps
     - 5.3, 3.7 ps
   * - Port registers at SS, late mean
     - 440.3 to 446.0 ps
     - 501.1 to 506.5 ps
   * - Capturing less port registers at SS
     - +12.2 to +19.9 ps
     - -29.1 to -23.3 ps
   * - Worst setup into the copies at SS
     - 81.5 ps (``u_way0``, reset)
     - 99.1 ps (``u_way2``, input gate)
   * - Worst hold into the copies at FF
     - 39.5 ps (``u_way1``)
     - 31.7 ps (``u_way1``)
   * - Worst hold out of the copies at FF
     - 49.5 ps (``u_way3``)
     - 63.8 ps (``u_way3``)
   * - Endpoints within 10 ps
     - 0
     - 0
   * - Left after a 20 ps longer arm
     - 18.5 ps (hold into ``u_way1``)
     - 10.7 ps (hold into ``u_way1``)
   * - Hold cells between the top's registers and the copies
     - 0
     - 0
   * - Hold cells at the partition inputs, by netlist
     - not counted
     - 14, all on ``scan_in``
   * - Hold cells of the top
     - 3,241 (6.75%)
     - 1,200 (2.63%)

Not measured
------------

- The shift mode. The same build wrote its flat files, but they were not
  read for this record.
- The memory clocks' advance against the flops of each copy and the stage
  boundaries of the far leg, which ``cross-boundary-1`` gave, are in the
  flat files but were left out of this short record. The far copy is still
  ``u_way1``.
- The failing cases of the cross-boundary script (``make
  cross-boundary-case`` and the two cut cases) were not run again on this
  top.
