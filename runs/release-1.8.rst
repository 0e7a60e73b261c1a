Release 1.8
===========

Release 1.8 is commit ``65c3c8e``. Its layouts were built from a clean clone
of commit ``ab4deb8``, with an empty build folder, by a parallel ``make -j4
signoff SIGNOFF_FLAGS=--record``, which builds both grades and judges all
four configurations and the project's checks. The three commits after
``ab4deb8`` add run records and documents only. At ``65c3c8e`` the release
bars were run on each configuration with its own ``--out`` (``signoff run
signoff/NAME.toml --release``), and ``make handoff`` wrote the hand-off
views of both grades, in the same build folder.

A first clean build at ``7af0de0`` stopped in the 1.2 GHz top's power
recovery (run ``emt_slice-route-14``). Commit ``e0ce941`` mends the
recovery, and ``ab4deb8`` gives the 1.3 GHz top's lookup inputs their hold
margin, after a development build of that top failed flat hold at SS (run
``emt_slice-1300-route-11``). The build above is the second clean build.

Routed DEFs
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.7
     - Release 1.8
     - Run
   * - ``emt_way``, 1.2 GHz
     - ``f9e960c3``
     - ``1b01bff0``
     - ``emt_way-route-7``
   * - ``emt_slice``, 1.2 GHz
     - ``f115f7fd``
     - ``c8356576``
     - ``emt_slice-route-14``
   * - ``emt_way``, 1.3 GHz
     - ``6778da8f``
     - ``af71d0d8``
     - ``emt_way-1300-route-7``
   * - ``emt_slice``, 1.3 GHz
     - ``e74ab213``
     - ``e2375b58``
     - ``emt_slice-1300-route-11``

The development builds of the trials gave the same four DEFs.

Sign-off
--------

``make signoff`` at ``ab4deb8``::

    SIGNOFF PASS emt_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS emt_way-1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS emt_slice-1300: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS emt_slice: 30 passed; not applicable: frozen, antenna, rebuilt, record

The project's checks (the map gate and register checks, targets, spares and
scan of the partition, the top's floorplan check, targets, spares, latency
table, scan, gate-level simulation, drop and reset check) passed at both
grades, and ``make signoff`` exited 0. Both grades are signed off.

Release bars at ``65c3c8e``::

    SIGNOFF PASS emt_way: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS emt_way-1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS emt_slice: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS emt_slice-1300: 31 passed; not applicable: frozen, antenna, rebuilt

The partitions' bars ran side by side, then the tops'. The mutant survivors
of these draws are those that the design review lists, section Weaknesses
found by mutation.

``make handoff`` ran in 12 min, beside the partitions' release bars, and
exited 0. It wrote, for each grade, the partition's and the top's GDS, LEF,
netlist, timing views and SPEF of three corners and the constraints of both
modes, with the partition's clock latency table and the flat timing
reports. Its checks of the hand-off constraints passed in both modes at both
levels of both grades (1.2 GHz grade, functional mode: top +26.7 ps setup
and +27.8 ps hold, partition +26.9 and +28.3 ps; the top's shift mode
+633.8 and +27.8 ps), and the latency tables agree with flat timing within
0.4 ps against the 2.0 ps bound.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``emt_way``
     - ``emt_slice``
     - ``emt_way-1300``
     - ``emt_slice-1300``
   * - Setup at SS, hold at FF
     - +35.0 ps, +13.6 ps
     - +32.7 ps, +8.5 ps
     - +22.0 ps, +14.1 ps
     - +41.1 ps, +8.0 ps
   * - Power on the workload, goal
     - 30.215 mW, at most 30.5 mW
     - 131.09 mW, at most 132.2 mW
     - 33.06 mW, no goal
     - 143.28 mW, no goal
   * - Cell area, placed cells
     - 2,555.6 um2, 17,012
     - 3,390.4 um2, 22,386
     - 2,661.6 um2, 17,407
     - 3,338.1 um2, 21,571
   * - Static drop
     - 0.49%
     - 1.44%
     - 0.80%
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
     - 99.5% and 98.1%
     - 99.5% and 97.4%
     - 99.5% and 98.1%
     - 99.5% and 97.4%

Flat timing, from ``make targets-slice`` at ``ab4deb8``: the 1.2 GHz grade
+22.6 ps of setup at SS and +9.1 ps of hold at FF (+23.9 ps at SS), +633.8
ps and +9.1 ps in the shift mode, ``scan_en`` +4,848.1 ps and +109.0 ps;
the 1.3 GHz grade +13.0 ps and +8.0 ps (+28.8 ps at SS), +579.0 ps and
+8.0 ps, ``scan_en`` +4,871.1 ps and +102.3 ps. Root insertion 496.1 and
552.4 ps, skew across levels 36.2 and 46.2 ps. Cells summed over the
levels: 87,344 and 88,109.

Not run or not checked
----------------------

- CI (``.ci/run``, with ``HOME`` unset to an empty folder) ran on a clean
  clone of ``65c3c8e`` beside the release bars: 34 passed, 0 failed, in
  22 min.
- The metal-only ECO trials were not made again on these layouts (see the
  README's known limits).
- A first ``make handoff`` and the partitions' release bars were started by
  mistake at ``ab4deb8`` and stopped within a minute; both ran again whole
  at ``65c3c8e``.
