Way partition, whole sign-off
=============================

The routed partition of run ``emt_way-route-1d`` was signed off whole with
the finished testbench, which tests the partition where it stands as
``dut.u_way0`` to ``dut.u_way3`` of the top's bench. The command was
``signoff run signoff/emt_way.toml --record --out build/signoff-way`` on
8 threads and took 10 minutes.

The first whole run with the bench failed only on the list of open items:
the rows for power and IR drop, written while no workload existed, covered
checks that now passed, and the figures were not yet recorded. The rows were
removed and the run repeated with ``--record``::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS emt_way: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, functional mode
     - +55.1 ps
   * - Hold slack, FF
     - +12.0 ps
   * - Power on the workload (memories 25.5 mW of it)
     - 31.3 mW
   * - Static IR drop (limit 1%)
     - 0.49% (3.4 mV)
   * - Lines and branches covered
     - 99.4% and 97.8%
   * - Mutants caught, all and control
     - 96.7% and 75.0%
   * - Placed cells, cell area
     - 15,931, 2,464 um2

The power and IR drop rest on the table memories' typical-only view with
3 mW each from the specification, so they are estimates. The IR drop is
judged with ideal supplies on the partition's M6 pins; the top's drop comes on
top of it. The memory clock advance over the launching flops (32 to 35 ps at
SS against an aim of 35 to 45 ps) is the project's own open item and is not
judged by the command.
