Release 1.4 from a clean checkout
=================================

Release 1.4 keeps release 1.3's RTL and bench and lays out both levels
again with the power recovery step. Its layouts were built from a fresh
clone of commit ``46179da`` beside the locked files, with an empty build
folder and the machine's installed tools, by a parallel ``make -j4 signoff
SIGNOFF_FLAGS=--record`` (40 min 14 s: both levels to GDS, the project's
checks and the sign-off command on each, which wrote the figure record),
then ``make handoff`` (1 min 44 s), then the release bars on both
configurations one after the other: ``signoff run signoff/emt_way.toml
--release`` (8 min) and ``signoff run signoff/emt_slice.toml --release``
(20 min). The record
of figures that the first step wrote equals the ``runs/signoff.csv`` of
commit ``46179da``, which the working tree's serial ``make signoff
SIGNOFF_FLAGS=--record`` of the same layout inputs wrote, so the clone's
file did not change.

Sign-off command
----------------

In ``make signoff``::

    SIGNOFF PASS emt_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS emt_slice: 30 passed; not applicable: frozen, antenna, rebuilt, record

and with the release bars, which allow no open item and compare the
figures with the record::

    SIGNOFF PASS emt_way: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS emt_slice: 31 passed; not applicable: frozen, antenna, rebuilt

The lock was compared and passed in every run, ``tb/pending`` is empty, and
the release goals pass at both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``emt_way``
     - ``emt_slice``
   * - Setup at SS, hold at FF
     - +48.6 ps, +12.8 ps
     - +52.4 ps, +7.6 ps
   * - Cell area (goal)
     - 2,549.4 um2 (2,582.0)
     - 3,405.6 um2 (3,492.5)
   * - Power on the workload (goal), drop
     - 30.46 mW (30.5), 0.63%
     - 132.11 mW (132.2), 1.45%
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
     - 10.1 s, 1,191.1 Mpps
     - 10.7 s, 1,191.1 Mpps

Project checks
--------------

Every project check in ``make signoff`` passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Partition targets, spares and scan
     - all met; insertion 307.6 ps, flop skew 21.8 ps at SS, utilization
       55.3%, hold cells 0.5%, SLVT 9.3%; spares within 8.4 um; SCAN PASS,
       4 chains of 2,902 flops
   * - Maps' clock gate check and queue-drained register check
     - MAP GATE CHECK PASS, IRQ DRAINED CHECK PASS
   * - Top targets with flat timing
     - all met; flat setup +40.4 ps SS (at least 20 ps), hold +8.5 ps FF,
       root insertion 543.1 ps, skew across levels 57.6 ps, hold cells
       3.3%, SLVT 7.2%, 86,303 cells
   * - Latency table against flat timing
     - within 0.8 ps at every port register and memory clock pin of the
       four copies
   * - Top spares and scan
     - spares within 16.9 um; SCAN PASS, 21 chains of 15,752 flops
   * - Gate-level simulation and reset check
     - 12 of 12 runs on the top's netlist twice, and the workload; 455
       core cycles with no unknown output
   * - Top drop and power by the project's own check
     - 0.61% VDD and 0.76% VSS, 1.39% with the partition's 0.63%;
       132.3 mW
   * - Hand-off constraints read back (``make handoff``)
     - PASS in both modes at both levels

Layouts
-------

The parallel build's routed DEFs equal those of a serial ``make route-way
views-way finish-slice`` in a second fresh clone of ``46179da`` and those
of the working tree's serial build (``sha256`` beginning ``331737f8`` for
the partition and ``c67661c2`` for the top). The parallel make ran the
stock flow's stages one job at a time, as the Makefile asks, and built the
partition's views before any stage of the top that reads them.

What was not checked
--------------------

The trial ECOs were run on the working tree's copy of these layouts (run
``eco-trial-3``), not in this clone. The figures of the memories rest on
their typical-only models, as in earlier releases.
