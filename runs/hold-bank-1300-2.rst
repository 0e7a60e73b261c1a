Top hold repair on the overflow bank, 1.3 GHz grade, second run
===============================================================

The slice top ``emt_slice`` searches its overflow bank in the same cycle as
the key broadcast to the four ``emt_way`` copies. Each of the bank's 16
entries keeps its ``stored_*`` registers behind its own clock gate, and the
result registers ``u_overflow_bank.data`` and ``hit`` capture the entries'
stored result through a short mux. These short paths meet hold at FF on the
tree's margin, so the power recovery leaves their cells as built. This run
repeats ``hold-bank-1300`` on the 1.3 GHz grade's layouts of release 1.6,
the released top of run ``emt_slice-1300-route-9`` with its clock root area
opened to fill (routed DEF ``7b16ded7``) and the partition with routed DEF
``dfc8bd03``, read in the same prepared copy of the development build as
``cross-boundary-1300-2`` and not built again. A first version of this
record was made on the superseded top of run ``emt_slice-1300-route-8``
(DEF ``efdf7fa1``), which kept its arm middle buffers only 0.1 um from a
spare cluster and failed LVS in the clock root area, and it gave 32.5 ps
from the entries, 145.4 ps from the key stage and 1,544 hold cells.
``hold-bank-1300`` timed release 1.5's grade top of run
``emt_slice-1300-route-3`` (DEF ``0fc747f3``).

What was run
------------

``scripts/hold_bank.tcl`` read the top's ``6_final.odb`` and
``6_final.spef``, the partition's hand-off timing view of the corner and the
functional constraints with the grade's settings, in the router's timer in
batch with one thread, one corner to a session. No make target runs the
script, so it was started through the layout script macro of the tool
include, from the worktree's root, with ``STAMPS`` the ``-o`` options of
``cross-boundary-1300-2``::

    HOLD_RUN='hold-bank-run: ; $(call layout_script,scripts/hold_bank.tcl,$(HOLD_DIR)/$(HOLD_CORNER).log,HOLD_CORNER=$(HOLD_CORNER) HOLD_DIR=$(abspath $(HOLD_DIR)) TOP_RESULTS=$(abspath $(SLICE_RESULTS)) PLATFORM_DIR=$(SLICE_PLATFORM) WAY_VIEWS=$(abspath $(WAY_HANDOFF)) TOP_SDC=$(SLICE_SDC))'
    mkdir -p build/hold-bank-1300-2/bad
    for corner in slow fast; do
      make GRADE=1300 $STAMPS --eval "$HOLD_RUN" hold-bank-run HOLD_CORNER=$corner \
          HOLD_DIR=build/hold-bank-1300-2 LAYOUT_THREADS=1
    done
    HOLD_KEY=u_key_stage.key_val make GRADE=1300 $STAMPS --eval "$HOLD_RUN" hold-bank-run \
        HOLD_CORNER=fast HOLD_DIR=build/hold-bank-1300-2/bad LAYOUT_THREADS=1

Each session took 2 to 4 s and 0.5 GB. The script reads only the
partition's slow and fast timing views, which are newer than its routed DEF
in the copied build. Both corners passed with no driven net short of wires.
Given a wrong key stage name, the script stopped as it must, with exit 1::

    FAIL: hold-bank: no register in the group key stage (^u_key_stage\.key_val\[)

The script's groups of hold cells have changed since ``hold-bank-1300``, so
for the first version of this record it was also run on release 1.5's grade
top, read in place in that release's build folder, with the same settings.
That run was not repeated, because its inputs are unchanged. It gave the
old record's figures exactly (38.5 and 141.0 ps, 1,207 hold cells, 263 into
``data`` and ``hit``), and the old column of the group table below comes
from that run. The bank's fan-in and its comparison with the netlists
around the recovery step come from ``scripts/boundary_cells.py``, run as
``cross-boundary-1300-2`` gives.

Clock arrival
-------------

The key stage and the result registers arrive together, the result
registers 0.1 ps later at SS and 0.2 ps earlier at FF. Both came 9 to 13 ps
later than on release 1.5's top, with the rest of the top's branch (see
``cross-boundary-1300-2``). Every entry now arrives ahead of the result
registers. At FF their means run from 34.8 ps ahead (entry 13) to 8.3 ps
ahead (entry 3), against 35.6 ps ahead to 5.9 ps behind on release 1.5's
top.

.. list-table:: Late clock arrival (ps), mean over the registers
   :header-rows: 1

   * - Group
     - Release 1.5, SS
     - Release 1.6, SS
     - Release 1.5, FF
     - Release 1.6, FF
   * - ``u_key_stage.key_value`` (80)
     - 549.0
     - 561.6
     - 288.1
     - 298.6
   * - ``data`` and ``hit`` (33)
     - 552.5
     - 561.7
     - 286.9
     - 298.4
   * - Entries' ``stored_*`` (123 each), lowest entry mean
     - 480.8 (entry 14)
     - 503.4 (entry 15)
     - 251.3 (entry 14)
     - 263.6 (entry 13)
   * - Entries' ``stored_*``, highest entry mean
     - 555.0 (entry 6)
     - 553.6 (entry 3)
     - 292.8 (entry 6)
     - 290.1 (entry 3)

The entries fall into two groups by the delay line stage that their clock
gates hang on. The tree log places the gates of entries 5, 6, 10, 11, 12,
13 and 15 on the fifth stage, at 488.9 to 501.5 ps at SS, and the other
nine on the sixth, at 501.2 to 516.0 ps. In flat timing the first seven
arrive 28.2 to 34.8 ps ahead of the result registers at FF and the other
nine 8.3 to 17.3 ps ahead. At SS the latest register of every entry
arrives at 560.6 to 563.2 ps, with the key stage. The means of all 16
entries are in ``slow.hold_bank.rpt`` and ``fast.hold_bank.rpt``.

Hold into the result registers
------------------------------

The worst hold slack at FF into the result registers is 30.9 ps from the
entries and 148.9 ps from the key stage. No endpoint of either source is
under 10 ps::

    PATH entries->result fast hold slack 30.9 ps at u_overflow_bank.gen_entry[6].stored_result[3]$_SDFF_PP0_/QN -> u_overflow_bank.data[3]$_SDFF_PP0_/D, launch clock 230.6, capture clock 297.1, CRPR 17.1, 1 hold cells; 33 endpoints, 0 under 5 ps, 0 under 10 ps, 30 padded by hold cells
    PATH key->result fast hold slack 148.9 ps at u_key_stage.key_value[54]$_SDFF_PP0_/QN -> u_overflow_bank.data[18]$_SDFF_PP0_/D, launch clock 260.6, capture clock 296.8, CRPR 27.7, 0 hold cells; 33 endpoints, 0 under 5 ps, 0 under 10 ps, 23 padded by hold cells

With 17.1 ps credited back, the clock works 49.4 ps against the worst entry
path, against 31.7 ps on release 1.5's top. The worst path comes from entry
6, on the fifth stage, and passes one repair cell worth 12.7 ps. On their
worst entry path 30 of the 32 ``data`` bits are padded, by one to three
cells worth 10.8 to 42.7 ps, and 20 of these paths start in the seven early
entries. ``hit`` keeps 75.0 ps with none. On their worst key stage path
23 of the 33 registers pass a repair cell (32 on release 1.5's top). At SS
the entries keep 73.8 ps and the key stage 278.2 ps.

No scan link reaches a result register from the entries or the key stage.
Release 1.5's top had two from the key stage (42.2 ps at FF).

In the top's netlist the functional fan-in of ``data`` and ``hit`` (their D
inputs back to the registers) holds 5,357 cells, 1,970 of them registers
and 506 hold cells. The script gives 5,523 cells and 263 hold cells on
release 1.5's netlist, with the same count of registers. Against the
netlist written just before the recovery step, none of the 5,357 changed
master and none was removed or added, so every one of the 506 hold cells
was placed before the recovery::

    fan-in of 33 registers: 5357 cells, 1970 registers, 506 hold cells
    against .../5_1_before_recovery.v: bank fan-in same master 5357, master changed 0, removed 0, added 0

So hold at FF on these paths lost 7.6 ps from the entries and still keeps
30.9 ps, with almost twice the repair. The result registers moved later
with the whole branch, while the gates of seven entries stayed on an
earlier stage of the delay line, and the repair made up the difference.

Hold repair cells by group
--------------------------

Each hold repair cell counts for the register that it feeds, found past
buffers and inverters. A cell that feeds more than one group counts once,
for the first group in the order of the script (12 cells on release 1.6's
top, 38 on release 1.5's). Both corners give the same split.

.. list-table:: Hold repair cells of the top (runs ``hold-bank-1300`` and ``hold-bank-1300-2``, same script)
   :header-rows: 1

   * - Group
     - Release 1.5, cells
     - Release 1.6, cells
     - Release 1.6, area (um2)
   * - Partition boundary
     - 13
     - 6
     - 0.44
   * - Bank functional paths into ``data`` and ``hit``
     - 263
     - 506
     - 38.36
   * - Bank functional paths into the entries
     - 5
     - 0
     - 0.00
   * - Bank scan links between entries
     - 0
     - 1
     - 0.07
   * - Bank scan links within an entry
     - 1
     - 1
     - 0.07
   * - Bank scan links from outside the bank
     - 5
     - 1
     - 0.06
   * - Register port
     - 244
     - 314
     - 25.56
   * - Merge
     - 204
     - 205
     - 14.90
   * - Park queue
     - 253
     - 113
     - 8.16
   * - Key stage
     - 23
     - 156
     - 11.27
   * - Core registers
     - 81
     - 128
     - 9.56
   * - Sequencer, sweeper and repair engine
     - 15
     - 116
     - 8.15
   * - Top output ports only
     - 100
     - 33
     - 2.41
   * - All
     - 1,207
     - 1,580
     - 119.02

The six cells at the partition boundary are the five on ``scan_in[0]`` of
``u_way0`` and ``u_way1`` that the netlist trace of
``cross-boundary-1300-2`` finds, and one (``hold14630``) behind
``evt_corrected`` of ``u_way3``, which feeds the merge. The one cell
between entries starts at entry 5's ``stored_result[11]``, the one within
an entry at ``data[9]``, and the one from outside the bank at
``u_merge.in_slot[5]``. The register port's 314 cells include 40 on the D
inputs of the staging register ``key0`` and 53 on ``key1``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (``hold-bank-1300``)
     - Release 1.6 (``hold-bank-1300-2``)
   * - Key stage, result, late mean at FF
     - 288.1, 286.9 ps
     - 298.6, 298.4 ps
   * - Entries' means at FF
     - 251.3 to 292.8 ps
     - 263.6 to 290.1 ps
   * - Clock against the worst entry path at FF
     - 31.7 ps
     - 49.4 ps
   * - Worst hold at FF, entries to result
     - 38.5 ps
     - 30.9 ps
   * - Worst hold at FF, key stage to result
     - 141.0 ps
     - 148.9 ps
   * - Worst hold at SS, entries and key stage to result
     - 78.7, 266.0 ps
     - 73.8, 278.2 ps
   * - ``data`` bits padded on their worst entry path
     - 32 of 32
     - 30 of 32
   * - Scan links into the result registers
     - two from the key stage, 42.2 ps at FF
     - none
   * - Hold cells of the top
     - 1,207
     - 1,580
   * - Hold cells into ``data`` and ``hit``
     - 263
     - 506
   * - Bank fan-in cells changed by the recovery step
     - not checked
     - 0, none added

Not checked
-----------

- The credit for common clock path is read from the path report's text.
- A hold cell that feeds several groups counts for one of them only.
- Scan links into the result registers from registers outside the key stage
  and the entries were not timed.
- The shift mode, in which the scan links are used, was not timed.
- Why the seven entries on the fifth stage of the delay line were left
  there, when the result registers landed later, was not traced.
