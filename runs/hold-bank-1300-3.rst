Top hold repair on the overflow bank, 1.3 GHz grade, third run
==============================================================

The slice top ``emt_slice`` searches its overflow bank in the same cycle as
the key broadcast to the four ``emt_way`` copies. Each of the bank's 16
entries keeps its ``stored_*`` registers behind its own clock gate, and the
result registers ``u_overflow_bank.data`` and ``hit`` capture the entries'
stored result through a short mux. These short paths meet hold at FF on the
tree's margin, so the power recovery leaves their cells as built. This run
repeats ``hold-bank-1300-2`` on the 1.3 GHz grade's layouts of release 1.8:
the top with routed DEF ``e2375b58``, laid out again on the partition of
run ``emt_way-1300-route-7`` (DEF ``af71d0d8``) and with its lookup inputs
held 10 ps more. ``hold-bank-1300-2`` timed release 1.6's grade top of run
``emt_slice-1300-route-9`` with its clock root area opened to fill (DEF
``7b16ded7``) on the partition with DEF ``dfc8bd03``, and its figures are
the "before" column below. Release 1.7's layouts were never measured this
way.

The layouts were read in a copy of release 1.8's build, made from a clean
clone of commit ``ab4deb8``, in a worktree at the same commit, and were not
built again. The tracked files were dated back to before the build's first
file. The eight content stamps of the grade (the partition's synthesis,
layout and latency inputs, the top's four view stamps and its grade stamp),
computed again, equal those in the build, and with them held by ``-o``,
``make -n`` had nothing to build for ``finish-slice`` and ``route-way``.
The routed DEFs had the same digests after the runs.

What was run
------------

``scripts/hold_bank.tcl`` read the top's ``6_final.odb`` and
``6_final.spef``, the partition's hand-off timing view of the corner and the
functional constraints with the grade's settings, in the router's timer in
batch with one thread, one corner to a session. No make target runs the
script, so it was started through the layout script macro of the tool
include, from the worktree's root, with ``STAMPS`` the ``-o`` options of the
eight stamps and ``SCRATCH`` a copy of ``build/grade_1300/emt_slice``::

    git ls-files | xargs -d '\n' touch -h -d '2026-12-20 00:00:00 UTC'
    HOLD_RUN='hold-bank-run: ; $(call layout_script,scripts/hold_bank.tcl,$(HOLD_DIR)/$(HOLD_CORNER).log,HOLD_CORNER=$(HOLD_CORNER) HOLD_DIR=$(abspath $(HOLD_DIR)) TOP_RESULTS=$(abspath $(SLICE_RESULTS)) PLATFORM_DIR=$(SLICE_PLATFORM) WAY_VIEWS=$(abspath $(WAY_HANDOFF)) TOP_SDC=$(SLICE_SDC))'
    mkdir -p build/hold-bank-1300-3/bad
    for corner in slow fast; do
      make GRADE=1300 $STAMPS --eval "$HOLD_RUN" hold-bank-run HOLD_CORNER=$corner \
          HOLD_DIR=build/hold-bank-1300-3 LAYOUT_THREADS=1
    done
    HOLD_KEY=u_key_stage.key_val make GRADE=1300 $STAMPS --eval "$HOLD_RUN" hold-bank-run \
        HOLD_CORNER=fast HOLD_DIR=build/hold-bank-1300-3/bad LAYOUT_THREADS=1

    cp -a build/grade_1300/emt_slice $SCRATCH
    printf 'write_verilog $::env(RESULTS_DIR)/5_1_before_recovery.v\nsource %s\nwrite_verilog $::env(RESULTS_DIR)/5_1_after_recovery.v\n' \
        $PWD/flow/recover.tcl >$SCRATCH/recover_wrap.tcl
    ln -s $PWD/flow/route_overflow.tcl $SCRATCH/route_overflow.tcl
    make GRADE=1300 $STAMPS SLICE_BUILD=$SCRATCH FLOW_THREADS=3 RECOVER_TCL=$SCRATCH/recover_wrap.tcl \
        -W $PWD/flow/slice/route_check.tcl global-route-slice
    python3 scripts/boundary_cells.py --netlist build/grade_1300/emt_slice/results/asap7/emt_slice/base/6_final.v \
        --way-netlist build/grade_1300/emt_way/flow/results/asap7/emt_way/base/6_final.v \
        --compare $SCRATCH/results/asap7/emt_slice/base/5_1_before_recovery.v \
        --compare $SCRATCH/results/asap7/emt_slice/base/5_1_after_recovery.v

For the scratch run the top's four view stamps and its grade stamp were
given under ``$SCRATCH``. Each timing session took 2.3 to 2.8 s and
0.52 GB. The script reads only the partition's slow and fast timing views,
which are newer than its routed DEF in the copied build. Both corners passed
with no driven net short of wires. Given a wrong key stage name, the script
stopped as it must, with exit 1::

    FAIL: hold-bank: no register in the group key stage (^u_key_stage\.key_val\[)

The scratch global route took 68 s on three threads and ended without an
error. Its recovery messages equal the release build's line for line, and
its ``5_1_grt.odb`` and ``5_1_grt.def`` equal the build's byte for byte. The
trace took under 3 s.

The script and the trace are those of ``hold-bank-1300-2``. Release 1.6's
grade build no longer exists on this machine, so neither could be run on
release 1.6's top again, and the bank's fan-in could not be compared cell by
cell with release 1.6's netlist. The old column of every table below comes
from the record ``hold-bank-1300-2``.

Clock arrival
-------------

The key stage and the result registers arrive together, the result
registers 0.3 ps earlier at SS and 1.1 ps earlier at FF. They came 23.2
and 23.6 ps earlier at SS, and 16.1 and 17.0 ps earlier at FF, than on
release 1.6's top. The tree step's aim for the top's registers fell from
502.4 to 494.9 ps at SS, and its branch now lands 35.4 ps past the aim,
where release 1.6's landed 45.9 ps past (run ``cross-boundary-1300-2``).
The tree log gives::

    [INFO FLW-0989] Partition clock pins at 222.4 and 127.8 ps; aims 494.9 and 273.0 ps.
    [INFO FLW-0985] Delay line of 7 ending in BUFx12_ASAP7_75t_R: top registers at 490.5 and 266.5 ps.
    [INFO FLW-0985] Delay line of 7 ending in BUFx16f_ASAP7_75t_R: top registers at 530.3 and 285.6 ps.

The entries no longer all arrive ahead of the result registers. At FF
their means run from 13.9 ps ahead (entry 9) to 2.5 ps behind (entry 5),
against 34.8 to 8.3 ps ahead on release 1.6's top, and entries 2, 4, 5, 6,
7 and 8 arrive 0.8 to 2.5 ps after the result registers.

.. list-table:: Late clock arrival (ps), mean over the registers
   :header-rows: 1

   * - Group
     - Release 1.6, SS
     - Release 1.8, SS
     - Release 1.6, FF
     - Release 1.8, FF
   * - ``u_key_stage.key_value`` (80)
     - 561.6
     - 538.4
     - 298.6
     - 282.5
   * - ``data`` and ``hit`` (33)
     - 561.7
     - 538.1
     - 298.4
     - 281.4
   * - Entries' ``stored_*`` (123 each), lowest entry mean
     - 503.4 (entry 15)
     - 510.4 (entry 9)
     - 263.6 (entry 13)
     - 267.5 (entry 9)
   * - Entries' ``stored_*``, highest entry mean
     - 553.6 (entry 3)
     - 549.5 (entry 4)
     - 290.1 (entry 3)
     - 283.9 (entry 5)

The entries still fall into two groups by the delay line stage that their
clock gates hang on. The tree log places the gates of entries 9, 11, 12,
13 and 14 on the fifth stage, at 488.4 to 494.4 ps at SS, and the other
eleven on the sixth, at 491.9 to 501.1 ps. In flat timing the first five
arrive at 510.4 to 527.4 ps at SS and 6.9 to 13.9 ps ahead of the result
registers at FF, and the other eleven at 530.7 to 549.5 ps at SS and from
5.9 ps ahead to 2.5 ps behind them at FF. At SS the latest register of
every entry arrives at 535.8 to 552.4 ps, the key stage's latest at
540.0 ps. The means of all 16 entries are in ``slow.hold_bank.rpt`` and
``fast.hold_bank.rpt``.

Hold into the result registers
------------------------------

The worst hold slack at FF into the result registers is 13.4 ps from the
entries and 139.7 ps from the key stage. No endpoint of either source is
under 10 ps::

    PATH entries->result fast hold slack 13.4 ps at u_overflow_bank.gen_entry[14].stored_result[25]$_SDFF_PP0_/QN -> u_overflow_bank.data[25]$_SDFF_PP0_/D, launch clock 233.9, capture clock 280.7, CRPR 17.5, 0 hold cells; 33 endpoints, 0 under 5 ps, 0 under 10 ps, 3 padded by hold cells
    PATH key->result fast hold slack 139.7 ps at u_key_stage.key_value[40]$_SDFF_PP0_/QN -> u_overflow_bank.data[20]$_SDFF_PP0_/D, launch clock 246.2, capture clock 281.8, CRPR 30.7, 0 hold cells; 33 endpoints, 0 under 5 ps, 0 under 10 ps, 3 padded by hold cells

With 17.5 ps credited back, the clock works 29.3 ps against the worst entry
path, against 49.4 ps on release 1.6's top. The worst path comes from
entry 14, on the fifth stage, and passes no repair cell. Of the 32 ``data``
bits, 28 have their worst entry path in the fifth-stage entries (20 in
entry 14) and four in entry 15. On that path only 3 of the 32 bits are
padded, by one cell each worth 8.0 to 9.1 ps (30 on release 1.6's top), and
the eight worst endpoints (13.4 to 18.3 ps) have none. ``hit`` keeps 109.7 ps
with none (75.0 ps). On their worst key stage path 3 of the 33 registers
pass a repair cell (23 on release 1.6's top). At SS the entries keep
39.8 ps and the key stage 265.3 ps.

One scan link now reaches a result register, from entry 10's
``stored_result[18]`` into ``data[18]/SI``, through one repair cell
(``hold5734``). Release 1.6's top had none. No scan link reaches them from
the key stage::

    PATH entries_scan->result fast hold slack 19.5 ps at u_overflow_bank.gen_entry[10].stored_result[18]$_SDFF_PP0_/QN -> u_overflow_bank.data[18]$_SDFF_PP0_/SI, launch clock 238.9, capture clock 280.5, CRPR 20.9, 1 hold cells; 1 endpoints, 0 under 5 ps, 0 under 10 ps, 1 padded by hold cells

At SS the link keeps 68.0 ps.

In the top's netlist the functional fan-in of ``data`` and ``hit`` (their D
inputs back to the registers) holds 5,110 cells, 1,970 of them registers
and 3 hold cells (5,357, 1,970 and 506 on release 1.6's top). Against the
netlists written just before and just after the recovery step, none of the
5,110 changed master and none was removed or added, so the 3 hold cells
were placed before the recovery::

    fan-in of 33 registers: 5110 cells, 1970 registers, 3 hold cells
    against .../5_1_before_recovery.v: bank fan-in same master 5110, master changed 0, removed 0, added 0

So hold at FF on these paths lost 17.5 ps and keeps 13.4 ps, while the
repair on them fell from 506 cells to 3. The clock works 20.1 ps less
against the worst entry path than on release 1.6's top, because the
fifth-stage entries now sit closer to the result registers, but the repair
that made up release 1.6's difference is gone. Release 1.7's records already
give the hold cells' share of the grade's top as 2.0% against release 1.6's
3.6% (run ``emt_slice-1300-route-10``), and its final netlist holds 867 hold
cells. Where the bank's repair went between release 1.6 and
release 1.8 was not traced.

Hold repair cells by group
--------------------------

Each hold repair cell counts for the register that it feeds, found past
buffers and inverters. A cell that feeds more than one group counts once,
for the first group in the order of the script (39 cells on release 1.8's
top, 12 on release 1.6's). Both corners give the same split.

Release 1.7 bounded ``scan_en`` in the top's layout, and 89 of the 544
cells now sit on its tree. The script counts such a cell for the registers
whose ``SE`` pins it reaches, so the groups below hold cells of ``scan_en``
too: all 16 at the partition boundary, all 17 into the entries, 44 of the
register port's, 4 each of the key stage's and the sequencer's, and 1 each
of the merge's and the core registers'. Two reach only the ``SE`` pin of
the command FIFO's read clock gate, and the script lists them as
unconnected.

.. list-table:: Hold repair cells of the top (runs ``hold-bank-1300-2`` and ``hold-bank-1300-3``, same script)
   :header-rows: 1

   * - Group
     - Release 1.6, cells
     - Release 1.8, cells
     - Release 1.8, area (um2)
   * - Partition boundary
     - 6
     - 16
     - 1.18
   * - Bank functional paths into ``data`` and ``hit``
     - 506
     - 3
     - 0.25
   * - Bank functional paths into the entries
     - 0
     - 17
     - 1.17
   * - Bank scan links between entries
     - 1
     - 1
     - 0.06
   * - Bank scan links within an entry
     - 1
     - 0
     - 0.00
   * - Bank scan links from outside the bank
     - 1
     - 2
     - 0.15
   * - Register port
     - 314
     - 310
     - 25.05
   * - Merge
     - 205
     - 21
     - 1.33
   * - Park queue
     - 113
     - 85
     - 6.12
   * - Key stage
     - 156
     - 45
     - 3.08
   * - Core registers
     - 128
     - 7
     - 0.47
   * - Sequencer, sweeper and repair engine
     - 116
     - 33
     - 2.03
   * - Top output ports only
     - 33
     - 2
     - 0.15
   * - ``scan_en`` into clock gates only
     - 0
     - 2
     - 0.17
   * - All
     - 1,580
     - 544
     - 41.19

The 16 cells at the partition boundary are those that the netlist trace
finds at the copies' pins, all on ``scan_en``: 13 reach ``u_way0``, 7
``u_way1`` and 6 each ``u_way2`` and ``u_way3``, and five of them
(``hold5357``, ``hold5358``, ``hold5850``, ``hold5851`` and ``hold10970``)
sit on the tree's trunk ahead of all four copies. None is on ``scan_in`` or
behind a partition output, where release 1.6's top had five on
``scan_in[0]`` of ``u_way0`` and ``u_way1`` and one behind
``evt_corrected`` of ``u_way3``. The one cell between entries is the one on
the scan link from entry 10 into ``data[18]``, which the script counts
apart from the entries. The two from outside the bank run from the top's
``scan_in[18]`` into ``data[0]/SI`` and from ``u_key_stage.key_value[41]``
into entry 1's ``stored_key[10]/SI``. None of the register port's 310 cells
reaches the D input of a staging register ``key0`` to ``key2`` past buffers
and inverters, where release 1.6's top had 40 on ``key0`` and 53 on
``key1``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (``hold-bank-1300-2``)
     - Release 1.8 (``hold-bank-1300-3``)
   * - Key stage, result, late mean at FF
     - 298.6, 298.4 ps
     - 282.5, 281.4 ps
   * - Entries' means at FF
     - 263.6 to 290.1 ps
     - 267.5 to 283.9 ps
   * - Clock against the worst entry path at FF
     - 49.4 ps
     - 29.3 ps
   * - Worst hold at FF, entries to result
     - 30.9 ps
     - 13.4 ps
   * - Worst hold at FF, key stage to result
     - 148.9 ps
     - 139.7 ps
   * - Worst hold at SS, entries and key stage to result
     - 73.8, 278.2 ps
     - 39.8, 265.3 ps
   * - ``data`` bits padded on their worst entry path
     - 30 of 32
     - 3 of 32
   * - Scan links into the result registers
     - none
     - one from entry 10, 19.5 ps at FF
   * - Hold cells of the top
     - 1,580
     - 544
   * - Hold cells into ``data`` and ``hit``
     - 506
     - 3
   * - Bank fan-in cells changed by the recovery step
     - 0, none added
     - 0, none added

Not checked
-----------

- The credit for common clock path is read from the path report's text.
- A hold cell that feeds several groups counts for one of them only.
- Scan links into the result registers from registers outside the key stage
  and the entries were not timed. The link from ``scan_in[18]`` into
  ``data[0]/SI`` is one of them.
- The shift mode, in which the scan links are used, was not timed.
- The bank's fan-in was not compared cell by cell with release 1.6's
  netlist, which is no longer on this machine.
- Why the bank's repair fell from 506 cells to 3 was not traced.
