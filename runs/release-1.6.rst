Release 1.6
===========

Release 1.6 is commit ``8c16fd6``. It was built from a clean clone of that
commit, with an empty build folder, by a parallel ``make -j4 signoff
SIGNOFF_FLAGS=--record``, which builds both grades and judges all four
configurations, and the release bars were then run on each configuration
with its own ``--out`` (``signoff run signoff/NAME.toml --release``).

Routed DEFs
-----------

Every level was laid out again, because the corrected power recovery moved
all four, and the 1.3 GHz top also because of its clock root area. The
clean build's DEFs equal those of the development build in which the runs
were made.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.5
     - Release 1.6
     - Run
   * - ``emt_way``, 1.2 GHz
     - ``331737f8``
     - ``1fcadfa2``
     - ``emt_way-route-5``
   * - ``emt_slice``, 1.2 GHz
     - ``eaa51727``
     - ``0fc9af7b``
     - ``emt_slice-route-12``
   * - ``emt_way``, 1.3 GHz
     - ``f3272a39``
     - ``dfc8bd03``
     - ``emt_way-1300-route-5``
   * - ``emt_slice``, 1.3 GHz
     - ``0fc747f3``
     - ``7b16ded7``
     - ``emt_slice-1300-route-9``

The 1.2 GHz grade's digests moved only with the recovery's correction:
rebuilt before it, with the root area's scripts, the final route's overflow
check and the renumbered messages, the grade gave ``eaa51727`` and
``331737f8`` again.

Sign-off
--------

Three configurations pass. The 1.2 GHz slice fails its power goal alone::

    SIGNOFF PASS emt_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS emt_way-1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS emt_slice-1300: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL emt_slice (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, record
    FAIL  goals        4 of 5 items passed, 0 s
            fail power_mw: 132.3 (at most 132.2)

The slice's goal of 132.2 mW, met by 0.03 mW in release 1.5, is missed by
0.10 mW. The corrected power recovery keeps as built the fan-in cones of
the endpoints that start under its floor (31 at the top and 18 in each
partition), so it takes back less size and threshold there, and it no
longer takes paths under the floor. The partition still meets its own goal
(30.48 against 30.5 mW).

Release bars::

    SIGNOFF PASS emt_way: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS emt_way-1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS emt_slice-1300: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL emt_slice (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, rebuilt

``make handoff`` was not run on this build.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``emt_way``
     - ``emt_way-1300``
   * - Setup at SS, hold at FF, functional mode
     - +50.3 ps, +12.9 ps
     - +34.9 ps, +12.5 ps
   * - Power on the workload, goal
     - 30.48 mW, at most 30.5 mW
     - 33.08 mW, no goal
   * - Cell area, placed cells
     - 2,545.3 um2, 16,716
     - 2,607.3 um2, 17,174
   * - Static drop
     - 0.62%
     - 0.66%
   * - Lookup rate
     - 1,191.1 Mpps
     - 1,290.2 Mpps
   * - Mutants, all and control
     - 96.7% and 90.0%
     - 96.7% and 90.0%
   * - Lines and branches covered
     - 99.5% and 98.2%
     - 99.5% and 98.2%

The project's checks of each grade (targets, spares, scan, latency, gate
simulation, drop, reset and the register and map gate checks) all passed;
the partitions' targets and the tops' targets, given in the layout
records, passed 10 of 10 and 12 of 12 at both grades, and the spares check
passed at all four levels.

The 1.3 GHz top's sign-off gave setup +33.7 ps at SS and hold +9.3 ps at
FF, 143.51 mW on the workload, 3,399.5 um2 of cells, 22,493 placed cells, a
static drop of 1.58%, and 30 of 30 and 19 of 20 mutants. Its flat timing
gave +22.6 ps at SS and +11.0 ps at FF, +569.2 ps in the shift mode, a
root insertion of 564.1 ps and a skew across levels of 72.7 ps. The
1.2 GHz top's flat timing gave +40.1 ps and +11.4 ps, +596.3 ps in the
shift mode, 554.3 ps and 38.1 ps.

CI (``.ci/run``) on a clean clone of commit ``80e9fa7``, which differs from
``8c16fd6`` only in records and documents, passed 34 steps with none
failed, the root area and recovery checks and their failing cases among
them.
