Top hold repair on the overflow bank, second run
================================================

The slice top ``emt_slice`` searches its overflow bank in the same cycle as
the key broadcast to the four ``emt_way`` copies. Each of the bank's 16
entries keeps its ``stored_*`` registers behind its own clock gate, and the
result registers ``u_overflow_bank.data`` and ``hit`` capture the entries'
stored result through a short mux. Release 1.1's record ``hold-bank-1``
found that these short paths met hold at FF only on the tree's margin,
since the entries' gates are aimed at SS alone. This run asks whether release
1.3's tree, with the partition's port registers and the merge inputs behind
new gates, took that margin away. It times the release top, run
``emt_slice-route-9``, which ``make signoff`` built in the release run
``release-1.3`` at commit ``f7b5cc4``, on the partition of run
``emt_way-route-3``.

What was timed
--------------

``scripts/hold_bank.tcl`` reads the top's routed database ``6_final.odb``
(MD5 ``ceb931e8``), its extracted wires ``6_final.spef`` (MD5 ``a14d12b7``),
the partition's hand-off timing view of the corner and the functional
constraints. It runs in the router's timer in batch with two threads, one
corner to a session. It writes ``<corner>.hold_bank.rpt``, ``.csv`` and
``.cells`` (one line per hold repair cell with its group). It fails with a
``FAIL: hold-bank:`` line when a register group is empty, when a path into
the result registers cannot be found, or when a driven net has no extracted
wire. Both corners passed with no driven net short of wires. Given a wrong
key stage name on the same top, it stopped as it must, with exit 1::

    FAIL: hold-bank: no register in the group key stage (^u_key_stage\.key_val\[)

Clock arrival
-------------

The key stage and the result registers arrive together at both corners, and
the entries arrive ahead of both. The gap has grown since release 1.1. At FF
the entries' means run 1.9 to 21.1 ps ahead of the result registers, against
about 6 to 15 ps in ``hold-bank-1``.

.. list-table:: Late clock arrival (ps), mean over the registers, ``hold-bank-2``
   :header-rows: 1

   * - Group
     - SS
     - FF
   * - ``u_key_stage.key_value`` (80)
     - 534.3
     - 280.6
   * - ``data`` and ``hit`` (33)
     - 534.8
     - 280.3
   * - Entries' ``stored_*`` (123 each), lowest entry mean
     - 481.7 (entry 12)
     - 259.2 (entry 11)
   * - Entries' ``stored_*``, highest entry mean
     - 532.2 (entry 8)
     - 278.4 (entry 8)

The means of all 16 entries are in ``slow.hold_bank.rpt`` and
``fast.hold_bank.rpt``. At SS the latest register of every entry but entry
8 arrives at 531.6 to 532.1 ps, near the key stage, while those entries'
means lie between 481.7 and 511.8 ps. Entry 8 arrives with the key stage as
a whole, from 530.1 to 535.3 ps.

Hold into the result registers
------------------------------

The worst hold slack at FF into the result registers keeps 38.1 ps from the
entries and 132.0 ps from the key stage. No endpoint of either source is
under 10 ps::

    PATH entries->result fast hold slack 38.1 ps at u_overflow_bank.gen_entry[3].stored_result[19]$_SDFF_PP0_/QN -> u_overflow_bank.data[19]$_SDFF_PP0_/D, launch clock 233.4, capture clock 279.8, CRPR 7.9, 1 hold cells; 33 endpoints, 0 under 5 ps, 0 under 10 ps, 31 padded by hold cells
    PATH key->result fast hold slack 132.0 ps at u_key_stage.key_value[76]$_SDFF_PP0_/QN -> u_overflow_bank.hit$_SDFF_PP0_/D, launch clock 243.6, capture clock 280.8, CRPR 26.2, 0 hold cells; 33 endpoints, 0 under 5 ps, 0 under 10 ps, 20 padded by hold cells

The launch is the early arrival at the entry's clock pin and the capture the
late one at ``data[19]``, with 7.9 ps credited back. The clock thus works
38.5 ps against this path, where it worked 26.5 ps against the worst such
path of ``hold-bank-1``. The worst path carries one repair cell,
``hold3631``. All 32 ``data`` bits but ``data[21]`` are padded on their
worst entry path, by one to three cells worth 8.3 to 36.4 ps. The worst key
stage paths into 20 of the 33 registers pass through a repair cell too.
At SS the entries keep 69.6 ps and the key stage 287.7 ps. The one scan link
into a result register from these sources, ``key_value[64]`` to
``data[28]/SI``, keeps 33.6 ps at FF and 88.8 ps at SS. No entry drives a
scan input of a result register.

Release 1.3's tree did not take the margin away. Hold at FF on these paths
stays above 30 ps, far from 5 ps. The tree did move the entries' clocks
further ahead of the result registers, and hold repair now pays for the
difference with cells on the ``data`` bits.

Hold repair cells by group
--------------------------

Each hold repair cell counts for the register it feeds, found past buffers
and inverters. A scan link counts as between entries when the register that
drives it lies in another entry. Of the top's 1,200 cells (91.80 um2), 38
feed more than one group and count once, for the first group in the order
of the table. Both corners give the same split.

.. list-table:: Hold repair cells of ``emt_slice-route-9`` (run ``hold-bank-2``)
   :header-rows: 1

   * - Group
     - Cells
     - Area (um2)
   * - Partition boundary, all on the copies' ``scan_in``
     - 14
     - 0.98
   * - Bank functional paths into ``data`` and ``hit``
     - 386
     - 29.90
   * - Bank functional paths into the entries
     - 2
     - 0.15
   * - Bank scan links between entries
     - 0
     - 0.00
   * - Bank scan links within an entry
     - 0
     - 0.00
   * - Bank scan links from the top's scan inputs
     - 6
     - 0.47
   * - Register port
     - 238
     - 18.76
   * - Merge
     - 172
     - 12.99
   * - Park queue
     - 159
     - 12.32
   * - Key stage
     - 75
     - 5.13
   * - Core registers
     - 55
     - 3.98
   * - Sequencer and sweeper
     - 7
     - 0.49
   * - Top output ports only
     - 86
     - 6.62
   * - All
     - 1,200
     - 91.80

The stitching by clock gate of release 1.1 still holds, since no cell sits on
a scan link between or within entries. The six cells on the bank's scan
inputs all start at the top's ``scan_in[18]`` and ``scan_in[19]``. The 14
at the partition boundary are seven on ``scan_in`` of ``u_way0`` and seven
on ``scan_in`` of ``u_way1``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``hold-bank-1``)
     - Release 1.3 (``emt_slice-route-9``)
   * - Key stage, result, late mean at FF
     - 227.1, 228.9 ps
     - 280.6, 280.3 ps
   * - Entries' means at FF
     - 214 to 223 ps
     - 259.2 to 278.4 ps
   * - Clock against the worst entry path at FF
     - 26.5 ps
     - 38.5 ps
   * - Worst hold at FF, entries to result
     - not given
     - 38.1 ps
   * - Worst hold at FF, key stage to result
     - 145.0 ps (route 5), 146.1 ps (route 6)
     - 132.0 ps
   * - Hold cells of the top
     - 693 (route 6)
     - 1,200
   * - Hold cells on the bank's scan inputs
     - 5 (route 6)
     - 6

Not checked
-----------

- The credit for common clock path is read from the path report's text.
- A hold cell that feeds several groups counts for one of them only.
- Scan links into the result registers from registers outside the key stage
  and the entries were not timed.
- The shift mode, in which the scan links are used, was not timed.
