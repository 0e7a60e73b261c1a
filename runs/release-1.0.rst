Release 1.0 from a clean checkout
=================================

The release was built from a fresh clone of commit ``3a38360`` with an empty
build folder, with ``make signoff`` and then ``make handoff``, on the
machine's installed tools. ``make signoff`` took 42 minutes (2,538 s): both
levels to GDS, the project's checks, and the sign-off command on each level.
``make handoff`` then took 41 s.

The layouts came out identical to the ones that the README's figures come
from (runs ``emt_way-route-1d`` and ``emt_slice-route-5``): the same flat
timing, drop and target figures to the last digit.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - Partition targets (``make targets-way``)
     - all met
   * - Partition scan flush
     - SCAN PASS, 4 chains, 2,898 flops
   * - Top targets with flat timing in both modes (``make targets-slice``)
     - 12 of 12 met; flat setup +47.3 ps SS, hold +9.0 ps FF; shift
       setup +638.8 ps, hold +9.0 ps
   * - Latency table against flat timing (``make latency-check``)
     - agrees, within 0.8 ps of the 2 ps bound
   * - Top scan flush with the four partition netlists
     - SCAN PASS, 21 chains, 15,734 flops
   * - Gate-level bench runs of the routed top, alone and with the routed
       partition (``make gatesim-slice``)
     - 12 passed, 0 failed, both
   * - Top power and drop (``make ir-slice``)
     - PASS: VDD 0.65% (4.57 mV), VSS 0.78% (5.45 mV), 1.27% with the
       partition's 0.49%
   * - Four-state reset check
     - 455 core cycles, 0 unknown outputs

Sign-off command
----------------

::

    SIGNOFF PASS emt_way: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL emt_slice (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
    fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
    fail setup_slack_ns: 0.067297, recorded as 0.032076 (within 0.0167)

The top's only miss was the comparison of its figures with the run table,
``runs/signoff.csv``. At commit ``3a38360`` the table still held the figures
of the top's first sign-off; the figures of ``emt_slice-signoff-2`` were
committed after it. Every check of the design itself passed. The clone was
then brought to the commit that records them, with its build folder kept, as
no build input had changed, and both levels were run with the release bars
(``signoff run ... --release``), in the clone and in the working tree,
whose verdicts follow. The release runs took 12 minutes for the partition and
about 40 for the top. The lock check had no
lock folder beside the clone and was not applicable there; the same release
runs in the working tree compared the lock and passed it.

.. list-table::
   :header-rows: 1

   * - Level
     - Release run, working tree
     - Release run, clean clone
   * - ``emt_way``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 28 passed (lock not applicable)
   * - ``emt_slice``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 29 passed (lock not applicable)

The README's figures, the hand-off views and these verdicts agree. Every
view listed in the integration notes, section Hand-off views, was built under
``build/handoff/``.
