Way partition, fourth route: power recovery on the cells
========================================================

Release 1.4 keeps release 1.3's RTL and takes power back on the partition's
cells once its global route is known (specification, section Sizes and
margins, Power recovery). The partition was laid out again at commit
``13e2127`` with ``make signoff`` at the Makefile's eight threads. Its
routed DEF (``sha256`` beginning ``331737f8``) is the same as that of the
first build of these layout inputs at commit ``e44db23``, and the sign-off
run of this build gives SIGNOFF PASS with every check.

.. image:: emt_way-route.png
   :width: 420
   :alt: Routed partition of run emt_way-route-4

The picture shows the routed partition of this run, drawn from its DEF: the
table memories in green in two columns, the logic between and around them,
and the pin column along the west edge.

What it took
------------

Release 1.3's partition had 30.65 mW against the 30.6 mW goal. The bound
from its layouts (run ``power-3``) put 0.61 mW of the partition's power
within reach of threshold swaps, smaller sizes and the removal of repair
buffers with more than 50 ps of setup slack, 2.0% of the total. Leakage is
only 0.035 mW of the cells' power at the typical corner, so a threshold
swap gains little by itself, and most of the reach lies in the repair
buffers.

The first form of the recovery step (``emt_way-route-4a``) removed every
repair buffer with slack at its own pins. Setup on the global route fell
from +24.4 ps to -145.1 ps, because the buffers split fanout: a driver that
took all their loads slowed every path through it. Candidates are now judged
at their driver, one a driver, and each removal is checked afterwards and
taken back if the driver misses the floor or the transition bound::

    [INFO FLW-0963] Removed 16 buffers of 308 candidates named ^(rebuffer|split|load_slew|max_length|wire)[0-9]; 292 put back.
    [INFO FLW-0965] Sized 893 cells down.
    [INFO FLW-0964] Swapped 1582 cells to a higher threshold.

The step then gave 30.59 to 30.60 mW (``emt_way-route-4a``, ``4b``). Most
buffers go back because their drivers would see transitions of 200 to
385 ps. The repair that placement ran with thresholds barred had bought its
speed with buffers and larger cells, which the step can take back only in
part. With threshold swaps allowed in placement repair, which cost little
power at the typical corner, the same step reached 30.46 mW in this run.
The tool's own power recovery (``repair_timing -recover_power``) changed
nothing here, because it first repairs every path to its margin, and paths
under the 40 ps floor already exist on the global route.

Results
-------

Setup and hold are the sign-off command's, the clock and size figures the
project's targets check (``make targets-way``), both from the working
tree's ``make signoff SIGNOFF_FLAGS=--record`` at commit ``13e2127``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``emt_way-route-3``)
     - Release 1.4 (this run)
   * - Setup at SS, hold at FF
     - +46.3 ps, +14.7 ps
     - +48.6 ps, +12.8 ps
   * - Cells (own, without spares), cell area
     - 16,376, 2,582.0 um2
     - 16,157, 2,549.4 um2
   * - Hold cells
     - 298 cells, 1.0% of cell area
     - 155 cells, 0.5% of cell area
   * - SLVT cells
     - 14.5%
     - 9.3% (1,500 of 16,157)
   * - Insertion delay
     - 313.6 ps
     - 307.6 ps
   * - Skew with the memories' advance, SS and FF
     - 69.1 ps, 52.5 ps
     - 61.7 ps, 36.3 ps
   * - Flop skew, SS and FF
     - 32.8 ps, 24.0 ps
     - 21.8 ps, 12.6 ps
   * - Memory clock advance, SS and FF
     - 40.4 to 53.8 ps, 19.3 to 40.7 ps
     - 33.7 to 52.9 ps, 22.4 to 30.6 ps
   * - Utilization after global placement
     - 55.3%
     - 55.3%
   * - Power on the workload, static drop
     - 30.65 mW, 0.74%
     - 30.46 mW, 0.63%

The clock tree was built by the same step and settings as in release 1.3,
and the recovery left every clock cell as built. The tree still moved a
little, because placement repair with thresholds gave a different
placement: the flops lie within 21.8 ps at SS against 32.8 ps, and every
figure stays inside release 1.3's and its limits.

The worst setup paths of the flow's final report leave at ``scan_out[2]``
against the output budget and run into the read parity and the memories'
enables::

    scan_out[2] (output)                  571.8  531.9   39.9 (MET)
    parity_e4[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1047.3 1004.6   42.7 (MET)
    g_slot_ram[3].u_ram.u_ram/ce_in (fakeram_256x128)  974.8  929.2   45.6 (MET)

What was not checked
--------------------

The trial layouts ``4a`` and ``4b`` were judged at the flow's reports and
the sign-off's power step alone; neither was signed off. The floor's
allowance for the detailed route was checked again on this layout, endpoint
by endpoint between the global route's estimate and the extracted wires at
SS. No endpoint lost more than 10.2 ps (a scan input), and none with less
than 100 ps on the global route lost more than 3.8 ps, inside the 12 ps that
the floor allows. The lowest endpoints of the routed partition, at 42.7 to
46.4 ps in this comparison, were under the floor on the global route (13.6
to 31.4 ps) and so were left as built.
