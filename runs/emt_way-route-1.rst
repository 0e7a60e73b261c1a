Way partition, first route to GDS
=================================

This run took ``emt_way`` from the placed database through the clock tree,
global and detailed routing, fill, the final report and GDS, then wrote the
hand-off views and ran the whole sign-off. You rebuild it with
``make route-way views-way targets-way scan-way`` and sign it off with
``signoff run signoff/emt_way.toml --out build/signoff-way``.

What ran
--------

The flow times the functional constraints with ``scan_en`` left free, so
the shift paths were repaired for hold too. The memories' clock pins were
taken off the clock net before the tree was built, and hung on the register
tree afterwards through one buffer each, chosen so that each memory clock advances its
655 launching flops by 35 to 45 ps at the slow corner in the placement
estimate. Timing and hold were then repaired against the constraints read
again with the tree built. The stages took these times on 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - Floorplan and placement
     - 26
   * - Clock tree, memory clocks and repair
     - 65
   * - Global routing with repair
     - 7
   * - Detailed routing
     - 4
   * - Fill, final report and GDS
     - 15
   * - Sign-off, whole
     - 295

Failures and fixes
------------------

The first sign-off could not read its own extraction::

    [ERROR STA-1670] .../parasitics/SS.spef line 15148, syntax error
    *15134 g_slot_ram\_0\_\.u_ram\.u_ram_clk3045

The memory clock nets had been named after the memory instances, whose
escaped brackets the SPEF reader refused. They are now named
``memory_clock_N``. The same run found two drivers on ``scan_out[0]`` and
one register and one memory input that differed from the synthesized
netlist::

    fail drivers: 1 nets with drivers that can fight ...: scan_out[0]
    fail macros: 1 of 556 macro inputs differ ...: g_slot_ram[1].u_ram.u_ram/wd_in[127]

The scan stitching moved the port onto the chain's last flop but left the
tie net, which also holds constant memory inputs, with the port's name. A
written netlist then joins the two. The tie net is now renamed, and
``equiv``, ``rtl`` and ``structure`` pass.

After the synthesis script changed, the new netlist routed globally with
three gcell edges over the derated capacity, all beside the left edge's pin
column, and the route check stopped the flow. M3 and M5, onto which every
left-edge pin turns, are now derated by 0.10 in place of 0.20, and the route
has no overflow.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Final, flow
     - Sign-off
   * - Setup slack (SS)
     - +44.0 ps
     - +47.3 ps
     - +55.1 ps
   * - Hold slack (FF)
     -
     - +12.0 ps
     - +12.0 ps
   * - Global route overflow
     -
     - 0
     -
   * - Router violations
     -
     - 0
     - 0
   * - Cell area
     - 
     - 2,464 um2
     - 2,464 um2

The partition's own targets, from ``make targets-way`` on extracted wires:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Insertion delay
     - 350 ps
     - 275.9 ps
   * - Skew with the memory clock advance, SS and FF
     - 80 ps
     - 56.0 and 29.3 ps
   * - Skew among flops, SS and FF
     - 35 ps
     - 32.0 and 22.2 ps
   * - Memory clock advance, SS
     - 35 to 45 ps
     - 32.1 to 35.5 ps (missed)
   * - Hold buffers
     - under 10% of cell area
     - 270 cells, 0.8%
   * - SLVT cells
     - 28%
     - 12.3%
   * - Utilization after global placement
     - 54% +- 2
     - 53.5% (55.5% routed)

The scan flush found every chain intact (``make scan-way``)::

    chain 0: pattern out after 724 shifts, upright
    chain 1: pattern out after 725 shifts, inverted
    SCAN PASS: 4 chains, 2898 flops

Sign-off closed with these lines::

    PASS  slack        36 of 36 items passed, 85 s
    PASS  clocks       10 of 10 items passed, 265 s
    PASS  drc          3 of 3 items passed, 267 s
    SIGNOFF FAIL emt_way (not signed off): 20 passed; failed: design, bench,
    coverage, mutants, gatesim, power, ir

What is open
------------

The bench, gate simulation, coverage, mutants, power and IR drop need a
bench for the partition, which does not exist yet. They stand in
``signoff/pending``. The memory clock advance misses its 35 ps floor by up to 3 ps
after extraction, because the search sets it on placement estimates. At the
fast corner the advance is only 14 to 16 ps, because the memory's wire scales
less with the corner than the flops' buffers. Hold at the memory inputs is
met with repair there. The figures that touch the memories rest on their
typical-only model and are estimates.

The checks of ``check_way_targets.py`` were seen to fail on
``tests/cases/way_latency_bad.csv``, the latency table on
``tests/cases/way_no_clock.sdc`` and the scan flush on
``tests/cases/way_scan_broken.sed``. The cell, utilization and ``scan_en``
checks of the targets script were not seen to fail on a bad layout. The
routed picture is drawn from the DEF at a coarse scale, where the cells hide
the wires.
