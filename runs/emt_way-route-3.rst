Way partition, third route: the pipeline's clock gates
======================================================

Release 1.3 puts the partition's pipeline registers behind clock gates
(specification, section Clock gating for power): the input registers, the
stage data from E2 to E5, the read data, syndrome and match registers and
the answer outputs, nine gates in all beside the maps' twenty. The
partition was laid out again from the new RTL at commit ``2264b09``. You
rebuild it with ``make route-way views-way`` at the Makefile's eight
threads, and a rebuild at commit ``ce76593`` gave the same sign-off figures
(runs ``emt_way-signoff-7`` and the run before it, stopped at the top).

.. image:: emt_way-route.png
   :width: 420
   :alt: Routed partition of run emt_way-route-3

The picture shows the routed partition of this run: the four table memories
on the right, the logic columns between them, and the pin column on the
left edge.

What it took
------------

The first layout of the gated RTL (``emt_way-route-3a``) met every target,
with the flops within 16.2 ps at SS. Once the stage arrays were packed so
that the sign-off's mutant proofs could read them, the same flow gave a
different tree (``emt_way-route-3b``). The tree builder put the groups
behind the larger gates up to 40 ps ahead of the ungated flops, though its
own estimate gave 17 ps::

    [WARNING CTS-0928] By the timer the registers of core_clk lie 59.9 ps apart, over all ways and edges, derates included.
    FAIL flop skew at slow: 54.4 ps over 2902 flops, limit 35
    PASS hold buffers: 1697 cells, 141.5 of 2665.4 um2 (5.3%), limit 10%

Nearly all of the 1,697 hold cells sat on scan inputs. The chains were
stitched by place alone, so almost every link crossed between two gated
branches, which the timer credits with little of their common path. The
cells took 0.29 mW, and the slice came to 95,356 cells against the 92,400
that the corrected size allows.

Three changes cure it:

* The chains take each clock gate's flops one after another, as the top's
  chains do (30 clock groups). Hold repair at the tree then met 71
  endpoints, against 577 in the trial before (``emt_way-route-3d``).
* After the tree, a gate whose flops arrive more than 6 ps ahead of the
  ungated flops gets a buffer in front of its clock pin where that brings
  them nearer (``flow/way/clock_attach.tcl``). A buffer adds about 22 ps, so
  a gate only 9 ps early keeps its place. Hung from other tree nets
  instead, the gates overshot by 20 ps (``emt_way-route-3c``). The input
  registers' gate stays as built, since its registers launch the memories'
  inputs.
* One M3 edge among the hash's XOR trees beside the pin column ran a track
  over after global routing (``emt_way-route-3e``). The placement density
  went from 0.62 to 0.60, and the route had no overflow.

Results
-------

Setup and hold are the sign-off command's (``emt_way-signoff-7``), the clock
and size figures the project's targets check (``make targets-way``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``emt_way-route-2``, ``emt_way-signoff-3``)
     - Release 1.3 (this run, ``emt_way-signoff-7``)
   * - Setup at SS, hold at FF
     - +54.3 ps, +11.9 ps
     - +46.3 ps, +14.7 ps
   * - Cells (own, without spares), cell area
     - 16,081, 2,543.8 um2
     - 16,376, 2,582.0 um2
   * - Hold cells
     - 1.2% of cell area
     - 298 cells, 1.0% of cell area
   * - Insertion delay
     - 300.7 ps
     - 313.6 ps
   * - Skew with the memories' advance, SS and FF
     - 58.9 ps, 40.0 ps
     - 69.1 ps, 52.5 ps
   * - Flop skew, SS and FF
     - 22.2 ps, 23.4 ps
     - 32.8 ps, 24.0 ps
   * - Memory clock advance, SS and FF
     - 27.5 to 45.5 ps, 20.1 to 23.4 ps
     - 40.4 to 53.8 ps, 19.3 to 40.7 ps
   * - SLVT cells
     - 12.0%
     - 14.5%
   * - Utilization after global placement
     - 54.9%
     - 55.3%
   * - Power on the workload, static drop
     - 31.30 mW, 0.62%
     - 30.65 mW, 0.74%

The worst setup path of the flow's final report runs to ``scan_out[2]``
(+31.7 ps against the output budget), and the worst in the core cycle into
the memories' enables, as before::

    scan_out[2] (output)                  571.3  539.6   31.7 (MET)
    g_slot_ram[3].u_ram.u_ram/we_in (fakeram_256x128)  974.6  933.5   41.1 (MET)
    word_e3[0][75]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)  162.1  177.0   14.9 (MET)

The memories' enables come from the input registers through the hash, and
the input gate's clock pin now leads its registers by the gate and its
tree, so the gate's enable from the ports has 99 ps of setup at SS in flat
timing (run ``cross-boundary-2``).

The power goal of 30.6 mW is missed by 0.05 mW and listed open. Smaller
clock tree buffers (``BUFx4``, ``BUFx6f`` and ``BUFx12`` in place of
``BUFx12`` alone) gave 30.38 to 30.49 mW in runs ``emt_way-route-3g`` to
``3i``, but spread the flops over 47.9 to 54.7 ps, and the whole clock over
up to 77.6 of the 80 ps allowed; they were not taken. Run ``power-2`` gives
where the power goes.

What was not checked
--------------------

The trial layouts ``3c`` to ``3i`` were judged at the flow's reports, the
targets check and, for ``3b`` and ``3g`` to ``3i``, the sign-off's power
step alone; none was signed off.
