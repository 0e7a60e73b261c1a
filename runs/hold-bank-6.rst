Top hold repair on the overflow bank, sixth run
===============================================

The slice top ``emt_slice`` searches its overflow bank in the same cycle as
the key broadcast to the four ``emt_way`` copies. The bank's 16 entries keep
their ``stored_*`` registers behind clock gates of their own, and the result
registers ``u_overflow_bank.data`` and ``hit`` capture an entry's stored
result through a short mux, so these paths meet hold at FF on the tree's
margin. This run repeats ``hold-bank-5`` on the 1.2 GHz grade's layouts of
release 1.8: the top with routed DEF ``c8356576``, laid out again on the
partition of run ``emt_way-route-7`` (DEF ``1b01bff0``). ``hold-bank-5``
timed release 1.6's top (DEF ``0fc9af7b``) on the partition with DEF
``1fcadfa2``, and its figures are the "before" column below. Release 1.7's
layouts were never measured this way.

The layouts were read in a copy of release 1.8's build, made from a clean
clone of commit ``ab4deb8``, in a worktree at the same commit, and were not
built again. The tracked files were dated back to before the build's first
file. The eight content stamps of the grade (the partition's synthesis,
layout and latency inputs, the top's four view stamps and its grade stamp),
computed again, equal those in the build. The top's stamp of the partition's
timing views (``way_views/views.sha256``) does not exist in the copy, because
the top's hand-off had not been written when it was taken. It guards only
the top's hand-off views, which no step below reads. With the eight stamps
held by ``-o``, ``make -n`` had nothing to build for ``finish-slice`` and
``route-way``. The routed DEFs had the same digests after the runs.

What was run
------------

``scripts/hold_bank.tcl`` read the top's ``6_final.odb`` and
``6_final.spef``, the partition's hand-off timing view of the corner and the
functional constraints, one corner a session, in the router's timer on one
thread. From the worktree's root, with ``O`` holding ``-o`` and the path of
each of the eight stamps, and ``SCRATCH`` a copy of ``build/emt_slice``::

    git ls-files | xargs -d '\n' touch -h -d '2026-12-20 00:00:00 UTC'
    HOLD_RUN='hold-bank-run: ; $(call layout_script,scripts/hold_bank.tcl,$(HOLD_DIR)/$(HOLD_CORNER).log,HOLD_CORNER=$(HOLD_CORNER) HOLD_DIR=$(abspath $(HOLD_DIR)) TOP_RESULTS=$(abspath $(SLICE_RESULTS)) PLATFORM_DIR=$(SLICE_PLATFORM) WAY_VIEWS=$(abspath $(WAY_HANDOFF)) TOP_SDC=$(SLICE_SDC))'
    mkdir -p build/hold-bank-6/bad
    for corner in slow fast; do
      make $O --eval "$HOLD_RUN" hold-bank-run HOLD_CORNER=$corner HOLD_DIR=build/hold-bank-6 LAYOUT_THREADS=1
    done
    HOLD_KEY=u_key_stage.key_val make $O --eval "$HOLD_RUN" hold-bank-run HOLD_CORNER=fast \
        HOLD_DIR=build/hold-bank-6/bad LAYOUT_THREADS=1

    cp -a build/emt_slice $SCRATCH
    printf 'write_verilog $::env(RESULTS_DIR)/5_1_before_recovery.v\nsource %s\nwrite_verilog $::env(RESULTS_DIR)/5_1_after_recovery.v\n' \
        $PWD/flow/recover.tcl >$SCRATCH/recover_wrap.tcl
    ln -s $PWD/flow/route_overflow.tcl $SCRATCH/route_overflow.tcl
    make $O global-route-slice SLICE_BUILD=$SCRATCH FLOW_THREADS=3 RECOVER_TCL=$SCRATCH/recover_wrap.tcl \
        -W $PWD/flow/slice/route_check.tcl
    python3 scripts/boundary_cells.py --netlist build/emt_slice/results/asap7/emt_slice/base/6_final.v \
        --way-netlist build/emt_way/flow/results/asap7/emt_way/base/6_final.v \
        --compare $SCRATCH/results/asap7/emt_slice/base/5_1_before_recovery.v \
        --compare $SCRATCH/results/asap7/emt_slice/base/5_1_after_recovery.v

In ``O`` the top's four view stamps and its grade stamp were given under
``$SCRATCH`` for the scratch run. Each timing session took 2.4 to 2.7 s
and 0.52 GB, and both corners found every driven net with its wires. Given a
wrong key stage name, the script stopped as it must, with exit 1::

    FAIL: hold-bank: no register in the group key stage (^u_key_stage\.key_val\[)

The scratch global route took 47 s on three threads. It repeated the
release build's recovery messages line for line, and its ``5_1_grt.odb``
and ``5_1_grt.def`` equal the build's byte for byte. The bank's fan-in and
its comparison with the netlists around the recovery step come from the
trace above, which took under 3 s. Release 1.6's build no longer exists on
this machine, so the trace could not compare the bank's fan-in with release
1.6's netlist, and no figure of release 1.6's top was taken again. Its
figures below are those of ``hold-bank-5``.

Clock arrival
-------------

The key stage and the result registers now arrive 33.0 and 38.1 ps earlier
at SS, and 17.5 and 21.3 ps earlier at FF, than on release 1.6's top. The
tree step aims the top's registers at the copies' port registers, and the
partition's insertion fell from 320.0 to 278.3 ps at SS (run
``emt_way-route-7``). The step's log gives::

    [INFO FLW-0989] Partition clock pins at 215.0 and 122.3 ps; aims 458.0 and 255.2 ps.
    [INFO FLW-0985] Delay line of 6 ending in BUFx16f_ASAP7_75t_R: top registers at 474.6 and 254.6 ps.

against aims of 484.6 and 268.3 ps on release 1.6's top (run
``cross-boundary-5``). The key stage now arrives after the result
registers, by 5.6 ps at SS and 4.1 ps at FF, where the two were within
0.5 ps. At FF the entries' means run from 28.1 ps ahead
of the result registers (entry 11) to 1.6 ps ahead (entry 4), against 32.5
to 2.0 ps ahead on release 1.6's top, so no entry arrives after the result
registers at FF. At SS entries 1, 2 and 4 arrive 1.4 to 11.0 ps after them.

.. list-table:: Late clock arrival (ps), mean over the registers
   :header-rows: 1

   * - Group
     - Release 1.6, SS
     - Release 1.8, SS
     - Release 1.6, FF
     - Release 1.8, FF
   * - ``u_key_stage.key_value`` (80)
     - 521.5
     - 488.5
     - 276.7
     - 259.2
   * - ``data`` and ``hit`` (33)
     - 521.0
     - 482.9
     - 276.4
     - 255.1
   * - Entries' ``stored_*`` (123 each), lowest entry mean
     - 464.1 (entry 7)
     - 435.4 (entry 10)
     - 243.9 (entry 7)
     - 227.0 (entry 11)
   * - Entries' ``stored_*``, highest entry mean
     - 524.8 (entry 2)
     - 493.9 (entry 4)
     - 274.4 (entry 2)
     - 253.5 (entry 4)

The entries fall into three groups by where their clock gates hang. The
tree log hangs the gates of entries 1, 2 and 4 on the fifth stage of the
delay line, and the others on two leaves of the branch's own tree: entries
0, 3, 7, 9, 12, 13 and 15 on ``clknet_leaf_1_clock_branch`` and entries 5,
6, 8, 10, 11 and 14 on ``clknet_leaf_9_clock_branch``. The log puts all 16
groups within 454.2 to 468.3 ps at SS. Flat timing spreads them over
58.5 ps:

.. list-table:: Entries' late means (ps) by the net of their clock gate, release 1.8
   :header-rows: 1

   * - Gate on
     - Entries
     - SS
     - FF
   * - Fifth stage of the delay line
     - 1, 2, 4
     - 484.3 to 493.9
     - 248.8 to 253.5
   * - ``clknet_leaf_1_clock_branch``
     - 0, 3, 7, 9, 12, 13, 15
     - 456.1 to 467.6
     - 237.0 to 246.3
   * - ``clknet_leaf_9_clock_branch``
     - 5, 6, 8, 10, 11, 14
     - 435.4 to 450.6
     - 227.0 to 235.6

The latest register of every entry arrives at 484.8 to 496.1 ps at SS. The
means of all 16 entries are in ``slow.hold_bank.rpt`` and
``fast.hold_bank.rpt``.

Hold into the result registers
------------------------------

The worst hold slack at FF into the result registers is 11.5 ps from the
entries and 148.4 ps from the key stage, 27.4 ps less and 6.9 ps more than
on release 1.6's top. No endpoint of either source is under 10 ps::

    PATH entries->result fast hold slack 11.5 ps at u_overflow_bank.gen_entry[8].stored_result[17]$_SDFF_PP0_/QN -> u_overflow_bank.data[17]$_SDFF_PP0_/D, launch clock 201.5, capture clock 255.6, CRPR 7.2, 0 hold cells; 33 endpoints, 0 under 5 ps, 0 under 10 ps, 21 padded by hold cells
    PATH key->result fast hold slack 148.4 ps at u_key_stage.key_value[70]$_SDFF_PP0_/QN -> u_overflow_bank.data[25]$_SDFF_PP0_/D, launch clock 225.9, capture clock 256.1, CRPR 23.3, 0 hold cells; 33 endpoints, 0 under 5 ps, 0 under 10 ps, 11 padded by hold cells

With 7.2 ps credited back, the clock works 46.9 ps against the worst entry
path (31.2 ps on release 1.6's top), and the path passes no hold cell. The
five worst endpoints (11.5 to 14.5 ps) are all unpadded and start in
entries 8, 11 and 14 on ``clknet_leaf_9_clock_branch``, the earliest group,
where 21 of the 32 ``data`` bits' worst entry paths start. On their worst
entry path 21 of the 32 ``data`` bits are padded, by one or two cells worth
8.8 to 24.8 ps, where release 1.6 padded 28, and ``hit`` keeps 68.9 ps
with none (90.2 ps). At SS the entries keep 42.3 ps and the key stage
291.6 ps.

No scan link reaches a result register from the entries or from the key
stage, as on release 1.6's top. One hold cell (``hold3492``) sits on the
scan link from ``u_merge.bank_data_pipe[2]`` into ``data[15]/SI``, which the
script does not time.

In the top's netlist the functional fan-in of ``data`` and ``hit`` holds
5,227 cells, 1,970 of them registers (5,092 and 1,970 on release 1.6's
top), and 120 of the cells are hold cells (297). Against the netlists
written just before and just after the recovery step, none of them changed
master, none was removed and none was added::

    fan-in of 33 registers: 5227 cells, 1970 registers, 120 hold cells
    against .../5_1_before_recovery.v: bank fan-in same master 5227, master changed 0, removed 0, added 0

So the bank's hold at FF fell by 27.4 ps while the clock's pull against it
grew by 15.7 ps, and the layout's repair on these paths shrank from 297 to
120 cells, none of them on the five worst paths. The repair was placed before the
recovery step, which left it as built. Release 1.7's records already give
the hold cells' share of the top as 1.2% against release 1.6's 3.3% (run
``emt_slice-route-13``), and its final netlist holds 497 hold cells.
Where the bank's repair went between release 1.6 and release 1.8, and why
the gates on the fifth stage and on ``clknet_leaf_9_clock_branch`` arrive
so far from the tree log's figures, was not traced.

Hold repair cells by group
--------------------------

Each hold cell counts for the register that it feeds, found past buffers
and inverters. Of the top's 716 cells (56.10 um2), 62 feed more than one
group and count once, for the first group in the order of the script (10 on
release 1.6's top). Both corners give the same split.

Release 1.7 bounded ``scan_en`` in the top's layout, and 105 of the 716
cells now sit on its tree. The script counts such a cell for the registers
whose ``SE`` pins it reaches, so the groups below hold cells of ``scan_en``
too: 9 at the partition boundary, 6 of the 126 into ``data`` and ``hit``,
all 31 into the entries, 39 of the register port's, 3 of the merge's and 5
of the core registers'. Twelve reach only
the ``SE`` pins of clock gates, of entries 7, 8, 9 and 11 and of the
command FIFO's register file, and the script lists them as unconnected.

.. list-table:: Hold repair cells of the top, release 1.6 (``hold-bank-5``) and release 1.8 (``hold-bank-6``)
   :header-rows: 1

   * - Group
     - Release 1.6, cells
     - Release 1.8, cells
     - Release 1.8, area (um2)
   * - Partition boundary
     - 10
     - 15
     - 1.12
   * - Bank functional paths into ``data`` and ``hit``
     - 297
     - 126
     - 9.61
   * - Bank functional paths into the entries
     - 4
     - 31
     - 2.42
   * - Bank scan links between bank registers
     - 1
     - 1
     - 0.07
   * - Bank scan links from outside the bank
     - 6
     - 1
     - 0.06
   * - Register port
     - 382
     - 342
     - 28.18
   * - Merge
     - 105
     - 28
     - 2.16
   * - Park queue
     - 319
     - 41
     - 2.99
   * - Key stage
     - 141
     - 2
     - 0.17
   * - Core registers
     - 41
     - 12
     - 0.90
   * - Sequencer, sweeper and repair engine
     - 49
     - 23
     - 1.47
   * - Top output ports only
     - 83
     - 82
     - 5.92
   * - ``scan_en`` into clock gates only
     - 0
     - 12
     - 1.02
   * - All
     - 1,438
     - 716
     - 56.10

The park queue (319 to 41), the key stage (141 to 2) and the bank's result
registers take most of the fall. The one cell on the bank's own scan links
sits on the link from entry 5's ``stored_result[30]`` into entry 4's
``stored_key[7]``. The 15 at the partition boundary are those that the
netlist trace finds at the copies' pins: six on ``scan_in``, three into
``u_way0`` (``scan_in[0]`` twice and ``scan_in[1]``) and three into
``u_way1`` (``scan_in[0]``, ``[1]`` and ``[3]``), and nine on ``scan_en``.
Three of these (``hold3182``, ``hold3183`` and ``hold8551``) sit on the
trunk of the ``scan_en`` tree ahead of all four copies and all 4,207
enables. Release 1.6's ten were all on ``scan_in``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (``hold-bank-5``)
     - Release 1.8 (``hold-bank-6``)
   * - Key stage, result, late mean at FF
     - 276.7, 276.4 ps
     - 259.2, 255.1 ps
   * - Entries' means at FF
     - 243.9 to 274.4 ps
     - 227.0 to 253.5 ps
   * - Clock against the worst entry path at FF
     - 31.2 ps
     - 46.9 ps
   * - Worst hold at FF, entries to result
     - 38.9 ps
     - 11.5 ps
   * - Worst hold at FF, key stage to result
     - 141.5 ps
     - 148.4 ps
   * - Worst hold at SS, entries and key stage to result
     - 91.9, 298.1 ps
     - 42.3, 291.6 ps
   * - ``data`` bits padded on their worst entry path
     - 28 of 32
     - 21 of 32
   * - Scan links into the result registers from the entries and key stage
     - none
     - none
   * - Hold cells of the top
     - 1,438
     - 716
   * - Hold cells in the fan-in of ``data`` and ``hit``
     - 297
     - 120
   * - Bank fan-in cells changed by the recovery step
     - 0, none added
     - 0, none added

Not checked
-----------

- The credit for common clock path is read from the path report's text.
- A hold cell that feeds several groups counts for one of them only.
- Scan links into the result registers from registers outside the key stage
  and the entries were not timed, nor was the shift mode.
- The bank's fan-in was not compared cell by cell with release 1.6's
  netlist, which is no longer on this machine.
- Why the bank's repair shrank, and why flat timing spreads the entries'
  gates wider than the tree log, were not traced.
