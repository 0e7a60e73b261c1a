Release 1.5
===========

Release 1.5 adds a 1.3 GHz speed grade of both levels beside the 1.2 GHz
grade, and clears the register port's read return two core edges later in a
core reset, which a review of the grade found short at 769 ps
(specification, sections Speed grades and Clock-domain crossings and
resets). The release was built from a clean clone of commit ``27c31ba`` with
an empty build folder:

- ``make -j4 signoff SIGNOFF_FLAGS=--record`` built both grades side by side
  and judged all four configurations with the project's checks, in 4,521 s
  (75 minutes, with a CI run and other records on the machine at the same
  time).
- ``make handoff`` wrote both grades' views in 497 s.
- ``signoff run signoff/NAME.toml --release`` then ran on each of the four
  configurations, each with its own output folder.

.. list-table:: Verdicts
   :header-rows: 1

   * - Configuration
     - ``make signoff``, with ``--record``
     - ``--release``
   * - ``emt_way``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``emt_slice``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - ``emt_way-1300``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - ``emt_slice-1300``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed

Every project check of ``make signoff`` passed at both grades: the map gate
and register checks, the partition's and the top's targets, the spares, the
scan flushes, the latency table against flat timing, the gate-level bench
runs, the top's drop and the four-state reset check. The read clear check
(``make reset-clear-check``) and CI ran on their own. CI passed on clean
checkouts of commit ``474120a`` (29 steps, 1,288 s, beside the release run)
and of commit ``47f5500``, which holds the release's flow (29 steps, 1,148 s,
beside the release bars).

Layouts
-------

.. list-table:: Routed DEFs (first eight digits of the SHA-256)
   :header-rows: 1

   * - Level
     - Release 1.4
     - 1.2 GHz grade
     - 1.3 GHz grade
   * - ``emt_way``
     - ``331737f8``
     - ``331737f8`` (run ``emt_way-route-4``)
     - ``f3272a39`` (run ``emt_way-1300-route-4``)
   * - ``emt_slice``
     - ``c67661c2``
     - ``eaa51727`` (run ``emt_slice-route-11``)
     - ``0fc747f3`` (run ``emt_slice-1300-route-3``)

The 1.2 GHz grade's partition keeps release 1.4's layout. Its top does not:
the read clear's two added flops change the top's netlist, so the 1.2 GHz
top was laid out again and signed off again. A clean clone of ``1f36911``
gave the same 1.2 GHz DEFs as this run. The 1.3 GHz partition equals the
one built in the working tree at ``d4fd348``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz grade
     - 1.3 GHz grade
   * - Setup at SS, partition and top (sign-off)
     - +48.6 and +48.5 ps
     - +32.0 and +34.4 ps
   * - Hold at FF, partition and top (sign-off)
     - +12.8 and +7.0 ps
     - +12.7 and +8.2 ps
   * - Flat setup at SS and hold at FF, functional mode
     - +37.5 and +7.1 ps
     - +19.4 and +11.2 ps
   * - Flat shift mode, setup and hold
     - +587.6 and +7.1 ps
     - +535.5 and +11.2 ps
   * - Lookup rate on the bench
     - 1,191.1 Mpps
     - 1,290.2 Mpps
   * - Power, partition and slice
     - 30.46 and 132.17 mW
     - 33.08 and 143.66 mW
   * - Cell area, partition and top
     - 2,549.4 and 3,369.8 um2
     - 2,610.5 and 3,475.3 um2
   * - Static drop, partition and top
     - 0.63% and 1.45%
     - 0.66% and 1.58%
   * - Insertion, partition and root to every sink
     - 307.6 and 532.8 ps
     - 316.4 and 566.5 ps
   * - Skew across levels at SS
     - 24.2 ps
     - 51.5 ps
   * - Cells over both levels
     - 85,763
     - 88,521

The 1.2 GHz grade's goals hold: 30.46 against 30.5 mW and 132.17 against
132.2 mW, 2,549.4 and 3,369.8 um2 against 2,582.0 and 3,492.5 um2, and
setup above 20 ps. The slice's power goal is met by only 0.03 mW. The
1.3 GHz grade's setup goal of 10 ps holds at each level and flat.

Notes
-----

- The grade's top goes to detailed routing with up to three global route
  edges a track over their derated capacity (``emt_slice-1300-route-3``).
- The trial metal-only ECO of the grade's top (``eco-trial-1300``) ran on
  the top of ``emt_slice-1300-route-2``, not on the release's top. The
  partition's trial ran on the release's partition.
- The 1.2 GHz grade's cross-boundary, bank hold and ECO records are still
  those of release 1.4's top.
- The power split of ``power-4`` was made on route-2's top, whose slice
  power was 0.10 mW below the release's.
- The mutant survivor on ``u_way1``'s lookup tag stays listed as a gap of
  the locked bench (design review, section Weaknesses found by mutation).
