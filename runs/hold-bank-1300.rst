Top hold repair on the overflow bank, 1.3 GHz grade
===================================================

The slice top ``emt_slice`` searches its overflow bank in the same cycle as
the key broadcast to the four ``emt_way`` copies. Each of the bank's 16
entries keeps its ``stored_*`` registers behind its own clock gate, and the
result registers ``u_overflow_bank.data`` and ``hit`` capture the entries'
stored result through a short mux. These short paths meet hold at FF on the
tree's margin, so the power recovery leaves their cells as built. This run
repeats ``hold-bank-3`` on the release top of the 1.3 GHz speed grade (core
clock 0.769 ns), run ``emt_slice-1300-route-3``, built by the release run
in a clean clone at commit ``27c31ba`` (routed DEFs ``0fc747f3`` for the
top and ``f3272a39`` for the partition). The layouts are the same that
``cross-boundary-1300`` reads.

The figures of the route-2 top at ``d4fd348`` (DEF ``3218cd7c``) that this
record gave before are superseded. On the release top the worst hold at FF
into the result registers rose by 9.4 ps from the entries (29.1 to
38.5 ps) and fell by 4.1 ps from the key stage (145.1 to 141.0 ps).

What was timed
--------------

``scripts/hold_bank.tcl`` reads the top's routed database ``6_final.odb``
(MD5 ``ac455d36``), its extracted wires ``6_final.spef`` (MD5 ``f4d4bf77``),
the partition's hand-off timing view of the corner and the functional
constraints, which read the grade's settings through ``EMT_GRADE_SETTINGS``.
It ran in the router's timer in batch with two threads, one corner to a
session, through the layout script macro of the tool include, from a
worktree at ``27c31ba``. ``BUILD`` named the release's grade build folder,
which was only read, and ``HOLD_DIR`` a folder outside it::

    make --eval 'hold-bank-run: ; $(call layout_script,scripts/hold_bank.tcl,$(HOLD_DIR)/$(HOLD_CORNER).log,HOLD_CORNER=$(HOLD_CORNER) HOLD_DIR=$(abspath $(HOLD_DIR)) TOP_RESULTS=$(abspath $(SLICE_RESULTS)) PLATFORM_DIR=$(SLICE_PLATFORM) WAY_VIEWS=$(abspath $(WAY_HANDOFF)) TOP_SDC=$(SLICE_SDC))' \
        hold-bank-run GRADE=1300 BUILD=$GRADE_BUILD HOLD_CORNER=slow HOLD_DIR=$OUT/hold_bank LAYOUT_THREADS=2

The same with ``HOLD_CORNER=fast`` timed the fast corner. Each session took
2.1 to 2.3 s and 0.55 GB. Both corners passed with no driven net short of
wires. Given a wrong key stage name at FF, with ``HOLD_KEY=$(HOLD_KEY)``
added to the settings of the macro and ``HOLD_KEY=u_key_stage.key_val`` on
the command line, the script stopped as it must, with exit 1::

    FAIL: hold-bank: no register in the group key stage (^u_key_stage\.key_val\[)

Clock arrival
-------------

The result registers arrive with the key stage, 3.5 ps after it at SS and
1.2 ps before it at FF. The entries spread much wider than on the route-2
top. At FF their means run from 35.6 ps ahead of the result registers
(entry 14) to 5.9 ps behind them (entry 6), against 11.9 ps ahead to 4.9 ps
behind on route-2 and 7.5 to 38.3 ps ahead in ``hold-bank-3``.

.. list-table:: Late clock arrival (ps), mean over the registers, ``emt_slice-1300-route-3``
   :header-rows: 1

   * - Group
     - SS
     - FF
   * - ``u_key_stage.key_value`` (80)
     - 549.0
     - 288.1
   * - ``data`` and ``hit`` (33)
     - 552.5
     - 286.9
   * - Entries' ``stored_*`` (123 each), lowest entry mean
     - 480.8 (entry 14)
     - 251.3 (entry 14)
   * - Entries' ``stored_*``, highest entry mean
     - 555.0 (entry 6)
     - 292.8 (entry 6)

The means of all 16 entries are in ``slow.hold_bank.rpt`` and
``fast.hold_bank.rpt``. At SS the latest register of every entry arrives at
544.6 to 556.2 ps, near the key stage, while the entries' means lie between
480.8 and 555.0 ps. Entries 10, 11, 13, 14 and 15 have means below 493 ps,
so most of their registers sit well ahead of their latest one.

Hold into the result registers
------------------------------

The worst hold slack at FF into the result registers keeps 38.5 ps from the
entries and 141.0 ps from the key stage. No endpoint of either source is
under 10 ps::

    PATH entries->result fast hold slack 38.5 ps at u_overflow_bank.gen_entry[0].stored_result[19]$_SDFF_PP0_/QN -> u_overflow_bank.data[19]$_SDFF_PP0_/D, launch clock 237.5, capture clock 284.5, CRPR 15.3, 1 hold cells; 33 endpoints, 0 under 5 ps, 0 under 10 ps, 32 padded by hold cells
    PATH key->result fast hold slack 141.0 ps at u_key_stage.key_value[58]$_SDFF_PP0_/QN -> u_overflow_bank.hit$_SDFF_PP0_/D, launch clock 251.9, capture clock 286.5, CRPR 27.0, 0 hold cells; 33 endpoints, 0 under 5 ps, 0 under 10 ps, 32 padded by hold cells

With 15.3 ps credited back, the clock works 31.7 ps against the worst entry
path, against 36.0 ps on route-2 and 62.3 ps in ``hold-bank-3``. On their
worst entry path all 32 ``data`` bits are padded, by one to four cells
worth 11.5 to 69.4 ps, and ``hit`` keeps 61.9 ps with none. On their worst
key stage path 32 of the 33 registers pass a repair cell (15 on route-2).
At SS the entries keep 78.7 ps and the key stage 266.0 ps.

No scan link reaches a result register from the entries now. Two reach
them from the key stage, from ``key_value[29]`` to ``hit/SI`` and from
``key_value[57]`` to ``data[1]/SI``. They keep 42.2 and 48.0 ps at FF and
107.5 and 117.0 ps at SS, with no repair cell.

In the top's netlist the fan-in of ``data`` and ``hit`` back to their
registers holds 5,556 cells, 2,003 of them registers (5,261 and 1,970 on
route-2).

Hold repair cells by group
--------------------------

Each hold repair cell counts for the register it feeds, found past buffers
and inverters, as in ``hold-bank-3``. Of the top's 1,207 cells (91.77 um2),
38 feed more than one group and count once, for the first group in the
order of the script. Both corners give the same split.

.. list-table:: Hold repair cells of the 1.3 GHz top (run ``hold-bank-1300``)
   :header-rows: 1

   * - Group
     - Cells
     - Area (um2)
     - Cells on route-2
     - Cells in release 1.4
   * - Partition boundary
     - 13
     - 0.99
     - 4
     - 16
   * - Bank functional paths into ``data`` and ``hit``
     - 263
     - 20.88
     - 198
     - 393
   * - Bank functional paths into the entries
     - 5
     - 0.36
     - 52
     - 0
   * - Bank scan links between entries
     - 0
     - 0.00
     - 5
     - 4
   * - Bank scan links within an entry
     - 1
     - 0.07
     - 0
     - 0
   * - Bank scan links from outside the bank
     - 5
     - 0.35
     - 5
     - 9
   * - Register port
     - 244
     - 18.87
     - 252
     - 270
   * - Merge
     - 204
     - 15.60
     - 92
     - 210
   * - Park queue
     - 253
     - 18.56
     - 153
     - 48
   * - Key stage
     - 23
     - 1.76
     - 192
     - 240
   * - Core registers
     - 81
     - 5.73
     - 47
     - 116
   * - Sequencer, sweeper and repair engine
     - 15
     - 1.16
     - 43
     - 20
   * - Table initialization
     - 0
     - 0.00
     - 1
     - 0
   * - Top output ports only
     - 100
     - 7.44
     - 100
     - 105
   * - All
     - 1,207
     - 91.77
     - 1,144
     - 1,431

The 13 cells at the partition boundary are the same that the netlist trace
of ``cross-boundary-1300`` finds at the copies' pins. Four are on
``scan_in[0]`` of ``u_way0`` (three) and ``u_way1`` (one), and nine on the
update bus into ``u_way0`` (one) and ``u_way1`` (eight). Of the five cells
on the bank's scan inputs, two start at ``u_merge.bank_data_pipe[14]``, two
at ``u_merge.op_read_pipe[6]`` and one at ``u_key_stage.key_value[49]``.
The one cell within an entry starts at ``data[14]``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz grade, release 1.4 (``hold-bank-3``)
     - 1.3 GHz grade, ``emt_slice-1300-route-3``
   * - Key stage, result, late mean at FF
     - 278.8, 281.3 ps
     - 288.1, 286.9 ps
   * - Entries' means at FF
     - 243.0 to 273.8 ps
     - 251.3 to 292.8 ps
   * - Clock against the worst entry path at FF
     - 62.3 ps
     - 31.7 ps
   * - Worst hold at FF, entries to result
     - 34.2 ps
     - 38.5 ps
   * - Worst hold at FF, key stage to result
     - 146.3 ps
     - 141.0 ps
   * - Worst hold at SS, entries and key stage to result
     - 78.7, 299.8 ps
     - 78.7, 266.0 ps
   * - ``data`` bits padded on their worst entry path
     - 32 of 32
     - 32 of 32
   * - Scan links into the result registers
     - none
     - two from the key stage, 42.2 ps at FF
   * - Hold cells of the top
     - 1,431
     - 1,207
   * - Hold cells into ``data`` and ``hit``
     - 393
     - 263

Not checked
-----------

- The credit for common clock path is read from the path report's text.
- A hold cell that feeds several groups counts for one of them only.
- Scan links into the result registers from registers outside the key stage
  and the entries were not timed.
- The shift mode, in which the scan links are used, was not timed, so the
  two key stage links into the result registers were checked in the
  functional mode only.
- The top's global route stage was not run again around the recovery step,
  so whether the recovery changed any cell of the bank's fan-in on this top
  was not checked.
- Why the entries' clocks spread wider than on the route-2 top was not
  traced.
