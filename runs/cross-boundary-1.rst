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

The figures are from run ``emt_slice-route-4``, flat timing with ``make
flat-timing``, with the partition's hand-off views. The top's clock aims come
from the partition's latency table, its delay line is built of BUFx12 cells
and its trunk has the double-spacing rule. Its clock gates hang from the tree
nets that arrive nearest their aim, and its power grid is the strengthened
one with M7 straps at twice the density. At FF, flat timing reads the kit's
library files under the names that the flow uses. Flat timing of the
functional mode summed up::

    flat func slow: setup 47.3 ps, hold 25.0 ps, insertion 489.3 ps (...), cross-boundary skew 30.7 ps over 8408 paths
    flat func fast: setup 244.7 ps, hold 10.0 ps, insertion 259.8 ps (...), cross-boundary skew 13.9 ps over 8408 paths

Neither of the top's worst paths runs between the top's registers and a
copy. Setup at SS is set by the memory edge inside every copy
(``key_q[70]`` into the enable of the first slot memory), and hold at FF by
``reg_wdata[12]`` into the register port.

In the functional mode, flat timing sources ``scripts/cross_boundary.tcl``
before its summary. The script writes ``slow.cross_boundary.csv`` and
``fast.cross_boundary.csv``, with one figure on each line, and a short report
for each corner, all next to the flat reports. A figure that could not be
measured is written as ``na``. The script fails with a FAIL line when a copy
is missing, when a copy has no port register, or when no path enters or
leaves a copy. The cross-boundary part took 2.9 s at SS and 2.6 s at FF.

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

The four arms reach the copies' clock pins within 5.1 ps of one another at SS
and 3.6 ps at FF, with ``u_way3`` the latest and ``u_way1`` the earliest, and
the copies' port registers keep the same order and spread. The top's
launching registers are the same 213 for every copy, with a mean of 455.6 ps
at SS (450.1 to 465.2 ps) and about 240 ps at FF. They arrive 11.1 to
16.3 ps after the copies' port registers at SS and 0.9 to 4.7 ps after them
at FF. The capturing merge registers arrive 18.3 to 26.8 ps after the port
registers at SS and 6.2 to 11.6 ps after them at FF, the latest being those
of ``u_way2`` and ``u_way3``. The launching registers span 15.1 ps at SS,
more than the 11 ps or so that the port registers of each copy span. Every
top register on the boundary therefore runs behind the copies, which costs
setup into the copies and hold out of them.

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
     - 217.0
     - 442.0
     - 460.3
     - 117.7
     - 237.0
     - 243.2
   * - ``u_way1``
     - 214.4
     - 439.3
     - 460.7
     - 116.1
     - 235.3
     - 243.3
   * - ``u_way2``
     - 217.0
     - 441.9
     - 468.7
     - 117.6
     - 236.9
     - 248.5
   * - ``u_way3``
     - 219.5
     - 444.5
     - 470.8
     - 119.7
     - 239.0
     - 250.5

Inside every copy the memory clocks arrive 38.6 ps ahead of the flops' mean
at SS and 17.0 ps ahead at FF, the same in all four copies. The flops of a
copy span 34.2 ps at SS. The cost of the advance shows at the memory edge of
the far leg below.

No endpoint in any group is within 10 ps of failing at either corner. Setup
into the copies is set by the reset, which keeps 66.1 ps or more, and the key
keeps 220.8 ps or more. Hold at SS keeps 97.3 ps or more and setup at FF
393.3 ps or more. Hold at FF is closest out of ``u_way3`` into the merge,
because the merge registers are late, and then on the update fields into
``u_way1`` and on the key into ``u_way0``::

    u_way3  hold       39.8  u_way3/res_bucket[3]$_SDFF_PP0_/QN -> u_merge.in_bucket[27]$_SDFF_PP0_/D (other out)
    u_way1  hold       41.1  u_key_stage.upd_mask[1]$_SDFF_PP0_/QN -> u_way1/mask_q[1]$_SDFF_PP0_/D (other in)
    u_way0  hold       46.3  u_key_stage.key_value[24]$_SDFF_PP0_/QN -> u_way0/key_q[24]$_SDFF_PP0_/D (key)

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
     - 350.1
     - 71.4
     - 332.8
     - 336.4
     - 46.3
     - 46.7
     - 65.7
     - 57.5
   * - ``u_way1``
     - 229.7
     - 66.1
     - 270.2
     - 434.6
     - 91.4
     - 41.1
     - 76.5
     - 66.3
   * - ``u_way2``
     - 220.8
     - 76.5
     - 367.7
     - 447.1
     - 103.0
     - 64.7
     - 62.6
     - 57.4
   * - ``u_way3``
     - 223.8
     - 79.3
     - 424.9
     - 473.3
     - 100.8
     - 50.6
     - 47.0
     - 39.8

Hold buffers
------------

The buses across the boundary carry no hold repair cells and no ``HB``
cells, so their share of the top's cell area is 0.00%. The top's hold repair
as a whole takes 3,417 cells, 7.01% of its 3,492.4 um2 of cell area, and the
target check (``make targets-slice``) reports the same as 244.7 um2 and 7.0%.
Of these, 2,272 feed the overflow bank, and the rest are spread over the
register port (300), the key stage (246), the sequencer (122), the merge
(106) and the park queue (88), with fewer elsewhere. If the 10% limit comes
near, the bank is where to look, not the boundary.

.. list-table:: Top cells between the top's registers and each copy
   :header-rows: 1

   * - Copy
     - Buffers and inverters
     - Area (um2)
     - Hold repair cells
     - Share of top cell area
     - HB cells
   * - ``u_way0``
     - 673
     - 53.0
     - 0
     - 0.00%
     - 0
   * - ``u_way1``
     - 1,019
     - 78.9
     - 0
     - 0.00%
     - 0
   * - ``u_way2``
     - 1,159
     - 90.8
     - 0
     - 0.00%
     - 0
   * - ``u_way3``
     - 1,072
     - 83.5
     - 0
     - 0.00%
     - 0
   * - All, each cell once
     - 2,162
     - 173.7
     - 0
     - 0.00%
     - 0
   * - Whole top, all hold repair
     -
     -
     - 3,417
     - 7.01% (target check 7.0%)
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
     - 90.4
     - 25.3
     - 311.8
     - 76.5
   * - ``u_way1``
     - 85.1
     - 20.1
     - 249.2
     - 85.3
   * - ``u_way2``
     - 95.5
     - 43.7
     - 346.7
     - 76.4
   * - ``u_way3``
     - 98.3
     - 29.6
     - 403.9
     - 58.8

Nothing fails. Hold into ``u_way1`` at FF goes first, with 20.1 ps left on
the update fields, and hold into ``u_way0`` follows with 25.3 ps on the key.
At 21 ps of capture shift for 20 ps of growth, a growth of about 39 ps would
fail ``u_way1`` and one of about 44 ps ``u_way0``. At SS the first check to
go is setup into ``u_way1``, with 85.1 ps left. A shorter arm loses on the
other two checks instead. By the rule, 20 ps less leaves 19.8 ps of hold out
of ``u_way3`` at FF and 46.1 ps of setup into ``u_way1`` at SS. Because the
merge registers of ``u_way3`` run 11.5 ps behind its port registers at FF, a
shorter arm there is now as close to failing as a longer one at ``u_way1``,
and a shrink of about 40 ps would fail it.

The far leg
-----------

``u_way1``, in square C, has the longest legs in the top taken together: the
key takes 187.0 ps on average from its register to the copy's pin and the
result 216.9 ps back to the merge, against 71.2 and 137.7 ps for ``u_way0``.
The key alone travels further into ``u_way2`` and ``u_way3`` (235.9 and
234.9 ps), whose results come back in 135.9 and 89.2 ps. The stages of
``u_way1`` are traced from its input port registers through the copy, and
back from the result pins through the top. The stage names are those of
*Specification of the exact-match slice*, section Lookup pipeline.

.. list-table:: Worst setup slack (ps) at each stage boundary of ``u_way1``
   :header-rows: 1

   * - Boundary
     - SS
     - FF
   * - Pins to E0, key register
     - 82.3
     - 261.1
   * - E0 to E1, broadcast into the copy
     - 170.0
     - 505.5
   * - E0 to E1, overflow search in the top
     - 55.2
     - 398.8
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
     - 270.2
     - 538.8
   * - E7 to E8, merge of ``u_way1``
     - 213.7
     - 518.1
   * - E7 to E8, merge of all sources
     - 155.9
     - 479.4
   * - E8 to E9, spare
     - 315.7
     - 557.8
   * - E9 to E10, result
     - 580.0
     - 698.3
   * - E10 to pins
     - 74.0
     - 282.5

The two crossings of the far leg keep 170.0 and 270.2 ps at SS, far more
than the stages inside the copy, so the far leg needs no spare stage, and E9
remains available to another boundary. The memory edge, which pays for the
memory clocks' advance, keeps 47.3 ps at SS and is the worst setup path of
the whole design.

The tight cycle of the top is the one that the overflow search shares with
the broadcast. Its worst path runs from the key into the bank's result
register, and two hold repair cells take 67.6 ps of it::

    E0 to E1, overflow search        55.2  2, 67.6      u_key_stage.key_value[22]$_SDFF_PP0_/QN -> u_overflow_bank.data[16]$_SDFF_PP0_/D

It is the worst setup endpoint at SS outside the copies, behind only the
memory edge (47.3 to 49.3 ps) and the syndrome (52.5 ps) in each copy. More
hold repair in the bank therefore comes straight out of this cycle. The
merge, where the bank's result meets the four ways, keeps 155.9 ps.

Unchecked
---------

- The far copy is chosen by its legs in the timing graph, because flat timing
  reads no placement. It agrees with the floorplan, in which square C is the
  farthest from the west pins.
- The arm growth changes only the delay of the arm's last wire. The slew at
  the copy's first clock buffer stays as routed.
- The margins of a shorter arm, and the growth of about 39 ps and the shrink
  of about 40 ps that would fail hold, are derived from the rule, not
  measured.
- Hold buffers are known by the repair's names. A buffer that another step
  placed for hold is counted only with the buffers and inverters.
- The memories have a typical view only, so the E1 to E2 and E2 to E3 figures
  are estimates.
- The failing cases (a copy renamed, one copy's inputs cut, one copy's
  outputs cut) were run by hand on edited copies of an earlier top's netlist,
  and each ended with its FAIL line and exit 1. The first of them is now
  ``make cross-boundary-case``, which fails as it must on the final top
  (``FAIL: cross-boundary: partition copy u_way3 missing``); the other two
  were not run again.
- The shift mode is not analysed. Its boundary groups, arm margins and far
  leg were not measured in this run. Its flat summary gives 632.9 ps of setup
  at SS and 10.0 ps of hold at FF, with the same skew across levels as the
  functional mode.
