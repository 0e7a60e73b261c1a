1.2 GHz top, fourteenth route: on the partition with a sized clock tree
=======================================================================

The top was laid out again for release 1.8 on the partition views of run
``emt_way-route-7``, whose clock tree is built from buffers sized by load
and whose insertion fell from 320.0 to 278.3 ps. The top's RTL, floorplan
and settings are release 1.7's. The release build (run ``release-1.8``) gave
the routed DEF ``c8356576`` in place of release 1.7's ``f115f7fd``.

.. image:: emt_slice-route-14.png
   :width: 420
   :alt: Merged 1.2 GHz top of run emt_slice-route-14 with its four partitions

The picture is drawn by ``scripts/gds_picture.py`` from the release build's
GDS with the four partitions merged in: standard cells grey, M5 and M6 light
blue and green, the memories brown.

The recovery's stop
-------------------

The first layout stopped in the power recovery on the global route::

    [WARNING STA-0363] pin 'load_slew5447/Y' not found. Near it: load_slew5440 load_slew5441 load_slew5442.
    The error arose in flow/recover.tcl, line 629.
    Error: global_route.tcl, 121 TypeError in method 'sta_to_db_inst', argument 1 of type 'Instance *'

The first buffer removal had moved the loads of a buffer onto the net of
``load_slew5447``, and the second removal then took out ``load_slew5447``
itself, so the undo of the first removal, which looks up its driver, found
no pin. A buffer that drives the loads of an earlier removal is now left in
place (specification, section Power recovery). The 1.2 GHz partition routes
to the same DEF with the change, the 1.3 GHz partition to another with the
same figures (run ``emt_way-1300-route-7``). The top's recovery then reads::

    [INFO FLW-0960] Before recovery: RVT 20131 cells 3207.6 um2, LVT 2097 cells 177.1 um2, SLVT 992 cells 92.5 um2; setup -2.4 ps, hold 4.6 ps.
    [INFO FLW-0969] Held 2528 cells in the cones of 63 endpoints under the setup floor.
    [INFO FLW-0992] Global route: overflow in 0 gcells, setup slack -2.5 ps, hold slack 4.5 ps.

The paths under the floor are the layout's own bound on ``scan_en`` (one
core period from the pin), whose worst is +10.4 ps in the final report at
the command FIFO's scan enables, against +20.3 ps in release 1.7. The
functional paths keep +32.7 ps at sign-off.

Result
------

Figures are the release build's sign-off (``signoff-slice``) and its
``make targets-slice``, against release 1.7's record.

.. list-table:: The 1.2 GHz top, release 1.7 against release 1.8
   :header-rows: 1

   * - Figure
     - ``emt_slice-route-13``
     - ``emt_slice-route-14``
   * - Setup at SS, hold at FF (sign-off)
     - +34.2 ps, +4.4 ps
     - +32.7 ps, +8.5 ps
   * - Flat setup at SS, hold at SS and FF
     - +21.9 ps, +21.9 and +5.1 ps
     - +22.6 ps, +23.9 and +9.1 ps
   * - Flat shift mode, setup at SS, hold at FF
     - +626.0 ps, +5.1 ps
     - +633.8 ps, +9.1 ps
   * - ``scan_en`` in the flat shift mode, setup at SS, hold at FF
     - +4,777.5 ps, +101.3 ps
     - +4,848.1 ps, +109.0 ps
   * - Root insertion, skew across levels at SS
     - 545.4 ps, 33.8 ps
     - 496.1 ps, 36.2 ps
   * - Power on the workload, goal 132.2 mW
     - 132.27 mW
     - 131.09 mW
   * - Top's cell area, placed cells
     - 3,376.2 um2, 22,127
     - 3,390.4 um2, 22,386
   * - Static drop of the top (sign-off), with the partition's (project check)
     - 1.45%, 1.59% on VSS with the partition's 0.83%
     - 1.44%, 1.24% on VSS with the partition's 0.49%
   * - Hold cells, SLVT share of the top
     - 1.2%, 4.5%
     - 1.7%, 3.8%

The slice uses 131.09 mW against its goal of 132.2 mW, 1.18 mW less than in
release 1.7, of which 1.16 mW is the four partitions (run
``emt_way-route-7``). The top gives SIGNOFF PASS in the release build, with
every check passed, its goals and the partition's verdict among them, and
every target of ``make targets-slice`` is met.

Not checked
-----------

- The layout's bound on ``scan_en`` is the layout's alone; the shift mode's
  flat figures above are what is judged.
