Releases
========

A release is a commit of ``main``. To rebuild one, you check its commit out
into a folder of its own with ``git checkout COMMIT`` and run ``make signoff``
and then ``make handoff`` there, with an empty build folder. Releases 1.0 to
1.4 had one speed grade, the 1.2 GHz grade, so ``make signoff`` at their
commits builds and judges that grade alone. From release 1.5 it builds and
judges both grades. The layouts repeat exactly from
the same commit, and ``make base-release RELEASE=COMMIT RELEASED=FOLDER``
compares a rebuild with a released build. Each release is recorded by the run
named after it (for example run ``release-1.4``), and a figure below comes
from that run unless it names another.

Release 1.8
-----------

Release 1.8 is commit ``65c3c8e``, and its record is run ``release-1.8``.
Its layouts were built from a clean checkout of ``ab4deb8`` with an empty
build folder by a parallel ``make signoff SIGNOFF_FLAGS=--record``, and the commits after
``ab4deb8`` add run records and documents only. All four configurations
give SIGNOFF PASS in it and in the release bars at ``65c3c8e``, and every
project check passes at both grades, so both grades are signed off.
``make handoff`` ran on the release build. To rebuild the release, you
check out ``65c3c8e`` and run ``make signoff`` and ``make handoff``.

The RTL, the bench, the goals and the budgets are release 1.7's. The
1.2 GHz partition's clock tree is built from buffers sized by load, which
takes it from 30.506 to 30.215 mW and under its goal (run
``emt_way-route-7``). The 1.3 GHz partition leaves its tree's root where the
branches balance, driven from a buffer beside the clock pin, which takes its
flops' spread from 36.7 to 20.0 ps, inside the plan's 35 ps budget (run
``emt_way-1300-route-7``). The partition's layout runs on four threads. The
power recovery no longer removes a buffer that took an earlier removal's
loads, which had stopped the 1.2 GHz top's global route, and the 1.3 GHz
top's layout holds the lookup inputs 10 ps more, after flat timing read
two of them under 0 ps of hold at SS (runs ``emt_slice-route-14`` and
``emt_slice-1300-route-11``, design review rows 116 to 119).

The records of the shipped layouts were made again: ``cross-boundary-6``
and ``hold-bank-6`` for the 1.2 GHz grade, ``cross-boundary-1300-3`` and
``hold-bank-1300-3`` for the 1.3 GHz grade, ``power-5`` and
``handoff-latency-4``. The metal-only
ECO trials (``tests/eco/``, ``eco/``, runs ``eco-trial-5`` and
``eco-trial-1300-2``) name cells and nets of release 1.6's layouts and were
not made again; they run at commit ``8c16fd6``, which builds those
layouts.

The interface specification's repair procedure no longer rewrites a key
that an earlier repair left in the overflow bank, since step 5 could then
clear it; it gives the third idle slot of an update of a key that the bank
holds, covers every parked update of a key not stored before, and the
specification gives ``scan_en``'s shift-mode input delay on ``core_clk``
alone.

Release 1.7
-----------

Release 1.7 is commit ``41051e8``, and its record is run ``release-1.7``.
Its layouts were built from a clean checkout of ``c447dc3`` with an empty
build folder by a parallel ``make signoff``. The three commits after it
change the flat timing script, the top's sign-off configuration and the
bench runs of three configurations' design files, none of them an input of
a layout; ``make signoff`` ran again in the same build folder at
``83e4e1b`` on the same layouts, and the release bars at ``41051e8``.
``emt_way-1300`` and ``emt_slice-1300`` give SIGNOFF PASS. ``emt_way``
fails on its power goal alone (30.506 mW against 30.5 mW), and
``emt_slice`` on its power goal (132.27 mW against 132.2 mW) and on the
partition's verdict, so the 1.2 GHz grade is not signed off; the release
bars give the same verdicts. The 1.3 GHz partition misses the plan's 35 ps
budget of skew among its flops (36.7 ps), which ``make targets-way``
judges. ``make handoff`` ran on the release build. To rebuild the
release, you check out ``41051e8`` and run ``make signoff`` and ``make
handoff``.

Four faults of release 1.6 are mended in the RTL (run ``faults-1.7``,
design review rows 109 to 112). A ``REPAIR`` no longer clears hit bits,
because a sweep clears only the slots in its mask. A repair drops a second
bank entry of a key that it already keeps, so it stores each key at most
once. An ``INSERT`` that stores a key, and every ``DELETE``, remove the key
from the overflow bank, commands and replays alike. A register reset drops a
command held at the FIFO head that has not started. The bench has a phase
for each, written from the specifications, and the Murphi message model
follows the new repair and bank rules.

Three checks were restored. ``scan_en`` is timed at the top in the shift
mode, bounded in the layout, and traced by the top's targets check. The
shift mode's flat timing is judged, and ``make signoff`` runs the top's
floorplan check on each grade's top. The shift mode's reset crossings are
listed, and flat timing reads the wires before the constraints, so that its
port budgets count from the same register as sign-off's.

The partition was laid out again at both grades. Its M3 and M5 take less
derating in global routing, and it is placed by wire length without
timing-driven net weights (runs ``emt_way-route-6`` and
``emt_way-1300-route-6``). The tops were laid out again on the new RTL and
constraints (runs ``emt_slice-route-13`` and ``emt_slice-1300-route-10``).

The interface specification gives the sweep period as ``SWEEP_INTERVAL`` + 1
cycles and closes twenty points that a reader had to guess at, and its repair
procedure rewrites a key's leftover bank entry rather than loading the key
twice.

Release 1.6
-----------

Release 1.6 is commit ``8c16fd6``, and its record is run ``release-1.6``,
which built both grades from a clean checkout with a parallel ``make
signoff``. ``emt_way``, ``emt_way-1300`` and ``emt_slice-1300`` gave SIGNOFF
PASS, and the partitions passed the release bars. The 1.2 GHz slice misses
its power goal, 132.30 mW against 132.2 mW, because the corrected power
recovery takes back less power, so the release is not signed off in that
configuration. To rebuild it, you check out ``8c16fd6`` and run ``make
signoff`` and ``make handoff``.

The 1.3 GHz grade's top reserves the clock root's area. The trunk cells at
the root are fixed in slots on the site grid from the floorplan on, a hard
placement blockage keeps other cells out of the area until the hub's decap
goes in, the arms leave the root on their partitions' sides, and the macro
placer's soft halo is narrowed from 10 to 2.16 um, because it had held the
hub's logic in a band across the root. The grade's top now reaches global
route with no overflow and no allowance (runs ``emt_slice-1300-route-4``
to ``-9``; specification, section Speed grades). The global route checks of
both levels now judge the final route's overflow from the gcell grid.

The power recovery took paths under its own setup floor at every level.
It was traced and corrected, and it now stops when a path that it touched
ends more than 1 ps under its bound (specification, section Power
recovery). The correction moved every layout of both grades, so the
1.2 GHz grade was laid out and signed off again (runs ``emt_way-route-5``
and ``emt_slice-route-12``), and so was the 1.3 GHz partition
(``emt_way-1300-route-5``).

The bench gains a phase that catches the lookup tag survivor of ``u_way1``
and a phase in which an update's write is refused and replayed (design
review, section Weaknesses found by mutation). The design review gains rows
87 to 108. The records of the shipped layouts were made again:
``cross-boundary-5``, ``hold-bank-5`` and ``eco-trial-5`` for the 1.2 GHz
grade, ``cross-boundary-1300-2``, ``hold-bank-1300-2`` and
``eco-trial-1300-2`` for the 1.3 GHz grade, and ``power-4``. Every flow
message id is now used once.

Release 1.5
-----------

Release 1.5 is commit ``27c31ba``, and its record is run ``release-1.5``,
which built both grades from a clean checkout with a parallel ``make
signoff``. It adds a 1.3 GHz speed grade of both levels beside the 1.2 GHz
grade, with the same RTL, bench, outlines, floorplan and port names
(specification, section Speed grades). All four configurations,
``emt_way``, ``emt_slice``, ``emt_way-1300`` and ``emt_slice-1300``, gave
SIGNOFF PASS with every check and passed the release bars, and no row was
left open. To rebuild the release, you check out
``27c31ba`` and run ``make signoff`` and ``make handoff``, which build and
hand off both grades.

The grade starts from release 1.4's layouts, which miss setup by 15.4 ps in
the partition, 11.6 ps at the top and 23.6 ps flat at 769 ps (run
``grade-1300-trial``). The partition closed with a memory clock lead of
10 ps in place of 40, because the memory enables pay for the lead, and with
the layout tool's high effort (runs ``emt_way-1300-route-1`` to ``-4``). The
top closed on the grade's partition views (runs ``emt_slice-1300-route-1``
to ``-3``). The grade's port budgets keep the shares of the period, its
crossings follow its period in both modes, and its power is recorded
against the 1.2 GHz grade in run ``power-4``.

A review of the grade found that at 769 ps the register port cleared its
read return in a core reset before the register side could see the reset,
so a read acknowledged then could take the cleared data. The clear now
comes at the eighteenth core edge in place of the sixteenth, in both
grades, and ``make reset-clear-check`` shows it at both periods. The change
adds two flops to the top, so both grades' tops were laid out again, and
the 1.2 GHz grade's top is now run ``emt_slice-route-11``. The 1.2 GHz
partition keeps release 1.4's routed DEF.

The grade's cross-boundary and bank hold records (runs
``cross-boundary-1300`` and ``hold-bank-1300``) are made on the release's
top, and its trial metal-only ECO (run ``eco-trial-1300``) on the top of run
``emt_slice-1300-route-2``. The README has become short again, and the
release notes have moved to this page.

Release 1.4
-----------

Release 1.4 is commit ``46179da``, with the layouts as of ``13e2127``, and its
record is run ``release-1.4``, which built it from a clean checkout with a
parallel ``make signoff``. Both ``emt_way`` and ``emt_slice`` gave SIGNOFF
PASS with every check and passed the release bars, and no row was left open.
Flat timing of both levels with extracted parasitics is clean in the
functional and shift modes at SS and FF, and every target of the requirements
holds. The testbench is the locked one, and its list of open items is empty.
To rebuild the release, you check out ``46179da`` and run ``make signoff`` and
``make handoff`` as above.

Release 1.4 changes no RTL and no bench, and takes power back on the cells of
both levels. A recovery step on each level's global route removes the repair
buffers that the timing no longer needs, gives each cell the smallest size and
highest threshold that keep 40 ps of setup, and leaves the clock tree, the
ports, the paths across the partition boundary and the overflow bank's short
paths as built (specification, section Sizes and margins, Power recovery).
The partition came down from 30.65 to 30.46 mW against its goal of 30.5 mW,
and the slice from 132.87 to 132.11 mW against 132.2 mW, with less cell area
at both levels and flat setup kept above 20 ps for metal-only changes (run
``power-3``). Run ``power-3`` also gives each partition copy's power from its
own activity, and run ``model-3`` brings the message model to release 1.3's
job order.

The partition's views are written whole and renamed into place, and the top's
stages follow their content, so a parallel make repeats a serial build
exactly. In run ``release-1.4`` the routed DEFs equal those of a serial build
of the same commit.

Both levels were laid out again with the power recovery step (runs
``emt_way-route-4`` and ``emt_slice-route-10``). The trial ECO ran again at
both levels on the new base (run ``eco-trial-3``), the cross-boundary and bank
hold records were made again (runs ``cross-boundary-3`` and ``hold-bank-3``),
and the change of the latency table with the clock pin's transition was
measured again (run ``handoff-latency-3``).

Targets and results of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the 1.2 GHz grade as release 1.4 left it. Its figures come
from run ``release-1.4``, the release run from a clean checkout of commit
``46179da`` on the layouts ``emt_way-route-4`` and ``emt_slice-route-10``,
unless the last column names another run. Figures that rest on the memories'
timing or power are estimates, because the kit's memory models are typical
only and have no real power.

.. list-table::
   :header-rows: 1
   :widths: 34 16 30 20

   * - Target
     - Limit
     - Measured
     - Run
   * - Setup at SS, 5% OCV and 25 ps uncertainty, functional mode
     - 20 ps at each level and flat (release goal), at an 833 ps period
     - +48.6 ps partition, +52.4 ps top, +40.4 ps flat
     - release-1.4
   * - Hold at FF, 10 ps uncertainty, functional mode
     - 0 ps
     - +12.8 ps partition, +7.6 ps top, +8.5 ps flat
     - release-1.4
   * - Flat timing in the shift mode, setup at SS and hold at FF
     - 0 ps
     - +590.7 ps and +8.5 ps
     - release-1.4
   * - Port budgets and skew at the port registers
     - 5% of the period
     - met at both levels (sign-off clocks and constrained checks), with the
       top's port registers within 27.7 ps of their mean at SS
     - release-1.4
   * - Lookup rate at one idle slot in 128
     - 1,190 Mpps
     - 1,191.1 Mpps
     - release-1.4, bench run ``workload``
   * - Lookup latency
     - 11 cycles
     - 11 cycles for every result
     - every bench run
   * - Placed cells over all levels, without fill, decap, taps and spares
     - 88,000 as corrected, within 5%
     - 86,303 (4 x 16,157 + 21,675)
     - release-1.4
   * - Cell area (release goals)
     - 2,582.0 um2 partition, 3,492.5 um2 top
     - 2,549.4 um2 partition, 3,405.6 um2 top
     - release-1.4
   * - Spare cells, partition
     -
     - 570 cells in 38 clusters, every cell within 8.4 um of a cluster
       (limit 20 um)
     - release-1.4
   * - Spare cells, top
     -
     - 810 cells in 54 clusters, every cell of the hub within 16.9 um of a
       cluster (limit 20 um)
     - release-1.4
   * - Metal-only ECO, trial changes at both levels
     - no cell added, moved or resized
     - frozen check passes with 0 cells added, removed, resized and moved,
       and 3 and 8 nets routed again
     - eco-trial-3
   * - Memories
     - 20
     - 16 table memories in the partitions, 4 register files in the hub
     - release-1.4
   * - Partition utilization after global placement, spares counted
     - 54% within 2 points
     - 55.3%
     - release-1.4
   * - Channels between partitions
     - 12 um
     - 10.8 um
     - release-1.4
   * - Insertion delay in a partition
     - 350 ps
     - 307.6 ps (313.6 ps in release 1.3)
     - release-1.4
   * - Root to any flop or memory clock pin, gated register file pins
       included
     - 595 ps
     - 543.1 ps (536.7 ps in release 1.3), with the register files'
       ``core_clk`` pins at 432.2 to 512.1 ps, early to late
     - release-1.4, flat
   * - Skew in a partition, with the memory clocks
     - 80 ps
     - 61.7 ps SS, 36.3 ps FF (69.1 and 52.5 ps in release 1.3)
     - release-1.4
   * - Memory clock advance
     - 0 to 70 ps at SS (derived)
     - 33.7 to 52.9 ps SS and 22.4 to 30.6 ps FF in the partition, 23.5 to
       45.1 ps SS and 14.6 to 24.5 ps FF at the register files
     - release-1.4
   * - Skew between communicating flops across levels
     - 100 ps
     - 57.6 ps SS, 37.2 ps FF (43.7 and 36.2 ps in release 1.3)
     - release-1.4, flat
   * - Partition clock pins matched
     - 15 ps
     - 1.0 ps SS, 1.1 ps FF
     - release-1.4, flat
   * - Latency table against flat timing
     - 2 ps (derived)
     - within 0.8 ps at every port register and memory clock pin
     - release-1.4
   * - Hold buffers, share of cell area
     - 10%
     - 0.5% partition, 3.3% top
     - release-1.4
   * - SLVT cells
     - 28%
     - 9.3% partition, 7.2% top (14.5% and 5.6% in release 1.3)
     - release-1.4
   * - Static IR drop, partition share
     - 1%
     - 0.63%
     - release-1.4
   * - Static IR drop, top share
     - 2%
     - 1.45% at the worst rail by the sign-off command, and 0.61% VDD and
       0.76% VSS by the project's own check (``make ir-slice``)
     - release-1.4
   * - Static IR drop, both levels
     - 3%
     - 2.08% at worst (1.45% top and 0.63% partition)
     - release-1.4
   * - Power on the workload, typical corner (release goals)
     - 132.2 mW slice, 30.5 mW partition
     - 132.11 mW slice, 30.46 mW partition (132.87 and 30.65 mW in release
       1.3), split by level, threshold and group, and each copy from its own
       activity, in run ``power-3``
     - release-1.4, power-3
   * - RTL line and branch coverage
     - 90%
     - 99.5% and 98.2% partition, 99.3% and 97.3% top
     - release-1.4
   * - Mutants caught, all and control
     - 85% and 70%
     - 96.7% and 90.0% partition, 96.7% and 95.0% top
     - release-1.4
   * - Faults of the project's own checks caught
     - every one
     - 4 of 4 partition, 9 of 9 top
     - release-1.4
   * - Bench runs, all together
     - 12 runs, 40 s
     - 12 runs, 10.1 and 10.7 s of simulation, and 24 of 24 gate-level runs
       at each level
     - release-1.4
   * - Sign-off verdict
     - SIGNOFF PASS
     - PASS at both levels, and with the release bars
     - release-1.4

The planned size was corrected from 98,000 to 88,000 placed cells, the
measured design with ``OVERFLOW_ENTRIES`` at the top of its range (16),
because the hash, decode and compare map to fewer cells than estimated. No
logic is added to reach a size (specification, section Sizes and margins).
The drop figures assume bumps on a 50 um grid for each rail, each a 16 um
pad, and no package. Known functional limits are listed in the integration
notes, section Known limits.

Release 1.3
-----------

Release 1.3 is commit ``0dcdbba``, with the layouts as of ``f7b5cc4``, and its
record is run ``release-1.3``, built from a clean checkout. Both levels gave
SIGNOFF OPEN. ``emt_way`` passed every check but the listed power goal, and
``emt_slice`` every check but the levels check, which reads the partition's
verdict. The release bars failed at each level on that item alone. The open
row was the partition's power, 30.65 mW against 30.6 mW. To rebuild the
release, you check out ``0dcdbba`` and run ``make signoff`` and ``make
handoff`` as above.

Release 1.3 is a new base of both levels. Its RTL holds bit 5 of
``IRQ_STATUS`` and ``IRQ_ENABLE`` and the replay order, and clock gates on the
register files and the pipelines, as listed in the specification, section RTL
changes after freeze. Both levels were laid out again (runs
``emt_way-route-3`` and ``emt_slice-route-9``), the trial ECO ran again at
both levels on the new base (run ``eco-trial-2``), and the power was recorded
against release 1.2 (run ``power-2``). Release 1.2's ECO (``irq-drained``),
its configuration and its targets belong to release 1.2's base and are no
longer in the tree. The known limits of release 1.3 were those of the
integration notes, the partition's power goal among them, which release 1.4
meets.

The bench after release 1.2 added the tests of rows 44 to 53 of the design
review and the bench run ``pass_order``. It changed no RTL and no layout, and
the three configurations of release 1.2 gave SIGNOFF PASS with it in runs
``emt_way-signoff-5``, ``emt_slice-signoff-5`` and
``emt_slice-irq-drained-3``. That bench, with release 1.2's queue-drained
tests, is the locked bench of release 1.3.

Release 1.2
-----------

Release 1.2 is commit ``4087c77``, with the base layouts as of ``8a6682a`` and
the ECO's as of ``22a503d``, and its record is run ``release-1.2``, built from
a clean checkout. Its ``emt_way`` is release 1.1's, with SIGNOFF PASS and the
release bars passed. Its ``emt_slice`` gave SIGNOFF PASS and passed the
release bars for the base and for the ECO's configuration
``emt_slice-irq-drained``. No row was left open. In run ``release-1.2`` every
figure matched the README of the time but one, the top's fault count, which
that README then gave from that run.

To rebuild the release, you check out ``4087c77`` into a folder of its own and
run ``make signoff`` there with an empty build folder. It builds release 1.1's
base, then the ECO ``irq-drained`` on it, and judges all three configurations.
``make handoff`` then writes release 1.2's views, the top's from the ECO and
the partition's of release 1.1.

Release 1.2 releases the top made by the metal-only ECO ``irq-drained`` over
the base layers of release 1.1. The ECO adds the park queue's drained
interrupt, ``IRQ_STATUS`` bit 5 with its enable ``IRQ_ENABLE`` bit 5
(interface specification, section Parking and replay). The change is in metal
alone. The two registers and their logic take 15 spare cells of the hub's
clusters ``c25``, ``c31`` and ``c32``, two pins of the base are cut, and 32
nets are routed again. No cell is added, removed, resized or moved, and the
partition is unchanged (run ``emt_slice-irq-drained-1``). The RTL of release
1.1 stays as it is and locked. The change's RTL, bench and model are patches
in ``eco/irq-drained/`` that make applies to a copy under ``build/``, and the
netlist edits are the ECO file there. The design review lists the change's
hazards as rows 37 to 43. The known limits of release 1.2 add, to those of
release 1.1, the stuck-at faults of the two new registers that scan does not
test, 84 of them, found by tracing (integration notes, section Known limits).

Release 1.1
-----------

Release 1.1 is commit ``0790b23``, with the layouts as of ``8a6682a``, and its
record is run ``release-1.1``, built from a clean checkout. Both levels gave
SIGNOFF PASS and passed the release bars, and no row was left open. To rebuild
the release, you check out ``0790b23`` and run ``make signoff`` and ``make
handoff`` as above. Its routed files equal those that release 1.2 builds as
its base, and ``make base-release RELEASE=0790b23 RELEASED=build`` compares
them. The README of that commit gives its figures, from the layouts of
``8a6682a``.

Release 1.1 adds spare cells to both levels and a scripted metal-only ECO
stage with its sign-off variants, run on two trial changes (run
``eco-trial-1``). It also fixes what a reading of release 1.0 found:

- The hand-off constraints of both levels stand alone with plain budgets.
- The bench sweeps every codeword bit of every table memory.
- The top's grid warning beside the command FIFO is gone.
- The top's hold repair falls from 6.8% to 1.6% of its cell area with the
  chains ordered by clock gate (runs ``hold-bank-1`` and
  ``emt_slice-route-6``).
- Every project check has a sign-off fault entry.
- The cross-boundary failing cases have make targets.
- The integration notes give the latency table's change per ps of transition
  at the clock pin.
- The partition's clock pin drives only its root buffer (1.2 fF, run
  ``emt_way-route-2``), and the latency table assumes the 14 ps and 7 ps that
  the arms deliver (run ``handoff-latency-2``).

The design review lists these as rows 28 to 36.

The known limits of release 1.1 are those of the integration notes:

- the memories' typical-only models,
- the register files' power as the sign-off command counts it, 7.59 mW for
  each of the park queue's files and 5.03 mW for each of the command FIFO's
  against the specification's 1 mW (run ``power-1``, on the layouts that
  release 1.2 takes from release 1.1),
- the assumed bump positions,
- and the functional limits listed there.

Release 1.0
-----------

Release 1.0 is commit ``9342be4``, with the design files as of ``3a38360``,
and its record is run ``release-1.0``. Both levels gave SIGNOFF PASS and
passed the release bars, and no row was left open. To rebuild the release, you
check out ``9342be4`` and run ``make signoff`` and ``make handoff`` as above.
The README of that commit gives its figures, from the layouts of ``3a38360``.

Make targets
------------

Besides ``make signoff``, ``make handoff`` and ``make ci``, these targets take one
part through the flow or run one step. Most of the checks have a failing case
named ``*-case`` or ``*-bad``. Add ``GRADE=1300`` to work on the 1.3 GHz grade.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Targets
     - What they do
   * - ``place-way``, ``route-way``, ``views-way``
     - Take the partition through placement, to GDS and to its hand-off views.
   * - ``finish-slice``
     - Takes the top to GDS with the four partition copies merged in. A stage
       of the top runs again when the content of a view that it reads
       changes, not its date.
   * - ``flat-timing``
     - Times both levels flat with extracted parasitics, in the functional
       and shift modes at SS and FF, with the cross-boundary report by
       partition copy and the clock latency of every sink.
   * - ``targets-way``, ``targets-slice``, ``latency-check``, ``ir-slice``,
       ``ir-slice-report-case``
     - Check the targets that sign-off does not measure: the clock tree and
       size targets, each level's ``scan_en`` tree, the flat slack of the
       shift mode, the latency table against flat timing, and the top's
       power and static drop from the gate-level workload. The last fails
       when the partition's sign-off report has no drop figure.
   * - ``spares-way``, ``spares-slice``, ``spare-pictures``
     - Report each level's spare clusters, their share of its cell area and
       the farthest cell from a cluster, and draw them.
   * - ``regs-check``, ``map-gate-check``
     - Drive alone the queue-drained bit's rules at the core register block
       and the bank clock gates of the partition's hit and fence maps.
   * - ``eco-way``, ``eco-slice``, ``eco-refuse-case``,
       ``eco-source NAME=NAME``, ``base-release``
     - Run each level's metal-only ECO stage on an ECO file and the routed
       results of a base release, show it refusing a bad file, apply a
       functional ECO's patches under ``eco/`` to a copy, and rebuild a
       release from its commit to compare it with a released build.
   * - ``power-bound-way``, ``power-bound-slice``, ``power-bound-way-bad``,
       ``power-copies``
     - Bound what setup slack could buy back in a level's power, from its
       routed layout and the sign-off run that ``POWER_WAY_SIGNOFF`` or
       ``POWER_SLICE_SIGNOFF`` names, and give each partition copy's power
       from its own activity.
   * - ``handoff-sdc-check``, ``latency-sensitivity``,
       ``cross-boundary-case``
     - Read the hand-off constraints back in the open static timer alone,
       measure the latency table against the clock pin's transition, and run
       the cross-boundary report's failing cases.
   * - ``reset-clear-check``
     - Drops the core reset at every 50 ps offset across a ``reg_clk`` period
       at both core periods and checks that the register port's read clear
       comes after the register side has seen the reset.
   * - ``grade-trial``
     - Times the 1.2 GHz grade's routed layouts against the 1.3 GHz grade's
       constraints and groups the failing endpoints by class.
   * - ``merged-picture``
     - Draws the picture above from the top's merged GDS.
   * - ``model``, ``model-bad``
     - Run the Murphi models of the update rules, outside CI. The second runs
       the message model with release 1.2's job order, which must fail its
       job order check.
