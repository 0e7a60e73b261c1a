Slice top, first route to GDS
=============================

This run took ``emt_slice`` from synthesis through scan, the designed clock
tree, global and detailed routing, fill, the final report and the GDS merged
with the four partition copies, then timed both levels flat and ran the whole
sign-off. You rebuild it with ``make finish-slice targets-slice`` and sign it
off with ``signoff run signoff/emt_slice.toml --out build/signoff-slice``.
The partition views were those of ``emt_way`` route 1d.

What ran
--------

The 3,642 flops of the top were swapped for scan flops after the floorplan and
stitched by location after global placement into chains 16 to 19 (870 or 871
``core_clk`` flops each) and chain 20 (159 ``reg_clk`` flops). No chain ends
on a synchronizer's first stage.

The clock trunk was built by script. ``core_clk`` drives a BUFx16f at the
hub's centre, which drives four arms of three BUFx12 each and the top's
branch. The middle buffer of each arm is moved off the straight path until
the arms agree at the slow corner. The branch is a delay line of BUFx4 cells
whose length is chosen after the tree, so that the top's ungated registers
meet the partitions' port registers. Each clock gate and each register file
clock pin is then hung on the tree through one buffer at its own aim. The
tree builder worked only on ``clock_top``, the gated nets and ``reg_clk``.
Setup and hold were repaired with the constraints read again after the tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds (4 threads)
   * - Synthesis, floorplan, scan swap and placement
     - 42
   * - Clock trunk, tree, hanging and repair
     - 144
   * - Global routing with repair, hub decap, detailed routing
     - 30
   * - Fill, final report and GDS
     - 25
   * - Flat timing, both corners
     - 12
   * - Sign-off, whole (most of it in drc)
     - 2,616

Failures and fixes
------------------

The first placement with scan lost the bound on the held read data, and
setup failed by 175 ps on ``reg_rdata``::

    u_reg_port.u_front.reg_rdata[16]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 19934.42 20108.93 -174.52 (VIOLATED)

The swap destroys and recreates each flop, and an exception that names
flops as cells is dropped with them. The layout constraints are now read
again after the swap.

The first tree listed the gated nets with ``clock_top``. The tree builder did
not balance them, and gated registers arrived 125 to 240 ps after the
ungated ones, which cost 4,000 hold buffers. The clock gates are now hung by
script at the latency that brings their registers to the aim.

The first detailed route left 722 markers at the register files' pin edges::

    violation type: Corner Spacing
        srcs: net:_03649_ net:VDD
        bbox = (183.2840, 82.8720) - (183.3010, 82.8960) on Layer M4

The kit's register file views leave a 0.1 um strip along each edge out of
the M4 obstruction, where the supply stripes end, and the router put via
enclosures there. Run-time copies of the views obstruct the whole M4 area,
as the table memories' views do, and the route is clean. The M9 straps ended
9 nm outside the die (11 markers) and are now clipped to it.

The first routed top met its own timing but missed flat::

    flat slow: setup -13.6 ps, hold -20.3 ps, insertion 551.7 ps, cross-boundary skew 122.7 ps over 8408 paths

The top's registers had been aimed at the partition's pin arrival plus its
mean flop latency. The partition's port registers sit at the pin corner, 33
ps earlier than its mean flop, and in flat timing they arrived a further 64
ps (slow) and 40 ps (fast) before what the pin arrival and the table
foretold. The aim now takes the port registers' mean from the table and an
offset measured in this flat run. The platform's delay cells were also freed
for hold repair, which brought the hold buffers from 14.6% to 7.4% of the
top's cell area.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed top
     - Final
     - Target
   * - Setup slack, top alone (ps)
     - 25.0
     - 15.1
     - 0 or more
   * - Hold slack, top alone (ps)
     - 10.3
     - 10.3
     - 0 or more
   * - Flat setup slack, slow (ps)
     - -13.6
     - 10.0
     - 0 or more
   * - Flat hold slack, slow and fast (ps)
     - -20.3 and -9.6
     - 23.0 and 10.3
     - 0 or more
   * - Root to any flop or memory clock pin (ps)
     - 551.7
     - 468.3
     - 595 or less
   * - Skew across levels, slow and fast (ps)
     - 122.7 and 53.6
     - 38.6 and 28.1
     - 100 or less
   * - Partition clock pins, slow and fast (ps)
     - not measured
     - within 7.5 and 5.7
     - within 15
   * - Hold buffers of the top
     - 14.6%
     - 7.4%
     - under 10%
   * - SLVT cells of the top
     - 3.2%
     - 3.7%
     - 28% or less
   * - Channels between partitions (um)
     - 10.81
     - 10.81
     - 12 or less
   * - Top cells (placed, no fill, decap or taps)
     - 27,600
     - 24,339
     -
   * - Cells over both levels
     - 91,324
     - 88,063
     - about 98,000
   * - Global route overflow, router markers
     - 0, 0
     - 0, 0
     - 0

The flat figures are from the final netlists of both levels with extracted
wires, and every figure that rests on a register file or table memory is an
estimate, because their views are typical only. The final flat run reports::

    flat slow: setup 10.0 ps, hold 23.0 ps, insertion 468.3 ps (u_way3/u_hit_map.g_bank[9].bank_hits[37]$_SDFFE_PP0P_/CLK), cross-boundary skew 38.6 ps over 8408 paths
    flat fast: setup 236.3 ps, hold 10.3 ps, insertion 256.6 ps (u_way3/u_hit_map.g_bank[9].bank_hits[37]$_SDFFE_PP0P_/CLK), cross-boundary skew 28.1 ps over 8408 paths

Inside the top, the registers still spread from 382 to 466 ps at the slow
corner after routing. The ungated registers sit at about 463 ps and the gated
groups between 385 and 465 ps, because the gates hang on short paths that
routing lengthens less than the branch. The register
file clock pins run ahead of their launching flops by 30 to 44 ps at the slow corner
in the placement estimate, and by 18 to 35 ps at the fast one. The pin of
``u_reg_port.u_cmd_fifo.u_ram.u_ram_high/wclk`` found no ``reg_clk`` net
early enough for more than 30 ps.

Sign-off
--------

The whole run on the final layout passed placement, grid, routing, macros,
lvs, parasitics, corners, slack, clocks, electrical, sdc, constrained,
exceptions, crossings, equiv, rtl, structure, size, bench and coverage. Its
timing, read with the partition by its Liberty views, gave these slacks::

    setup_slack_func_SS_ns 0.032076    hold_slack_func_SS_ns 0.032268
    setup_slack_func_FF_ns 0.244243    hold_slack_func_FF_ns 0.009851

The gate-level tests failed, on the synthesized netlist as well as on the
routed one, so the cause lies ahead of layout::

    fail synth/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL (too many errors),
      after: 909337 ERROR read 014: 00000000, expected a5a55a5a (mask ffffffff)

Power and static drop need the workload on the final netlist, which fails in
the same way. The levels check found no report of the partition, whose own
run was being repeated at that moment, and the record check found no row of
the top in runs/signoff.csv. These five checks are listed as pending with
their figures, and the verdict was::

    SIGNOFF FAIL emt_slice (not signed off): 25 passed; failed: gatesim, power, ir, levels, record

The first whole run, on the layout before the partition's typical view
existed, could load no timing and is superseded.

Not checked
-----------

The scan flush of the routed top is a separate target and was not run for
this record. The register file clock advances were not measured after
extraction, and the picture of the global route was not looked at, only its
usage table (10.2% of the tracks, no overflow). The aim offset is
taken from one flat run, and it has to be measured again when the partition
views change.
