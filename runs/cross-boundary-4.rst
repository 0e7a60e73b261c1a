Timing across the partition boundary, fourth run
================================================

The exact-match slice ``emt_slice`` drives four copies of the hardened
partition ``emt_way`` from its key stage and collects their answers in the
merge. This record repeats ``cross-boundary-3`` on the 1.2 GHz grade's
shipped top of release 1.5, run ``emt_slice-route-11`` (routed DEF SHA-256
``eaa51727``), with the partition of run ``emt_way-route-4`` (DEF
``331737f8``), which release 1.5 kept from release 1.4.
``cross-boundary-3`` was made on release 1.4's top, run
``emt_slice-route-10`` (DEF ``c67661c2``). The top was laid out again for
release 1.5 because the register port's read clear gained two flops, and no
setting of the grade changed.

Both layouts come from a copy of the release run's build folder, a clean
clone of commit ``27c31ba`` built by ``make -j4 signoff``, used in a
worktree of a later commit whose sources equal those of ``27c31ba``. No
layout was built again. ``make -n`` at first showed both levels built again
from synthesis, for two reasons. The checkout dated every source after the
build. The top's grade stamp, ``build/emt_slice/grade.sha256``, also names
its two files by absolute path, unlike the stamps of the partition views,
so in a copy made for another tree its text differs although the digests
in it are equal. The sources were dated back to the time of ``27c31ba``,
before the build's first file, and the stamp's paths were rewritten for the
worktree with its date kept. Every content stamp then came out equal, and
``make -n`` with the stamps held by ``-o`` had nothing to build. Note that
``make -n`` alone always shows the rebuild, because it cannot tell that a
stamp keeps its content.

Flat timing was run again in the worktree, into a folder of its own. Its
reports, summaries and tables equal the release run's byte for byte. Every
timing figure below comes from these files (``slow.`` and ``fast.``
``cross_boundary.rpt``, ``cross_boundary.csv``, ``summary``,
``cross_skew.rpt``, ``setup.rpt``, ``hold.rpt`` and ``partition_pins.csv``).
Release 1.4's figures are those of ``cross-boundary-3``.

Commands
--------

The record is made by the commands below, from the worktree's root. The
first group is needed only in a build folder copied from another tree.
``OLD`` names a build folder of the previous top (here one whose routed DEF
is ``c67661c2``), and ``SCRATCH`` a scratch copy of the top's build folder.

::

    git ls-files | grep -vxF -f <(git diff --name-only 27c31ba HEAD) \
        | xargs -d '\n' touch -h -d '2026-12-24 18:36:36 UTC'
    touch -r build/emt_slice/grade.sha256 /tmp/grade.date
    sed -i "s#/work/rel15c/#$PWD/#" build/emt_slice/grade.sha256
    touch -r /tmp/grade.date build/emt_slice/grade.sha256

    make flat-timing FLAT_DIR=$PWD/build/cross-boundary-4/flat
    python3 scripts/check_latency_table.py --table build/emt_way/clock_latency.csv \
        --flat-dir build/cross-boundary-4/flat --bound 2.0
    awk -F, -v OFS=, '$1 == "key_q[42]$_SDFF_PP0_/CLK" { $4 += 3 } 1' build/emt_way/clock_latency.csv \
        >build/cross-boundary-4/latency_shifted.csv
    python3 scripts/check_latency_table.py --table build/cross-boundary-4/latency_shifted.csv \
        --flat-dir build/cross-boundary-4/flat --bound 2.0
    python3 scripts/clock_summary.py --flat-dir build/cross-boundary-4/flat --table build/emt_way/clock_latency.csv

    cp -a build/emt_slice $SCRATCH
    printf 'write_verilog $::env(RESULTS_DIR)/5_1_before_recovery.v\nsource %s\nwrite_verilog $::env(RESULTS_DIR)/5_1_after_recovery.v\n' \
        $PWD/flow/recover.tcl >$SCRATCH/recover_wrap.tcl
    make global-route-slice SLICE_BUILD=$SCRATCH RECOVER_TCL=$SCRATCH/recover_wrap.tcl \
        -W $PWD/flow/slice/route_check.tcl
    python3 scripts/boundary_cells.py --netlist build/emt_slice/results/asap7/emt_slice/base/6_final.v \
        --way-netlist build/emt_way/flow/results/asap7/emt_way/base/6_final.v \
        --compare $SCRATCH/results/asap7/emt_slice/base/5_1_before_recovery.v \
        --compare $SCRATCH/results/asap7/emt_slice/base/5_1_after_recovery.v \
        --compare $OLD/emt_slice/results/asap7/emt_slice/base/6_final.v

Flat timing took 25 s for both modes at both corners with four threads,
the scratch global route 57 s, the trace 3 s for all four netlists, and
each check script under a second.

What changed since release 1.4
------------------------------

The recovery step still leaves the top's cells between the partitions' pins
and the top's first registers as built. The top's global route log gives::

    [INFO FLW-0962] Held for the recovery: 551 clock cells, 1876 port cells, 7412 cells of kept groups, 9212 in all.

The flat runs sum up as follows::

    flat func slow: setup 37.5 ps, hold 24.3 ps, insertion 532.8 ps (u_overflow_bank.gen_entry[0].stored_key[71]$_SDFF_PP0_/CLK), cross-boundary skew 24.2 ps over 8408 paths
    flat func fast: setup 228.3 ps, hold 7.1 ps, insertion 284.9 ps (u_way3/u_hit_map.g_bank[8].bank_hits[7]$_SDFFE_PP0P_/CLK), cross-boundary skew 22.6 ps over 8408 paths
    cross_skew_ps 24.2 u_way3/res_mask[1]$_SDFF_PP0_/CLK -> u_merge.in_mask[13]$_SDFF_PP0_/CLK

Both corners still time 8,408 paths across the boundary, and no driven net
lacks its extracted wires. The worst setup of the whole top at SS, 37.5 ps,
is at ``u_overflow_bank.data[25]``, and the worst hold at FF, 7.1 ps, at the
scan input of ``u_sequencer.job_buckets[15]``. Neither is across the
boundary.

The skew across the boundary fell from 57.6 to 24.2 ps at SS, and the cause
is the top's own branch. At the tree step the arms reach the copies' clock
pins 13.5 ps later than on release 1.4's top (about 10 ps later in flat
timing), so the step aimed the top's registers 13.4 ps later, and the delay
line that it chose lands them 9.2 ps past the aim, where release 1.4's
landed 33.0 ps past. The step's report gives, for release 1.5 and then
release 1.4::

    partition aim: top registers at 497.0 ps (slow) and 276.9 ps (fast)
    top registers: 506.2 ps (slow) and 273.1 ps (fast), delay line of 6

    partition aim: top registers at 483.6 ps (slow) and 267.3 ps (fast)
    top registers: 516.6 ps (slow) and 276.0 ps (fast), delay line of 7

The launching registers therefore arrive 3.6 to 6.8 ps after the copies'
port registers at SS, where they arrived 20.7 to 21.3 ps after, and the
merge's capturing registers 5.4 to 8.4 ps ahead of them, where they were
40.3 to 43.0 ps ahead. Why the arms came out later on this top was not
traced.

Results by copy
---------------

The table gives, for each copy, the worst slack over the paths between the
top's registers and the copy in each direction, the widest clock skew of
those paths in ``cross_skew.rpt``, and the hold repair cells whose output
reaches one of the copy's pins past buffers and inverters. No boundary path
of either release comes within 10 ps of failing.

.. list-table:: Boundary of each copy (ps), releases 1.4 (``emt_slice-route-10``) and 1.5 (``emt_slice-route-11``)
   :header-rows: 1

   * - Copy, release
     - Setup into, SS
     - Setup out of, SS
     - Hold into, FF
     - Hold out of, FF
     - Widest skew, SS
     - Widest skew, FF
     - Hold cells at its pins
   * - ``u_way0``, 1.4
     - 78.3
     - 219.7
     - 54.1
     - 71.7
     - 56.5
     - 36.2
     - 8 on ``scan_in``
   * - ``u_way0``, 1.5
     - 50.6
     - 268.1
     - 48.9
     - 76.6
     - 21.9
     - 19.9
     - 8 on ``scan_in``
   * - ``u_way1``, 1.4
     - 83.3
     - 125.3
     - 53.4
     - 74.9
     - 56.7
     - 37.2
     - 8 on ``scan_in``
   * - ``u_way1``, 1.5
     - 128.3
     - 206.6
     - 48.0
     - 82.3
     - 21.6
     - 21.1
     - 8 on ``scan_in``
   * - ``u_way2``, 1.4
     - 68.8
     - 266.6
     - 74.2
     - 69.0
     - 57.6
     - 36.5
     - 0
   * - ``u_way2``, 1.5
     - 77.5
     - 313.6
     - 72.8
     - 75.9
     - 21.3
     - 20.7
     - 0
   * - ``u_way3``, 1.4
     - 69.5
     - 225.7
     - 47.5
     - 44.4
     - 57.4
     - 36.6
     - 0
   * - ``u_way3``, 1.5
     - 79.8
     - 318.8
     - 43.6
     - 57.9
     - 24.2
     - 22.6
     - 0

The core reset still sets the worst setup into every copy at SS. Into
``u_way1`` to ``u_way3`` it gained 8.7 to 45.0 ps with the later launch,
and into ``u_way0`` it lost 27.7 ps, to 50.6 ps, the lowest boundary figure
of this top. The reset's branch to ``u_way0`` now passes three RVT buffers
(see Cells left as built). Setup out of the copies gained 47.0 to 93.1 ps,
because the merge no longer captures far ahead of the port registers. Hold
into the copies at FF lost 1.4 to 5.4 ps, and its worst, 43.6 ps into
``u_way3``, is on the update bus. Hold out of the copies rose by 4.9 to
13.5 ps. The closest paths are::

    u_way0  setup      50.6  u_reg_port.u_core_reset_sync.stage2$_DFF_PN0_/QN -> u_way0/u_hit_map.g_bank[13].bank_hits[13]$_SDFFE_PP0P_/D (other in)
    u_way3  hold       43.6  u_key_stage.upd_result[23]$_SDFF_PP0_/QN -> u_way3/result_q[23]$_SDFF_PP0_/D (other in)
    u_way1  hold       48.0  u_key_stage.upd_valid$_SDFF_PP0_/QN -> u_way1/valid_q$_SDFF_PP0_/D (other in)

The widest skew is on the result paths into the merge at both corners, from
a copy's ``res_*`` registers to the merge's ``in_*`` registers.

Clock arrival
-------------

Each copy still has 184 port registers, and the top keeps 213 launching and
51 capturing registers for every copy. The arms reach the copies' clock
pins within 3.1 ps of one another at SS and 2.1 ps at FF (1.0 and 1.1 ps on
release 1.4's top), with ``u_way3`` the latest. They deliver 13.4 to 13.9 ps
of transition at the clock pins at SS and 7.2 to 7.4 ps at FF. At FF the
launching registers arrive 5.0 to 7.1 ps ahead of the port registers and
the capturing registers 12.3 to 14.5 ps ahead. The capturing registers
spread from 489.7 to 515.6 ps at SS.

.. list-table:: Late clock arrival (ps), mean over the registers, ``emt_slice-route-11``
   :header-rows: 1

   * - Copy
     - Clock pin, SS
     - Port registers, SS
     - Launching, SS
     - Capturing, SS
     - Clock pin, FF
     - Port registers, FF
     - Launching, FF
     - Capturing, FF
   * - ``u_way0``
     - 212.4
     - 503.5
     - 508.8
     - 497.8
     - 115.8
     - 273.4
     - 268.0
     - 260.5
   * - ``u_way1``
     - 211.1
     - 502.0
     - 508.8
     - 495.6
     - 115.6
     - 273.0
     - 268.0
     - 260.7
   * - ``u_way2``
     - 212.0
     - 502.9
     - 508.8
     - 497.5
     - 115.5
     - 273.0
     - 268.0
     - 260.7
   * - ``u_way3``
     - 214.3
     - 505.2
     - 508.8
     - 496.8
     - 117.6
     - 275.1
     - 268.0
     - 260.6

The same flat files give, through ``scripts/clock_summary.py``::

    core_clk pin to any flop or memory clock pin: 395.7, 532.8; 213.6, 284.9; mean 475.4 and 256.2 over 15619 pins
    core_clk pin to the register files' gated clock pins: 418.9, 527.1; 218.0, 270.8; mean 473.3 and 244.4 over 6 pins
    core_clk pin to each partition clock pin: 185.8, 214.3; 101.5, 117.6

Arm growth and the far leg
--------------------------

Under the script's 20 ps arm growth, measured in the same flat run, hold
into ``u_way3`` at FF is still the first check to go, with 22.6 ps left
(26.5 ps on release 1.4's top). The growth moves the copy's capture by
21.0 ps, so a growth of about 41 ps would fail it. At SS setup into
``u_way0`` goes first, with 69.6 ps left::

    u_way3  measured  425.2              22.6               534.6              76.9
    First to fail: hold into u_way3, 22.6 ps left

The far copy is still ``u_way1``. Its leg keeps the memory edge at 45.6 ps,
as the partition is unchanged, and needs no spare stage:

.. list-table:: Worst setup slack at SS (ps) on the far leg of ``u_way1``
   :header-rows: 1

   * - Stage boundary
     - Release 1.4
     - Release 1.5
   * - E0 to E1, broadcast into the copy
     - 157.9
     - 152.9
   * - E0 to E1, overflow search in the top
     - 46.3
     - 37.6
   * - E1 to E2, memory edge
     - 45.6
     - 45.6
   * - E6 to E7, return to the merge
     - 125.3
     - 206.6
   * - E7 to E8, merge of all sources
     - 64.1
     - 68.1

Hold cells on the buses
-----------------------

The flat report finds no hold repair cell among the 2,285 top buffers and
inverters (191.0 um2) between the top's registers and the copies. It counts
``HB`` cells there, 2, 6, 2 and 1 for ``u_way0`` to ``u_way3``, which are
repair buffers. The top's hold repair as a whole takes 992 cells, 2.22% of
its 3,369.8 um2, with 201 of them feeding the overflow bank.

Traced past buffers and inverters in the top's ``6_final.v``, 16 hold cells
reach a partition input, as on release 1.4's top. Eight sit on ``scan_in``
of ``u_way0`` and start at the top's ``scan_in[0]`` to ``scan_in[3]``, and
eight on ``scan_in`` of ``u_way1`` from ``scan_in[4]`` to ``scan_in[7]``.
None reaches the key or update buses or ``core_rst_n``, and no partition
output drives a hold cell. The timer of run ``hold-bank-4`` puts the same 16
in its partition boundary group::

    hold at u_way0/scan_in[0]: hold8182 hold8774
    hold at u_way0/scan_in[2]: hold3405 hold8344 hold8727
    hold cells at the copies' inputs: 16 of the top's 992

Cells left as built
-------------------

``scripts/boundary_cells.py`` repeats the netlist trace of
``cross-boundary-3``, which was a scratch script before. It starts at every
copy's kept pins (``lkp_*``, ``upd_*``, ``way_id*``, ``scan_in*`` and
``core_rst_n`` backward, ``res_*``, ``evt_*`` and ``scan_out*`` forward), runs
through any cell and stops at registers, clock gates and memories, which
count too. On release 1.4's ``6_final.v`` it gives the figures of
``cross-boundary-3`` exactly (2,991 cells, 424 registers, 1,066, 1,375,
1,518 and 1,446 by copy, 20 cells on the core reset and 16 hold cells at
the copies' inputs). On the shipped top it finds 3,001 cells, 424 of them
registers, and by copy 1,097, 1,430, 1,526 and 1,453, a cell that serves
several copies counting for each. The 424 registers keep release 1.4's
names and masters. Of the 17 ``HB`` cells in the trace, seven are hold
cells on ``scan_in`` and ten repair buffers sized to ``HB1xp67``.

Given a copy of the top's netlist with the outputs of ``u_way1`` cut
(``tests/faults/way_outputs_open.py``), the script failed as it must, with
exit 1::

    boundary cells: FAIL u_way1's kept outputs meet no top register

The build keeps no netlist from just before the recovery step, so the top's
global route stage was run again in a scratch copy of the top's build
folder, with the recovery script wrapped to write the netlist before and
after it. The stage's database equals the build's ``5_1_grt.odb`` (MD5
``e1d9cb14``), and its log gives the same recovery counts.

.. list-table:: Cells between the copies' pins and the top's registers, compared by instance name
   :header-rows: 1

   * - Netlists compared
     - Same master
     - Master changed
     - Removed
     - Added
   * - Before the recovery step, and ``6_final.v``
     - 3,001
     - 0
     - 0
     - 0
   * - ``5_1_grt`` after the step, and ``6_final.v``
     - 3,001
     - 0
     - 0
     - 0
   * - Release 1.4's and release 1.5's ``6_final.v``, registers only
     - 424
     - 0
     - 0
     - 0

The recovery step changed no master on these paths and removed no cell.
Its closing hold repair added none here, where on release 1.4's top it
added two hold cells on ``scan_in``. On the functional fan-in of the
overflow bank's ``data`` and ``hit`` registers (4,989 cells) the step
changed no master and removed no cell, and its hold repair added 26 hold
cells (51 on release 1.4's top)::

    against .../5_1_before_recovery.v: boundary same master 3001, master changed 0, removed 0, added 0
    against .../5_1_before_recovery.v: bank fan-in same master 4963, master changed 0, removed 0, added 26

The core reset's path from ``u_reg_port.u_core_reset_sync.stage2`` to the
copies' ``core_rst_n`` pins holds 14 cells, the synchronizer's last stage
included, against 20 on release 1.4's top. The reset leaves the synchronizer
through a ``BUFx6f`` and one inverter common to all four copies, where
release 1.4 had five inverters. From the inverter, three buffers drive
``u_way1``, and a ``BUFx3`` feeds three more buffers to ``u_way0`` and four
to the pair ``u_way2`` and ``u_way3``. Five of the 14 cells are SLVT, five
LVT and four RVT, where release 1.4 had 17 SLVT of 20. The branch to
``u_way0``, the copy with the least setup on the reset, carries three of
the RVT buffers (``load_slew6484``, ``rebuffer1839`` and ``rebuffer1828``).
These cells are among those that the recovery step left as built, so their
thresholds were chosen before it::

    reset to u_way0: 7 cells: _16925_(INVx5_ASAP7_75t_SL) load_slew6484(BUFx3_ASAP7_75t_R) rebuffer1828(BUFx2_ASAP7_75t_R) rebuffer1839(BUFx3_ASAP7_75t_R) rebuffer1845(BUFx3_ASAP7_75t_SL) rebuffer273(BUFx6f_ASAP7_75t_L)
    reset: 14 cells, RVT 4, LVT 5, SLVT 5

.. list-table:: Cells between the copies' pins and the top's registers by threshold, ``core_rst_n`` included
   :header-rows: 1

   * - Release
     - Cells
     - RVT
     - LVT
     - SLVT
   * - 1.3 (``emt_slice-route-9``)
     - 2,945
     - 2,372
     - 333
     - 240
   * - 1.4 (``emt_slice-route-10``)
     - 2,991
     - 2,298
     - 293
     - 400
   * - 1.5 (``emt_slice-route-11``)
     - 3,001
     - 2,350
     - 349
     - 302

Latency table against flat timing
---------------------------------

``make latency-check`` runs flat timing again first, into the folder that
the release run filled, so the check script was run directly with the
target's arguments on the new flat files. It passed with exit 0::

    latency table: 186 port registers and 4 memory clock pins of 2906 sinks
    PASS slow u_way1: flat less table within -0.1 ps (at u_way1/inject_q[0]$_SDFF_PP0_/CLK), bound 2.0
    PASS fast u_way0: flat less table within +0.6 ps (at u_way0/bucket_q[7]$_SDFF_PP0_/CLK), bound 2.0
    latency table: agrees with flat timing

The eight copy corners lie within -0.1 to +0.6 ps. Given a copy of the table
with 3 ps added to the late SS arrival of ``key_q[42]``, the script failed
the four SS corners, as it must, with exit 1::

    FAIL slow u_way1: flat less table within -2.9 ps (at u_way1/key_q[42]$_SDFF_PP0_/CLK), bound 2.0
    latency table: 4 of 8 partition corners beyond the bound

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (``cross-boundary-3``)
     - Release 1.5 (``cross-boundary-4``)
   * - Flat setup at SS, hold at FF
     - 40.4, 8.5 ps
     - 37.5, 7.1 ps
   * - Insertion delay at SS
     - 543.1 ps
     - 532.8 ps
   * - Skew across the boundary, SS and FF
     - 57.6, 37.2 ps
     - 24.2, 22.6 ps
   * - Arm spread at SS and FF
     - 1.0, 1.1 ps
     - 3.1, 2.1 ps
   * - Port registers at SS, late mean
     - 492.3 to 492.9 ps
     - 502.0 to 505.2 ps
   * - Launching less port registers at SS
     - +20.7 to +21.3 ps
     - +3.6 to +6.8 ps
   * - Capturing less port registers at SS
     - -43.0 to -40.3 ps
     - -8.4 to -5.4 ps
   * - Worst setup into the copies at SS
     - 68.8 ps (``u_way2``, core reset)
     - 50.6 ps (``u_way0``, core reset)
   * - Worst setup out of the copies at SS
     - 125.3 ps (``u_way1``)
     - 206.6 ps (``u_way1``)
   * - Worst hold into the copies at FF
     - 47.5 ps (``u_way3``)
     - 43.6 ps (``u_way3``, update bus)
   * - Worst hold out of the copies at FF
     - 44.4 ps (``u_way3``)
     - 57.9 ps (``u_way3``)
   * - Endpoints within 10 ps
     - 0
     - 0
   * - Left after a 20 ps longer arm
     - 26.5 ps (hold into ``u_way3``)
     - 22.6 ps (hold into ``u_way3``)
   * - Hold cells between the top's registers and the copies
     - 0
     - 0
   * - Hold cells at the partition inputs, by netlist
     - 16, all on ``scan_in``
     - 16, all on ``scan_in``
   * - Hold cells of the top
     - 1,431 (3.17%)
     - 992 (2.22%)
   * - Cells between the copies' pins and the top's registers
     - 2,991
     - 3,001
   * - Cells on the core reset to the copies
     - 20
     - 14
   * - Boundary cells changed by the recovery step
     - 0 of 2,989, 2 hold cells added
     - 0 of 3,001, none added
   * - Latency table less flat timing, worst copy corner
     - +0.8 ps
     - +0.6 ps

Not measured
------------

- The shift mode. The same run wrote its flat files (setup 587.6 ps at SS,
  hold 7.1 ps at FF), but they were not read for this record.
- The failing cases of the cross-boundary report (``make
  cross-boundary-case`` and the two cut cases) were not run on this top.
- Why the arms reach the copies about 10 ps later than on release 1.4's
  top, and why hold out of the copies rose although the merge now captures
  closer to the port registers, were not traced.
- The netlist trace counts every cell that it meets between a pin and a
  register, logic included. It was not checked cell by cell against the
  recovery script's own list of held cells.
- The names of the logic cells cannot be matched between releases, because
  the two synthesis netlists differ throughout. Only the registers were
  compared with release 1.4's top.
