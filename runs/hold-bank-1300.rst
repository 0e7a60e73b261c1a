Top hold repair on the overflow bank, 1.3 GHz grade
===================================================

The slice top ``emt_slice`` searches its overflow bank in the same cycle as
the key broadcast to the four ``emt_way`` copies. Each of the bank's 16
entries keeps its ``stored_*`` registers behind its own clock gate, and the
result registers ``u_overflow_bank.data`` and ``hit`` capture the entries'
stored result through a short mux. These short paths meet hold at FF on the
tree's margin, so the power recovery leaves their cells as built. This run
repeats ``hold-bank-3`` on the top of the 1.3 GHz speed grade (core clock
0.769 ns), built by ``make GRADE=1300`` in the grade's build folder at
commit ``d4fd348`` on the grade's partition (routed DEFs ``3218cd7c`` for the
top and ``f3272a39`` for the partition). The layouts are the same that
``cross-boundary-1300`` reads.

What was timed
--------------

``scripts/hold_bank.tcl`` reads the top's routed database ``6_final.odb``
(MD5 ``a7f37c4c``), its extracted wires ``6_final.spef`` (MD5 ``6b35e1e4``),
the partition's hand-off timing view of the corner and the functional
constraints, which read the grade's settings through ``EMT_GRADE_SETTINGS``.
It ran in the router's timer in batch with two threads, one corner to a
session, through the layout script macro of the tool include. ``GRADE=1300``
makes the Makefile export the grade's settings, ``BUILD`` named the grade's
build folder, which was only read, and ``HOLD_DIR`` a folder outside it::

    make --eval 'hold-bank-run: ; $(call layout_script,scripts/hold_bank.tcl,$(HOLD_DIR)/$(HOLD_CORNER).log,HOLD_CORNER=$(HOLD_CORNER) HOLD_DIR=$(abspath $(HOLD_DIR)) TOP_RESULTS=$(abspath $(SLICE_RESULTS)) PLATFORM_DIR=$(SLICE_PLATFORM) WAY_VIEWS=$(abspath $(WAY_HANDOFF)) TOP_SDC=$(SLICE_SDC))' \
        hold-bank-run GRADE=1300 BUILD=$GRADE_BUILD HOLD_CORNER=slow HOLD_DIR=$OUT/hold_bank LAYOUT_THREADS=2

The same with ``HOLD_CORNER=fast`` timed the fast corner. Each session took
1.9 s and 0.53 GB. Both corners passed with no driven net short of wires.
Given a wrong key stage name at FF, with ``HOLD_KEY=$(HOLD_KEY)`` added to the
settings of the macro and ``HOLD_KEY=u_key_stage.key_val`` on the command
line, the script stopped as it must, with exit 1::

    FAIL: hold-bank: no register in the group key stage (^u_key_stage\.key_val\[)

Clock arrival
-------------

The result registers arrive with the key stage, 1.6 ps after it at SS and
0.4 ps after it at FF. The entries now arrive close to both. At FF the
entries' means run from 11.9 ps ahead of the result registers (entry 12) to
4.9 ps behind them (entry 9), against 7.5 to 38.3 ps ahead in
``hold-bank-3``.

.. list-table:: Late clock arrival (ps), mean over the registers, ``hold-bank-1300``
   :header-rows: 1

   * - Group
     - SS
     - FF
   * - ``u_key_stage.key_value`` (80)
     - 527.2
     - 278.6
   * - ``data`` and ``hit`` (33)
     - 528.8
     - 279.0
   * - Entries' ``stored_*`` (123 each), lowest entry mean
     - 491.2 (entry 14)
     - 267.1 (entry 12)
   * - Entries' ``stored_*``, highest entry mean
     - 534.0 (entry 1)
     - 283.9 (entry 9)

The means of all 16 entries are in ``slow.hold_bank.rpt`` and
``fast.hold_bank.rpt``. At SS the latest register of every entry arrives at
526.3 to 535.7 ps, near the key stage. Entries 0, 1, 10 and 13 arrive with
the key stage as a whole (524.8 to 535.7 ps), while the other entries' means
lie between 491.2 and 522.5 ps. The clock step's log places the entries'
gates at 501.2 to 515.7 ps at SS for an aim of 507.9 ps, where release 1.4's
were placed at 477.0 to 488.9 ps for an aim of 483.6 ps. The result
registers now land 5.5 ps earlier than in release 1.4 at SS.

Hold into the result registers
------------------------------

The worst hold slack at FF into the result registers keeps 29.1 ps from the
entries and 145.1 ps from the key stage. No endpoint of either source is
under 10 ps::

    PATH entries->result fast hold slack 29.1 ps at u_overflow_bank.gen_entry[6].stored_result[9]$_SDFF_PP0_/QN -> u_overflow_bank.data[9]$_SDFF_PP0_/D, launch clock 235.1, capture clock 278.8, CRPR 7.7, 0 hold cells; 33 endpoints, 0 under 5 ps, 0 under 10 ps, 21 padded by hold cells
    PATH key->result fast hold slack 145.1 ps at u_key_stage.key_value[71]$_SDFF_PP0_/QN -> u_overflow_bank.hit$_SDFF_PP0_/D, launch clock 244.0, capture clock 278.6, CRPR 26.3, 0 hold cells; 33 endpoints, 0 under 5 ps, 0 under 10 ps, 15 padded by hold cells

With 7.7 ps credited back, the clock works 36.0 ps against the worst entry
path, where it worked 62.3 ps in ``hold-bank-3``. With less skew to cover,
the worst entry path carries no repair cell, and its four logic cells give
the margin alone. On their worst entry path 21 of the 32 ``data`` bits are
padded, by one to three cells worth 11.5 to 43.2 ps, and ``hit`` keeps
85.1 ps with none. On their worst key stage path 15 of the 33 registers pass
a repair cell, where release 1.4 had all 33. At SS the entries keep 48.4 ps
and the key stage 273.3 ps. The margin at FF is 5.1 ps below release 1.4's.

One scan link now reaches a result register from the entries, from entry
4's ``stored_result[21]`` to ``data[1]/SI``. It keeps 29.5 ps at FF and
77.4 ps at SS, behind two repair cells, ``hold9556`` and ``hold14720``,
worth 39.2 ps at FF. No scan link reaches a result register from the key
stage.

The recovery step held these paths. In the top's netlist the fan-in of
``data`` and ``hit`` back to their registers holds 5,261 cells, 1,970 of
them registers. Against the netlist written just before the step (see
``cross-boundary-1300``), none of them changed master and none was removed,
and the step's closing hold repair added no cell to them. In release 1.4 it
added 51.

Hold repair cells by group
--------------------------

Each hold repair cell counts for the register it feeds, found past buffers
and inverters, as in ``hold-bank-3``. Of the top's 1,144 cells (87.20 um2),
28 feed more than one group and count once, for the first group in the
order of the script (100 in release 1.4). Both corners give the same split.

.. list-table:: Hold repair cells of the 1.3 GHz top (run ``hold-bank-1300``)
   :header-rows: 1

   * - Group
     - Cells
     - Area (um2)
     - Cells in release 1.4
   * - Partition boundary, all on the copies' ``scan_in[0]``
     - 4
     - 0.29
     - 16
   * - Bank functional paths into ``data`` and ``hit``
     - 198
     - 15.83
     - 393
   * - Bank functional paths into the entries
     - 52
     - 3.85
     - 0
   * - Bank scan links between entries
     - 5
     - 0.36
     - 4
   * - Bank scan links between result registers
     - 0
     - 0.00
     - 0
   * - Bank scan links from outside the bank
     - 5
     - 0.35
     - 9
   * - Register port
     - 252
     - 19.46
     - 270
   * - Merge
     - 92
     - 6.85
     - 210
   * - Park queue
     - 153
     - 11.33
     - 48
   * - Key stage
     - 192
     - 14.29
     - 240
   * - Core registers
     - 47
     - 3.60
     - 116
   * - Sequencer, sweeper and repair engine
     - 43
     - 3.21
     - 20
   * - Table initialization
     - 1
     - 0.07
     - 0
   * - Top output ports only
     - 100
     - 7.70
     - 105
   * - All
     - 1,144
     - 87.20
     - 1,431

The bank's scan chain now passes through the result registers inside entry
4's segment, so the script's group of links between entries holds the links
between entry 4 and the result registers. Two of its five cells sit on the
link from entry 4's ``stored_result[21]`` to ``data[1]/SI`` above, and three
on the link from ``data[11]`` to entry 4's ``stored_result[12]/SI``. Of the
five cells on the bank's scan inputs, three start at
``u_merge.bank_data_pipe[6]`` and end at ``hit/SI``, one starts at the top's
``scan_in[19]`` and ends at ``data[11]/SI``, and one starts at
``u_sequencer.cmd_rdata[4]`` and ends at entry 5's ``stored_valid/SI``. The
52 cells on the functional paths into the entries, where release 1.4 had
none, start at logic cells ahead of the entries' data inputs (32), at
``u_core_regs.result_value`` (12), at ``u_sequencer.job_key`` (7) and at the
core reset synchronizer (1). The four at
the partition boundary are two on ``scan_in[0]`` of ``u_way0`` and two on
``scan_in[0]`` of ``u_way1``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz grade, release 1.4 (``hold-bank-3``)
     - 1.3 GHz grade (``hold-bank-1300``)
   * - Key stage, result, late mean at FF
     - 278.8, 281.3 ps
     - 278.6, 279.0 ps
   * - Entries' means at FF
     - 243.0 to 273.8 ps
     - 267.1 to 283.9 ps
   * - Clock against the worst entry path at FF
     - 62.3 ps
     - 36.0 ps
   * - Worst hold at FF, entries to result
     - 34.2 ps
     - 29.1 ps
   * - Worst hold at FF, key stage to result
     - 146.3 ps
     - 145.1 ps
   * - Worst hold at SS, entries and key stage to result
     - 78.7, 299.8 ps
     - 48.4, 273.3 ps
   * - ``data`` bits padded on their worst entry path
     - 32 of 32
     - 21 of 32
   * - Scan links from the entries into the result registers
     - none
     - one, 29.5 ps at FF
   * - Hold cells of the top
     - 1,431
     - 1,144
   * - Hold cells into ``data`` and ``hit``
     - 393
     - 198
   * - Hold cells on the bank's scan links inside the bank
     - 4
     - 5
   * - Bank cells changed by the recovery step
     - 0, 51 hold cells added
     - 0, none added

Not checked
-----------

- The credit for common clock path is read from the path report's text.
- A hold cell that feeds several groups counts for one of them only.
- Scan links into the result registers from registers outside the key stage
  and the entries were not timed.
- The shift mode, in which the scan links are used, was not timed, so the
  five cells on the bank's own scan links and the new link into ``data[1]``
  were checked in the functional mode only.
- Why the entries' gates now sit nearer the key stage was not traced beyond
  the clock step's log lines.
