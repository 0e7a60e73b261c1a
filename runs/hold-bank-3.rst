Top hold repair on the overflow bank, third run
===============================================

The slice top ``emt_slice`` searches its overflow bank in the same cycle as
the key broadcast to the four ``emt_way`` copies. Each of the bank's 16
entries keeps its ``stored_*`` registers behind its own clock gate, and the
result registers ``u_overflow_bank.data`` and ``hit`` capture the entries'
stored result through a short mux. These short paths meet hold at FF on the
tree's margin (``hold-bank-1`` and ``hold-bank-2``), so release 1.4's power
recovery leaves their cells as built. This run checks that the margin held.
It times the top of run ``emt_slice-route-10``, built in the working tree at
commit ``13e2127``, on the partition of run ``emt_way-route-4``. The layouts
are the same copies that ``cross-boundary-3`` reads, with equal routed DEFs.
The superseded top of run ``emt_slice-route-10a``, whose scan chain ends
failed the sign-off's port skew, is not timed here.

What was timed
--------------

``scripts/hold_bank.tcl`` reads the top's routed database ``6_final.odb``
(MD5 ``5c607ccc``), its extracted wires ``6_final.spef`` (MD5 ``289bdfd2``),
the partition's hand-off timing view of the corner and the functional
constraints. As in ``hold-bank-2`` it runs in the router's timer in batch
with two threads, one corner to a session. No make target runs it, so it was
started through the layout script macro of the tool include, once for
``slow`` and once for ``fast``::

    make --eval 'hold-bank-run: ; $(call layout_script,scripts/hold_bank.tcl,$(HOLD_DIR)/$(HOLD_CORNER).log,HOLD_CORNER=$(HOLD_CORNER) HOLD_DIR=$(abspath $(HOLD_DIR)) TOP_RESULTS=$(abspath $(SLICE_RESULTS)) PLATFORM_DIR=$(SLICE_PLATFORM) WAY_VIEWS=$(abspath $(WAY_HANDOFF)) TOP_SDC=$(SLICE_SDC))' \
        hold-bank-run HOLD_CORNER=slow HOLD_DIR=build/emt_slice/hold_bank LAYOUT_THREADS=2

Each session took about 2 s and 0.5 GB. Both corners passed with no driven
net short of wires. Given a wrong key stage name (``HOLD_KEY`` set to
``u_key_stage.key_val``) on the same top at FF, the script stopped as it
must, with exit 1::

    FAIL: hold-bank: no register in the group key stage (^u_key_stage\.key_val\[)

Clock arrival
-------------

The key stage and the result registers arrive close to their release 1.3
times, the result registers 3.0 ps after the key stage at SS and 2.5 ps
after it at FF. The entries arrive well ahead of both. At FF the entries'
means run from 7.5 ps (entry 1) to 38.3 ps (entry 2) ahead of the result
registers, against 1.9 to 21.1 ps ahead in ``hold-bank-2``.

.. list-table:: Late clock arrival (ps), mean over the registers, ``hold-bank-3``
   :header-rows: 1

   * - Group
     - SS
     - FF
   * - ``u_key_stage.key_value`` (80)
     - 531.3
     - 278.8
   * - ``data`` and ``hit`` (33)
     - 534.3
     - 281.3
   * - Entries' ``stored_*`` (123 each), lowest entry mean
     - 457.9 (entry 12)
     - 243.0 (entry 2)
   * - Entries' ``stored_*``, highest entry mean
     - 526.8 (entry 1)
     - 273.8 (entry 1)

The means of all 16 entries are in ``slow.hold_bank.rpt`` and
``fast.hold_bank.rpt``. At SS the latest register of every entry arrives at
531.2 to 533.7 ps, near the key stage. Entry 1 arrives with the key stage as
a whole (524.2 to 533.6 ps), while the other entries' means lie between
457.9 and 514.7 ps.

Hold into the result registers
------------------------------

The worst hold slack at FF into the result registers keeps 34.2 ps from the
entries and 146.3 ps from the key stage. No endpoint of either source is
under 10 ps::

    PATH entries->result fast hold slack 34.2 ps at u_overflow_bank.gen_entry[12].stored_result[12]$_SDFF_PP0_/QN -> u_overflow_bank.data[12]$_SDFF_PP0_/D, launch clock 211.6, capture clock 281.1, CRPR 7.2, 2 hold cells; 33 endpoints, 0 under 5 ps, 0 under 10 ps, 33 padded by hold cells
    PATH key->result fast hold slack 146.3 ps at u_key_stage.key_value[18]$_SDFF_PP0_/QN -> u_overflow_bank.hit$_SDFF_PP0_/D, launch clock 243.9, capture clock 280.4, CRPR 26.3, 1 hold cells; 33 endpoints, 0 under 5 ps, 0 under 10 ps, 33 padded by hold cells

With 7.2 ps credited back, the clock works 62.3 ps against the worst entry
path, where it worked 38.5 ps in ``hold-bank-2``. The path carries two
repair cells, ``hold8784`` and ``hold3477``, worth 36.9 ps together. On
their worst entry path all 32 ``data`` bits are padded, by one to five cells
worth 12.5 to 55.7 ps, and ``hit`` keeps 49.6 ps behind one cell worth 12.8
ps. The worst key stage paths into all 33 registers pass through a repair
cell. At SS the entries keep 78.7 ps and the key stage 299.8 ps. No scan
link reaches a result register from the key stage or the entries, at either
corner. Release 1.3 had one, from ``key_value[64]`` to ``data[28]/SI``.

The recovery step held these paths. In the top's netlist the fan-in of
``data`` and ``hit`` back to their registers holds 5,286 cells, 1,970 of
them registers. Against the netlist written just before the step (see
``cross-boundary-3``), none of them changed master and none was removed. The
step's closing hold repair added 51 hold cells to them.

Hold at FF on these paths stays above 34 ps, 3.9 ps below release 1.3,
although the clock now works 23.8 ps harder against the worst path. Hold
repair pays for the rest with cells on every ``data`` bit, where release 1.3
padded 31 of them.

Hold repair cells by group
--------------------------

Each hold repair cell counts for the register it feeds, found past buffers
and inverters, as in ``hold-bank-2``. Of the top's 1,431 cells (108.05 um2),
100 feed more than one group and count once, for the first group in the
order of the script (38 in release 1.3). Both corners give the same split.

.. list-table:: Hold repair cells of ``emt_slice-route-10`` (run ``hold-bank-3``)
   :header-rows: 1

   * - Group
     - Cells
     - Area (um2)
     - Cells in release 1.3
   * - Partition boundary, all on the copies' ``scan_in``
     - 16
     - 1.11
     - 14
   * - Bank functional paths into ``data`` and ``hit``
     - 393
     - 29.55
     - 386
   * - Bank functional paths into the entries
     - 0
     - 0.00
     - 2
   * - Bank scan links between entries
     - 4
     - 0.26
     - 0
   * - Bank scan links between result registers
     - 0
     - 0.00
     - 0
   * - Bank scan links from outside the bank
     - 9
     - 0.71
     - 6
   * - Register port
     - 270
     - 21.53
     - 238
   * - Merge
     - 210
     - 16.45
     - 172
   * - Park queue
     - 48
     - 3.56
     - 159
   * - Key stage
     - 240
     - 16.90
     - 75
   * - Core registers
     - 116
     - 8.65
     - 55
   * - Sequencer, sweeper and repair engine
     - 20
     - 1.49
     - 7
   * - Top output ports only
     - 105
     - 7.84
     - 86
   * - All
     - 1,431
     - 108.05
     - 1,200

The stitching by clock gate no longer keeps every repair cell off the
bank's scan links. The four cells between entries sit in pairs on two links,
from entry 15's ``stored_result[30]`` to entry 13's ``stored_key[23]`` and
from entry 2's ``stored_result[16]`` to entry 3's ``stored_key[19]``. No
cell counted with the functional paths reaches a scan link inside the bank.
Of the nine cells on the bank's scan inputs, four start at
``u_merge.in_bucket[31]`` and end at ``data[0]/SI``, three start at the
top's ``scan_in[19]`` and end at ``data[13]/SI``, and two start at
``u_sequencer.cmd_rdata[15]`` and end at entry 7's ``stored_bucket[6]/SI``.
Two of the four from the merge also feed logic of the merge and the core
registers. The 16 at the partition boundary are eight on ``scan_in`` of
``u_way0`` and eight on ``scan_in`` of ``u_way1``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``hold-bank-2``)
     - Release 1.4 (``hold-bank-3``)
   * - Key stage, result, late mean at FF
     - 280.6, 280.3 ps
     - 278.8, 281.3 ps
   * - Entries' means at FF
     - 259.2 to 278.4 ps
     - 243.0 to 273.8 ps
   * - Clock against the worst entry path at FF
     - 38.5 ps
     - 62.3 ps
   * - Worst hold at FF, entries to result
     - 38.1 ps
     - 34.2 ps
   * - Worst hold at FF, key stage to result
     - 132.0 ps
     - 146.3 ps
   * - Worst hold at SS, entries and key stage to result
     - 69.6, 287.7 ps
     - 78.7, 299.8 ps
   * - ``data`` bits padded on their worst entry path
     - 31 of 32
     - 32 of 32
   * - Hold cells of the top
     - 1,200
     - 1,431
   * - Hold cells into ``data`` and ``hit``
     - 386
     - 393
   * - Hold cells on the bank's scan links inside the bank
     - 0
     - 4
   * - Bank cells changed by the recovery step
     - no such step
     - 0, 51 hold cells added

Not checked
-----------

- The credit for common clock path is read from the path report's text.
- A hold cell that feeds several groups counts for one of them only.
- Scan links into the result registers from registers outside the key stage
  and the entries were not timed.
- The shift mode, in which the scan links are used, was not timed, so the
  four cells on the bank's own scan links were not checked against it.
