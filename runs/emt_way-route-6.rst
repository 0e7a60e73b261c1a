Way partition, sixth route: the mended sweep, and placement by wire length
==========================================================================

Release 1.7 changes one line of the partition: a sweep clears the hit bits
of the slots in its mask, so that the repair engine's read of a bucket
clears none. The partition was laid out again at both grades. This record
gives the 1.2 GHz grade; the 1.3 GHz grade is in ``emt_way-1300-route-6``.
The routed DEF of the release build (run ``release-1.7``) is ``f9e960c3``,
in place of release 1.6's ``1fcadfa2``.

.. image:: emt_way-route-6.png
   :width: 420
   :alt: Routed partition of run emt_way-route-6

The picture shows the routed partition from the release build's DEF: the
table memories in green in two columns, the logic between and around them,
and the pin column along the west edge.

Global route overflow
---------------------

The first layout of the mended RTL (``emt_way-route-6a``) stopped at global
routing on one track of overflow in three gcells, and the 1.3 GHz grade in
eight, all at the upper end of the west pin column (y 41 to 45 um) and in
the 10 um column between the pins and slot 0's memory::

    [ERROR FLW-0942] Global route overflows in 3 gcells: M3 (1.14, 41.61), M5 (0.57, 41.61), M6 (9.69, 22.23).
    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

Every wire of the column turns onto M3 or M5 there, and the router found
real tracks free on every such edge. M3 and M5 are now derated by 0.05 in
place of 0.10, and both grades route with no overflow.

Power
-----

With the timing-driven placement of release 1.6, the mended netlist took
10% more wire than release 1.6's and used 30.815 mW against the 30.5 mW
goal (``emt_way-route-6b``). Release 1.6's commit rebuilt on this machine
gave its own DEF, ``1fcadfa2``, and 30.480 mW again, and its RTL with the
new derating placed the same (134.4k against 134.3k um), so the netlist
alone moved the layout. Its synthesis maps the hash and check-bit trees
with other cells (645 full adders and 578 XOR2 in place of 568 and 658).

The difference lay in repair buffers. After global placement the worst
path, from ``key_q`` through the check-bit trees to slot 3's write data,
missed by 42.3 ps where release 1.6 missed by 4.6 ps, and placement repair
inserted 710 buffers where release 1.6 inserted 535. Timing-driven
placement had weighted those nets and spread the partition's cells up the
side columns. Placed by wire length alone the partition takes 25% less
wire. Its repair starts from a worse slack (-560.2 ps, 2,202 endpoints) and
adds slew and hold buffers, but it ends with 1,189 timing buffers in place
of 1,956, and the clock tree is smaller.

.. list-table:: Cell power on the workload by kind, in mW, without the memories' fixed 12 mW
   :header-rows: 1

   * - Kind
     - Release 1.6
     - 6b, timing driven
     - 6e, by wire length
   * - Buffers and inverters
     - 0.759
     - 1.055
     - 0.966
   * - Clock buffers
     - 1.266
     - 1.248
     - 1.152
   * - Other logic
     - 0.824
     - 0.865
     - 0.793
   * - Timing, slew and hold buffers (cells)
     - 1,529, 15, 141
     - 1,956, 31, 336
     - 1,189, 403, 438

.. list-table:: Trials of the 1.2 GHz partition (sign-off's power and slack checks alone)
   :header-rows: 1

   * - Trial
     - Change
     - Wire after placement
     - Setup before recovery, final
     - Setup at sign-off
     - Power
   * - Release 1.6 rebuilt
     -
     - 134.3k um
     - +16.5, +43.9 ps
     - +50.3 ps
     - 30.480 mW
   * - 6b
     - mended RTL, M3 and M5 at 0.05
     - 147.8k um
     - +3.9, +23.8 ps
     - +31.9 ps
     - 30.815 mW
   * - 6c
     - 6b, recovery floor 30 ps
     - 147.8k um
     - +3.9, +22.8 ps
     -
     - 30.812 mW
   * - 6d
     - 6b, density 0.65
     - 144.9k um
     - +1.0, +5.0 ps
     -
     - 30.968 mW
   * - 6e
     - 6b by wire length
     - 111.6k um
     - -9.6, +21.9 ps
     - +26.9 ps
     - 30.506 mW
   * - 6f
     - 6e, recovery floor 30 ps
     - 111.6k um
     - -9.6, +23.3 ps
     - +28.8 ps
     - 30.504 mW
   * - 6g
     - 6f, hold margin 8 ps
     - 111.6k um
     - -3.4, +27.8 ps
     - +33.5 ps
     - 30.515 mW
   * - 6h
     - 6f, density 0.65
     - 103.7k um
     - +14.0, +25.3 ps
     - +33.5 ps
     - 30.551 mW
   * - 6i
     - 6e, hold margin 8 ps
     - 111.6k um
     - -3.4, +27.1 ps
     - +32.9 ps
     - 30.514 mW

The release takes 6e, placement by wire length with every other setting as
in release 1.6. The trials on top of it moved the power by -0.002 to
+0.045 mW, within the spread that any change of the netlist gives, and the
recovery floor and hold margin keep the values that the specification
derives. ``GPL_ROUTABILITY_DRIVEN = 0`` gave the same layout as 6b, so the
setting is not read in this flow.

Result
------

Figures are the release build's sign-off and ``make targets-way``.

.. list-table:: The 1.2 GHz partition, release 1.6 against release 1.7
   :header-rows: 1

   * - Figure
     - ``emt_way-route-5``
     - ``emt_way-route-6``
   * - Setup at SS, hold at FF (sign-off)
     - +50.3 ps, +12.9 ps
     - +26.9 ps, +13.1 ps
   * - Power on the workload, goal 30.5 mW
     - 30.48 mW
     - 30.506 mW, over the goal
   * - Cell area, routed wire
     - 2,545.3 um2, 152.2k um
     - 2,578.4 um2, 139.3k um
   * - Insertion, skew at SS and FF
     - 307.8, 62.5 and 36.8 ps
     - 320.0, 70.2 and 43.6 ps
   * - Flop skew at SS and FF
     - 22.8 and 12.4 ps
     - 27.5 and 17.4 ps
   * - Memory clock lead at SS, at FF
     - 33.8 to 53.1 ps, 22.5 to 31.2 ps
     - 38.7 to 52.2 ps, 24.9 to 32.5 ps
   * - Hold cells, SLVT share
     - 0.4%, 10.7%
     - 1.4%, 12.6%

Every target of ``make targets-way`` and every check of the sign-off command
passes but the goal: the partition uses 30.506 mW on the workload against
its goal of 30.5 mW, so its sign-off fails on that goal alone, as the
release record gives.

Not checked
-----------

- The trials were judged by sign-off's power and slack checks alone; only
  6b and the release build were signed off whole.
- Why the new netlist places worse with timing-driven weights was not traced
  beyond the first failing paths.
