Both levels, third whole sign-off: release 1.1 with spare cells
===============================================================

Both levels were signed off whole on the layouts of ``emt_way-route-2`` and
``emt_slice-route-6``, with the bench's code sweep and the project's fault
entries. The commands were
``signoff run signoff/emt_way.toml --record --out build/signoff-way`` and
``signoff run signoff/emt_slice.toml --record --out build/signoff-slice``,
one after the other. The partition's run took about 10 minutes and the
top's about 15. The runs are named ``emt_way-signoff-3`` and
``emt_slice-signoff-3``. The first run of the partition, without
``--record``, had failed only the figure record, because its cell area now
holds the spare cells (2,543.8 um2 against the 2,464.1 recorded).

::

    PASS  mutants      2 of 2 items passed, 412 s
    PASS  faults       3 of 3 items passed, 6 s
    SIGNOFF PASS emt_way: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

    PASS  drc          3 of 3 items passed, 784 s
    PASS  mutants      2 of 2 items passed, 830 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       8 of 8 items passed, 110 s
    SIGNOFF PASS emt_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

The lock check was not applicable, because these runs were made in a
working copy away from the locked files. The release run compares them
(``release-1.1``). No structure, equivalence or electrical check needed an
entry for the spare cells: tied inputs and open outputs pass the structure
check as they stand, the spare flops are not compared, and their tie nets
are extracted and routed like any other.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``emt_way``
     - ``emt_slice``
   * - Setup slack at SS, hold slack at FF
     - +54.3 ps, +11.9 ps
     - +49.2 ps, +7.3 ps
   * - Cell area, spare cells included
     - 2,543.8 um2
     - 3,466.5 um2
   * - Power on the workload, TT
     - 31.3 mW
     - 156.7 mW
   * - Static drop, VDD and VSS
     - 0.46%, 0.62% (4.35 mV)
     - 1.51% (10.6 mV), 1.49%
   * - Lines and branches covered
     - 99.4%, 97.8%
     - 99.3%, 97.2%
   * - Mutants caught, all and control
     - 96.7%, 75.0%
     - 96.7%, 90.0%
   * - Faults caught
     - 3 of 3
     - 8 of 8
   * - Lookup rate, synthesized cells
     - 1,191.1 Mpps, 13,751
     - 1,191.1 Mpps, 14,316

Both levels' drops add to 2.13% at worst, inside the 3% of the supply. The
top's figures count the partition as its Liberty and its run's power.
The faults are listed in the design review, row 33; every one failed its
check with the check's own message, and the top's ``correction_stuck``
failed the bench's fence run.
