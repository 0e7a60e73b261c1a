Release 1.2 from a clean checkout
=================================

Release 1.2 is commit ``4087c77``. It was built from a fresh clone of that
commit beside the locked files, with an empty build folder and the
machine's installed tools, by ``make signoff`` (3,106 s: both base levels to
GDS, the project's checks and the sign-off command on each, then the ECO
``irq-drained``, the project's checks on the ECO's top and the sign-off
command on the ECO's configuration), then ``make handoff`` (114 s), then the
release bars on all three configurations side by side:
``signoff run signoff/emt_way.toml --release`` (963 s),
``signoff run signoff/emt_slice.toml --release`` (2,132 s) and
``make signoff-eco SIGNOFF_FLAGS=--release SIGNOFF_ECO_OUT=build/release-eco``
(2,106 s). Every step exited 0.

Sign-off command
----------------

In ``make signoff`` and in the release runs alike::

    SIGNOFF PASS emt_way: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS emt_slice: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS emt_slice-irq-drained: 32 passed; not applicable: antenna, rebuilt

The lock was compared and passed in every run: 0 of 34 locked files
missing or changed, and for the two base levels also their locked limits
files included (the ECO's configuration has no locked file of its own
name; it includes the top's). The figure record passed in every run
against the ``runs/signoff.csv`` of the commit, the ECO's included. The
ECO's frozen check found 0 changes to base layers, placement, ports, pins
and outline, and its goals passed: 0 cells added, removed, resized and
moved, 32 nets routed again.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``emt_way``
     - ``emt_slice``
     - ``emt_slice-irq-drained``
   * - Setup at SS, hold at FF
     - +54.3 ps, +11.9 ps
     - +49.2 ps, +7.3 ps
     - +49.2 ps, +7.3 ps
   * - Cell area
     - 2,543.8 um2
     - 3,466.5 um2
     - 3,466.5 um2
   * - Power on the workload, drop
     - 31.3 mW, 0.62%
     - 156.7 mW, 1.51%
     - 156.7 mW, 1.51%
   * - Lines and branches covered
     - 99.4%, 97.8%
     - 99.3%, 97.2%
     - 99.3%, 97.2%
   * - Mutants caught, all and control
     - 96.7%, 75.0%
     - 96.7%, 90.0%
     - 96.7%, 90.0%
   * - Faults caught
     - 3 of 3
     - 9 of 9
     - 9 of 9

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO's top
   * - Partition targets, spares and scan
     - all met; insertion 300.7 ps, utilization 54.9%; spares within
       8.6 um; SCAN PASS, 4 chains of 2,898 flops
     - the partition is the base's
   * - Top targets with flat timing
     - 12 of 12 met; flat setup +35.6 ps SS, hold +8.6 ps FF, skew 29.6 ps
     - 12 of 12 met; flat setup +35.5 ps SS, hold +8.6 ps FF, skew 29.5 ps
   * - Top spares
     - all met, 16.9 um to the farthest cell
     - not run on the ECO (the spares taken are listed in its run record)
   * - Latency table against flat timing
     - within -0.2 and +0.4 ps
     - within -0.2 and +0.4 ps
   * - Scan flush of the top
     - SCAN PASS, 21 chains of 15,734 flops
     - SCAN PASS, 21 chains of 15,734 flops
   * - Gate-level bench runs of the routed top
     - 12 passed, alone and with the routed partition
     - run by the sign-off command's gate-level check (24 of 24)
   * - Top power and drop (project's check)
     - PASS: 136.1 mW, VDD 0.66%, VSS 0.78%, 1.40% at worst with the
       partition's 0.62% from its run
     - the same figures
   * - Four-state reset check
     - 455 core cycles, 0 unknown outputs
     - 455 core cycles, 0 unknown outputs, on the patched RTL
   * - Bit 5 at the register block
     -
     - IRQ DRAINED CHECK PASS

``make handoff`` wrote the top's views from the ECO: its netlist is the
ECO's routed netlist byte for byte, and the GDS, the SPEF of each corner,
both modes' stand-alone SDC, the LEF and the Liberty of each corner stand
beside it. The partition's views are those of its base build.

Comparison with the README
--------------------------

The routed DEFs of both base levels and of the ECO's top, and the ECO's
netlist, have the same SHA-256 as those of ``emt_slice-irq-drained-1``
(first 16 digits ``23ebd357f35b83c0``, ``e8cb3e10897739ee``,
``10929750008e7ea0`` and ``e79771059d08df8b``), and every figure above
equals the README's, with one difference: the README gave 8 of 8 faults
caught at the top from ``emt_slice-signoff-3``, where this run catches 9 of
9, because release 1.2 adds the fault entry of the top's drop check. The
README now gives 9 of 9 from this run.
