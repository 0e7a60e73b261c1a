Timing across the partition boundary, first run
===============================================

The top's key and update registers broadcast into the four copies of
``emt_way``, and the merge registers capture the copies' answers. Every such
path runs between two clock branches: the four arms that feed the copies,
which have unequal lengths on the L-shaped die, and the top's own branch,
which is aimed at the copies' flop latency. This run measured how well the two
branches meet at each copy and how much of the margin is left. It used the
routed top in the build folder at the time, whose flat timing gave
``flat func slow: setup 33.7 ps`` and ``flat func fast: ... hold 7.8 ps``,
with the partition's hand-off views.

You get the figures with ``make flat-timing``. In the functional mode, flat
timing sources ``scripts/cross_boundary.tcl`` before its summary. The script
writes ``slow.cross_boundary.csv`` and ``fast.cross_boundary.csv``, with one
figure on each line, and a short report for each corner, all next to the flat
reports. A figure that could not be measured is written as ``na``. The script
fails with a FAIL line when a copy is missing, when a copy has no port
register, or when no path enters or leaves a copy. Each functional corner took
about 6 s, of which the cross-boundary part took 1.6 s at SS and 1.8 s at FF.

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

The paths fall into four groups: the key (``lkp_key``), the other inputs,
the result (``res_hit``, ``res_fence_hit``, ``res_data``) and the other
outputs. Each group gives its worst slack and the number of endpoints within
10 ps of failing, with one path taken to each endpoint.

The top's cells between its registers and a copy are the buffers and
inverters in the fan-in of each counted input and the fan-out of each counted
output. Hold repair names its cells ``hold<n>``, and these are counted apart.
The kit's ``HB`` cells are also counted apart.

Results
-------

The four arms reach the copies' clock pins within 2.4 ps of one another, and
the copies' port registers agree as closely. The top's launching registers
arrive 16 to 19 ps after the copies' port registers at SS, and within 1.5 ps
of them at FF. The capturing merge registers arrive 61 to 63 ps later at SS
and 16 to 20 ps later at FF. The range across the launching registers (433 to 510 ps
at SS) is much wider than across the copies' own.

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
     - 219.4
     - 444.4
     - 505.2
     - 120.8
     - 240.1
     - 256.4
   * - ``u_way1``
     - 218.4
     - 443.3
     - 505.4
     - 119.8
     - 239.1
     - 256.9
   * - ``u_way2``
     - 220.8
     - 445.7
     - 509.1
     - 121.4
     - 240.7
     - 260.5
   * - ``u_way3``
     - 220.5
     - 445.5
     - 508.8
     - 121.8
     - 241.2
     - 260.2

The launching registers have a mean of 462.1 ps at SS and 240.4 ps at FF for
every copy.

No endpoint in any group is within 10 ps of failing at either corner. Setup
into the copies is set by the reset, and the key keeps 182.8 ps or more. Hold
is closest on the update fields into ``u_way1`` and ``u_way0`` at FF::

    u_way1  hold       26.5  u_key_stage.upd_bucket[7]$_SDFF_PP0_/QN -> u_way1/bucket_q[7]$_SDFF_PP0_/D (other in)
    u_way0  hold       36.0  u_key_stage.upd_key[44]$_SDFF_PP0_/QN -> u_way0/key_q[44]$_SDFF_PP0_/D (other in)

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
     - 321.6
     - 130.4
     - 366.5
     - 363.5
     - 54.3
     - 36.0
     - 66.2
     - 48.3
   * - ``u_way1``
     - 197.2
     - 135.0
     - 303.2
     - 464.8
     - 99.3
     - 26.5
     - 65.6
     - 56.9
   * - ``u_way2``
     - 182.8
     - 77.3
     - 376.0
     - 467.3
     - 103.7
     - 72.8
     - 52.6
     - 55.2
   * - ``u_way3``
     - 183.3
     - 77.5
     - 453.8
     - 456.1
     - 106.7
     - 44.2
     - 59.1
     - 51.4

Hold buffers
------------

The buses across the boundary carry few hold repair cells. The key broadcast
and the update fields carry none. The only ones are 71 cells (6.3 um2,
0.18% of the top's 3,555.5 um2) on the outputs of ``u_way3``: 41 on the
result and 30 on the other outputs. The top's hold repair as a whole takes
4,290 cells, 8.87% of its cell area, close to the 10% limit. Of these,
3,184 feed the overflow bank (its stored keys and results, and its result
register), and the rest are spread over the register port (275), the merge
(269), the key stage (174) and the sequencer (106). If the limit is reached,
the bank is where to look, not the boundary.

.. list-table:: Top cells between the top's registers and each copy
   :header-rows: 1

   * - Copy
     - Buffers and inverters
     - Area (um2)
     - Hold repair cells
     - HB cells
   * - ``u_way0``
     - 689
     - 53.4
     - 0
     - 0
   * - ``u_way1``
     - 1,040
     - 81.0
     - 0
     - 0
   * - ``u_way2``
     - 1,131
     - 88.4
     - 0
     - 3
   * - ``u_way3``
     - 1,110
     - 87.0
     - 71
     - 3
   * - All, each cell once
     - 2,203
     - 178.3
     - 71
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
     - 149.4
     - 15.0
     - 342.5
     - 67.3
   * - ``u_way1``
     - 154.0
     - 5.5
     - 282.2
     - 75.9
   * - ``u_way2``
     - 96.3
     - 51.8
     - 355.0
     - 71.6
   * - ``u_way3``
     - 96.5
     - 23.2
     - 432.8
     - 70.4

Nothing fails. Hold into ``u_way1`` at FF goes first, with 5.5 ps left on
``upd_bucket[7]``, and a growth of about 25 ps would fail it. A shorter arm
loses on the other two checks instead. By the rule, 20 ps less leaves 28 ps of
hold out of ``u_way0`` at FF and 57 ps of setup into ``u_way2`` at SS.

The far leg
-----------

``u_way1``, in square C, has the longest legs in the top: the key takes
189.1 ps from its register to the copy's pin and the result 216.9 ps back to
the merge, against 80 and 140 ps for ``u_way0``. Its stages are traced from
its input port registers through the copy, and back from the result pins
through the top. The stage names are those of *Specification of the
exact-match slice*, section Lookup pipeline.

.. list-table:: Worst setup slack (ps) at each stage boundary of ``u_way1``
   :header-rows: 1

   * - Boundary
     - SS
     - FF
   * - Pins to E0, key register
     - 111.0
     - 249.9
   * - E0 to E1, broadcast into the copy
     - 177.8
     - 507.9
   * - E0 to E1, overflow search in the top
     - 33.7
     - 388.0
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
     - 303.2
     - 548.6
   * - E7 to E8, merge of ``u_way1``
     - 205.0
     - 519.7
   * - E7 to E8, merge of all sources
     - 163.8
     - 495.7
   * - E8 to E9, spare
     - 304.3
     - 559.4
   * - E9 to E10, result
     - 572.7
     - 694.0
   * - E10 to pins
     - 42.7
     - 286.8

The two crossings of the far leg keep 178 and 303 ps at SS, far more than the
stages inside the copy, so the far leg needs no spare stage, and E9 remains
available to another boundary.
The tight cycle is the one that the overflow search shares with the
broadcast. Its worst path, the key into the bank's result register, is the
top's worst setup path, and two hold repair cells take 54.4 ps of it::

    E0 to E1, overflow search        33.7  2, 54.4      u_key_stage.key_value[29]$_SDFF_PP0_/QN -> u_overflow_bank.data[22]$_SDFF_PP0_/D

More hold repair in the bank therefore comes straight out of this cycle. The
merge, where the bank's result meets the four ways, keeps 163.8 ps.

Unchecked
---------

- The far copy is chosen by its legs in the timing graph, because flat timing
  reads no placement. It agrees with the floorplan, in which square C is the
  farthest from the west pins.
- The arm growth changes only the delay of the arm's last wire. The slew at
  the copy's first clock buffer stays as routed.
- Hold buffers are known by the repair's names. A buffer that another step
  placed for hold is counted only with the buffers and inverters.
- The memories have a typical view only, so the E1 to E2 and E2 to E3 figures
  are estimates.
- The failing cases (a copy renamed, one copy's inputs cut, one copy's
  outputs cut) were run by hand on edited copies of the top's netlist, and
  each ended with its FAIL line and exit 1. No make target runs them yet.
- The shift mode is not analysed.
