1.3 GHz grade trial on release 1.4
==================================

The slice top ``emt_slice`` and its partition ``emt_way`` were signed off in
release 1.4 at a 0.833 ns core clock. Before the flow is changed for the
1.3 GHz speed grade, release 1.4's routed layouts were timed as built
against the grade's constraints (0.769 ns core clock, with the port budgets
of ``constraints/grade_1300.tcl``). The layouts are those of runs
``emt_way-route-4`` and ``emt_slice-route-10`` at commit ``46179da``, with
routed DEFs of sha256 ``331737f8`` (partition) and ``c67661c2`` (top), read
from a copy of the release's build folder. The top was timed on the
partition's hand-off views of the release, which were written for the
1.2 GHz grade, and on the partition's release sign-off report.

Three timings were run, each on the release's own netlists and wires:

* the sign-off command's timing group on the partition, with
  ``signoff/emt_way-1300.toml``,
* the same on the top, with ``signoff/emt_slice-1300.toml``,
* flat timing of both levels in the functional and the shift mode at the
  slow and the fast corner, with the sessions of ``make flat-timing``.

How to run the trial
--------------------

The target ``grade-trial`` of ``scripts/grade_trial.mk`` runs the three
timings into ``$(BUILD)/grade_trial/way``, ``slice`` and ``flat``, and then
groups the failing endpoints into ``$(BUILD)/grade_trial/summary.txt``.
Every session reads the 1.3 GHz grade's settings, whatever ``GRADE`` names.
By default the target times this build's layouts, which must be the 1.2 GHz
grade's. To time a release, you point the input variables at a copy of its
build folder (here ``REL``)::

    make -j1 grade-trial \
        GRADE_TRIAL_WAY_FINAL=$REL/emt_way/flow/results/asap7/emt_way/base \
        GRADE_TRIAL_WAY_SYNTH=$REL/emt_way/synth/emt_way.v \
        GRADE_TRIAL_WAY_VIEWS=$REL/handoff/emt_way \
        GRADE_TRIAL_WAY_REPORT=$REL/release-way/report.json \
        GRADE_TRIAL_SLICE_FINAL=$REL/emt_slice/results/asap7/emt_slice/base \
        GRADE_TRIAL_SLICE_SYNTH=$REL/emt_slice/synth/emt_slice.v \
        GRADE_TRIAL_SLICE_LEF=$REL/emt_slice/lef

The sign-off runs use 4 cores and flat timing 4 threads. Both sign-off runs
end in ``SIGNOFF FAIL`` on the slack check, as they must on these layouts,
and the target goes on. It stops if the sign-off command exits with 2, if a
``report.json`` or a setup or hold report is missing, or if the grouping
fails. The target ran twice in the working tree at ``175bbb6``, in 9 min
32 s and 10 min 44 s (3 min 19 s and 3 min 34 s for the partition, 5 min
45 s and 6 min 35 s for the top, 27 s and 33 s for flat timing). Both runs
gave the same figures, and every timing report of both is equal to those of
the trial's first pass, which ran the same timings by hand.

The grouping script ``scripts/grade_trial.py`` reads the sign-off's
``setup.rpt`` and ``hold.rpt`` of each mode (SS setup, FF hold), its minimum
period report and the flat setup and hold reports. The sign-off's reports
show only the worst five paths of each path group, so the script takes each
endpoint's slack from the timer's table that the command writes beside them
(``sta.tsv``), and it fails unless that table's worst slack equals the
report's. Each pin is counted once, at its worst slack, and output ports are
included. An endpoint is classed by its name, in this order: the pins of a
memory and the enables of the register files' clock gates, ``parity_e4``,
``u_sequencer.park_hit``, ``u_overflow_bank``, ``u_sweeper``, then at the
top any path into or out of a copy's pin, then ports. The counts of failing
endpoints equal those of the sign-off's own slack items (6 and 29). Flat timing lists at most 20 endpoints per path
group, so its counts are lower bounds.

Results
-------

All slacks are in ps, from run ``grade-1300-trial`` (functional mode unless
marked). The worst setup slack of each level is exactly the figure expected
for the grade's planning.

.. list-table:: Worst slacks
   :header-rows: 1

   * - Level
     - Setup at SS
     - Expected
     - Hold at FF
     - Shift setup at SS
     - Shift hold at FF
   * - Partition (sign-off)
     - -15.4
     - -15.4
     - +12.8
     - +3747.5
     - +12.8
   * - Top (sign-off)
     - -11.6
     - -11.6
     - +7.6
     - +530.0
     - +7.6
   * - Flat, both levels
     - -23.6
     - -23.6
     - +8.5
     - +526.7
     - +8.5

Hold passes at every level and the shift mode passes. The failing endpoints
of the functional mode at SS fall into these classes:

.. list-table:: Partition, 6 of 6412 endpoints fail
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
     - Worst endpoint
   * - Read parity
     - 3
     - -15.4
     - ``parity_e4[1]`` (``[0]`` -2.6, ``[3]`` -1.4)
   * - Memory enables and inputs
     - 2
     - -11.8
     - ``g_slot_ram[3].u_ram.u_ram/we_in`` (``ce_in`` -11.2)
   * - Other
     - 1
     - -4.0
     - ``hit_write_slots_e2[3]``
   * - Ports
     - 0
     -
     -

.. list-table:: Top, 29 of 9605 endpoints fail
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
     - Worst endpoint
   * - Overflow bank
     - 21
     - -11.6
     - ``u_overflow_bank.data[1]``
   * - Merge into the park hits
     - 2
     - -11.5
     - ``u_sequencer.park_hit[2]`` (``[3]`` -5.9)
   * - Sweeper
     - 2
     - -11.5
     - ``u_sweeper.count[29]`` (``[28]`` -8.4)
   * - Other
     - 3
     - -3.1
     - ``u_sequencer.kind[0]``, ``kind[1]`` -2.3, ``state[1]`` -2.0
   * - Memory enables and inputs
     - 1
     - -1.9
     - ``u_park_queue.u_ram.u_write_gate.u_icg/ENA``
   * - Partition boundary
     - 0
     -
     - minimum period -21.3 at ``u_way0..3/core_clk``
   * - Ports
     - 0
     -
     -

.. list-table:: Flat, the 20 listed endpoints of the core_clk group all fail
   :header-rows: 1

   * - Class
     - Endpoints listed
     - Worst
     - Worst endpoint
   * - Merge into the park hits
     - 2
     - -23.6
     - ``u_sequencer.park_hit[2]``
   * - Memory enables and inputs
     - 8
     - -21.9
     - ``u_way0/g_slot_ram[3].u_ram.u_ram/ce_in``, all four copies
   * - Read parity
     - 4
     - -21.3
     - ``u_way0..3/parity_e4[1]``
   * - Sweeper
     - 2
     - -18.1
     - ``u_sweeper.count[29]``
   * - Overflow bank
     - 3
     - -17.7
     - ``u_overflow_bank.data[21]``
   * - Other
     - 1
     - -16.8
     - ``u_sequencer.state[1]``
   * - Partition boundary
     - 0
     -
     - worst setup across the boundary +4.8

In flat timing the registers of a partition copy are classed as in the
partition. No path across the boundary fails: the cross-boundary report's
worst setup is +4.8 ps, from the core reset synchronizer into a hit map
clock gate of ``u_way2``. The summary reads::

    top: build/grade_trial/slice, period 769 ps
      func SS setup: 29 of 9605 endpoints fail, worst -11.6 ps
        memory enables and inputs      1    -1.9 ps  u_park_queue.u_ram.u_write_gate.u_icg/ENA from u_park_queue.tail[0]$_SDFFE_PP0P_/QN
        merge into the park hits       2   -11.5 ps  u_sequencer.park_hit[2]$_SDFFE_PP0P_/D from u_merge.ans_bucket[16]$_SDFF_PP0_/QN
        overflow bank                 21   -11.6 ps  u_overflow_bank.data[1]$_SDFF_PP0_/D from u_key_stage.key_value[43]$_SDFF_PP0_/QN
        sweeper                        2   -11.5 ps  u_sweeper.count[29]$_SDFFE_PP0P_/D from u_sweeper.count[1]$_SDFFE_PP0P_/QN

The sign-off command's own lines agree::

    fail setup/func/SS: -0.015428 ns (at least 0), word_e3[1][101]$_SDFF_PP0_/QN to parity_e4[1]$_SDFF_PP0_/D; 6 of 6357 endpoints miss, by 0.04646 ns in all
    fail setup/func/SS: -0.01159 ns (at least 0), u_key_stage.key_value[43]$_SDFF_PP0_/QN to u_overflow_bank.data[1]$_SDFF_PP0_/D; 29 of 9511 endpoints miss, by 0.1436 ns in all
    fail min_period/func/SS: -0.021327 ns (at least 0), u_way0/core_clk; 4 of 4 endpoints miss, by 0.08531 ns in all

The same path is 6 to 12 ps worse in flat timing than in its level's
sign-off. Flat timing reads the wires that the flow extracted, while the
sign-off extracts them again. The park hit path loses 12.1 ps, 11.1 ps of it in
the data path. The memory enable loses 10.7 ps, which is more than the 8 ps
that the grade's recovery floor keeps between the partition alone and flat
timing.

Causes
------

Clock arrivals below are at the launching and the capturing clock pin, in
the sign-off's SS timing, with the capture edge's period taken off. The
clock reconvergence pessimism that the timer gives back is added to the
capture.

Read parity. The worst path runs from ``word_e3[1][101]`` through 8 cells,
all RVT, two of them full adders, to ``parity_e4[1]``. The word registers
sit behind ``u_word_gate`` and the parity registers behind
``u_syndrome_gate``, and the launch clock arrives at 304.3 ps against a
capture at 256.3 + 14.8 ps, so the path starts 33 ps late::

    0.3043 ^ word_e3[1][101]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    0.4368 v word_e3[1][101]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
    0.5221 ^ _20632_/Y (XOR2x2_ASAP7_75t_R)
    0.5955 v _20633_/SN (FAx1_ASAP7_75t_R)
    0.6728 ^ _20635_/Y (XOR2x2_ASAP7_75t_R)
    0.8129 v _20640_/SN (FAx1_ASAP7_75t_R)
    1.0253 ^ parity_e4[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   -0.0154   slack (VIOLATED)

The XOR2x1 cells on this path take 52 to 71 ps, while the SLVT XOR2x1 cells
of the key hash path below take about 25 ps at similar loads.

Memory enables and inputs. The write and chip enables of
``g_slot_ram[3]`` come from ``key_q[42]`` through the key hash, 21 cells
that are all SLVT already. The memory's clock is taken from
``clkbuf_leaf_1_core_clk`` through ``memory_clock_buffer_33199`` and arrives
at 213.1 + 4.9 ps, while ``key_q[42]`` is clocked behind ``u_input_gate`` at
287.7 ps. The enables pay for that 75 ps advance and the memory's 50 ps
setup::

    0.2877 ^ key_q[42]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    0.9238 ^ g_slot_ram[3].u_ram.u_ram/we_in (fakeram_256x128)
    0.9720 ^ memory_clock_buffer_33199/Y (BUFx4_ASAP7_75t_R)
    0.9821 ^ g_slot_ram[3].u_ram.u_ram/clk (fakeram_256x128)
   -0.0500    0.9120   library setup time

The other three memories' enables meet setup by 7.1 ps or more. At the top
the one failing memory pin is the enable of the park RAM's write clock gate,
from ``u_park_queue.tail[0]``. That gate is hung ahead of the flops like a
memory clock, and its path is not among the worst paths that the report
shows.

Partition, other. ``hit_write_slots_e2[3]`` shares the first 19 cells of
the key hash path from ``key_q[42]``, then ends in an RVT inverter, an LVT
OR2 and an LVT AND3x1 that drives 5.6 fF with a 74 ps transition, which
raises the flop's setup to 47.8 ps. Its capture clock arrives at
253.9 + 13.2 ps.

Overflow bank. ``u_overflow_bank.data[1]`` is reached from
``u_key_stage.key_value[43]`` through the bank's compare, 21 cells. Three of
them are hold buffers, which take 88 ps in all at SS. The last two drive the
D input, so every path into the bit passes them, the short one from the
entries' ``stored_result`` registers included. The launch clock arrives at
529.1 ps and the capture at 462.8 + 51.7 ps::

    1.1531 ^ hold10004/Y (BUFx2_ASAP7_75t_R)
    1.1815 ^ _21756_/Y (AND4x1_ASAP7_75t_SL)
    1.1894 v _21757_/Y (AOI21x1_ASAP7_75t_SL)
    1.2207 v hold3323/Y (BUFx2_ASAP7_75t_R)
    1.2504 v hold9050/Y (BUFx2_ASAP7_75t_R)
   -0.0116   slack (VIOLATED)

At FF the D inputs of the 21 failing bits hold by 36.1 to 51.0 ps.

Sweeper. ``u_sweeper.count[29]`` is the carry of the 30-bit count from
``count[1]``, 21 cells. Six of them are RVT and take 186 ps: an AND3x1 in
the carry and the last five (AND2x2, OA21x2, OA332x1 and two inverters).
The launch clock arrives at 527.4 ps and the capture at 459.2 + 59.4 ps.

Merge into the park hits. ``u_merge.ans_bucket[16]`` drives its fanout
through four buffers in series (197 ps), and the match then passes an RVT
AO33 and three RVT AO331 cells (246 ps), 14 cells in all, into
``u_sequencer.park_hit[2]``. The answer registers sit behind
``u_merge.u_answer_gate`` and launch at 507.4 ps against a capture at
458.7 + 41.1 ps. This is the worst path in flat timing.

Top, other. ``u_sequencer.kind[0]`` and ``kind[1]`` come from
``u_sweeper.bucket[0]`` and ``u_sequencer.state[1]`` from
``u_sequencer.job_bucket[7]``. Their paths are not among those that the
reports show and were not read.

Minimum period. The partition's slow timing view, written for the 1.2 GHz
grade, gives ``core_clk`` a minimum period of 790.3 ps, so the top fails
the minimum period check on all four copies by 21.3 ps. The figure comes
from the partition's own register paths, so it moves only with the
partition and its views::

    u_way0/core_clk                         0.769000    0.790327   -0.021327 (VIOLATED)

What a fix needs
----------------

Each path must keep the grade's 10 ps of setup for metal-only changes at its
level's sign-off and in flat timing. Because flat timing is the worse of the
two on every failing path, a fix needs the flat shortfall plus 10 ps. Where
flat timing does not list the endpoint, the sign-off's shortfall plus 10 ps
is given. Its flat slack then lies above -16.7 ps, the last one listed, so
the fix can need up to 26.7 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Needed (ps)
     - Lever
   * - Read parity
     - 31.3
     - Threshold: the 8 to 11 RVT cells of the parity trees to SLVT. The
       tree is the other lever: the syndrome gate's branch arrives 48 ps
       before the word gate's.
   * - Memory enables, partition
     - 31.9
     - The memory clock advance of ``g_slot_ram[3]``, from 75 ps to about
       43 ps, by a slower buffer on its clock. Hold into that memory at FF
       has 65.2 ps. The read path sets no register's worst slack here, and
       the specification, section Clocking, gives it 460 ps at SS.
   * - Partition, other
     - 14.0
     - Sizing of the AND3x1 at the end, and threshold of its last three
       cells.
   * - Merge into the park hits
     - 33.6
     - Threshold of the RVT AO331 chain, and sizing or placement of the
       four buffers on ``ans_bucket[16]``'s fanout.
   * - Overflow bank
     - 27.7
     - Sizing: one of the three hold buffers of each failing bit removed
       (about 30 ps at SS), within the 36 to 51 ps of hold at FF, or the
       hold delay moved onto the entries' branch.
   * - Sweeper
     - 28.1
     - Threshold of the six RVT cells at the end of the carry.
   * - Top, other
     - 26.8
     - Not known, because the paths were not read.
   * - Park RAM write gate
     - 11.9
     - The gate's clock advance, as for a memory.
   * - Minimum period of the copies
     - 21.3
     - None at the top. It follows the partition's fix.

What was not run
----------------

Only the timing group of the sign-off command ran (parasitics, electrical,
corners, slack, constrained, clocks, exceptions and sdc), so no power, drop,
DRC, LVS, bench or goal check was made, and the grade's goal of 10 ps was
not judged. The layouts were not placed, routed or repaired again at the
grade, no ECO was tried, and the typical corner was not grouped. The
partition's views and clock latency table are the 1.2 GHz grade's. The flat
counts stop at the 20 endpoints that each group lists, and the full paths
of the top's "other" and park RAM classes were not in the reports.

The grouping was seen to fail on bad inputs. ``make grade-trial-bad`` cuts
a copy of the flat slow setup report in its first failing endpoint::

    FAIL: build/grade_trial/flat-bad/slow.setup.rpt:42: cannot read 'u_sequencer.park_hit[2]$_SDFFE'
    the grade trial grouping failed the truncated flat report, as it must

By hand, an empty partition hold report and a partition setup report cut
after 150 lines each made it exit with 1::

    FAIL: .../way/timing/func/FF/hold.rpt is empty
    FAIL: .../way/timing/func/SS/setup.rpt: the last path, from key_q[42]$_SDFF_PP0_, has no slack
