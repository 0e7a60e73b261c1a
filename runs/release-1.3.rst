Release 1.3 from a clean checkout
=================================

Release 1.3 is a new base of both levels. Its layouts were built from a
fresh clone of commit ``f7b5cc4`` beside the locked files, with an empty
build folder and the machine's installed tools, by ``make signoff
SIGNOFF_FLAGS=--record`` (2,449 s: both levels to GDS, the project's checks
and the sign-off command on each, which wrote the figure record), then
``make handoff`` (255 s), then the release bars on both configurations side
by side: ``signoff run signoff/emt_way.toml --release`` and ``signoff run
signoff/emt_slice.toml --release``, about 32 and 44 minutes. The record of
figures written by the first step is the ``runs/signoff.csv`` of the
release's commit, and the layouts of that commit are those of ``f7b5cc4``,
since no later commit touches a layout input.

Sign-off command
----------------

In ``make signoff``::

    SIGNOFF OPEN emt_way (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN emt_slice (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, record

and with the release bars, which allow no open item::

    SIGNOFF FAIL emt_way (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL emt_slice (not signed off): 30 passed; failed: levels; not applicable: frozen, antenna, rebuilt

Both fail on one item, the partition's power goal, which ``tb/pending``
lists: 30.65 mW on the workload against 30.6 mW. The top's levels check
fails because it reads the partition's verdict; the top's own goals pass,
132.87 mW against 134.0 mW among them. The lock was compared and passed in
every run, and the figure record passed in both release runs (16 of 16
figures at each level).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``emt_way``
     - ``emt_slice``
   * - Setup at SS, hold at FF
     - +46.3 ps, +14.7 ps
     - +59.7 ps, +8.1 ps
   * - Cell area
     - 2,582.0 um2
     - 3,492.5 um2
   * - Power on the workload, drop
     - 30.65 mW, 0.74%
     - 132.87 mW, 1.46%
   * - Lines and branches covered
     - 99.5%, 98.2%
     - 99.3%, 97.3%
   * - Mutants caught, all and control
     - 96.7%, 90.0%
     - 96.7%, 95.0%
   * - Faults caught
     - 4 of 4
     - 9 of 9
   * - Bench, twelve runs
     - 13.1 s, 1,191.1 Mpps
     - 13.6 s, 1,191.1 Mpps

Project checks
--------------

Every project check in ``make signoff`` passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Partition targets, spares and scan
     - all met; insertion 313.6 ps, flop skew 32.8 ps at SS, utilization
       55.3%; spares within 8.5 um; SCAN PASS, 4 chains of 2,902 flops
   * - Maps' clock gate check and queue-drained register check
     - MAP GATE CHECK PASS, IRQ DRAINED CHECK PASS
   * - Top targets with flat timing
     - 12 of 12 met; flat setup +38.8 ps SS, hold +11.1 ps FF, root
       insertion 536.7 ps, skew across levels 43.7 ps, 88,021 cells
   * - Latency table against flat timing
     - within 0.5 ps at every port register and memory clock pin of the
       four copies
   * - Top spares and scan
     - spares within 17.0 um; SCAN PASS, 21 chains of 15,752 flops
   * - Gate-level simulation and reset check
     - 12 of 12 runs on the top's netlist twice, and the workload; 455
       core cycles with no unknown output
   * - Top drop and power by the project's own check
     - 0.61% VDD and 0.76% VSS, 1.50% with the partition's 0.74%;
       133.0 mW
   * - Hand-off constraints read back
     - PASS in both modes at both levels

Layouts
-------

The partition's routed DEF and netlist equal those of the working tree's
build (``emt_way-route-3``), and the top's routed DEF equals that of a
second clean build of commit ``1540f24``, whose layout inputs are the same
(``sha256`` beginning ``21f9cd3a`` for the partition's DEF and ``f876d3a7``
for the top's). Its flat timing equals that of the first build of these
inputs (``emt_slice-route-7``) file for file. A build in the working tree
that placed the top while another build rewrote the partition's timing
views came out different (``emt_slice-route-8``); it is not released.

What was not checked
--------------------

The release bars did not pass, because of the listed power goal. The
latency table's change per ps of transition at the partition's clock pin
was not measured again on release 1.3 (``make latency-sensitivity``), and
the Murphi models were not run. The figures of the memories rest on their
typical-only models, as in earlier releases.
