Timing across the partition boundary, 1.3 GHz grade
===================================================

The exact-match slice ``emt_slice`` drives four copies of the hardened
partition ``emt_way`` from its key stage and collects their answers in the
merge. This record repeats ``cross-boundary-3`` on the layouts of the 1.3 GHz
speed grade, whose core clock has a period of 0.769 ns against the 0.833 ns
of the released 1.2 GHz grade. Both levels were built by ``make GRADE=1300``
in the grade's build folder at commit ``d4fd348``, and they were read there
and not built again. The routed DEFs have SHA-256 ``f3272a39`` for the
partition, the same layout as run ``emt_way-1300-route-4b``, and
``3218cd7c`` for the top. No route record of the grade's top exists yet.

Every timing figure below comes from the flat timing files of the
functional mode that the grade's ``make GRADE=1300 targets-slice`` wrote
through ``flat-timing`` (``slow.`` and ``fast.`` ``cross_boundary.rpt``,
``cross_boundary.csv``, ``summary``, ``cross_skew.rpt``, ``setup.rpt``,
``hold.rpt``, ``partition_pins.csv`` and ``latency.csv``). They were written
after the top's ``6_final.def`` and ``6_final.spef``, and their setup report
times ``core_clk`` at 769.0 ps, so they were made with the grade's settings.
The flat sessions were not run again, because these files give every figure
that the record needs. The 1.2 GHz figures are those of ``cross-boundary-3``.

What changed from the 1.2 GHz grade
-----------------------------------

The grade's partition gives its memories a clock lead of 10 ps in place of
40 ps and is built with the router's high effort and its area-for-speed
repair. In the latency table the partition's port registers now arrive
304.3 ps after its clock pin at SS (late mean), 13.4 ps later than in the
release partition. The top's power recovery keeps 30 ps of setup instead of
40 ps, and it still leaves the cells between the copies' pins and the top's
registers as built. The top's global route log gives::

    [INFO FLW-0962] Held for the recovery: 558 clock cells, 1881 port cells, 7813 cells of kept groups, 9618 in all.

The flat runs sum up as follows::

    flat func slow: setup 27.0 ps, hold 26.0 ps, insertion 545.4 ps (u_sequencer.job_result[22]$_SDFFE_PP0P_/CLK), cross-boundary skew 29.1 ps over 8408 paths
    flat func fast: setup 199.8 ps, hold 10.5 ps, insertion 293.9 ps (u_way3/u_hit_map.g_bank[3].bank_hits[21]$_SDFFE_PP0P_/CLK), cross-boundary skew 27.8 ps over 8408 paths
    cross_skew_ps 29.1 u_reg_port.u_core_reset_sync.stage2$_DFF_PN0_/CLK -> u_way1/op_q[2]$_SDFF_PP0_/CLK

Both corners still time 8,408 paths across the boundary, and no driven net
lacks its extracted wires. The worst setup of the design at SS, 27.0 ps, is
the chip enable of ``g_slot_ram[3]`` inside every copy, and the worst hold at
FF, 10.5 ps, is ``u_merge.merged_data[16]/D`` inside the merge. Neither is
across the boundary.

Results by copy
---------------

The table gives, for each copy, the worst slack over the paths between the
top's registers and the copy in each direction, the widest clock skew of
those paths in ``cross_skew.rpt``, and the hold repair cells whose output
reaches one of the copy's pins past buffers and inverters. No boundary path
of either grade comes within 10 ps of failing.

.. list-table:: Boundary of each copy (ps), 1.2 GHz grade (release 1.4) and 1.3 GHz grade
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
     - 84.4
     - 212.8
     - 41.8
     - 82.7
     - 28.0
     - 25.0
     - 2 on ``scan_in[0]``
   * - ``u_way1``, 1.2 GHz
     - 83.3
     - 125.3
     - 53.4
     - 74.9
     - 56.7
     - 37.2
     - 8 on ``scan_in``
   * - ``u_way1``, 1.3 GHz
     - 94.8
     - 110.2
     - 35.9
     - 72.4
     - 29.1
     - 25.4
     - 2 on ``scan_in[0]``
   * - ``u_way2``, 1.2 GHz
     - 68.8
     - 266.6
     - 74.2
     - 69.0
     - 57.6
     - 36.5
     - 0
   * - ``u_way2``, 1.3 GHz
     - 71.8
     - 193.1
     - 70.1
     - 86.8
     - 26.1
     - 26.9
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
     - 73.2
     - 279.3
     - 50.9
     - 53.3
     - 25.7
     - 27.8
     - 0

Setup into the copies rose by 3.0 to 11.5 ps at every copy, although the
period is 64 ps shorter. The copies' port registers now clock 21.8 to
23.1 ps later at SS than in release 1.4, while the top's launching registers
clock 3.6 ps earlier and the core reset synchronizer 5.1 ps earlier, so the
skew of the paths into the copies gained about 26 ps for setup.
On the core reset's paths it went from -47.3 to -22.6 ps to -29.1 to
+0.1 ps. The same move, smaller at FF (about 8 ps), costs hold into the
copies there, which fell by 4.1 to 17.5 ps on ``u_way0`` to ``u_way2`` and
rose by 3.4 ps on ``u_way3``. Setup out of the copies at SS fell at three
copies, by up to 73.5 ps on ``u_way2``, and rose by 53.6 ps on ``u_way3``.

The widest skew no longer sits on the result paths at SS. At ``u_way0`` to
``u_way2`` it is now on the core reset, whose capturing registers in the
copy are clocked 26.1 to 29.1 ps ahead of
``u_reg_port.u_core_reset_sync.stage2``. At ``u_way3`` it is the merge's
ungated capture of ``evt_corrected``, 25.7 ps behind the copy's register.
The closest paths are::

    u_way2  setup      71.8  u_key_stage.upd_op[2]$_SDFF_PP0_/QN -> u_way2/u_input_gate.u_icg/ENA (other in)
    u_way0  setup      84.4  u_reg_port.u_core_reset_sync.stage2$_DFF_PN0_/QN -> u_way0/res_data[27]$_SDFF_PP0_/D (other in)
    u_way1  hold       35.9  u_key_stage.upd_bucket[5]$_SDFF_PP0_/QN -> u_way1/bucket_q[5]$_SDFF_PP0_/D (other in)
    u_way3  hold       53.3  u_way3/evt_corrected$_SDFF_PP0_/QN -> u_merge.in_evt_corrected[3]$_SDFF_PP0_/D (other out)

The core reset sets the worst setup into ``u_way0`` and ``u_way1``. Into
``u_way2`` and ``u_way3`` the update operation into the partition's input
gate is now worse than the reset, where release 1.4 had the reset worst at
every copy.

Clock arrival
-------------

Each copy still has 184 port registers, and the top keeps 213 launching and
51 capturing registers for every copy. The arms reach the copies' clock pins
7.5 to 9.1 ps later than in release 1.4 and within 1.1 ps of one another at SS
and 0.8 ps at FF. They deliver 13.7 to 14.7 ps of transition there at SS and
7.3 to 7.8 ps at FF, close to the 14 and 7 ps that the latency table
assumes.

.. list-table:: Late clock arrival (ps), mean over the registers, 1.3 GHz grade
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
     - 210.1
     - 515.4
     - 510.0
     - 490.7
     - 114.3
     - 280.9
     - 276.2
     - 255.0
   * - ``u_way1``
     - 209.4
     - 514.1
     - 510.0
     - 489.2
     - 113.8
     - 280.1
     - 276.3
     - 253.1
   * - ``u_way2``
     - 209.5
     - 514.4
     - 510.0
     - 490.0
     - 114.2
     - 280.5
     - 276.2
     - 251.4
   * - ``u_way3``
     - 210.4
     - 515.4
     - 510.0
     - 490.4
     - 114.6
     - 281.0
     - 276.2
     - 251.5

The launching registers arrive 4.1 to 5.4 ps ahead of the port registers at
SS and 3.8 to 4.8 ps ahead at FF, where release 1.4 had them 20.7 to 21.3 ps
and 2.6 to 3.5 ps behind. The clock step aims them at the copies' clock pins,
as it estimates them, plus the table's port register latency taken midway
between early and late. Its log gives the aim as 507.9 ps at SS, with the
pins at 225.5 ps and the port registers 282.4 ps behind them. The launching
registers landed at 510.0 ps, 2.1 ps from the aim, while release 1.4's
landed 30.0 ps after their aim of 483.6 ps. The copies' pins finally arrive
about 15 ps earlier than the estimate, and the port registers' late arrival
lies 22 ps after the table's midpoint, which together leave the port
registers 4 to 5 ps behind the launching registers. The capturing registers arrive 24.4 to 25.0 ps ahead of the
port registers at SS and 25.9 to 29.5 ps ahead at FF (release 1.4: 40.3 to
43.0 and 27.2 to 29.7). Their spread from 485.5 to 529.3 ps at SS still
shows the merge gate's branch apart from the ungated capturing registers.

Worst slack by group
--------------------

.. list-table:: Worst slack (ps), 1.3 GHz grade, endpoints within 10 ps in every group 0
   :header-rows: 1

   * - Copy, check
     - Key
     - Other in
     - Result
     - Other out
   * - ``u_way0`` setup SS
     - 270.6
     - 84.4
     - 270.9
     - 212.8
   * - ``u_way1`` setup SS
     - 136.6
     - 94.8
     - 110.2
     - 244.7
   * - ``u_way2`` setup SS
     - 101.3
     - 71.8
     - 253.0
     - 193.1
   * - ``u_way3`` setup SS
     - 102.6
     - 73.2
     - 279.3
     - 301.0
   * - ``u_way0`` hold SS
     - 118.1
     - 119.6
     - 179.9
     - 157.2
   * - ``u_way1`` hold SS
     - 206.2
     - 93.1
     - 176.6
     - 133.2
   * - ``u_way2`` hold SS
     - 199.4
     - 156.4
     - 182.2
     - 172.1
   * - ``u_way3`` hold SS
     - 198.1
     - 121.6
     - 143.4
     - 103.0
   * - ``u_way0`` setup FF
     - 522.8
     - 377.2
     - 500.4
     - 472.4
   * - ``u_way1`` setup FF
     - 456.0
     - 378.0
     - 419.8
     - 489.3
   * - ``u_way2`` setup FF
     - 440.6
     - 386.3
     - 486.9
     - 467.1
   * - ``u_way3`` setup FF
     - 441.5
     - 387.8
     - 499.1
     - 512.8
   * - ``u_way0`` hold FF
     - 41.8
     - 51.4
     - 95.2
     - 82.7
   * - ``u_way1`` hold FF
     - 87.6
     - 35.9
     - 92.5
     - 72.4
   * - ``u_way2`` hold FF
     - 81.4
     - 70.1
     - 99.3
     - 86.8
   * - ``u_way3`` hold FF
     - 80.6
     - 50.9
     - 81.8
     - 53.3

Under the script's 20 ps arm growth, measured in the same flat run, hold
into ``u_way1`` at FF is the first check to go, with 14.9 ps left against
26.5 ps into ``u_way3`` in ``cross-boundary-3``. With 21 ps of capture shift
for 20 ps of growth, a growth of about 34 ps would fail it. At SS setup into
``u_way2`` goes first, with 90.8 ps left (release 1.4: 87.8 ps).

The far copy is still ``u_way1``. On its leg the memory edge keeps the least
setup at SS, 27.0 ps, which is also the worst setup of the design. The two
crossings of the leg keep 135.5 and 110.2 ps, so the far leg still needs no
spare stage:

.. list-table:: Worst setup slack at SS (ps) on the far leg of ``u_way1``
   :header-rows: 1

   * - Stage boundary
     - 1.2 GHz grade
     - 1.3 GHz grade
   * - E0 to E1, broadcast into the copy
     - 157.9
     - 135.5
   * - E0 to E1, overflow search in the top
     - 46.3
     - 50.4
   * - E1 to E2, memory edge
     - 45.6
     - 27.0
   * - E6 to E7, return to the merge
     - 125.3
     - 110.2
   * - E7 to E8, merge of all sources
     - 64.1
     - 125.3

The 1.2 GHz column was read from the release's ``slow.cross_boundary.rpt``,
the file that ``cross-boundary-3`` used, since that record left the far leg
out. The merge of all sources gained 61.2 ps because its worst path now
carries two hold cells worth 58.7 ps, where release 1.4's carried two worth
115.3 ps.

Hold cells on the buses
-----------------------

The flat report finds no hold repair cell among the 2,359 top buffers and
inverters (200.0 um2) between the top's registers and the copies. It counts
``HB`` cells there, 2, 7, 4 and 3 for ``u_way0`` to ``u_way3``, where release
1.4 had none. In the netlist trace below, the ``HB`` cells on these
paths that are not hold cells are 11 repair buffers sized to ``HB1xp67``
(named ``rebuffer``, ``load_slew`` and ``input``), which were already in
place before the recovery step. The top's hold repair as a whole takes 1,144
cells, 2.52% of its 3,460.1 um2, with 256 of them feeding the overflow bank.

Traced past buffers and inverters in ``6_final.v``, four hold cells reach a
partition input. They are ``hold9575`` and ``hold15159`` from the top's
``scan_in[0]`` to ``scan_in[0]`` of ``u_way0``, and ``hold9567`` and
``hold14750`` from ``scan_in[4]`` to ``scan_in[0]`` of ``u_way1``. None
reaches the key or update buses or ``core_rst_n``, and no partition output
drives a hold cell. The timer of run ``hold-bank-1300`` puts the same four
cells in its partition boundary group.

Cells left as built
-------------------

The netlist trace of ``cross-boundary-3`` was repeated. It starts at every
copy's kept pins (``lkp_*``, ``upd_*``, ``way_id*``, ``scan_in*`` and
``core_rst_n`` backward, ``res_*``, ``evt_*`` and ``scan_out*`` forward) and
runs through any cell, stopping at registers, clock gates and memories,
which count too. Run on release 1.4's top, it gives that record's figures
exactly (2,991 cells, 424 registers, 16 hold cells at the pins and the
threshold split below). On the grade's ``6_final.v`` it finds 3,093 cells,
424 of them registers. A cell that serves several copies counts once in the
total and for each copy (``u_way0`` 1,108, ``u_way1`` 1,440, ``u_way2``
1,549 and ``u_way3`` 1,462).

The top's global route stage was run again on a scratch copy of the grade's
top build, with the recovery script wrapped so that the netlist was written
before and after the step::

    make GRADE=1300 BUILD=$GRADE_BUILD SLICE_BUILD=$SCRATCH RECOVER_TCL=$WRAPPER \
        FLOW_THREADS=4 --eval 'grt-scratch: ; $(SLICE_ORFS) do-5_1_grt' grt-scratch

Here ``GRADE_BUILD`` names the grade's build folder, ``SCRATCH`` a copy of
its ``emt_slice`` folder with the results up to ``4_cts``, and ``WRAPPER`` a
script that writes the netlist, sources ``flow/recover.tcl`` and writes the
netlist again. The stage took 69 s on four threads. Its database equals the
build's ``5_1_grt.odb`` (MD5 ``e1361e8e``), and its log gives the same
recovery counts.

.. list-table:: Cells between the copies' pins and the top's registers, compared by instance name
   :header-rows: 1

   * - Netlists compared
     - Same master
     - Master changed
     - Removed
     - Added
   * - Before the recovery step, and ``6_final.v``
     - 3,093
     - 0
     - 0
     - 0
   * - ``5_1_grt`` after the step, and ``6_final.v``
     - 3,093
     - 0
     - 0
     - 0
   * - Release 1.4's and the grade's ``6_final.v``, registers only
     - 424
     - 0
     - 0
     - 0

The recovery step changed no master on these paths, and its closing hold
repair added no cell to them, where it added two in release 1.4. The core
reset's path from ``u_reg_port.u_core_reset_sync.stage2`` to the copies'
``core_rst_n`` pins holds 16 cells, the synchronizer's last stage included,
against 20 in release 1.4. After the synchronizer it passes seven cells to
``u_way0`` and ``u_way1``, which share the first four, and six to ``u_way2``
and ``u_way3``, which share the whole path. Twelve of the 16 cells are SLVT and four LVT
(release 1.4: 17 of 20 SLVT).

.. list-table:: Cells between the copies' pins and the top's registers by threshold, ``core_rst_n`` included
   :header-rows: 1

   * - Grade
     - Cells
     - RVT
     - LVT
     - SLVT
   * - 1.2 GHz (release 1.4)
     - 2,991
     - 2,298
     - 293
     - 400
   * - 1.3 GHz
     - 3,093
     - 2,286
     - 239
     - 568

Latency table against flat timing
---------------------------------

The partition's latency table, from which the top's clock aims are taken,
was checked against the same flat files. ``make GRADE=1300 latency-check -n``
on the grade's build showed that the target would synthesize and lay out
both levels again, since a new checkout's sources are newer than the
build's outputs, and would write the flat files again. The check script was
therefore run directly with the target's arguments::

    python3 scripts/check_latency_table.py --table $GRADE_BUILD/emt_way/clock_latency.csv \
        --flat-dir $GRADE_BUILD/flat --bound 2.0

It passed with exit 0::

    latency table: 186 port registers and 4 memory clock pins of 2906 sinks
    PASS slow u_way0: flat less table within +0.9 ps (at u_way0/bucket_q[1]$_SDFF_PP0_/CLK), bound 2.0
    PASS slow u_way1: flat less table within +0.3 ps (at u_way1/bucket_q[1]$_SDFF_PP0_/CLK), bound 2.0
    PASS slow u_way2: flat less table within +0.4 ps (at u_way2/bucket_q[4]$_SDFF_PP0_/CLK), bound 2.0
    PASS slow u_way3: flat less table within +0.5 ps (at u_way3/mask_q[1]$_SDFF_PP0_/CLK), bound 2.0
    PASS fast u_way0: flat less table within +1.0 ps (at u_way0/bucket_q[1]$_SDFF_PP0_/CLK), bound 2.0
    PASS fast u_way1: flat less table within +0.6 ps (at u_way1/bucket_q[0]$_SDFF_PP0_/CLK), bound 2.0
    PASS fast u_way2: flat less table within +0.7 ps (at u_way2/bucket_q[0]$_SDFF_PP0_/CLK), bound 2.0
    PASS fast u_way3: flat less table within +0.8 ps (at u_way3/bucket_q[0]$_SDFF_PP0_/CLK), bound 2.0
    latency table: agrees with flat timing

On a copy of the release's build folder the same command gives +0.2 to
+0.8 ps. Given a copy of the grade's table with 3 ps added to the late SS
arrival of ``key_q[42]``, the script failed the four SS corners, as it must,
with exit 1::

    FAIL slow u_way1: flat less table within -2.7 ps (at u_way1/key_q[42]$_SDFF_PP0_/CLK), bound 2.0
    latency table: 4 of 8 partition corners beyond the bound

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz grade, release 1.4 (``cross-boundary-3``)
     - 1.3 GHz grade (this run)
   * - Core clock period
     - 833 ps
     - 769 ps
   * - Flat setup at SS, hold at FF
     - 40.4, 8.5 ps
     - 27.0, 10.5 ps
   * - Insertion delay at SS
     - 543.1 ps
     - 545.4 ps
   * - Skew across the boundary, SS and FF
     - 57.6, 37.2 ps
     - 29.1, 27.8 ps
   * - Arm spread at SS and FF
     - 1.0, 1.1 ps
     - 1.1, 0.8 ps
   * - Port registers at SS, late mean
     - 492.3 to 492.9 ps
     - 514.1 to 515.4 ps
   * - Launching less port registers at SS
     - +20.7 to +21.3 ps
     - -5.4 to -4.1 ps
   * - Capturing less port registers at SS
     - -43.0 to -40.3 ps
     - -25.0 to -24.4 ps
   * - Worst setup into the copies at SS
     - 68.8 ps (``u_way2``, core reset)
     - 71.8 ps (``u_way2``, input gate)
   * - Worst setup out of the copies at SS
     - 125.3 ps (``u_way1``)
     - 110.2 ps (``u_way1``)
   * - Worst hold into the copies at FF
     - 47.5 ps (``u_way3``)
     - 35.9 ps (``u_way1``)
   * - Worst hold out of the copies at FF
     - 44.4 ps (``u_way3``)
     - 53.3 ps (``u_way3``)
   * - Endpoints within 10 ps
     - 0
     - 0
   * - Left after a 20 ps longer arm
     - 26.5 ps (hold into ``u_way3``)
     - 14.9 ps (hold into ``u_way1``)
   * - Memory edge of the far leg at SS
     - 45.6 ps
     - 27.0 ps
   * - Hold cells between the top's registers and the copies
     - 0
     - 0
   * - Hold cells at the partition inputs, by netlist
     - 16, all on ``scan_in``
     - 4, all on ``scan_in[0]``
   * - Hold cells of the top
     - 1,431 (3.17%)
     - 1,144 (2.52%)
   * - Cells between the copies' pins and the top's registers
     - 2,991
     - 3,093
   * - Boundary cells changed by the recovery step
     - 0 of 2,989, 2 hold cells added
     - 0 of 3,093, none added
   * - Latency table less flat timing, worst copy corner
     - +0.8 ps
     - +1.0 ps

Not measured
------------

- The shift mode. The grade's build wrote its flat files (setup 535.0 ps at
  SS, hold 10.5 ps at FF), but they were not read further for this record.
- The flat sessions were not run again. The figures are those of the
  grade's build, read in place.
- ``make latency-check`` itself was not run, for the reason given above,
  and neither was ``make latency-check-bad``, which writes a table into the
  build folder. The script's failing run used a shifted table instead.
- The memory clocks' advance against the flops of each copy was not taken
  from the flat files. The stage boundaries of the far leg other than those
  in the table were not compared.
- The failing cases of the cross-boundary script (``make
  cross-boundary-case`` and the two cut cases) were not run on the grade's
  top.
- The netlist trace, the core reset listing and the wrapper of the recovery
  script are scratch scripts kept outside the tree. The trace counts every
  cell it meets between a pin and a register, logic included, and was
  checked against release 1.4's figures, not against the recovery script's
  own list of held cells.
- Why the launching registers now land at their aim while release 1.4's
  landed 30 ps after it was not traced through the stages after the clock
  step.
