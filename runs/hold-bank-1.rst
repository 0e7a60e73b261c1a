Top hold repair on the overflow bank
====================================

In release 1.0 the top's hold repair took 6.8% of its cell area, most of it
on the overflow bank, and two repair cells (``hold4160`` and ``hold9582``,
31.4 and 39.4 ps at SS) sat on ``u_overflow_bank.data[8]/D``, at the end of
the key stage to bank result cycle, the top's tightest (63.5 ps at SS). This
run finds the clock arrivals behind the need and the fix. The figures come
from a timing script on the top's routed database with its extracted wires,
one corner at a time: the release 1.0 layout (``emt_slice-route-5``) before,
and route 6 (``emt_slice-route-6``) after.

The key stage needs no hold cells
---------------------------------

The key stage and the bank's result registers arrive within a few
picoseconds of each other, and the cycle between them has 145 ps of hold
slack at FF::

    ARRIVAL key stage key_value      slow n=80 mean=425.8 ... fast n=80 mean=227.1
    ARRIVAL bank result data/hit     slow n=33 mean=432.8 ... fast n=33 mean=228.9
    PATH key->result fast hold slack 145.0 ps at u_key_stage.key_value[13]$_SDFF_PP0_/QN -> u_overflow_bank.data[21]$_SDFF_PP0_/D

The two cells served the bank's own short paths into the same pin, from an
entry's stored result through two gates into ``data``. The entries' gates
are aimed at SS, and at FF their registers arrived at 214 to 223 ps against
228.9 ps for the result registers. The worst such path,
``gen_entry[15].stored_result[26]`` to ``data[26]``, launched at 206.3 ps
and captured at 244.8 ps with 12.0 ps credited back.

The bank's hold cells are on its scan links
-------------------------------------------

Of the top's 3,241 hold cells (235.9 um2), 2,265 (163.6 um2) were on scan
inputs of bank registers, 1,999 of them on links between two different
entries. Links within one entry kept 27.4 ps of hold slack and needed no
cell. A link between entries is timed across two gated branches, each
entry's own gate and its four levels of tree, which part at the branch
buffer, so only about 8 ps of their 30 ps early and late spread comes back,
and the link kept 3 to 8 ps before repair. Repair pads every end under
about 15 ps, which gave 1.2 to 1.5 cells a link.

Aiming the tree did not cure it. At the clock tree stage, hanging the 16
gates from one buffer, or from the trunk, or trimming the gates' buffers at
both corners cut the hold cells from 1,529 to 1,002 to 1,319, but at global
route the repair added them again and every variant lost 10 to 30 ps of
setup on the key stage to result cycle.

Fix
---

The stitcher now orders the top's core flops by clock gate: each gate's
flops follow one another in their serpentine order, and a chain crosses
from one gate to the next only once (23 groups). The clock tree is
unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (route 5)
     - After (route 6)
   * - Hold cells of the top
     - 3,241, 235.9 um2 (6.8%)
     - 693, 54.4 um2 (1.6%)
   * - Hold cells on the bank's scan inputs
     - 2,265
     - 5
   * - Hold cells on the key stage to result path
     - 2, 70.8 ps at SS
     - 0
   * - Key stage to result, setup at SS
     - +63.5 ps
     - +47.8 ps
   * - Key stage to result, hold at FF
     - +145.0 ps
     - +146.1 ps

The cycle's setup fell with the rest of the top's placement, which the spare
clusters in the hub changed, and it is no longer the top's worst (+35.6 ps
elsewhere). The chains still flush (21 chains, 15,734 flops), and the top's
port skew and crossing checks pass in its sign-off.

Not done: the short paths inside the bank still meet hold only through the
margin that the tree gives at FF, since the entries' gates stay aimed at SS
alone. The tree variants above were judged at the clock tree stage and
global route and never routed.
