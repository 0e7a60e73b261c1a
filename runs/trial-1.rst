Trial netlist, first placement of both levels
=============================================

The first synthesis and placement of the full design, at 833 ps from the
start, decided the size parameter and the two repairs before detailed
placement that both levels now use.

Partition
---------

``make place-way`` synthesized ``emt_way`` to 13,730 cells (2,898 flops) and
placed it in a 105.3 um square at 53.4% of the row area. Without repair the
worst setup path at SS missed by 39 ps, from the key register through the
hash, the bucket decode and the fence map read to slot 3's ``ce_in``::

    key_q[63] -> 25 cells -> g_slot_ram[3].u_ram.u_ram/ce_in
    arrival 797 ps, required 758 ps (50 ps memory setup), slack -39.0 ps

Slot 3 sits in the far column from the key registers. A setup repair before
detailed placement, without threshold swaps, took the worst slack to
+46.1 ps with TNS 0.

Top
---

The top, with the partition as a black box on its placed views, synthesized
to 12,675 cells and placed at 14,226. Before repair, ``lkp_valid`` from the
west pins into the 80 key flops missed by 44.5 ps (TNS -1,129 ps), and
after the same repair the worst slack was +35.6 ps, on a saturating
counter's carry chain.

Size parameter
--------------

The levels sum to about 78,000 placed cells with ``OVERFLOW_ENTRIES`` at 12,
against the 98,000 planned, because the hash, decode and compare map to
fewer cells than estimated. The parameter is therefore set to 16, the top
of its range, which comes nearest: synthesis of the top then gave 14,287
cells (4,146 registers) with the clock met by the synthesis estimate, about
1,440 cells more. No logic is added to reach the planned size.

.. list-table::
   :header-rows: 1

   * - Level
     - Entries
     - Synthesized cells
     - Placed cells
     - Setup at SS after placement
   * - emt_way
     -
     - 13,730
     - 15,286
     - +46.1 ps (-39.0 before repair)
   * - emt_slice
     - 12
     - 12,675
     - 14,226
     - +35.6 ps (-44.5 before repair)
   * - emt_slice
     - 16
     - 14,287
     - to be placed
     -

The flow's checks of the placed partition (floorplan, placed-design
checks, equivalence with the RTL) passed. Hold was not judged before the
clock tree.
