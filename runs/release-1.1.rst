Release 1.1 from a clean checkout
=================================

Release 1.1 is commit ``0790b23``. It was built from a fresh clone of that
commit beside the locked files, with an empty build folder and the machine's
installed tools, by ``make signoff`` (1,772 s: both levels to GDS, the
project's checks and the sign-off command on each level), then
``make handoff`` (86 s), then ``signoff run signoff/emt_way.toml --release``
(323 s) and ``signoff run signoff/emt_slice.toml --release`` (898 s).
Every step exited 0.

Sign-off command
----------------

In ``make signoff`` and in the release runs alike::

    SIGNOFF PASS emt_way: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS emt_slice: 31 passed; not applicable: frozen, antenna, rebuilt

The lock was compared and passed, and the figure record passed against the
``runs/signoff.csv`` committed before the run. The figures equal those of
``emt_way-signoff-3`` and ``emt_slice-signoff-3`` and the README to the last
digit: setup +54.3 and +49.2 ps, hold +11.9 and +7.3 ps, cell area 2,543.8
and 3,466.5 um2, power 31.3 and 156.7 mW, 1,191.1 Mpps.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - Partition targets (``make targets-way``)
     - all met; insertion 300.7 ps, advance 27.5 to 45.5 ps at SS,
       utilization 54.9%
   * - Spare cells (``make spares-way``, ``make spares-slice``)
     - all met; 8.6 um and 16.9 um to the farthest cell
   * - Scan flush, partition and top
     - SCAN PASS, 4 chains of 2,898 flops and 21 chains of 15,734
   * - Top targets with flat timing (``make targets-slice``)
     - 12 of 12 met; flat setup +35.6 ps SS, hold +8.6 ps FF, cells 86,571
   * - Latency table against flat timing
     - agrees
   * - Gate-level bench runs of the routed top (``make gatesim-slice``)
     - 12 passed, 0 failed, alone and with the routed partition
   * - Top power and drop (``make ir-slice``)
     - PASS: VDD 0.66%, VSS 0.78%
   * - Four-state reset check
     - 455 core cycles, 0 unknown outputs

Every figure equals the README's. The layouts equal those of commit
``8a6682a`` that the README's figures come from, since no layout input
changed between the two commits.

Differences and misses
----------------------

- The project's drop check adds the partition's drop as 0.49%, the figure
  of release 1.0, where ``emt_way-signoff-3`` now gives 0.62%. The sum with
  the command's figures (2.13%) is the one the README gives.
- The CI's placed-design check of the partition failed on a clean clone of
  this commit, because it counted the 76 spare flops' tied clock pins as
  unclocked registers. The next commit passes them by; it changes no layout
  input and no check that this run used.
