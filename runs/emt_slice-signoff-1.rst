Slice top, whole sign-off
=========================

The routed top of run ``emt_slice-route-1d``, with the four partition copies
of run ``emt_way-route-1d`` and their views, was signed off whole with
``signoff run signoff/emt_slice.toml --record --out build/signoff-slice``.
The run took 19 minutes. The partition's own run, which the top's run
reads, said SIGNOFF PASS (run ``emt_way-signoff-1``)::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed
    OPEN  gatesim      0 of 24 items passed
    OPEN  power        0 of 1 items passed
    OPEN  ir           0 of 1 items passed
    SIGNOFF OPEN emt_slice (not signed off): 26 passed; open: gatesim, power, ir

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, functional mode
     - +32.1 ps
   * - Hold slack, FF
     - +9.9 ps
   * - Lines and branches covered
     - 99.3% and 97.2%
   * - Mutants caught, all and control
     - 93.3% and 85.0%
   * - Placed cells of the top, cell area
     - 24,339, 3,508 um2

The top's own timing leaves out the paths inside the partitions, which the
flat timing of run ``emt_slice-route-1d`` covers.

Netlist simulation
------------------

Every bench run fails in the command's netlist simulation, on the netlist
from synthesis as well as the final one, because the top's clock-gated
registers never load there::

    ERROR read 014: 00000000, expected a5a55a5a (mask ffffffff)

The command inlines each clock-gate cell as a latch and an AND gate. The
gated registers' own enables are sampled after the ungated registers have
moved on, so no write lands. Both netlists are proved equal to the RTL
(``equiv`` and ``rtl`` pass), and all twelve bench runs pass on the routed
top netlist in the four-state simulator with the kit's cell models, from
unknown registers, with the partitions as RTL and with their routed
netlist (``make gatesim-slice``, about 15 s). A netlist with the result
flop tied to a constant fails every run there. The item, and power and IR
drop, which need the workload on the final netlist, stand as faults of the
command in ``signoff/pending``. The top's share of the static IR drop is
therefore not measured.

The command gives the die area as its bounding box, 81,629 um2; the L
outline covers 68,024 um2.
