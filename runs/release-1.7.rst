Release 1.7
===========

Release 1.7 is commit ``41051e8``. Its layouts were built from a clean clone
of commit ``c447dc3``, with an empty build folder, by a parallel ``make -j4
signoff SIGNOFF_FLAGS=--record``, which builds both grades and judges all
four configurations and the project's checks.

That first run found three faults of the checks, none in a layout: the
top's shift mode had no entry for the reset pins' crossings, flat timing
chose its port reference before reading the wires (flat hold -9.7 ps at the
1.3 GHz lookup pins), and the design files of ``emt_way``, ``emt_way-1300``
and ``emt_slice-1300`` lacked the bench's four new phases. Commits
``80036e9``, ``83e4e1b`` and ``41051e8`` mend them. The clone was brought to
``83e4e1b`` and ``make -j4 signoff SIGNOFF_FLAGS=--record`` ran again in the
same build folder; no layout was rebuilt, since none of its inputs changed.
At ``41051e8`` the release bars were run on each configuration with its own
``--out`` (``signoff run signoff/NAME.toml --release``), and ``make
handoff`` wrote the hand-off views of both grades.

Routed DEFs
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.6
     - Release 1.7
     - Run
   * - ``emt_way``, 1.2 GHz
     - ``1fcadfa2``
     - ``f9e960c3``
     - ``emt_way-route-6``
   * - ``emt_slice``, 1.2 GHz
     - ``0fc9af7b``
     - ``f115f7fd``
     - ``emt_slice-route-13``
   * - ``emt_way``, 1.3 GHz
     - ``dfc8bd03``
     - ``6778da8f``
     - ``emt_way-1300-route-6``
   * - ``emt_slice``, 1.3 GHz
     - ``7b16ded7``
     - ``e74ab213``
     - ``emt_slice-1300-route-10``

Sign-off
--------

``make signoff`` at ``83e4e1b``::

    SIGNOFF FAIL emt_way (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, record
    FAIL  goals        3 of 4 items passed, 0 s
            fail power_mw: 30.506 (at most 30.5)
    SIGNOFF PASS emt_way-1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL emt_slice (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, record
    FAIL  goals        4 of 5 items passed, 0 s
            fail power_mw: 132.27 (at most 132.2)
    SIGNOFF PASS emt_slice-1300: 30 passed; not applicable: frozen, antenna, rebuilt, record

In that run the 1.3 GHz top's control draw left one survivor of the repair
engine (``|(compare_match & kept)`` stuck at 0), because the grade's design
file did not yet run ``repair_twice``, which catches it.

Release bars at ``41051e8``::

    SIGNOFF FAIL emt_way (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS emt_way-1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL emt_slice (not signed off): 29 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS emt_slice-1300: 31 passed; not applicable: frozen, antenna, rebuilt

The 1.3 GHz grade passes the release bars. The 1.2 GHz grade fails them on
the two power goals, and the top also on the partition's verdict. The
mutant survivors of these draws (the hit map gate on the inverted clock,
the refused result's reset, a hit map bank enable without its reset term,
and the fenced tag of ``u_way1`` with another reset value) are those that
the design review lists, section Weaknesses found by mutation.

The project's checks (targets, spares, scan, latency, gate simulation,
drop, reset, the register and map gate checks and the top's floorplan check)
passed at both grades but one: the 1.3 GHz partition's flops spread over
36.7 ps at SS against the plan's 35 ps budget (``make targets-way``). The
shift mode's flat timing and the ``scan_en`` tree are judged for the first
time, and pass at both grades.

``make handoff`` ran in 17 min and exited 0. It wrote, for each grade, the
partition's and the top's GDS, LEF, netlist, timing views and SPEF of three
corners and the constraints of both modes, with the partition's clock
latency table and the flat timing reports. Its checks of the hand-off
constraints passed in both modes at both levels of both grades (1.2 GHz
grade, functional mode: top +33.5 ps setup and +21.9 ps hold, partition
+22.2 and +41.9 ps; the top's shift mode +626.1 and +21.9 ps), and the
latency tables agree
with flat timing within 0.4 ps against the 2.0 ps bound.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``emt_way``
     - ``emt_slice``
     - ``emt_way-1300``
     - ``emt_slice-1300``
   * - Setup at SS, hold at FF
     - +26.9 ps, +13.1 ps
     - +34.2 ps, +4.4 ps
     - +21.6 ps, +14.5 ps
     - +39.1 ps, +7.2 ps
   * - Power on the workload, goal
     - 30.506 mW, at most 30.5 mW
     - 132.27 mW, at most 132.2 mW
     - 32.94 mW, no goal
     - 142.85 mW, no goal
   * - Cell area, placed cells
     - 2,578.4 um2, 17,115
     - 3,376.2 um2, 22,127
     - 2,645.5 um2, 17,546
     - 3,426.2 um2, 22,517
   * - Static drop
     - 0.83%
     - 1.45%
     - 0.47%
     - 1.57%
   * - Lookup rate
     - 1,191.1 Mpps
     - 1,191.1 Mpps
     - 1,290.2 Mpps
     - 1,290.2 Mpps
   * - Mutants, all and control (release bars)
     - 96.7% and 90.0%
     - 100% and 95.0%
     - 96.7% and 90.0%
     - 100% and 95.0%
   * - Lines and branches covered (release bars)
     - 99.5% and 98.2%
     - 99.5% and 97.4%
     - 99.5% and 98.2%
     - 99.5% and 97.4%

Flat timing, from ``make targets-slice`` at ``83e4e1b``: the 1.2 GHz grade
+21.9 ps of setup at SS and +5.1 ps of hold at FF, +626.0 ps and +5.1 ps in
the shift mode, ``scan_en`` +4,777.5 ps and +101.3 ps; the 1.3 GHz grade
+15.9 ps and +7.6 ps, +572.8 ps and +7.6 ps, ``scan_en`` +4,941.4 ps and
+100.8 ps. Root insertion 545.4 and 516.5 ps, skew across levels 33.8 and
61.5 ps. Cells summed over the levels: 87,497 and 89,611.

Not run or not checked
----------------------

- CI (``.ci/run``) ran on a clean clone of ``d691a33``, which differs from
  ``41051e8`` in records and documents only: 34 passed, 0 failed, in 36 min
  beside the release bars. It was not run on ``41051e8`` itself.
- The records of release 1.6's shipped layouts (cross-boundary, hold-bank,
  ECO trials and the power split) were not made again on these layouts.
