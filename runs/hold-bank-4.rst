Top hold repair on the overflow bank, fourth run
================================================

The slice top ``emt_slice`` searches its overflow bank in the same cycle as
the key broadcast to the four ``emt_way`` copies. The bank's 16 entries keep
their ``stored_*`` registers behind clock gates of their own, and the result
registers ``u_overflow_bank.data`` and ``hit`` capture an entry's stored
result through a short mux. These short paths meet hold at FF on the tree's
margin, so the power recovery leaves their cells as built. This run repeats
``hold-bank-3`` on the 1.2 GHz grade's shipped top of release 1.5, run
``emt_slice-route-11`` (routed DEF ``eaa51727``), on the partition of run
``emt_way-route-4`` (DEF ``331737f8``). ``hold-bank-3`` timed release 1.4's
top, run ``emt_slice-route-10`` (DEF ``c67661c2``). The layouts are those
that ``cross-boundary-4`` reads, in a copy of the release run's build folder
prepared as that record describes, and were not built again.

What was run
------------

``scripts/hold_bank.tcl`` read the top's ``6_final.odb`` (MD5 ``e189d9e6``)
and ``6_final.spef`` (MD5 ``05e8494d``), the partition's hand-off timing view
of the corner and the functional constraints, in the router's timer in batch
with two threads, one corner to a session. No make target runs the script,
so it was started through the layout script macro of the tool include, from
the worktree's root::

    HOLD_RUN='hold-bank-run: ; $(call layout_script,scripts/hold_bank.tcl,$(HOLD_DIR)/$(HOLD_CORNER).log,HOLD_CORNER=$(HOLD_CORNER) HOLD_DIR=$(abspath $(HOLD_DIR)) TOP_RESULTS=$(abspath $(SLICE_RESULTS)) PLATFORM_DIR=$(SLICE_PLATFORM) WAY_VIEWS=$(abspath $(WAY_HANDOFF)) TOP_SDC=$(SLICE_SDC))'
    mkdir -p build/hold-bank-4/bad
    for corner in slow fast; do
      make --eval "$HOLD_RUN" hold-bank-run HOLD_CORNER=$corner HOLD_DIR=build/hold-bank-4 LAYOUT_THREADS=2
    done
    HOLD_KEY=u_key_stage.key_val make --eval "$HOLD_RUN" hold-bank-run HOLD_CORNER=fast \
        HOLD_DIR=build/hold-bank-4/bad LAYOUT_THREADS=1

Each session took 2 to 3 s and 0.5 GB. Both corners passed with no driven
net short of wires. The last command gives the script a wrong key stage
name through the environment, and the script stopped as it must, with
exit 1::

    FAIL: hold-bank: no register in the group key stage (^u_key_stage\.key_val\[)

The bank's fan-in and its comparison with the netlists around the recovery
step come from ``scripts/boundary_cells.py``, run as ``cross-boundary-4``
gives.

Clock arrival
-------------

The result registers now arrive just ahead of the key stage, 1.9 ps at SS
and 2.1 ps at FF, where release 1.4 had them 3.0 and 2.5 ps after it. The
entries sit much closer to the result registers than before. At FF their
means run from 19.0 ps ahead of the result registers (entry 4) to 8.4 ps
behind them (entry 0), against 7.5 to 38.3 ps ahead in ``hold-bank-3``.

.. list-table:: Late clock arrival (ps), mean over the registers, ``emt_slice-route-11``
   :header-rows: 1

   * - Group
     - SS
     - FF
   * - ``u_key_stage.key_value`` (80)
     - 513.9
     - 270.4
   * - ``data`` and ``hit`` (33)
     - 512.0
     - 268.3
   * - Entries' ``stored_*`` (123 each), lowest entry mean
     - 478.3 (entry 3)
     - 249.3 (entry 4)
   * - Entries' ``stored_*``, highest entry mean
     - 531.4 (entry 0)
     - 276.7 (entry 0)

The means of all 16 entries are in ``slow.hold_bank.rpt`` and
``fast.hold_bank.rpt``. At SS the latest register of every entry arrives at
515.0 to 532.7 ps. Entries 0 and 6 arrive 11 to 18 ps after the key stage
(means 525.1 and 531.4 ps), while the other entries' means lie between 478.3
and 515.7 ps.

Hold into the result registers
------------------------------

The worst hold slack at FF into the result registers is 32.1 ps from the
entries and 139.3 ps from the key stage. No endpoint of either source is
under 10 ps::

    PATH entries->result fast hold slack 32.1 ps at u_overflow_bank.gen_entry[8].stored_result[19]$_SDFF_PP0_/QN -> u_overflow_bank.data[19]$_SDFF_PP0_/D, launch clock 230.9, capture clock 267.8, CRPR 8.0, 0 hold cells; 33 endpoints, 0 under 5 ps, 0 under 10 ps, 20 padded by hold cells
    PATH key->result fast hold slack 139.3 ps at u_key_stage.key_value[74]$_SDFF_PP0_/QN -> u_overflow_bank.hit$_SDFF_PP0_/D, launch clock 234.7, capture clock 272.1, CRPR 28.9, 0 hold cells; 33 endpoints, 0 under 5 ps, 0 under 10 ps, 19 padded by hold cells

With 8.0 ps credited back, the clock works 28.9 ps against the worst entry
path, where it worked 62.3 ps on release 1.4's top. The worst path carries
no repair cell. On their worst entry path 20 of the 32 ``data`` bits are
padded, by one or two cells worth 9.0 to 27.1 ps, and ``hit`` keeps 66.7 ps
with none. On their worst key stage path 19 of the 33 registers pass a
repair cell (33 in ``hold-bank-3``). At SS the entries keep 66.4 ps and the
key stage 296.4 ps.

One scan link now reaches a result register from the entries, from entry
1's ``stored_result[7]`` to ``data[7]/SI``. It keeps 44.3 ps at FF and
112.6 ps at SS behind three hold cells (``hold3389``, ``hold8245`` and
``hold8564``). No scan link reaches a result register from the key stage.
Release 1.4's top had no such link from either source.

In the top's netlist the functional fan-in of ``data`` and ``hit`` (their D
inputs back to the registers) holds 4,989 cells, 1,970 of them registers,
where release 1.4's held 5,286 cells with the same count of registers (the
script gives ``hold-bank-3``'s figures on that netlist). 208 of the cells
are hold cells (393 on release 1.4's top). Against the netlist written just
before the recovery step (see ``cross-boundary-4``), none of them changed
master and none was removed, and the step's closing hold repair added 26
hold cells to them (51 on release 1.4's top).

So the margin held with half the repair. Hold at FF on these paths stays
above 32 ps, 2.1 ps below release 1.4, because the entries' clocks now
arrive close to the result registers' and the repair has less to make up.
Why this tree places the entries' branches so was not traced.

Hold repair cells by group
--------------------------

Each hold repair cell counts for the register that it feeds, found past
buffers and inverters. Of the top's 992 cells (74.93 um2), 48 feed more
than one group and count once, for the first group in the order of the
script (100 on release 1.4's top). Both corners give the same split.

.. list-table:: Hold repair cells of ``emt_slice-route-11`` (run ``hold-bank-4``)
   :header-rows: 1

   * - Group
     - Cells
     - Area (um2)
     - Cells on release 1.4's top
   * - Partition boundary, all on the copies' ``scan_in``
     - 16
     - 1.15
     - 16
   * - Bank functional paths into ``data`` and ``hit``
     - 208
     - 15.92
     - 393
   * - Bank functional paths into the entries
     - 10
     - 0.73
     - 0
   * - Bank scan links between bank registers
     - 11
     - 0.80
     - 4
   * - Bank scan links from outside the bank
     - 6
     - 0.45
     - 9
   * - Register port
     - 230
     - 18.17
     - 270
   * - Merge
     - 109
     - 7.98
     - 210
   * - Park queue
     - 90
     - 6.68
     - 48
   * - Key stage
     - 132
     - 9.64
     - 240
   * - Core registers
     - 39
     - 2.92
     - 116
   * - Sequencer, sweeper and repair engine
     - 34
     - 2.48
     - 20
   * - Top output ports only
     - 107
     - 8.02
     - 105
   * - All
     - 992
     - 74.93
     - 1,431

The 11 cells on the bank's own scan links lie on five links. Three cells
each sit on the link from entry 1's ``stored_result[7]`` into ``data[7]``,
on the link from ``data[29]`` into entry 1's ``stored_result[29]`` and on
the link from entry 1's ``stored_valid`` into entry 8's ``stored_bucket[6]``.
One each sits on the links from entry 11 into entry 14 and from entry 4
into entry 0. Of the six cells on the bank's scan inputs from outside, two
run from ``u_merge.bank_data_pipe[7]`` to ``data[2]/SI``, two from
``u_merge.in_bucket[31]`` to entry 6's ``stored_bucket[5]/SI`` (they also
feed logic of the merge and the core registers), and one each from the
top's ``scan_in[19]`` to ``data[29]/SI`` and from ``scan_in[18]`` to entry
1's ``stored_valid/SI``. The 16 at the partition boundary are the same that
the netlist trace of ``cross-boundary-4`` finds, eight on ``scan_in`` of
``u_way0`` and eight on ``scan_in`` of ``u_way1``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (``hold-bank-3``)
     - Release 1.5 (``hold-bank-4``)
   * - Key stage, result, late mean at FF
     - 278.8, 281.3 ps
     - 270.4, 268.3 ps
   * - Entries' means at FF
     - 243.0 to 273.8 ps
     - 249.3 to 276.7 ps
   * - Clock against the worst entry path at FF
     - 62.3 ps
     - 28.9 ps
   * - Worst hold at FF, entries to result
     - 34.2 ps
     - 32.1 ps
   * - Worst hold at FF, key stage to result
     - 146.3 ps
     - 139.3 ps
   * - Worst hold at SS, entries and key stage to result
     - 78.7, 299.8 ps
     - 66.4, 296.4 ps
   * - ``data`` bits padded on their worst entry path
     - 32 of 32
     - 20 of 32
   * - Scan links into the result registers
     - none
     - one from entry 1, 44.3 ps at FF
   * - Hold cells of the top
     - 1,431
     - 992
   * - Hold cells into ``data`` and ``hit``
     - 393
     - 208
   * - Hold cells on the bank's scan links inside the bank
     - 4
     - 11
   * - Bank cells changed by the recovery step
     - 0, 51 hold cells added
     - 0, 26 hold cells added

Not checked
-----------

- The credit for common clock path is read from the path report's text.
- A hold cell that feeds several groups counts for one of them only.
- Scan links into the result registers from registers outside the key stage
  and the entries were not timed.
- The shift mode, in which the scan links are used, was not timed, so the
  link from entry 1 into ``data[7]`` and the 11 cells on the bank's own
  links were checked in the functional mode only.
- Why the entries' clocks sit closer to the result registers than on
  release 1.4's top was not traced.
