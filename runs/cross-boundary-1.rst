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

The figures are from run ``emt_slice-route-5``, the final routed top, timed
flat with ``make flat-timing`` and the partition's hand-off views. The top's
clock aims come from the partition's latency table, its delay line is built
of BUFx12 cells and its trunk has the double-spacing rule. Its clock gates
hang from the tree nets that arrive nearest their aim, and its power grid is
the strengthened one with M7 straps at twice the density. Each register file
has its own M5 straps, and the bumps are fed as 16 um pads. At FF, flat
timing reads the kit's library files under the names that the flow uses.
Flat timing of the functional mode summed up::

    flat func slow: setup 47.3 ps, hold 25.1 ps, insertion 477.0 ps (...), cross-boundary skew 21.9 ps over 8408 paths
    flat func fast: setup 249.9 ps, hold 9.0 ps, insertion 260.8 ps (...), cross-boundary skew 19.1 ps over 8408 paths

Neither of the top's worst paths runs between the top's registers and a
copy. Setup at SS is set by the memory edge inside every copy
(``key_q[70]`` into the enable of the first slot memory), and hold at FF by
the scan path from the overflow bank into
``u_repair.retire_mask[7]$_SDFFE_PP0P_/SI``.

Against route 4, the arms moved by 1.5 ps or less, while the top's launching
registers arrive 4.8 ps earlier at SS and its capturing ones 5.0 to 10.6 ps
earlier. The closest hold path across the boundary at FF therefore now runs
into ``u_way1`` instead of out of ``u_way3``, and a shorter arm at ``u_way3``
is no longer as close to failing as a longer one at ``u_way1``. Under a
longer arm the first setup check to go at SS is now into ``u_way0``.

In the functional mode, flat timing sources ``scripts/cross_boundary.tcl``
before its summary. The script writes ``slow.cross_boundary.csv`` and
``fast.cross_boundary.csv``, with one figure on each line, and a short report
for each corner, all next to the flat reports. A figure that could not be
measured is written as ``na``. The script fails with a FAIL line when a copy
is missing, when a copy has no port register, or when no path enters or
leaves a copy. The cross-boundary part took 2.8 s at SS and 2.7 s at FF.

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

The four arms reach the copies' clock pins within 5.5 ps of one another at SS
and 3.8 ps at FF, with ``u_way3`` the latest and ``u_way1`` and ``u_way2`` the
earliest, and the copies' port registers keep the same order and spread. The
top's launching registers are the same 213 for every copy, with a mean of
450.8 ps at SS (446.0 to 458.9 ps) and 238.4 ps at FF. They arrive 4.8 to
10.5 ps after the copies' port registers at SS. At FF they are level with
them, from 1.5 ps ahead of those of ``u_way3`` to 2.3 ps behind those of
``u_way1`` and ``u_way2``. The capturing merge registers arrive 12.2 to
19.9 ps after the port registers at SS and 2.1 to 6.7 ps after them at FF,
the latest being those of ``u_way2`` and ``u_way3``. The launching registers
span 12.9 ps at SS, more than the 11 ps or so that the port registers of each
copy span. At SS every top register on the boundary therefore runs behind the
copies, which costs setup into the copies and hold out of them. At FF only
the capturing registers do.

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
     - 218.1
     - 443.1
     - 455.3
     - 118.5
     - 237.7
     - 241.8
   * - ``u_way1``
     - 215.4
     - 440.3
     - 452.8
     - 116.9
     - 236.1
     - 239.1
   * - ``u_way2``
     - 215.8
     - 440.7
     - 460.6
     - 116.9
     - 236.1
     - 242.8
   * - ``u_way3``
     - 221.0
     - 446.0
     - 460.2
     - 120.6
     - 239.9
     - 242.0

Inside every copy the memory clocks arrive 38.6 ps ahead of the flops' mean
at SS and 17.0 ps ahead at FF, the same in all four copies. The flops of a
copy span 34.2 ps at SS. The cost of the advance shows at the memory edge of
the far leg below.

No endpoint in any group is within 10 ps of failing at either corner. Setup
into the copies is set by the reset, which keeps 81.5 ps or more, and the key
keeps 207.5 ps or more. Hold at SS keeps 108.1 ps or more and setup at FF
399.2 ps or more. Hold at FF is closest on the update fields into ``u_way1``
and on the key into ``u_way0``. Out of ``u_way3`` into the merge it keeps
49.5 ps, because the merge registers of ``u_way3`` now run only 2.1 ps
behind its port registers at FF::

    u_way1  hold       39.5  u_key_stage.upd_mask[1]$_SDFF_PP0_/QN -> u_way1/mask_q[1]$_SDFF_PP0_/D (other in)
    u_way0  hold       43.4  u_key_stage.key_value[15]$_SDFF_PP0_/QN -> u_way0/key_q[15]$_SDFF_PP0_/D (key)
    u_way3  hold       49.5  u_way3/res_bucket[3]$_SDFF_PP0_/QN -> u_merge.in_bucket[27]$_SDFF_PP0_/D (other out)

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
     - 383.7
     - 81.5
     - 327.6
     - 292.8
     - 43.4
     - 45.4
     - 67.3
     - 62.4
   * - ``u_way1``
     - 235.9
     - 90.3
     - 275.0
     - 419.9
     - 90.3
     - 39.5
     - 83.9
     - 74.6
   * - ``u_way2``
     - 207.5
     - 81.6
     - 368.4
     - 441.2
     - 103.2
     - 66.4
     - 74.4
     - 68.8
   * - ``u_way3``
     - 212.8
     - 86.9
     - 417.3
     - 461.5
     - 99.1
     - 50.6
     - 58.1
     - 49.5

Hold buffers
------------

The buses across the boundary carry no hold repair cells and no ``HB``
cells, so their share of the top's cell area is 0.00%. The top's hold repair
as a whole takes 3,241 cells, 6.75% of its 3,494.0 um2 of cell area, and the
target check (``make targets-slice``) reports the same as 235.9 um2 and 6.8%.
Of these, 2,362 feed the overflow bank, and the rest are spread over the
register port (246), the key stage (243), the merge (96), the ``reg_rdata``
outputs (83) and the sequencer (62), with fewer elsewhere. If the 10% limit
comes near, the bank is where to look, not the boundary.

.. list-table:: Top cells between the top's registers and each copy
   :header-rows: 1

   * - Copy
     - Buffers and inverters
     - Area (um2)
     - Hold repair cells
     - Share of top cell area
     - HB cells
   * - ``u_way0``
     - 690
     - 52.9
     - 0
     - 0.00%
     - 0
   * - ``u_way1``
     - 1,042
     - 80.1
     - 0
     - 0.00%
     - 0
   * - ``u_way2``
     - 1,185
     - 91.4
     - 0
     - 0.00%
     - 0
   * - ``u_way3``
     - 1,088
     - 83.5
     - 0
     - 0.00%
     - 0
   * - All, each cell once
     - 2,204
     - 175.5
     - 0
     - 0.00%
     - 0
   * - Whole top, all hold repair
     -
     -
     - 3,241
     - 6.75% (target check 6.8%)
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
     - 100.5
     - 22.4
     - 271.8
     - 81.4
   * - ``u_way1``
     - 109.3
     - 18.5
     - 254.0
     - 93.6
   * - ``u_way2``
     - 100.6
     - 45.4
     - 347.4
     - 87.8
   * - ``u_way3``
     - 105.9
     - 29.6
     - 396.3
     - 68.5

Nothing fails. Hold into ``u_way1`` at FF goes first, with 18.5 ps left on
the update fields, and hold into ``u_way0`` follows with 22.4 ps on the key.
At 21 ps of capture shift for 20 ps of growth, a growth of about 38 ps would
fail ``u_way1`` and one of about 41 ps ``u_way0``. At SS hold into
``u_way0`` goes first, with 87.1 ps left, and the first setup check to go is
into ``u_way0``, with 100.5 ps, just ahead of ``u_way2`` (100.6 ps). A
shorter arm loses on the other two checks instead. By the rule, 20 ps less
leaves 29.5 ps of hold out of ``u_way3`` at FF and 61.5 ps of setup into
``u_way0`` at SS. With the merge registers of ``u_way3`` only 2.1 ps behind
its port registers at FF, a shorter arm there is further from failing than a
longer one at ``u_way1``, and it would take a shrink of about 50 ps to fail
it.

The far leg
-----------

``u_way1``, in square C, has the longest legs in the top taken together: the
key takes 189.5 ps on average from its register to the copy's pin and the
result 216.0 ps back to the merge, against 72.8 and 139.0 ps for ``u_way0``.
The key alone travels further into ``u_way2`` and ``u_way3`` (244.5 and
240.7 ps), whose results come back in 137.1 and 87.3 ps. The stages of
``u_way1`` are traced from its input port registers through the copy, and
back from the result pins through the top. The stage names are those of
*Specification of the exact-match slice*, section Lookup pipeline.

.. list-table:: Worst setup slack (ps) at each stage boundary of ``u_way1``
   :header-rows: 1

   * - Boundary
     - SS
     - FF
   * - Pins to E0, key register
     - 89.4
     - 259.3
   * - E0 to E1, broadcast into the copy
     - 184.7
     - 505.6
   * - E0 to E1, overflow search in the top
     - 63.5
     - 399.7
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
     - 275.0
     - 543.4
   * - E7 to E8, merge of ``u_way1``
     - 196.2
     - 511.1
   * - E7 to E8, merge of all sources
     - 167.3
     - 496.1
   * - E8 to E9, spare
     - 317.3
     - 564.8
   * - E9 to E10, result
     - 587.6
     - 705.4
   * - E10 to pins
     - 93.3
     - 283.8

The two crossings of the far leg keep 184.7 and 275.0 ps at SS, far more
than the stages inside the copy, so the far leg needs no spare stage, and E9
remains available to another boundary. The memory edge, which pays for the
memory clocks' advance, keeps 47.3 ps at SS and is the worst setup path of
the whole design.

The tight cycle of the top is the one that the overflow search shares with
the broadcast. Its worst path runs from the key into the bank's result
register, and two hold repair cells take 70.8 ps of it::

    E0 to E1, overflow search        63.5  2, 70.8      u_key_stage.key_value[15]$_SDFF_PP0_/QN -> u_overflow_bank.data[8]$_SDFF_PP0_/D

The 20 worst endpoints of the flat setup report at SS are all in the copies:
the memory edge (47.3 to 49.3 ps), the syndrome (52.5 ps) and the first slot
memory's write enable (58.0 ps). This path's 63.5 ps equal the worst setup
slack of the top alone, so it is taken as the worst outside the copies. More
hold repair in the bank therefore comes straight out of this cycle. The
merge, where the bank's result meets the four ways, keeps 167.3 ps.

Unchecked
---------

- The far copy is chosen by its legs in the timing graph, because flat timing
  reads no placement. It agrees with the floorplan, in which square C is the
  farthest from the west pins.
- The arm growth changes only the delay of the arm's last wire. The slew at
  the copy's first clock buffer stays as routed.
- The margins of a shorter arm, and the growth of about 38 ps and the shrink
  of about 50 ps that would fail hold, are derived from the rule, not
  measured.
- That the overflow search is the worst setup path outside the copies rests
  on its slack matching the top alone's worst, not on a flat report, which
  lists only the 20 worst endpoints.
- Hold buffers are known by the repair's names. A buffer that another step
  placed for hold is counted only with the buffers and inverters.
- The memories have a typical view only, so the E1 to E2 and E2 to E3 figures
  are estimates.
- The failing cases each have a make target and fail as they must on the
  final top: ``make cross-boundary-case`` renames one copy
  (``FAIL: cross-boundary: partition copy u_way3 missing``),
  ``make cross-boundary-inputs-case`` leaves the 14 input ports of
  ``u_way3`` open but its clock (``FAIL: cross-boundary: no input of u_way3
  comes from a top register``), and ``make cross-boundary-outputs-case``
  leaves its 10 output ports open (``FAIL: cross-boundary: no output of
  u_way3 reaches a top register``). The other copies keep 214 inputs and 51
  outputs each in both cut cases.
- The shift mode is not analysed. Its boundary groups, arm margins and far
  leg were not measured in this run. Its flat summary gives 638.8 ps of setup
  at SS and 9.0 ps of hold at FF, with the same skew across levels as the
  functional mode.
