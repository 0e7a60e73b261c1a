Timing across the partition boundary, 1.3 GHz grade
===================================================

The exact-match slice ``emt_slice`` drives four copies of the hardened
partition ``emt_way`` from its key stage and collects their answers in the
merge. This record repeats ``cross-boundary-3`` on the release layouts of
the 1.3 GHz speed grade, whose core clock has a period of 0.769 ns against
the 0.833 ns of the released 1.2 GHz grade. The top is that of run
``emt_slice-1300-route-3``, built by the release run ``make -j4 signoff
SIGNOFF_FLAGS=--record`` in a clean clone at commit ``27c31ba``, where an
RTL change to the register port added two flops. Its routed DEF has SHA-256
``0fc747f3``. The partition is unchanged (DEF ``f3272a39``, as in run
``emt_way-1300-route-4b``). Both levels were read in the release's grade
build folder and not built again.

The figures of the route-2 top at ``d4fd348`` (DEF ``3218cd7c``) that this
record gave before are superseded. On the release top the worst boundary
setup at SS fell by 13.4 ps (71.8 to 58.4 ps), the worst boundary hold at
FF by 12.6 ps (35.9 to 23.3 ps), and the skew across the boundary grew by
22.4 ps at SS (29.1 to 51.5 ps).

Every timing figure below comes from the flat timing files of the
functional mode that the release run's ``targets-slice`` step wrote for the
grade (``slow.`` and ``fast.`` ``cross_boundary.rpt``, ``cross_skew.rpt``,
``summary``, ``setup.rpt``, ``hold.rpt`` and ``partition_pins.csv``). Their
setup report times ``core_clk`` at 769.0 ps. The flat sessions were not run
again. The 1.2 GHz figures are those of ``cross-boundary-3``.

What changed from the 1.2 GHz grade
-----------------------------------

The grade's partition gives its memories a clock lead of 10 ps in place of
40 ps, and the top's power recovery keeps 30 ps of setup instead of 40 ps.
The recovery still leaves the cells between the copies' pins and the top's
registers as built. The top's global route log gives::

    [INFO FLW-0962] Held for the recovery: 557 clock cells, 1920 port cells, 8205 cells of kept groups, 10049 in all.

The flat runs sum up as follows::

    setup_slack_ps 19.4
    hold_slack_ps 29.1
    insertion_delay_ps 566.5 u_park_queue.park_map[141]$_SDFF_PP0_/CLK
    cross_skew_ps 51.5 u_key_stage.upd_valid$_SDFF_PP0_/CLK -> u_way2/valid_q$_SDFF_PP0_/CLK
    cross_paths 8408
    partition_pin_spread_ps 4.4 210.7,210.5,214.9,213.6

    setup_slack_ps 201.5
    hold_slack_ps 11.2
    insertion_delay_ps 297.1 u_way2/u_hit_map.g_bank[3].bank_hits[21]$_SDFFE_PP0P_/CLK
    cross_skew_ps 35.3 u_key_stage.upd_bucket[6]$_SDFF_PP0_/CLK -> u_way2/bucket_q[6]$_SDFF_PP0_/CLK

Both corners time 8,408 paths across the boundary, and no driven net lacks
its extracted wires. The worst setup of the design at SS, 19.4 ps, is
``u_key_stage.upd_result[16]/D`` in the top, and the worst hold at FF,
11.2 ps, is ``u_reg_port.u_front.key2[14]/D`` in the register port. Neither
is across the boundary.

Results by copy
---------------

The table gives, for each copy, the worst slack over the paths between the
top's registers and the copy in each direction, the widest clock skew of
those paths in ``cross_skew.rpt``, and the hold repair cells whose output
reaches one of the copy's pins past buffers and inverters. No boundary path
of either grade comes within 10 ps of failing.

.. list-table:: Boundary of each copy (ps), 1.2 GHz grade (release 1.4) and 1.3 GHz grade (``emt_slice-1300-route-3``)
   :header-rows: 1

   * - Copy, grade
     - Setup into, SS
     - Setup out of, SS
     - Hold into, FF
     - Hold out of, FF
     - Widest skew, SS
     - Widest skew, FF
     - Hold cells at its pins
   * - ``u_way0``, 1.2 GHz
     - 78.3
     - 219.7
     - 54.1
     - 71.7
     - 56.5
     - 36.2
     - 8 on ``scan_in``
   * - ``u_way0``, 1.3 GHz
     - 58.4
     - 243.7
     - 30.2
     - 74.6
     - 50.0
     - 32.7
     - 3 on ``scan_in[0]``, 1 on ``upd_way[0]``
   * - ``u_way1``, 1.2 GHz
     - 83.3
     - 125.3
     - 53.4
     - 74.9
     - 56.7
     - 37.2
     - 8 on ``scan_in``
   * - ``u_way1``, 1.3 GHz
     - 92.5
     - 149.3
     - 23.3
     - 78.1
     - 50.8
     - 32.4
     - 1 on ``scan_in[0]``, 8 on ``upd_bucket`` and ``upd_mask``
   * - ``u_way2``, 1.2 GHz
     - 68.8
     - 266.6
     - 74.2
     - 69.0
     - 57.6
     - 36.5
     - 0
   * - ``u_way2``, 1.3 GHz
     - 87.5
     - 153.2
     - 51.5
     - 77.5
     - 51.5
     - 35.3
     - 0
   * - ``u_way3``, 1.2 GHz
     - 69.5
     - 225.7
     - 47.5
     - 44.4
     - 57.4
     - 36.6
     - 0
   * - ``u_way3``, 1.3 GHz
     - 87.1
     - 207.2
     - 32.4
     - 52.7
     - 50.3
     - 34.8
     - 0

The core reset now sets the worst setup into every copy at SS, where the
route-2 top had the input gate's update operation worst into ``u_way2``
and ``u_way3``. Into ``u_way0`` it keeps 58.4 ps, 19.9 ps less than in
release 1.4. Hold into the copies at FF is now set by the update bus at
every copy (``upd_way``, ``upd_result``), and it fell by 15.1 to 30.1 ps
against release 1.4. The closest paths are::

    u_way0  setup      58.4  u_reg_port.u_core_reset_sync.stage2$_DFF_PN0_/QN -> u_way0/res_data[27]$_SDFF_PP0_/D (other in)
    u_way3  setup      87.1  u_reg_port.u_core_reset_sync.stage2$_DFF_PN0_/QN -> u_way3/u_fence_map.g_bank[2].u_gate.u_icg/ENA (other in)
    u_way1  hold       23.3  u_key_stage.upd_way[3]$_SDFF_PP0_/QN -> u_way1/target_q[1]$_SDFF_PP0_/D (other in)
    u_way0  hold       30.2  u_key_stage.upd_way[0]$_SDFF_PP0_/QN -> u_way0/target_q[0]$_SDFF_PP0_/D (other in)

The widest skew at SS is on the core reset into ``u_way0`` and ``u_way1``
(50.0 and 50.8 ps) and on the update valid flag into ``u_way2`` and
``u_way3`` (51.5 and 50.3 ps). At FF it is on ``upd_bucket[6]`` into every
copy (32.4 to 35.3 ps).

Clock arrival
-------------

Each copy still has 184 port registers. The arms reach the copies' clock
pins within 4.4 ps of one another at SS and 3.3 ps at FF, where the route-2
top had 1.1 and 0.8 ps, with ``u_way2`` and ``u_way3`` the later pair. They
deliver 13.5 to 14.7 ps of transition at SS and 7.2 to 7.7 ps at FF, close
to the 14 and 7 ps that the latency table assumes.

.. list-table:: Late clock arrival (ps), mean over the registers, ``emt_slice-1300-route-3``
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
     - 210.7
     - 516.1
     - 502.8
     - 490.4
     - 114.6
     - 281.3
     - 263.2
     - 252.7
   * - ``u_way1``
     - 210.5
     - 515.1
     - 502.8
     - 488.4
     - 114.8
     - 280.9
     - 263.2
     - 252.7
   * - ``u_way2``
     - 214.9
     - 519.8
     - 502.8
     - 489.8
     - 117.9
     - 284.2
     - 263.2
     - 250.7
   * - ``u_way3``
     - 213.5
     - 518.6
     - 502.8
     - 489.3
     - 117.2
     - 283.7
     - 263.2
     - 250.4

The launching registers arrive 12.3 to 17.0 ps ahead of the port registers
at SS and 17.7 to 21.0 ps ahead at FF, where the route-2 top had them 4.1
to 5.4 ps and 3.8 to 4.8 ps ahead. Their spread widened from 496.0 to
529.4 ps to 470.8 to 551.8 ps at SS. The clock step's log still gives the
aim as 507.9 ps at SS with the partition pins at 225.5 ps, and the
launching registers' mean landed 5.1 ps before it. The earlier launch
costs hold on the paths into the copies. The capturing registers arrive 25.7 to 30.0 ps ahead of the
port registers at SS and 28.2 to 33.5 ps ahead at FF.

Worst slack by group
--------------------

.. list-table:: Worst slack (ps), ``emt_slice-1300-route-3``, endpoints within 10 ps in every group 0
   :header-rows: 1

   * - Copy, check
     - Key
     - Other in
     - Result
     - Other out
   * - ``u_way0`` setup SS
     - 229.9
     - 58.4
     - 243.7
     - 299.3
   * - ``u_way1`` setup SS
     - 114.1
     - 92.5
     - 149.3
     - 228.0
   * - ``u_way2`` setup SS
     - 143.5
     - 87.5
     - 153.2
     - 174.8
   * - ``u_way3`` setup SS
     - 142.7
     - 87.1
     - 207.2
     - 295.8
   * - ``u_way0`` hold SS
     - 153.2
     - 117.1
     - 193.5
     - 149.9
   * - ``u_way1`` hold SS
     - 225.8
     - 98.7
     - 181.7
     - 146.0
   * - ``u_way2`` hold SS
     - 207.0
     - 155.1
     - 213.8
     - 144.2
   * - ``u_way3`` hold SS
     - 208.0
     - 112.8
     - 177.1
     - 94.8
   * - ``u_way0`` setup FF
     - 497.8
     - 370.0
     - 483.4
     - 514.7
   * - ``u_way1`` setup FF
     - 446.0
     - 384.6
     - 440.5
     - 483.5
   * - ``u_way2`` setup FF
     - 452.4
     - 383.4
     - 439.2
     - 451.6
   * - ``u_way3`` setup FF
     - 452.3
     - 383.6
     - 464.8
     - 511.1
   * - ``u_way0`` hold FF
     - 57.6
     - 30.2
     - 99.6
     - 74.6
   * - ``u_way1`` hold FF
     - 99.9
     - 23.3
     - 95.6
     - 78.1
   * - ``u_way2`` hold FF
     - 82.1
     - 51.5
     - 115.5
     - 77.5
   * - ``u_way3`` hold FF
     - 82.5
     - 32.4
     - 97.4
     - 52.7

Under the script's 20 ps arm growth, measured in the same flat run, hold
into ``u_way1`` at FF is the first check to go, and it keeps only 2.3 ps,
against 14.9 ps on the route-2 top and 26.5 ps into ``u_way3`` in
``cross-boundary-3``. The growth moves the copy's capture by 21 ps, so a
growth of about 22 ps would fail it. At SS setup into ``u_way0`` goes
first, with 77.4 ps left::

    u_way1  measured  403.6              2.3                419.5              97.1
    First to fail: hold into u_way1, 2.3 ps left

The far copy is still ``u_way1``. On its leg the memory edge keeps 27.0 ps
at SS, as on the route-2 top, and the two crossings keep 114.1 and
149.3 ps, so the far leg still needs no spare stage:

.. list-table:: Worst setup slack at SS (ps) on the far leg of ``u_way1``
   :header-rows: 1

   * - Stage boundary
     - 1.2 GHz grade
     - 1.3 GHz grade
   * - E0 to E1, broadcast into the copy
     - 157.9
     - 114.1
   * - E0 to E1, overflow search in the top
     - 46.3
     - 39.8
   * - E1 to E2, memory edge
     - 45.6
     - 27.0
   * - E6 to E7, return to the merge
     - 125.3
     - 149.3
   * - E7 to E8, merge of all sources
     - 64.1
     - 44.9

The merge of all sources lost 80.4 ps against the route-2 top, because its
worst path now carries four hold cells worth 170.1 ps at SS, where route-2
carried two worth 58.7 ps.

Hold cells on the buses
-----------------------

The flat report now finds 10 hold repair cells (0.8 um2) among the 2,498
top buffers and inverters (207.0 um2) between the top's registers and the
copies, 1, 8, 0 and 1 for ``u_way0`` to ``u_way3``, where the route-2 top
and release 1.4 had none. It counts ``HB`` cells there, 0, 1, 10 and 1. The
top's hold repair as a whole takes 1,207 cells, 2.64% of its 3,475.3 um2,
with 273 of them feeding the overflow bank.

Traced past buffers and inverters in the top's routed database, 13 hold
cells reach a partition input. Three (``hold10539``, ``hold15567`` and
``hold16034``) run from the top's ``scan_in[0]`` to ``scan_in[0]`` of
``u_way0``, and ``hold10536`` from ``scan_in[4]`` to ``scan_in[0]`` of
``u_way1``. The other nine sit on the update bus. One runs from
``u_key_stage.upd_way[0]`` to ``u_way0/upd_way[0]``, and eight run to
``u_way1`` on ``upd_bucket[0]`` (two), ``upd_bucket[1]``, ``[2]``, ``[5]``,
``[7]``, ``upd_mask[1]`` and ``upd_mask[2]``. None reaches the key bus or
``core_rst_n``, and no partition output drives a hold cell. The timer of
run ``hold-bank-1300`` puts the same 13 cells in its partition boundary
group. Note that the trace finds no hold cell at the pins of ``u_way3``,
while the flat report counts one on its paths.

Cells left as built
-------------------

The netlist trace of ``cross-boundary-3`` was repeated on the top's
``6_final.odb``. It starts at every copy's kept pins (``lkp_*``, ``upd_*``,
``way_id*``, ``scan_in*`` and ``core_rst_n`` backward, ``res_*``, ``evt_*``
and ``scan_out*`` forward) and runs through any cell, stopping at registers,
clock gates and memories, which count too. It finds 3,227 cells, 424 of them
registers. A cell that serves several copies counts once in the total and
for each copy (``u_way0`` 1,166, ``u_way1`` 1,591, ``u_way2`` 1,517 and
``u_way3`` 1,397). The 424 registers are the route-2 top's by name and
master. Of the 14 ``HB`` cells in the trace, two are hold cells and 12 are
repair buffers sized to ``HB1xp67`` (named ``rebuffer``, ``max_length``,
``load_slew`` and ``input``).

The core reset's path from ``u_reg_port.u_core_reset_sync.stage2`` to the
copies' ``core_rst_n`` pins holds 13 cells, the synchronizer's last stage
included, against 16 on the route-2 top and 20 in release 1.4. After the
synchronizer it passes five cells to each copy. ``u_way0`` and ``u_way1``
share the first two, and ``u_way2`` and ``u_way3`` share the whole path.
Ten of the 13 cells are SLVT and three LVT.

.. list-table:: Cells between the copies' pins and the top's registers by threshold, ``core_rst_n`` included
   :header-rows: 1

   * - Top
     - Cells
     - RVT
     - LVT
     - SLVT
   * - 1.2 GHz (release 1.4)
     - 2,991
     - 2,298
     - 293
     - 400
   * - 1.3 GHz, route-2
     - 3,093
     - 2,286
     - 239
     - 568
   * - 1.3 GHz, ``emt_slice-1300-route-3``
     - 3,227
     - 2,479
     - 283
     - 465

Latency table against flat timing
---------------------------------

The partition's latency table, from which the top's clock aims are taken,
was checked against the same flat files. ``make latency-check`` would build
both levels again in a new tree and write the flat files, so the check
script was run directly with the target's arguments::

    python3 scripts/check_latency_table.py --table $GRADE_BUILD/emt_way/clock_latency.csv \
        --flat-dir $GRADE_BUILD/flat --bound 2.0

It passed with exit 0, with the same lines as the release run's own
``latency-check`` step::

    latency table: 186 port registers and 4 memory clock pins of 2906 sinks
    PASS slow u_way0: flat less table within +1.0 ps (at u_way0/bucket_q[1]$_SDFF_PP0_/CLK), bound 2.0
    PASS slow u_way1: flat less table within +0.2 ps (at u_way1/bucket_q[1]$_SDFF_PP0_/CLK), bound 2.0
    PASS slow u_way2: flat less table within +0.4 ps (at u_way2/bucket_q[0]$_SDFF_PP0_/CLK), bound 2.0
    PASS slow u_way3: flat less table within +0.6 ps (at u_way3/bucket_q[4]$_SDFF_PP0_/CLK), bound 2.0
    PASS fast u_way0: flat less table within +1.1 ps (at u_way0/bucket_q[0]$_SDFF_PP0_/CLK), bound 2.0
    PASS fast u_way1: flat less table within +0.5 ps (at u_way1/key_q[77]$_SDFF_PP0_/CLK), bound 2.0
    PASS fast u_way2: flat less table within +0.7 ps (at u_way2/bucket_q[0]$_SDFF_PP0_/CLK), bound 2.0
    PASS fast u_way3: flat less table within +0.9 ps (at u_way3/bucket_q[1]$_SDFF_PP0_/CLK), bound 2.0
    latency table: agrees with flat timing

Given a copy of the grade's table with 3 ps added to the late SS arrival
of ``key_q[42]``, the script failed the four SS corners, as it must, with
exit 1::

    FAIL slow u_way1: flat less table within -2.9 ps (at u_way1/key_q[42]$_SDFF_PP0_/CLK), bound 2.0
    latency table: 4 of 8 partition corners beyond the bound

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz grade, release 1.4 (``cross-boundary-3``)
     - 1.3 GHz grade, ``emt_slice-1300-route-3``
   * - Core clock period
     - 833 ps
     - 769 ps
   * - Flat setup at SS, hold at FF
     - 40.4, 8.5 ps
     - 19.4, 11.2 ps
   * - Insertion delay at SS
     - 543.1 ps
     - 566.5 ps
   * - Skew across the boundary, SS and FF
     - 57.6, 37.2 ps
     - 51.5, 35.3 ps
   * - Arm spread at SS and FF
     - 1.0, 1.1 ps
     - 4.4, 3.3 ps
   * - Launching less port registers at SS
     - +20.7 to +21.3 ps
     - -17.0 to -12.3 ps
   * - Worst setup into the copies at SS
     - 68.8 ps (``u_way2``, core reset)
     - 58.4 ps (``u_way0``, core reset)
   * - Worst setup out of the copies at SS
     - 125.3 ps (``u_way1``)
     - 149.3 ps (``u_way1``)
   * - Worst hold into the copies at FF
     - 47.5 ps (``u_way3``)
     - 23.3 ps (``u_way1``, update bus)
   * - Worst hold out of the copies at FF
     - 44.4 ps (``u_way3``)
     - 52.7 ps (``u_way3``)
   * - Endpoints within 10 ps
     - 0
     - 0
   * - Left after a 20 ps longer arm
     - 26.5 ps (hold into ``u_way3``)
     - 2.3 ps (hold into ``u_way1``)
   * - Memory edge of the far leg at SS
     - 45.6 ps
     - 27.0 ps
   * - Hold cells between the top's registers and the copies
     - 0
     - 10
   * - Hold cells at the partition inputs, by netlist
     - 16, all on ``scan_in``
     - 13, 4 on ``scan_in[0]`` and 9 on the update bus
   * - Hold cells of the top
     - 1,431 (3.17%)
     - 1,207 (2.64%)
   * - Cells between the copies' pins and the top's registers
     - 2,991
     - 3,227
   * - Latency table less flat timing, worst copy corner
     - +0.8 ps
     - +1.1 ps

Not measured
------------

- The shift mode. The release run wrote its flat files, but they were not
  read for this record.
- The flat sessions were not run again. The figures are those of the
  release run's grade build, read in place.
- ``make latency-check`` and ``make latency-check-bad`` were not run, for
  the reason given above. The script's failing run used a shifted table.
- The top's global route stage was not run again with the netlist written
  around the recovery step, so whether the recovery changed any boundary
  cell of this top was not checked. Only the registers were compared with
  the route-2 top.
- The hold cell that the flat report counts on the paths of ``u_way3`` was
  not found by the netlist trace, and the difference was not traced.
- Why the launching registers now land 5 ps before their aim, and why the
  update bus into ``u_way1`` took eight hold cells, was not traced beyond
  the reports above.
- The failing cases of the cross-boundary script (``make
  cross-boundary-case`` and the two cut cases) were not run on this top.
- The netlist trace and the core reset listing are scratch scripts kept
  outside the tree.
