Timing across the partition boundary, first run
===============================================

The top's key and update registers broadcast into the four copies of
``emt_way``, and the merge registers capture the copies' answers. Every such
path runs between two clock branches: the four arms that feed the copies,
which have unequal lengths on the L-shaped die, and the top's own branch,
which is aimed at the copies' flop latency. This run measures how well the
two branches meet at each copy and how much margin is left. The risk it
answers is known from the requirements. The partitions' memory clocks and
flops sit at different insertion delays, the copies lie at unequal distances
from the root, the top's broadcast and merge registers talk to captures that
arrive early or late by copy, hold buffers on the 80-bit buses could run into
the 10% limit, and the far leg has no spare stage in the 11-cycle latency.

The figures are from run ``emt_slice-route-3b``, flat timing with ``make
flat-timing``, with the partition's hand-off views. The top's clock aims come
from the partition's latency table, its delay line is built of BUFx12 cells,
its trunk has the double-spacing rule and its power grid is the strengthened
one. Flat timing of the functional mode summed up::

    flat func slow: setup 37.4 ps, hold 25.1 ps, insertion 474.9 ps (...), cross-boundary skew 29.3 ps over 8408 paths
    flat func fast: setup 235.2 ps, hold 7.9 ps, insertion 259.5 ps (...), cross-boundary skew 13.4 ps over 8408 paths

Neither of the top's worst paths runs between the top's registers and a
copy. Setup at SS is set by ``scan_in[13]`` into a scan input of ``u_way3``,
and hold at FF by ``reg_wdata[8]`` into the register port.

In the functional mode, flat timing sources ``scripts/cross_boundary.tcl``
before its summary. The script writes ``slow.cross_boundary.csv`` and
``fast.cross_boundary.csv``, with one figure on each line, and a short report
for each corner, all next to the flat reports. A figure that could not be
measured is written as ``na``. The script fails with a FAIL line when a copy
is missing, when a copy has no port register, or when no path enters or
leaves a copy. The cross-boundary part took 1.9 s at each corner.

How the figures are taken
-------------------------

The port registers are found by tracing, not by name. An input of a copy
counts if a top register drives it, and its port registers are the flops
that it reaches. An output counts if it reaches a top register, and its port
registers are the flops that drive it. ``core_rst_n`` reaches every flop of
the copy through the synchronous reset. Its paths are timed with the other
inputs, but it does not mark port registers. The scan ports meet only top
ports, so they are left out. Each copy has 214 inputs and 51 outputs that
count, with 133 input and 51 output port registers, 213 launching top
registers and 51 capturing ones.

The paths fall into four groups: the key (``lkp_key``, 80 endpoints), the
other inputs (about 2,917), the result (``res_hit``, ``res_fence_hit``,
``res_data``, 34) and the other outputs (17). Each group gives its worst
slack and the number of endpoints within 10 ps of failing, with one path
taken to each endpoint.

The top's cells between its registers and a copy are the buffers and
inverters in the fan-in of each counted input and the fan-out of each counted
output. Hold repair names its cells ``hold<n>``, and these are counted apart.
The kit's ``HB`` cells are also counted apart.

The memory clocks are compared with the flops from flat timing's table of
every clock pin (``slow.latency.csv`` and ``fast.latency.csv``), as the late
arrival at the four memories of a copy against the mean over its 2,898 flops.

Results
-------

The four arms reach the copies' clock pins within 5.3 ps of one another at SS
and 3.6 ps at FF, with ``u_way3`` the latest, and the copies' port registers
keep the same order and spread. The top's launching registers are the same
213 for every copy, with a mean of 451.1 ps at SS (445.5 to 453.9 ps) and
238.0 ps at FF. They arrive 7.2 to 12.5 ps after the copies' port registers
at SS, and between 0.7 ps before and 3.0 ps after them at FF. The capturing
merge registers arrive 7.2 to 11.9 ps after the port registers at SS and 0.9
to 2.9 ps after them at FF. The launching registers span 8.4 ps at SS, less
than the 11 ps or so that the port registers of each copy span.

.. list-table:: Late clock arrival (ps), mean over the registers
   :header-rows: 1

   * - Copy
     - Clock pin, SS
     - Port registers, SS
     - Capturing, SS
     - Clock pin, FF
     - Port registers, FF
     - Capturing, FF
   * - ``u_way0``
     - 215.4
     - 440.4
     - 452.3
     - 116.7
     - 236.0
     - 238.9
   * - ``u_way1``
     - 213.7
     - 438.6
     - 448.0
     - 115.8
     - 235.0
     - 237.4
   * - ``u_way2``
     - 214.7
     - 439.6
     - 447.9
     - 116.3
     - 235.5
     - 238.2
   * - ``u_way3``
     - 219.0
     - 443.9
     - 451.1
     - 119.4
     - 238.7
     - 239.6

Inside every copy the memory clocks arrive 38.6 ps ahead of the flops' mean
at SS and 17.0 ps ahead at FF, the same in all four copies. The flops of a
copy span 34.2 ps at SS. The cost of the advance shows at the memory edge of
the far leg below.

No endpoint in any group is within 10 ps of failing at either corner. Setup
into the copies is set by the reset, which keeps 65.8 ps or more, and the key
keeps 219.0 ps or more. Hold at SS keeps 102.5 ps or more and setup at FF
395.1 ps or more. Hold is closest on the update fields into ``u_way1`` and on
the key into ``u_way0`` at FF::

    u_way1  hold       41.0  u_key_stage.upd_bucket[5]$_SDFF_PP0_/QN -> u_way1/bucket_q[5]$_SDFF_PP0_/D (other in)
    u_way0  hold       41.5  u_key_stage.key_value[22]$_SDFF_PP0_/QN -> u_way0/key_q[22]$_SDFF_PP0_/D (key)

.. list-table:: Worst slack (ps), setup at SS and hold at FF
   :header-rows: 1

   * - Copy
     - Setup, key
     - Setup, other in
     - Setup, result
     - Setup, other out
     - Hold, key
     - Hold, other in
     - Hold, result
     - Hold, other out
   * - ``u_way0``
     - 371.0
     - 89.8
     - 334.3
     - 330.9
     - 41.5
     - 42.8
     - 77.0
     - 62.5
   * - ``u_way1``
     - 233.1
     - 71.1
     - 293.3
     - 396.9
     - 88.1
     - 41.0
     - 82.1
     - 72.1
   * - ``u_way2``
     - 219.0
     - 65.8
     - 372.3
     - 415.7
     - 105.5
     - 64.8
     - 70.1
     - 67.6
   * - ``u_way3``
     - 223.5
     - 70.2
     - 405.8
     - 453.2
     - 102.1
     - 51.0
     - 59.3
     - 50.3

Hold buffers
------------

The buses across the boundary carry no hold repair cells and no ``HB``
cells, so their share of the top's cell area is 0.00%. The top's hold repair
as a whole takes 3,593 cells, 7.53% of its 3,512.9 um2 of cell area, and the
target check (``make targets-slice``) reports the same as 7.5%. Of these,
2,099 feed the overflow bank, and the rest are spread over the key stage
(299), the register port (293), the sequencer (245), the core registers (149)
and the merge (123), with fewer elsewhere. If the 10% limit comes near, the
bank is where to look, not the boundary.

.. list-table:: Top cells between the top's registers and each copy
   :header-rows: 1

   * - Copy
     - Buffers and inverters
     - Area (um2)
     - Hold repair cells
     - Share of top cell area
     - HB cells
   * - ``u_way0``
     - 671
     - 51.9
     - 0
     - 0.00%
     - 0
   * - ``u_way1``
     - 1,033
     - 79.5
     - 0
     - 0.00%
     - 0
   * - ``u_way2``
     - 1,180
     - 91.7
     - 0
     - 0.00%
     - 0
   * - ``u_way3``
     - 1,086
     - 83.8
     - 0
     - 0.00%
     - 0
   * - All, each cell once
     - 2,183
     - 175.1
     - 0
     - 0.00%
     - 0
   * - Whole top, all hold repair
     -
     -
     - 3,593
     - 7.53% (target check 7.5%)
     -

A longer clock arm
------------------

A later clock at one copy moves its captures and its launches together, while
the top's registers stay where they are. Setup into the copy therefore gains
the growth and hold into it loses it. Out of the copy, setup loses the growth
and hold gains it. The script applies this rule to the group slacks, and it
also makes the change: it adds 20 ps to the wire delay from each arm's last
buffer into the copy and times the copy again. The 5% OCV derates that
growth to 19 ps early and 21 ps late, so the margins measured are 1 ps below
the rule's. A clock latency on the copy's pin could not be used, because the
source latency is refused on a pin that defines no clock, and a network
latency on a pin is ignored with propagated clocks.

.. list-table:: Slack left after a 20 ps longer arm (ps), measured
   :header-rows: 1

   * - Copy
     - Setup into, SS
     - Hold into, FF
     - Setup out of, SS
     - Hold out of, FF
   * - ``u_way0``
     - 108.8
     - 20.5
     - 309.9
     - 81.5
   * - ``u_way1``
     - 90.1
     - 20.0
     - 272.3
     - 91.1
   * - ``u_way2``
     - 84.8
     - 43.8
     - 351.3
     - 86.6
   * - ``u_way3``
     - 89.2
     - 30.0
     - 384.8
     - 69.3

Nothing fails. Hold into ``u_way1`` at FF goes first, with 20.0 ps left on
the update fields, and hold into ``u_way0`` follows with 20.5 ps on the key.
At 21 ps of capture shift for 20 ps of growth, a growth of about 39 ps would
fail either. At SS the first check to go is hold into ``u_way0``, with
81.5 ps left. A shorter arm loses on the other two checks instead. By the
rule, 20 ps less leaves 30.3 ps of hold out of ``u_way3`` at FF and 45.8 ps
of setup into ``u_way2`` at SS.

The far leg
-----------

``u_way1``, in square C, has the longest legs in the top taken together: the
key takes 191.5 ps on average from its register to the copy's pin and the
result 210.9 ps back to the merge, against 71.8 and 140.8 ps for ``u_way0``.
The key alone travels further into ``u_way2`` and ``u_way3`` (243.9 and
242.3 ps), whose results come back in 132.6 and 89.7 ps. The stages of
``u_way1`` are traced from its input port registers through the copy, and
back from the result pins through the top. The stage names are those of
*Specification of the exact-match slice*, section Lookup pipeline.

.. list-table:: Worst setup slack (ps) at each stage boundary of ``u_way1``
   :header-rows: 1

   * - Boundary
     - SS
     - FF
   * - Pins to E0, key register
     - 55.6
     - 247.7
   * - E0 to E1, broadcast into the copy
     - 185.5
     - 506.9
   * - E0 to E1, overflow search in the top
     - 47.1
     - 400.5
   * - E1 to E2, memory edge
     - 47.3
     - 348.4
   * - E2 to E3, read data
     - 83.8
     - 446.1
   * - E3 to E4, syndrome
     - 52.5
     - 440.6
   * - E4 to E5, match
     - 99.6
     - 455.9
   * - E5 to E6, partition result
     - 327.2
     - 559.6
   * - E6 to E7, return to the merge
     - 293.3
     - 551.5
   * - E7 to E8, merge of ``u_way1``
     - 212.9
     - 520.0
   * - E7 to E8, merge of all sources
     - 144.5
     - 488.4
   * - E8 to E9, spare
     - 317.0
     - 557.6
   * - E9 to E10, result
     - 585.6
     - 703.0
   * - E10 to pins
     - 93.9
     - 293.7

The two crossings of the far leg keep 185.5 and 293.3 ps at SS, far more
than the stages inside the copy, so the far leg needs no spare stage, and E9
remains available to another boundary. The memory edge, which pays for the
memory clocks' advance, keeps 47.3 ps at SS.

The tight cycle of the top is the one that the overflow search shares with
the broadcast. Its worst path runs from the key into the bank's result
register, and one hold repair cell takes 32.7 ps of it::

    E0 to E1, overflow search        47.1  1, 32.7      u_key_stage.key_value[34]$_SDFF_PP0_/QN -> u_overflow_bank.data[1]$_SDFF_PP0_/D

It is the fifth worst setup endpoint of the top at SS, behind the scan input
into ``u_way3`` (37.4 ps) and three sequencer registers (41.9 to 45.4 ps).
More hold repair in the bank therefore comes straight out of this cycle. The
merge, where the bank's result meets the four ways, keeps 144.5 ps.

Unchecked
---------

- The far copy is chosen by its legs in the timing graph, because flat timing
  reads no placement. It agrees with the floorplan, in which square C is the
  farthest from the west pins.
- The arm growth changes only the delay of the arm's last wire. The slew at
  the copy's first clock buffer stays as routed.
- The margins of a shorter arm and the growth of about 39 ps that would fail
  hold are derived from the rule, not measured.
- Hold buffers are known by the repair's names. A buffer that another step
  placed for hold is counted only with the buffers and inverters.
- The memories have a typical view only, so the E1 to E2 and E2 to E3 figures
  are estimates.
- At FF, flat timing reads both of the kit's FF libraries of the simple RVT
  cells, and those cells take their delays from the later one (250407).
  Whether the router timed them with the same library was not compared.
- The failing cases (a copy renamed, one copy's inputs cut, one copy's
  outputs cut) were run by hand on edited copies of an earlier top's netlist,
  and each ended with its FAIL line and exit 1. They were not run again on
  this top, and no make target runs them yet.
- The shift mode is not analysed. Its boundary groups, arm margins and far
  leg were not measured in this run. Its flat summary gives 623.1 ps of setup
  at SS and 7.9 ps of hold at FF, with the same skew across levels as the
  functional mode.
