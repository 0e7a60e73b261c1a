Slice top, second route: clock aims from the latency table
===========================================================

The first routed top (``emt_slice-route-1d``) aimed its registers at the
partition's port registers with an offset of -63 ps (SS) and -27 ps (FF)
measured in one flat run. This run finds where that offset came from, removes
it, and puts the trunk on a non-default rule. The partition is that of
``emt_way-route-1d``, rebuilt unchanged. You rebuild the run with
``make finish-slice latency-check targets-slice``.

Cause
-----

Flat timing of route 1d, read against the latency table and the pins'
arrival, showed that every sink of every copy arrived by the same amount
early, within 0.1 ps::

    slow u_way0 2902 sinks: flat less pin less table -30.7 ps (all alike)
    fast u_way0 2902 sinks: flat less pin less table -12.7 ps (all alike)

A constant over all sinks points at the root. The table was taken from the
partition's flow constraints, whose ``set_driving_cell`` puts a BUFx4 on the
clock port, so each row carried that cell's delay. Taken from the views'
constraints, without the driver, the table came within 0.5 ps of flat timing
at SS and 3 ps at FF, where the transition at the pin (12 ps against the 22
ps that the table then assumed at both corners) made the rest. The table now
drives the pin with the arms' transition at each corner (22 and 12 ps).

The rest of the offset came from the top's own clock estimates. The trunk
was estimated with the leaf trees' M5 wire values, and the arms came out
27 ps later than routed. More important, the loads of the clock gates and
register files that hang on the delay line after it is sized slowed the line
and ``clock_top`` (BUFx4 cells, 17.6 fF on the last one). The first route of
this run (2a) showed it once the offset was gone::

    [INFO FLW-0985] Delay line of 4 ending in BUFx4_ASAP7_75t_R: top registers at 419.8 and 220.1 ps.
    flat func slow: ... insertion 527.6 ps (u_merge.ans_bucket[7]$_SDFF_PP0_/CLK), cross-boundary skew 68.0 ps

The ungated top registers arrived at 507 ps in flat timing against an aim of
434 ps. The line is now built of BUFx12 cells, and its last buffer is sized
again after the hanging. The arms are estimated with the wire values of the
extracted arms (14 ohm and 0.12 fF a micron).

Trunk rule
----------

The first rule had double width and double spacing on M4 to M7. The router
wrote the whole trunk at the minimum width::

    [WARNING DRT-9973] Wires of wide rules on M4 M5 M6 M7 keep the least width and are written as taper,
    without the rule's spacing, since the cuts under them have to be as wide as the metal, or the layer's
    table of widths lacks theirs.

The kit's width tables allow 0.024 um and then 0.12 um on M4 and M5, and
0.032 um and then 0.16 um on M6 and M7, so double width does not exist there.
Double spacing alone on M4 to M7 overflowed one M4 gcell edge in the hub
(run 2b, 21 tracks on 20). The rule kept is double spacing on M5 to M7. The
router kept it on all but 24 um of the trunk, next to pins. It lowered the
arms' capacitance by 3% (0.128 to 0.124 fF a micron), because M6 and M7 are
sparsely used under the arms. It routes clean and costs nothing, so it stays.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 1d
     - Route 2a
     - Route 2c
   * - Trunk rule
     - default
     - 2x width and spacing, tapered
     - 2x spacing on M5 to M7
   * - Aim offset (ps, SS and FF)
     - -63, -27
     - none
     - none
   * - Partition clock pins within (ps, SS and FF)
     - 7.5, 5.7
     - 2.4, 2.0
     - 4.7, 3.3
   * - Top setup and hold, top alone (ps)
     - 15.1, 10.3
     - 33.7, 7.8
     - 51.3, 11.3
   * - Flat setup SS, hold SS and FF (ps)
     - 10.0, 23.0, 10.3
     - 33.7, 24.9, 7.8
     - 47.3, 29.5, 11.3
   * - Flat setup and hold in the shift mode (ps)
     - not run
     - 639.5, 7.8
     - 638.5, 11.3
   * - Root to any flop or memory clock pin (ps, SS)
     - 468.3
     - 527.6
     - 471.4
   * - Skew across levels (ps, SS and FF)
     - 38.6, 28.1
     - 68.0, 23.9
     - 26.6, 21.0
   * - Table against flat timing, worst (ps)
     - -30.7 (SS)
     - 0.9
     - 0.8
   * - Hold buffers of the top, share of cell area
     - 7.4%
     - not read
     - 7.3%
   * - Top cells, all levels
     - 24,339, 88,063
     - not read
     - 24,236, 87,960

In route 2c the ungated top registers arrive 6.7 ps after the partitions'
port registers at SS and 0.5 ps before them at FF (means over 186 port
registers a copy). The placement estimates of the port net and the root
buffer are still about 30 ps late, but that error is common to the arms and
the branch and cancels in the aim.

What was not checked
--------------------

Route 2b stopped at global routing and was not finished. An earlier attempt
at route 2c stopped in the clock tree step when a second make of the same
folder ran beside it; it was run again alone. The shift mode was timed flat
for the first time in this run, so route 1d has no shift figures.
