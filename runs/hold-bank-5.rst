Top hold repair on the overflow bank, fifth run
===============================================

The slice top ``emt_slice`` searches its overflow bank in the same cycle as
the key broadcast to the four ``emt_way`` copies. The bank's 16 entries keep
their ``stored_*`` registers behind clock gates of their own, and the result
registers ``u_overflow_bank.data`` and ``hit`` capture an entry's stored
result through a short mux, so these paths meet hold at FF on the tree's
margin. This run repeats ``hold-bank-4`` on the 1.2 GHz grade's layouts of
release 1.6, the top with routed DEF ``0fc9af7b`` on the partition with DEF
``1fcadfa2``. ``hold-bank-4`` timed release 1.5's top, run
``emt_slice-route-11`` (DEF ``eaa51727``). The layouts are those that
``cross-boundary-5`` reads, in the same prepared copy of the development
build, and were not built again.

What was run
------------

``scripts/hold_bank.tcl`` read the top's ``6_final.odb`` and ``6_final.spef``,
the partition's hand-off timing view of the corner and the functional
constraints, one corner a session, in the router's timer on one thread.
With ``O`` as in ``cross-boundary-5``::

    HOLD_RUN='hold-bank-run: ; $(call layout_script,scripts/hold_bank.tcl,$(HOLD_DIR)/$(HOLD_CORNER).log,HOLD_CORNER=$(HOLD_CORNER) HOLD_DIR=$(abspath $(HOLD_DIR)) TOP_RESULTS=$(abspath $(SLICE_RESULTS)) PLATFORM_DIR=$(SLICE_PLATFORM) WAY_VIEWS=$(abspath $(WAY_HANDOFF)) TOP_SDC=$(SLICE_SDC))'
    mkdir -p build/hold-bank-5/bad
    for corner in slow fast; do
      make $O --eval "$HOLD_RUN" hold-bank-run HOLD_CORNER=$corner HOLD_DIR=build/hold-bank-5 LAYOUT_THREADS=1
    done
    HOLD_KEY=u_key_stage.key_val make $O --eval "$HOLD_RUN" hold-bank-run HOLD_CORNER=fast \
        HOLD_DIR=build/hold-bank-5/bad LAYOUT_THREADS=1

Each session took 2 to 3.4 s and 0.5 GB, and both corners found every
driven net with its wires. Given a wrong key stage name, the script stopped
as it must, with exit 1::

    FAIL: hold-bank: no register in the group key stage (^u_key_stage\.key_val\[)

The bank's fan-in and its comparison with the netlists around the recovery
step come from ``scripts/boundary_cells.py``, run as ``cross-boundary-5``
gives.

Clock arrival
-------------

The result registers and the key stage now arrive together, within 0.5 ps
at SS and 0.3 ps at FF, where release 1.5 had the result registers about
2 ps ahead. At FF they arrive 6.3 and 8.1 ps later than on release 1.5's top. The
entries moved the other way. At FF their means now run from 32.5 ps ahead of
the result registers (entry 7) to 2.0 ps ahead (entry 2), where they ran
from 19.0 ps ahead to 8.4 ps behind, so no entry arrives after the result
registers any more.

.. list-table:: Late clock arrival (ps), mean over the registers, release 1.6
   :header-rows: 1

   * - Group
     - SS
     - FF
   * - ``u_key_stage.key_value`` (80)
     - 521.5
     - 276.7
   * - ``data`` and ``hit`` (33)
     - 521.0
     - 276.4
   * - Entries' ``stored_*`` (123 each), lowest entry mean
     - 464.1 (entry 7)
     - 243.9 (entry 7)
   * - Entries' ``stored_*``, highest entry mean
     - 524.8 (entry 2)
     - 274.4 (entry 2)

Entries 7 and 10 sit apart from the others, with means of 464.1 and
469.7 ps at SS, while the other 14 lie between 495.3 and 524.8 ps. The
latest register of every entry arrives at 521.2 to 526.7 ps at SS.

Hold into the result registers
------------------------------

The worst hold slack at FF into the result registers is 38.9 ps from the
entries and 141.5 ps from the key stage, 6.8 and 2.2 ps more than on release
1.5. No endpoint of either source is under 10 ps::

    PATH entries->result fast hold slack 38.9 ps at u_overflow_bank.gen_entry[9].stored_result[12]$_SDFF_PP0_/QN -> u_overflow_bank.data[12]$_SDFF_PP0_/D, launch clock 231.5, capture clock 277.7, CRPR 15.0, 1 hold cells; 33 endpoints, 0 under 5 ps, 0 under 10 ps, 28 padded by hold cells
    PATH key->result fast hold slack 141.5 ps at u_key_stage.key_value[50]$_SDFF_PP0_/QN -> u_overflow_bank.hit$_SDFF_PP0_/D, launch clock 239.1, capture clock 276.7, CRPR 24.5, 0 hold cells; 33 endpoints, 0 under 5 ps, 0 under 10 ps, 28 padded by hold cells

With 15.0 ps credited back, the clock works 31.2 ps against the worst entry
path (28.9 ps on release 1.5), and the path now passes one hold cell
(``hold3217``). On their worst entry path 28 of the 32 ``data`` bits are
padded, by one to three cells worth 8.1 to 36.3 ps, where release 1.5 padded
20, and ``hit`` keeps 90.2 ps with none. At SS the entries keep 91.9 ps and
the key stage 298.1 ps.

No scan link reaches a result register from the entries or from the key
stage. Release 1.5's link from entry 1's ``stored_result[7]`` into
``data[7]/SI`` is gone.

In the top's netlist the functional fan-in of ``data`` and ``hit`` holds
5,092 cells, 1,970 of them registers (4,989 and 1,970 on release 1.5), and
297 of the cells are hold cells (208). Against the netlist written just
before the recovery step, none of them changed master, none was removed and
none was added. On release 1.5 the step's closing hold repair added 26.

So the bank's hold margin grew while its repair grew by 89 cells. The
entries' clocks now arrive further ahead of the result registers, which
costs hold, and the repair before the recovery step padded more bits to make
up for it. Why this tree moved the entries' branches so was not traced.

Hold repair cells by group
--------------------------

Each hold cell counts for the register that it feeds, found past buffers and
inverters. Of the top's 1,438 cells (108.58 um2), 10 feed more than one
group and count once, for the first group in the order of the script (48 on
release 1.5). Both corners give the same split.

.. list-table:: Hold repair cells of the top, release 1.6 (``hold-bank-5``) and release 1.5 (``hold-bank-4``)
   :header-rows: 1

   * - Group
     - Cells
     - Area (um2)
     - Cells on release 1.5's top
   * - Partition boundary, all on the copies' ``scan_in``
     - 10
     - 0.71
     - 16
   * - Bank functional paths into ``data`` and ``hit``
     - 297
     - 23.27
     - 208
   * - Bank functional paths into the entries
     - 4
     - 0.29
     - 10
   * - Bank scan links between bank registers
     - 1
     - 0.07
     - 11
   * - Bank scan links from outside the bank
     - 6
     - 0.45
     - 6
   * - Register port
     - 382
     - 29.96
     - 230
   * - Merge
     - 105
     - 7.36
     - 109
   * - Park queue
     - 319
     - 23.31
     - 90
   * - Key stage
     - 141
     - 10.40
     - 132
   * - Core registers
     - 41
     - 2.95
     - 39
   * - Sequencer, sweeper and repair engine
     - 49
     - 3.50
     - 34
   * - Top output ports only
     - 83
     - 6.30
     - 107
   * - All
     - 1,438
     - 108.58
     - 992

The park queue (90 to 319) and the register port (230 to 382) take most of
the rise. The one cell on the bank's own scan links sits on the link from
entry 4's ``stored_result[5]``. Of the six cells on the bank's scan inputs
from outside, two run from ``u_merge.bank_data_pipe[25]``, two from the top's
``scan_in[19]``, and one each from ``u_merge.in_evt_fence[1]`` and
``u_sequencer.job_result[27]``. The ten at the partition boundary are those
that the netlist trace of ``cross-boundary-5`` finds, five on ``scan_in`` of
``u_way0`` and five on ``scan_in`` of ``u_way1``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (``hold-bank-4``)
     - Release 1.6 (``hold-bank-5``)
   * - Key stage, result, late mean at FF
     - 270.4, 268.3 ps
     - 276.7, 276.4 ps
   * - Entries' means at FF
     - 249.3 to 276.7 ps
     - 243.9 to 274.4 ps
   * - Clock against the worst entry path at FF
     - 28.9 ps
     - 31.2 ps
   * - Worst hold at FF, entries to result
     - 32.1 ps
     - 38.9 ps
   * - Worst hold at FF, key stage to result
     - 139.3 ps
     - 141.5 ps
   * - Worst hold at SS, entries and key stage to result
     - 66.4, 296.4 ps
     - 91.9, 298.1 ps
   * - ``data`` bits padded on their worst entry path
     - 20 of 32
     - 28 of 32
   * - Scan links into the result registers
     - one from entry 1, 44.3 ps at FF
     - none
   * - Hold cells of the top
     - 992
     - 1,438
   * - Hold cells into ``data`` and ``hit``
     - 208
     - 297
   * - Hold cells on the bank's scan links inside the bank
     - 11
     - 1
   * - Bank cells changed by the recovery step
     - 0, 26 hold cells added
     - 0, none added

Not checked
-----------

- The credit for common clock path is read from the path report's text.
- A hold cell that feeds several groups counts for one of them only.
- Scan links into the result registers from registers outside the key stage
  and the entries were not timed, nor was the shift mode.
- Why the entries' clocks moved ahead of the result registers, and which
  stage before the recovery added the further hold cells, were not traced.
