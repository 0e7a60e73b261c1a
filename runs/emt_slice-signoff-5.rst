The bench after release 1.2, signed off on release 1.2's layouts
================================================================

Runs ``emt_way-signoff-5``, ``emt_slice-signoff-5`` and
``emt_slice-irq-drained-3`` judged release 1.2's three configurations again
with the extended testbench, at commit ``fec6149``. The layouts are those
that ``make signoff`` built from an empty build folder at commit ``4cec2be``
(runs ``emt_way-signoff-4``, ``emt_slice-signoff-4`` and
``emt_slice-irq-drained-2``, all three SIGNOFF PASS), and no layout input
changed since. The routed DEFs keep their SHA-256 (first 16 digits
``23ebd357f35b83c0`` partition, ``e8cb3e10897739ee`` top and
``10929750008e7ea0`` ECO top, as in run ``release-1.2``).

The three runs were started side by side with ``--record``, each into a
folder of its own, on a machine that was loaded to about 40 threads at
first, which the times below show::

    signoff run signoff/emt_way.toml --record --out build/rec-way
    signoff run signoff/emt_slice.toml --record --out build/rec-slice
    make signoff-eco SIGNOFF_FLAGS=--record SIGNOFF_ECO_OUT=build/rec-eco

The second mutant draw and the run that stands outside the sign-off bench
were made afterwards at the same commit (runs ``mutants-seed7-1`` and
``pass-order-1``)::

    signoff run signoff/emt_way.toml --only design,bench,mutants --seed 7 --out build/m7-way
    signoff run signoff/emt_slice.toml --only design,bench,mutants --seed 7 --out build/m7-slice
    make pass-order

What changed in the bench
-------------------------

- The reference model starts a replay pass at a repair that finds no fence
  and sets ``IRQ_STATUS`` bit 3 there, as the interface specification says.
  The ``park`` run adds an insert and a delete parked by index behind a head
  that waits at a fence, and a ``REPAIR`` of a bucket that is not fenced.
  With the old model the run fails:
  ``ERROR read 038: 00000002, expected 00000001``.
- The register port may raise no acknowledge after ``reg_rst_n`` falls and
  none before the eighth ``reg_clk`` edge after the later release, in every
  run, and the ``reset_reg`` run places writes at those edges.
- The ``fence`` run repairs a bucket in each bank of every way's fence map.
- The ``aging`` run sweeps fresh writes without lookups, and the
  ``registers`` run ages every bucket index in two halves, with the hit
  bits of other banks set in the cycles of the visits.
- The ``repair`` run moves four keys into slots 0 to 3 of the lowest other
  way.
- The new run ``pass_order`` sends an update while a repair runs. It is not
  one of the twelve runs of the sign-off bench (see below).

The ECO's bench patch was regenerated on the new bench, and applies to it
with offsets only.

Sign-off command
----------------

::

    PASS  bench        15 of 15 items passed, 563 s
    PASS  gatesim      24 of 24 items passed, 651 s
    PASS  mutants      2 of 2 items passed, 924 s
    PASS  faults       3 of 3 items passed, 18 s
    SIGNOFF PASS emt_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    PASS  bench        16 of 16 items passed, 351 s
    PASS  gatesim      24 of 24 items passed, 1003 s
    PASS  drc          3 of 3 items passed, 1760 s
    PASS  mutants      2 of 2 items passed, 1952 s
    PASS  faults       9 of 9 items passed, 257 s
    SIGNOFF PASS emt_slice: 30 passed; not applicable: frozen, antenna, rebuilt, record

    PASS  frozen       5 of 5 items passed, 118 s
    PASS  bench        16 of 16 items passed, 263 s
    PASS  gatesim      24 of 24 items passed, 1069 s
    PASS  mutants      2 of 2 items passed, 1989 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       9 of 9 items passed, 259 s
    SIGNOFF PASS emt_slice-irq-drained: 31 passed; not applicable: antenna, rebuilt, record

Each run wrote its 14 figures to ``runs/signoff.csv`` with ``--record``,
so the record check was not compared in these runs, and the file came out
unchanged: every recorded figure equals that of the runs before.

.. list-table::
   :header-rows: 1

   * - Figure
     - emt_way-signoff-5
     - emt_slice-signoff-5
     - emt_slice-irq-drained-3
   * - Bench runs passed, and their simulation time
     - 12 of 12, 9.1 s
     - 12 of 12, 10.7 s
     - 12 of 12, 10.3 s
   * - Gate-level runs passed
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - Lines and branches covered
     - 99.4%, 97.8%
     - 99.3%, 97.2%
     - 99.3%, 97.2%
   * - Mutants caught, all and control (own draw)
     - 29 of 30, 15 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - Setup and hold slack
     - +54.3, +11.9 ps
     - +49.2, +7.3 ps
     - +49.2, +7.3 ps
   * - Power, drop
     - 31.30 mW, 0.62%
     - 156.74 mW, 1.51%
     - 156.74 mW, 1.51%
   * - Faults of the project's checks caught
     - 3 of 3
     - 9 of 9
     - 9 of 9

Before the new tests the own draw caught 29 of 30 and 18 of 20 at the top
(``emt_slice-signoff-3``), and the partition's figures are the same as then.
The simulation times were read under load and vary by a few seconds from
run to run; the limit for all runs together is 40 s.

Mutants
-------

The own draw's survivors are, at the top, a partition copy's syndrome
register and fenced tag with another reset value (``u_way3``, ``u_way1``),
and at the partition, the hit map bank clock gate on the inverted clock, the
resets of the pipeline tags and of the refused result, and a hit map bank
enable without its reset. The register reset synchronizer's second stage,
which survived at the top before, is now caught by the ``reset_reg`` run.

The second draw, with ``--seed 7`` (run ``mutants-seed7-1``), fails both
levels' bar of 26 of 30 with release 1.2's bench and passes with the new
one:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.2's bench
     - New bench
   * - ``emt_way``
     - 24 of 30, 16 of 20 (FAIL)
     - 27 of 30, 16 of 20
   * - ``emt_slice``
     - 24 of 30, 16 of 20 (FAIL)
     - 27 of 30, 17 of 20

The second draw's figures before the new tests come from the same command
on release 1.2's bench in a working copy of its own.

The survivors that remain are listed in the design review, section
Weaknesses found by mutation, each with the reason that no port shows it or
that no run reaches it.

The run outside the sign-off bench
----------------------------------

``make pass-order`` judges the run ``pass_order`` alone, on the base's RTL
(configuration ``emt_slice-pass-order``) and on release 1.2's
(``emt_slice-irq-drained-pass-order``). Both fail as their rows in
``signoff/pending`` say, and the target exits 0::

    OPEN  bench        0 of 1 items passed, 39 s
            fail run/test=pass_order: BENCH FAIL (4 errors), after: 3865337 ERROR LAST 1, allowed mask 0001
    SIGNOFF PARTIAL emt_slice-pass-order (not signed off): 2 passed; open: bench
    OPEN  bench        0 of 1 items passed, 40 s
    SIGNOFF PARTIAL emt_slice-irq-drained-pass-order (not signed off): 2 passed; open: bench

The run's log gives the insert and then the delete, each sent while the
repair ran, parked behind the repair's pass::

    3865337 ERROR insert sent during the repair gave LAST 1, expected 0
    9193337 ERROR delete sent during the repair gave LAST 1, expected 0

A later ``REPAIR`` of a bucket that is not fenced replays each of them, and
the lookups and ``LOCATE`` after it pass. The run stays outside the sign-off
bench because the command judges coverage and mutants only on a bench whose
every run passes: with the phase inside the ``park`` run, the partition's
bench, coverage and mutant checks all failed
(``with no mutant on, run test=park of emt_tb does not pass``).

Project checks
--------------

``make gatesim-slice`` ran the new bench's twelve runs on the routed top,
with the partitions as RTL and as routed netlists, and all passed
(``gate sim: 12 passed, 0 failed`` twice). The other project checks read
only the layouts, which are unchanged, and passed in the ``make signoff`` of
commit ``4cec2be``; they were not run again.

The maps' clock gate check
--------------------------

After these runs, ``make map-gate-check`` was added (commit ``666adaf``). It
drives the partition's hit and fence maps alone for 6,000 cycles and passes
(``MAP GATE CHECK PASS``), and its bad case, with the hit map's gates on the
inverted clock, fails as it must::

    417 ERROR hit map bank 0: gate took its enable while clk was high
    MAP GATE CHECK FAIL (12087 errors)

The partition's configuration gained a fault entry for it, and run
``emt_way-signoff-6`` (``signoff run signoff/emt_way.toml --record --out
build/rec-way6`` at ``666adaf``) repeated the partition's whole sign-off
with it::

    PASS  bench        15 of 15 items passed, 219 s
    PASS  gatesim      24 of 24 items passed, 434 s
    PASS  mutants      2 of 2 items passed, 578 s
    PASS  faults       4 of 4 items passed, 19 s
    SIGNOFF PASS emt_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its other figures equal those of ``emt_way-signoff-5``, and
``runs/signoff.csv`` again came out unchanged. The sign-off command's draw
still counts the gate mutant as a survivor, because it runs only its own
benches.

Not run
-------

The release bars (``--release``) were not run: release 1.2 stays at its
commit ``4087c77``, and these runs record the bench that the next release
starts from.
