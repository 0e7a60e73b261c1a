1.3 GHz top, eleventh route: the new partition, and the lookup inputs' hold
===========================================================================

The grade's top was laid out again for release 1.8 on the partition views
of run ``emt_way-1300-route-7``, whose clock root sits behind a buffer at the
clock pin and whose insertion rose from 290.5 to 309.8 ps, and with the power
recovery's change of run ``emt_slice-route-14``. The release build (run
``release-1.8``) gave the routed DEF ``e2375b58`` in place of release 1.7's
``e74ab213``.

.. image:: emt_slice-1300-route-11.png
   :width: 420
   :alt: Merged 1.3 GHz top of run emt_slice-1300-route-11 with its four partitions

The picture is drawn by ``scripts/gds_picture.py`` from the release build's
GDS with the four partitions merged in.

Lookup inputs
-------------

On the new partition, with the top's settings of release 1.7, every target
of ``make targets-slice`` passed but flat hold at SS, on two lookup inputs
into the key stage::

    u_key_stage.key_value[77]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  554.5  549.7   -4.9 (VIOLATED)
    u_key_stage.key_value[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  554.3  552.7   -1.6 (VIOLATED)

The path launches at the port budget's reference, the early arrival of the
port register nearest the mean (439.5 ps at SS in the first layout), and is
captured at the key register's late arrival (538.1 ps), across three cells
of 108 ps. The layout's repair had aimed at the flow's 4 ps margin on its
own timing, and its final report read -1.0 ps there, so flat timing read the
path 8.9 ps under the aim. The layout constraints now hold the lookup inputs
to a min input delay of -10 ps at this grade (``lookup_hold_margin`` in the
grade's settings, 0 at 1.2 GHz), and the repair pads them accordingly. Flat
hold at SS is then +28.8 ps, and at FF +8.0 ps, where the worst is no longer
a lookup input.

The final report now shows the layout's own 150 ps bound on ``scan_en``
missed by 1.6 ps at ``u_way1/scan_en``. The bound is the layout's alone;
the shift mode's flat hold on ``scan_en`` is +102.3 ps at FF.

Result
------

Figures are the release build's sign-off (``signoff-slice``) and its
``make targets-slice``, against release 1.7's record.

.. list-table:: The grade's top, release 1.7 against release 1.8
   :header-rows: 1

   * - Figure
     - ``emt_slice-1300-route-10``
     - ``emt_slice-1300-route-11``
   * - Setup at SS, hold at FF (sign-off)
     - +39.1 ps, +7.2 ps
     - +41.1 ps, +8.0 ps
   * - Flat setup at SS, hold at SS and FF
     - +15.9 ps, +10.2 and +7.6 ps
     - +13.0 ps, +28.8 and +8.0 ps
   * - Flat shift mode, setup at SS, hold at FF
     - +572.8 ps, +7.6 ps
     - +579.0 ps, +8.0 ps
   * - ``scan_en`` in the flat shift mode, setup at SS, hold at FF
     - +4,941.4 ps, +100.8 ps
     - +4,871.1 ps, +102.3 ps
   * - Root insertion, skew across levels at SS
     - 516.5 ps, 61.5 ps
     - 552.4 ps, 46.2 ps
   * - Power on the workload
     - 142.85 mW
     - 143.28 mW
   * - Top's cell area, placed cells
     - 3,426.2 um2, 22,517
     - 3,338.1 um2, 21,571
   * - Static drop of the top (sign-off), with the partition's (project check)
     - 1.57%
     - 1.57%, 1.62% on VSS with the partition's 0.80%
   * - Hold cells, SLVT share of the top
     - 2.0%, 7.0%
     - 1.3%, 9.0%

The top gives SIGNOFF PASS in the release build, with every check passed,
and every target of ``make GRADE=1300 targets-slice`` is met. The slice
uses 0.43 mW more than in release 1.7, of which 0.46 mW is the four
partitions (run ``emt_way-1300-route-7``); the grade has no power goal.

Not checked
-----------

- Why the flat reference sits 99 ps before the key register's late arrival
  at SS, against some 70 ps of early-to-late spread at a register, was not
  traced; the margin covers what was measured.
