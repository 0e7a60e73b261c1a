Slice top, netlist simulation in the sign-off command
=====================================================

The sign-off command's netlist simulation of the top had failed every run on
the synthesized and the final netlist (run ``emt_slice-signoff-1``), while
the project's own four-state gate simulation passed all twelve runs on the
same netlists and the netlists were proved equal to the RTL. The open item
blamed the command's model of the clock gate. This record finds the real
mechanism and the fix. The command was
``signoff run signoff/emt_slice.toml --only gatesim`` on 4 threads, about
2 minutes a run.

The failing lines
-----------------

Every failure is a register write that never reached the core::

    909337 ERROR read 014: 00000000, expected a5a55a5a (mask ffffffff)

The command runs the testbench in Verilator, on a flattened copy of the
netlist. In the synthesized netlist, two cells decode the register address
in the register port's front end, and feed the D input of
``u_reg_port.u_front.kind_staging``, a ``reg_clk`` flop::

    assign n_so14353 = (((n_so128 | n_so131) | n_so129) | n_so130);  // _24411_, |reg_addr[7:4]
    assign n_so14354 = (((n_so125 & n_so125) | (n_so126 & n_so127)) | n_so124);  // _24412_

In the compiled model both are assigned only in the settle code that runs at
time zero (``_stl_sequent__TOP__0``), and only read elsewhere. They keep the
value of ``reg_addr`` at reset, 0. A trace of one write (``wr(A_RESULT,
a5a55a5a)``) shows the effect:

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - Event
     - Values
   * - 865.337
     - falling ``reg_clk``, the bench drives the write
     - ``reg_addr`` = 014, ``n_so14353`` = 0, where bit 4 makes it 1
   * - 867.337
     - rising ``reg_clk``
     - ``kind_staging`` takes 1, so the word is taken as a staging key word
   * - 871.337
     - rising ``reg_clk``
     - the gated staging register ``key1`` loads a5a55a5a through its open
       clock gate, and the command FIFO's write count stays at 18

Every write whose address has bits 11:8 at zero went the same way, which
covers the result, command and settings registers. The clock gates worked:
the staging key's gate opened on the write, and the core settings' gates
fired in the same evaluation as ``core_clk`` with the enables' values from
before the edge.

Cause
-----

The bench's environment class drove the DUT's inputs through a virtual
interface, and the DUT's input ports were tied to the interface's signals.
Verilator did not count those writes as changes that re-evaluate
combinational logic fed by nothing else. In the RTL every such decode sits
inside a clocked process, which reads the inputs when it runs, so the RTL
runs passed. In the partition's own sign-off the top is RTL, so no netlist
node of the partition is fed by the bench alone, and its runs passed too.
Neither hardware nor static timing has such a node, so the design was not at
fault.

Fix
---

The bench module now drives the eight data and reset inputs from its own
variables, which one process copies from the interface in the same time
step, and waits on a change of any of them. Verilator compiles that wait as
change triggers that are tested on every pass, so the decode is computed in
its normal region. The stimulus is unchanged: the inputs seen by the DUT are
identical, step by step, in all twelve runs, and the bench logs are
byte-identical on the RTL. The process stands last in the module, because the
processes take their random seeds in declaration order.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Sign-off netlist simulation, top
     - 0 of 24 items
     - 24 of 24
   * - Sign-off RTL simulation, top and partition
     - pass
     - pass (6 of 6, 7 of 7)
   * - Sign-off netlist simulation, partition
     - pass
     - pass (24 of 24)
   * - Project gate simulation of the top, alone and with the routed
       partition
     - 12 of 12
     - 12 of 12

The open items on the top's netlist simulation, power and IR drop, which
rested on the failing simulation, are removed. The project's own check of the
top's power and drop (``make ir-slice``) stays as a second figure.
