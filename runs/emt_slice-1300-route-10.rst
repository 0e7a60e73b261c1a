1.3 GHz top, tenth route: the mended RTL and a timed scan enable
================================================================

The grade's top was laid out again for release 1.7 with the same changes as
the 1.2 GHz top (run ``emt_slice-route-13``) and the partition views of run
``emt_way-1300-route-6``. The release build (run ``release-1.7``) gave the
routed DEF ``e74ab213`` in place of release 1.6's ``7b16ded7``. The clock
root area and its fixed trunk cells are as in release 1.6::

    [INFO FLW-1024] Clock root area: 14 trunk cells fixed inside it, 27 blockage pieces.
    [INFO FLW-0992] Global route: overflow in 0 gcells, setup slack 24.0 ps, hold slack 5.3 ps.
    [INFO FLW-1033] Opened the clock root area to fill: 27 blockage pieces removed.
    [INFO FLW-0995] Final: setup slack 24.4 ps, hold slack 1.8 ps.

.. image:: emt_slice-1300-route-10.png
   :width: 420
   :alt: Merged 1.3 GHz top of run emt_slice-1300-route-10 with its four partitions

The final report's hold figure is the layout's 150 ps minimum on
``scan_en`` into ``u_way3/scan_en``. The functional paths have +24.4 ps of
setup (into the park map) and +7.6 ps of hold.

Flat hold at the lookup pins
----------------------------

The release build's first flat timing read -9.7 ps of hold at SS and
-8.3 ps at FF, on ``lkp_valid`` into ``u_key_stage.key_valid``. The input
delay counted from a register clocked at 390.6 ps, while ``key_valid`` was
clocked at 513.6 ps. Sign-off's constraint procedure (at_mean_arrival) picks the register whose
clock arrives nearest the mean when the constraints are read, and flat
timing read them before the wires. It now reads the wires first, and the
same layouts give +10.2 ps at SS.

Result
------

Figures are the release build's sign-off and ``make GRADE=1300
targets-slice``, against release 1.6's record.

.. list-table:: The 1.3 GHz top, release 1.6 against release 1.7
   :header-rows: 1

   * - Figure
     - ``emt_slice-1300-route-9``
     - ``emt_slice-1300-route-10``
   * - Setup at SS, hold at FF (sign-off)
     - +33.7 ps, +9.3 ps
     - +39.1 ps, +7.2 ps
   * - Flat setup at SS, hold at SS and FF
     - +22.6 ps, hold +11.0 ps at FF
     - +15.9 ps, +10.2 and +7.6 ps
   * - Flat shift mode, setup at SS, hold at FF
     - +569.2 ps, +11.0 ps
     - +572.8 ps, +7.6 ps
   * - ``scan_en`` in the flat shift mode, setup at SS, hold at FF
     - not timed
     - +4,941.4 ps, +100.8 ps
   * - Root insertion, skew across levels at SS
     - 564.1 ps, 72.7 ps
     - 516.5 ps, 61.5 ps
   * - Power on the workload
     - 143.51 mW
     - 142.85 mW
   * - Top's cell area, placed cells
     - 3,399.5 um2, 22,493
     - 3,426.2 um2, 22,517
   * - Static drop of the top
     - 1.58%
     - 1.57%
   * - Hold cells, SLVT share of the top
     - 3.6%, 7.2%
     - 2.0%, 7.0%
   * - ``scan_en`` tree
     - not checked
     - 4,207 enables, 22 levels, widest net 25 loads

Every check of the sign-off command passes (run ``release-1.7``), and every
target of ``make targets-slice``.
