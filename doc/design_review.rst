Design review
=============

Before design work, the plan of the slice was reviewed against the
requirements by working concrete cases through it. A second review then took
the repair, reset and parking rules that came out of the first. Each row below
is a failing case that was shown, with its severity, the fix now in the
specification or the reason for none, and the test or run that covers it.

Severity is high where the slice would give a wrong result, lose or duplicate
a key, or miss a target, and medium where a margin or a limit is at risk.
Every bench run named in the last column passes on the RTL of release 1.3.
A gap is a case that no run reaches.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With the input and output registers at the pins, a key captured at E0
       at the end of cycle *n* gives a result loaded at E11, on the pins in
       cycle *n* + 12, one cycle past the limit.
     - high
     - The key is captured in the hub and the result driven from the hub,
       within the port budgets. E9 is the one spare stage, and the latency is
       11 cycles.
     - bench run ``workload``, latency of every result. The partition's
       port budgets in its sign-off ``emt_way-signoff-1``, on the layout of
       ``emt_way-route-1d``. The top's
       clocks and budgets in its sign-off (``emt_slice-signoff-2``) and in
       flat timing of both levels (``emt_slice-route-2c``).
   * - 2
     - After five commands both FIFO pointers are at 5. A core reset alone
       zeroes the read pointer and the five commands run again. A register
       reset alone zeroes the write pointer and 123 stale words run as
       commands. A read pending at a core reset never completes.
     - high
     - Each reset is synchronized into the other domain and clears both ends
       of the FIFO and the read return. Nothing is acknowledged while either
       domain is in reset. A pending read completes after the reset with
       ``0xFFFFFFFF``. The 32 ns minimum covers the far synchronizer.
     - bench runs ``reset_core``, ``reset_reg``, ``reset_both`` and
       ``fifo``
   * - 3
     - After power-up about half of all random words are uncorrectable, so
       about 94% of bucket reads would fence their bucket and interrupt.
       Four-state simulation gives an unknown ``res_hit``. A gated register
       with a synchronous reset keeps its value while its gate is off.
     - high
     - Table initialization writes every entry in 256 cycles, all memories at
       once. Lookups before it ends are misses without a read, and updates
       wait. Clock gates are on during reset.
     - bench run ``registers``, lookups during initialization, and bench
       run ``reset_both`` from a random start state. Four-state reset
       simulation (``make reset-check``, in every CI run).
   * - 4
     - An insert of K chooses slot 0 of bucket 20 in way 2. The bucket is then
       fenced and K parks holding that slot. Repair moves key K1 into it, and
       K's replay overwrites K1. If repair moves had to obey parking instead,
       the engine and K would wait on each other.
     - high
     - A parked insert or delete keeps no slot and reads its buckets again on
       replay. Repair moves are never parked.
     - Murphi message model. bench run ``repair``, a parked insert
       replayed after the repair fills its buckets.
   * - 5
     - Only lookups raised a fence. An insert reading a bucket with a 2-bit
       error trusts a wrong valid bit and overwrites key M, or the sweeper
       clears M's slot unseen. Since lookups skip a fenced bucket, its hit
       bits stay clear and every sweep parks four age-outs there until the
       queue fills.
     - high
     - Every read (lookup, update, sweep visit, repair) fences on an
       uncorrectable entry, and its operation parks or goes elsewhere. The
       sweeper passes over fenced buckets.
     - bench run ``fence``, 2-bit errors met first by each kind of read.
       Murphi pipeline model.
   * - 6
     - Under high load, a fenced bucket's four keys find no free slot in
       another way and stay in the bank, while the scrub frees four slots
       that they never get back. Three such repairs fill 12 bank entries.
     - medium
     - Keys with no slot elsewhere are written back into the scrubbed bucket.
       The fence clears and the bank entries retire at one edge.
     - bench run ``repair``, every other candidate bucket full
   * - 7
     - The first floorplan drawing put the pin corners of A and C at the top
       and those of D and E at the bottom. With R0 and MY only, one master
       cannot have both, so two copies would route around a partition.
     - high
     - The master's pin corner is bottom-left. C and E are placed R0, A and D
       MY, and every corner faces the hub.
     - floorplan check of orientations and pin sides on each grade's
       placed top (``make check-slice``, in ``make signoff``). CI does not
       place the top and runs only the failing case (``make
       check-slice-case``).
   * - 8
     - At the fast corner a memory input must hold about 72 ps, and the
       launching flop gives 33 to 42 ps. A memory clock 30 ps early leaves
       hold short, and one 50 ps early on 40 ps of flop spread makes 90 ps
       of skew against the 80 ps limit.
     - medium
     - Memory clock pins arrive ahead of their driving flops, the flops stay
       within 35 ps, and both count in the 80 ps. The advance is derived in
       the specification, section Clocking: the read path needs none, setup
       into the memory bounds it at 70 ps, and hold at FF decides how many
       delay cells the memory inputs take.
     - skew script on ``emt_way-route-1d``: 56.0 ps at SS, advance 32.1 to
       35.5 ps at SS and 14 to 16 ps at FF inside the 0 to 70 ps window,
       3 delay cells on 552 memory inputs. Sign-off hold at FF, +12.0 ps.
   * - 9
     - A 105 um partition less four memories leaves 5,407 um2, but rows stop
       at the halos and leave about 4,436 um2, which 2,875 um2 of cells fill
       to 65% before the tree and repair.
     - medium
     - Utilization is cell area over row area. The partition is about 108 um,
       the die about 362 x 241 um.
     - utilization after global placement, 53.5% in ``emt_way-route-1d``,
       with the outline now 105.3 um and the die 349.92 x 233.28 um
   * - 10
     - The cell target counts placed cells, but the sizing parameter was to be
       tuned at synthesis. Taps, end caps, tree and repair buffers add about
       11%, so a netlist tuned to 98,000 cells would place near 110,000.
     - medium
     - The target counts placed cells without fill, decap and taps, summed
       over levels. ``OVERFLOW_ENTRIES`` is set from the first synthesis and
       placement.
     - placed cells in the run table, 15,931 for the partition in
       ``emt_way-route-1d`` and 24,236 for the top in
       ``emt_slice-route-2c``.
   * - 11
     - With the port registers at about 450 ps of insertion delay, a budget
       counted from the clock pin misses output setup by 65 to 140 ps and
       input hold by 155 ps.
     - none
     - Not a fault. Port budgets count from the mean clock arrival at the
       port registers, which the clock latency table publishes for the
       chip's tree, and the port registers stay within 5% of the period of
       their mean.
     - the partition's sign-off in ``emt_way-route-1d``. The latency
       table against flat timing (``make latency-check``, within 0.8 ps in
       ``emt_slice-route-2c``) and the top's sign-off.
   * - 12
     - Software cannot read a fenced bucket, so it cannot know which keys the
       bucket held. Key K hashes to the fenced bucket 5 of way 0 but is
       stored in bucket 9 of way 1. Loaded from the shadow store, K is moved
       into a free slot of another way and is then held twice. A key that
       software leaves out is lost.
     - high
     - Software runs ``LOCATE`` and loads only keys found in no unfenced way,
       and the engine drops a bank key that another unfenced way already
       holds. Still open: a key aged out earlier is still in the shadow
       store, is not found by ``LOCATE``, and is loaded and restored by
       repair. ``AGE_LAST`` and ``AGE_COUNT`` give age-outs by location, not
       by key, so software must refresh its shadow store from the age-out
       reports before it loads keys.
     - bench run ``repair``, a key held in another way loaded into the
       bank. The aged-out key stays open and is listed in the
       specification, section Repair.
   * - 13
     - A register reset alone reaches live core logic asynchronously. The
       core's end of the FIFO sees the write pointer jump in mid-cycle and
       runs a stale command.
     - high
     - Each reset enters the other domain through a two-flop level
       synchronizer, with assertion and release synchronous to the far clock.
       The far side stops its transfers as soon as its copy asserts, and the
       near pointer clears only after the far side can have seen the reset.
     - bench run ``fifo``, a register reset while the core takes commands,
       and bench run ``reset_reg``, the reset swept over a FIFO transfer.
       Four-state reset simulation (``make reset-check``).
   * - 14
     - An insert of K and then a delete of K park in that order. After a
       repair the insert replays, meets a new fence and parks again at the
       tail, so the delete runs first and K stays in the table.
     - high
     - The replaying update stays at the head of the queue until it
       completes. Only new updates enter at the tail.
     - Murphi message model. bench run ``repair``, an insert and a delete
       of one key parked, with a second fence met on replay.
   * - 15
     - An age-out of an entry parks. The entry is then hit and its hit bit
       set, a later sweep visit clears the bit, and the age-out replays and
       removes an entry that is in use.
     - high
     - The sweeper passes over every bucket index that a parked update can
       touch (the park map), so a hit bit set after the age-out was made
       stays set until it replays.
     - Murphi message model. bench run ``aging`` covers the sweeper passing
       over a parked insert's index. A parked age-out arises only when an
       age-out write is refused, which the bench could not provoke from the
       ports, so this case is a gap.

   * - 16
     - A lookup reads a bucket with a 2-bit error a cycle before a repair
       move's write to that bucket. The fence bit is set after the write
       has landed, although the table said a fence raised during an update
       refuses its write.
     - medium
     - Not a loss, because the shadow store holds the key and the bucket's
       repair handles it like any other. The interface specification,
       section Requests that meet, states that a write is refused only if
       the fence bit is set when the write is sent, and gives the window.
     - Murphi pipeline model, switch ``STRICT_FENCE_RACE``. No bench run
       aims a write at the window (gap).
   * - 17
     - Software loads the bank with its current value of a key, which
       includes an insert still parked, and a scrub drops a key whose delete
       is parked. Lookups then return the parked value before the queue has
       replayed.
     - medium
     - Accepted. The interface specification, section Parking and replay,
       states that until the queue has replayed a lookup can return any
       value between the one in effect and the last one sent.
     - Murphi message model, data check. bench runs ``repair`` and
       ``mixed``, whose model accepts every table version still open.
   * - 18
     - A fence event with the overflow bit names no bucket, so the lost
       bucket is never repaired. ``REPAIR`` of a bucket that is not fenced
       leaves the bank entries written for it valid, and lookups keep
       finding them.
     - high
     - The repair procedure in the interface specification, section
       Fencing and repair, now repairs every bucket of the way after an
       overflow, and clears with ``BANK_CLEAR`` the entries written for a
       bucket that ``REPAIR`` reports not fenced.
     - Murphi message model with the recovery. bench run ``fence``, an
       overflowed event and ``REPAIR`` of an unfenced bucket. The recovery
       itself is not run by the bench (gap).

   * - 19
     - The sign-off command's netlist simulation of the top fails every run,
       so the top has no netlist simulation, power or IR drop from the
       command.
     - high
     - Two address decode cells fed only by inputs that the bench wrote
       through a virtual interface were computed once, at time zero, in
       Verilator. The bench module now drives the inputs from its own
       process. The design is unchanged.
     - ``emt_slice-gatesim-1``, 24 of 24 items, and the top's sign-off
   * - 20
     - The partition's latency table and the top's clock estimates put the
       partition's port registers 64 ps (SS) and 40 ps (FF) later than flat
       timing showed, and the top aimed its registers with an offset
       measured in one flat run.
     - high
     - The table is taken without the constraints' driving cell on the
       clock pin and with the arms' transition there, the trunk is
       estimated at its routed wire values, and the delay line is sized
       again after the clock gates hang on it. The aims come from the
       table alone.
     - ``make latency-check`` (bound 2 ps, within 0.8 ps) and
       ``make latency-check-bad`` (a driven table, 20 ps off), run
       ``emt_slice-route-2c``
   * - 21
     - Flat timing read only the functional constraints, so the scan chains
       that cross the boundary, ``scan_en`` and the top's chains were timed
       only level by level.
     - medium
     - Flat timing runs the shift mode too, at SS and FF, and make signoff
       and the hand-off take both modes.
     - ``make flat-timing``: shift setup +638.5 ps, hold +11.3 ps at FF in
       ``emt_slice-route-2c``
   * - 22
     - The memory clock advance was short of the plan's 35 to 45 ps.
     - medium
     - The window is derived from the memory's timing (row 8). Nothing is
       short of it.
     - ``make targets-way``, run ``emt_way-route-1d``
   * - 23
     - Two open items claimed that the locked cell ceilings misstate the
       specification, and the specification still planned 98,000 cells.
     - low
     - The ceilings are twice the estimates by intent, so the items went.
       The planned size is corrected to the measured 88,000 and the size
       check holds to it within 5%.
     - ``make targets-slice``: 87,902 cells, run ``emt_slice-route-5``
   * - 24
     - The trunk, the arms and the top's branch route on the default rule.
     - low
     - A rule of double spacing on M5 to M7. The kit's width tables have no
       double width on M4 to M7, and the router wrote such a rule at the
       minimum width.
     - ``emt_slice-route-2``: rule kept on all but 24 um, arm capacitance
       3% lower
   * - 25
     - The layout tool was named in the slice's make file, and the clock
       scripts called the memory clock advance by a second name.
     - low
     - A neutral layout command set in the tool setup, and one term
       throughout.
     - read through the make files and the clock scripts
   * - 26
     - The top had no figure for its static drop. The sign-off
       configuration fed each rail on the other rail's M9 straps, and once
       fed right, square C's upper part, beyond the last bump row, dropped
       2.85% on VSS. The command's own analysis, which feeds each macro's
       current at the middle of its pins and counts 7.59 mW a register file,
       then found 2.88% at a register file and 2.66% at a partition.
     - high
     - Feed points on their own rails and modelled as 16 um pads, M8 and M9
       at 2 um with M8 every 6.25 um a rail, M7 every 5.4 um a rail, and
       each register file with its own M5 straps every 1.08 um.
     - ``make ir-slice`` (0.65% and 0.78%) and ``make ir-slice-bad``, and
       the top's sign-off drop check (1.51% and 1.49%), runs
       ``emt_slice-route-3``, ``emt_slice-route-4`` and
       ``emt_slice-signoff-2``
   * - 27
     - A scan chain ended on a register of a clock gate hung 76 ps before
       its aim, so the top's port skew failed by 28 ps.
     - medium
     - The gates are hung from the tree nets that arrive nearest their aim,
       not the nearest by distance; every gate lands within 12 ps.
     - the top's sign-off clocks check, ``emt_slice-route-4`` and
       ``emt_slice-signoff-2``
   * - 28
     - The README gave release 1.0 by a tag, and tags do not travel with the
       landed commits, so no checkout named the release.
     - medium
     - Each release is given by its commit id, with the commit that its
       design files come from, and the README says how to check it out and
       build it.
     - README, section Releases; run ``release-1.1``
   * - 29
     - The hand-off constraints of both levels sourced the sign-off
       command's helper file from this machine's install, which chip
       integration does not have.
     - high
     - Each level's constraints of each mode are written from its routed
       layout with the budgets resolved to plain delays, and the open static
       timer reads each file back alone, with no file of this machine's
       tools, before the hand-off.
     - ``make handoff-sdc-check`` and ``make handoff-sdc-check-bad``
   * - 30
     - The injection through the ports inverts only word bit 0, so the
       correction of any other bit in any slot went untested and a mutant of
       one comparator survived.
     - medium
     - The table memory's model flips chosen bits of one memory's read data
       from a package of the bench. The fence run flips each of the 128 bits
       in every slot of every way and checks the corrected answer and count,
       and makes two- and three-bit errors in every slot and checks the
       fence, its event and the interrupt.
     - bench run ``fence``, the sign-off fault ``correction_stuck``, and the
       mutants of ``emt_slice-signoff-3``
   * - 31
     - The top's grid left one VSS rail under the command FIFO without a via
       for 27 um (PDN-0257), because the memory grid's halo ended on that
       rail and cut the hub's straps there.
     - low
     - The memory grid's halo ends a row short of the rows' halo, so the
       straps cross that rail and via onto it. The warning is gone.
     - the floorplan log and the sign-off grid check of
       ``emt_slice-route-6``
   * - 32
     - 6.8% of the top's cell area was hold repair, most of it on the
       overflow bank, and two repair cells took 70.8 ps of the key stage to
       bank result cycle. The key stage and the bank's result registers
       arrive within 7 ps of each other, so that cycle needs no hold cells
       of its own; the cells sat on scan links between the bank's 16
       entries, which are clocked through separate gates and get little of
       their early and late spread credited back.
     - medium
     - The top's core chains take one clock gate's flops after another. The
       top's hold cells fall from 3,241 to 693 (1.6% of its cell area), the
       bank's scan links keep 5, and the key stage to result path has none.
     - ``make targets-slice``; runs ``hold-bank-1`` and
       ``emt_slice-route-6``
   * - 33
     - The sign-off command reported faults as not applicable at both
       levels, so no run showed the project's own checks still failing on
       a bad input.
     - medium
     - Each project check has a ``[[fault]]`` entry in its level's
       configuration that plants a fault in a copy of a built input, or in
       a copy of the RTL, and expects the check's own message.
     - the faults check of ``emt_way-signoff-3`` and
       ``emt_slice-signoff-3``
   * - 34
     - Two failing cases of the cross-boundary report had been run by hand
       and had no make target.
     - low
     - ``make cross-boundary-inputs-case`` and
       ``make cross-boundary-outputs-case`` cut one copy's inputs or outputs
       and must see the report fail.
     - run ``cross-boundary-1``
   * - 35
     - The latency table assumed 22 ps at SS at the partition's clock pin,
       but after the spare cells moved the partition's tree root 83 um of
       wire from the pin, its load rose from 7.7 to 10.9 fF and the arms
       delivered 27 ps, and the table missed flat timing by 2.2 ps.
     - medium
     - The partition's root buffer is moved beside its clock pin (1.2 fF),
       the table assumes the 14 ps and 7 ps that the arms deliver, flat
       timing writes the transition at each copy's pin, and the integration
       notes give the table's change per ps of transition.
     - ``make latency-check`` and ``make latency-sensitivity``; runs
       ``handoff-latency-1`` and ``handoff-latency-2``
   * - 36
     - With the spare cells in the hub, the first flop of chain 20 fell
       near its scan input, which no port buffering had reached, and the
       sign-off electrical check found the port meeting logic unbuffered.
     - low
     - The stitcher buffers every scan input of chains 16 to 20 that has
       no port buffer.
     - the top's sign-off electrical check, ``emt_slice-signoff-3``
   * - 37
     - A core reset empties a park queue that holds updates. If the
       queue-drained bit were set when the count falls, whatever the cause,
       a reset would raise an interrupt for updates that were dropped, not
       replayed.
     - high
     - The bit is set only by the queue's pop of its last entry. A reset
       clears the pointers, which is no pop, and the bit's next value is
       0 in a reset cycle even with the pop in it.
     - bench run ``park`` then ``drained`` (full and part-full queues),
       ``make eco-regs-check``, the four-state reset check on the patched
       RTL
   * - 38
     - A write of one to bit 5 in the cycle in which the queue drains could
       lose the new event if the clear won.
     - medium
     - The set wins, as for bits 0 to 4. The ports cannot make the two meet,
       because the sequencer runs register commands and replays one at a
       time, so the rule is tested at the register block alone.
     - ``make eco-regs-check`` (and ``-bad``); bench run ``drained`` with a
       clear just before and just after the last replayed update
   * - 39
     - The last parked update can leave as a replayed insert that finds the
       table full and is dropped, not only by a write.
     - medium
     - That pop drains the queue too and sets bit 5 with bit 2.
     - bench run ``drained``
   * - 40
     - In a trial of the ECO stage before run ``emt_slice-irq-drained-1``,
       which was not kept as a run record, the new load on the enables'
       select nets beside ``_16319_`` made the router add a patch to a third
       net, ``_06173_``, so 34 nets were routed again against the 32 that
       the ECO file touches.
     - low
     - The enable's select is taken from the read decode's ``_05721_``
       through a spare inverter, which leaves the router nothing to patch:
       32 nets.
     - frozen check and goal ``nets_rerouted``, ``emt_slice-irq-drained-1``
   * - 41
     - The ECO stage measured a spare pin's reach to the nearest other pin
       of the net, so two inputs of one spare on one net (an OAI22's B1 and
       B2) reached each other at 0.06 um whatever the distance to the net.
     - low
     - The reach is measured to pins of other cells only.
     - the stage's log, ``emt_slice-irq-drained-1``
   * - 42
     - The two new registers are spare flops on no scan chain.
     - medium
     - Stated as a known limit with the 84 stuck-at faults that scan leaves
       untested (integration notes, section Known limits). The functional
       bench covers both bits.
     - bench run ``drained``, ``eco-checks`` scan flush
   * - 43
     - The project's drop check added release 1.0's 0.49% for the
       partition, where the partition's own run gave 0.62%.
     - low
     - The check reads the partition's power and drop from its sign-off
       report and fails when the figure is missing.
     - ``make ir-slice-report-case``, fault ``partition_drop_missing``
   * - 44
     - The reference model returned from ``REPAIR`` of a bucket that is not
       fenced with no replay pass, and took ``IRQ_STATUS`` bit 3 as free,
       where the interface specification starts a pass at every repair end.
       An update parked by index behind a fenced head, then a repair of a
       bucket that is not fenced: the RTL's pass reads the head again, which
       the old model did not (``ERROR read 038: 00000002, expected
       00000001``, the corrected count of that read).
     - medium
     - The model sets bit 3 and runs the pass at such an end. The message
       model's rule was already so, and the rule's switch
       ``NOT_FENCED_NO_PASS`` fails no check at its size (specification,
       section Models of the update rules).
     - bench run ``park``, repairs that find no fence, with an insert and a
       delete
   * - 45
     - An update that waits at the FIFO head while a repair runs starts in
       the cycle after the repair ends, ahead of the repair's replay pass,
       where the specification (section Updates) puts the pass first. If it
       touches an index that the queue holds, it parks behind the pass's
       mark and stays parked with no fence until some later repair ends
       (``ERROR LAST 1, allowed mask 0001``).
     - high
     - None in releases 1.1 and 1.2. Release 1.3 counts every parked
       update as ready in the cycle in which a repair ends, so the pass
       takes the sequencer ahead of the waiting update (specification,
       section RTL changes after freeze). The message model shows the old
       order with ``make model-bad``.
     - bench run ``park``, phase ``pass_order``, which failed on releases
       1.1 and 1.2
   * - 46
     - The register reset synchronizer's second stage without its
       asynchronous reset: with ``reg_rst_n`` falling 1 ns after the edge
       that takes a write, the register side leaves reset one edge late and
       raises ``reg_ack`` at that edge. The outputs still fell by the second
       edge, which the bench accepted.
     - medium
     - No design change. Both resets are asserted asynchronously and the
       port acknowledges nothing in reset (interface specification,
       section Resets), so every run now fails an acknowledge that rises
       after ``reg_rst_n`` falls.
     - bench run ``reset_reg``, a register reset before the acknowledge
       edge, and the port check of every run
   * - 47
     - The register reset synchronizer's first stage stuck at one: the
       register side leaves reset one edge early, and the first ``reg_ack``
       comes at the seventh ``reg_clk`` edge after the release. The bench
       sent no request that early.
     - medium
     - No design change. The first acknowledge comes at the eighth edge
       (specification, section Clock-domain crossings and resets), which
       the bench now checks with writes held over the release.
     - bench run ``reset_reg``, a write held over the release and a write
       right after it
   * - 48
     - A fence map bank whose clock enable misses a clear, or one fence bit
       whose clear select is stuck: ``REPAIR`` leaves the fence, or clears
       another. The bench cleared fences in few banks and read a fenced
       bucket only right after it was fenced.
     - medium
     - No design change. After each way's code sweep, a repair in each of
       the four fence map banks, with every other fenced bucket of the way
       read before and after.
     - bench run ``fence``, a repair in each fence bank
   * - 49
     - A hit bit that no write sets, or a hit bit write decoded to the
       neighbouring bucket of its bank: the entry ages out at the first
       visit after its insert. The bench's aging run hit most entries
       before any visit.
     - medium
     - No design change. Every write of a valid entry sets its hit bit and
       an entry lives one full sweep without a hit (interface
       specification, section Aging). Fresh entries in every bucket index
       are swept in whole passes, with hits in other banks in the cycles of
       the visits, and must not age, and then must all age after one pass
       without a hit.
     - bench runs ``aging``, one visit after the writes, and
       ``registers``, aging by halves
   * - 50
     - The repair engine's target way mask losing a bit while it passes
       over a held key: the next key is moved into the wrong way.
     - medium
     - No design change. The test puts four keys of one bucket through a
       repair whose lowest other way is empty, and finds them in slots 0 to
       3 of that way.
     - bench runs ``park`` and ``repair``, keys moved into slots 0 to 3
   * - 51
     - Mutants that no output shows: a partition copy's syndrome register
       or fenced tag with another reset value, the pipeline tags and refused
       result without their resets, a hit map bank enable without its reset
       term, a lookup's hit set without its found term, one overflow bank
       entry's key reset value, the merge's lookup term stuck at one, a
       sequencer finish state reached from no command, and a hash bit that a
       copy does not select.
     - low
     - No test, because no port can show them; each reason is given under
       Weaknesses found by mutation below. The sign-off command proved the
       partition's reset mutants equivalent there.
     - none (listed)
   * - 52
     - The hit map bank clock gate on the inverted clock: the bank takes the
       same value half a cycle early, which no port shows.
     - low
     - No design change. A bench of the hit and fence maps alone checks
       that each gated clock rises only with a rising edge of the clock,
       that each gate takes its enable while the clock is low, and that the
       banks follow the maps' rules after every edge. It is the project's
       own check, so the sign-off command's draw still counts the mutant as
       a survivor.
     - ``make map-gate-check`` (and ``-bad``), fault
       ``map_gate_inverted.patch`` of the partition
   * - 53
     - A fence clear select aliased to a bucket of another bank.
     - low
     - The extra clear lands only in a cycle in which both banks are
       written, and a test would have to place a fence in exactly that
       cycle for every bucket, far beyond the bench's time.
     - gap (listed)

   * - 54
     - A register file's gate hung where its clock pin used to hang puts
       the gate's own delay, about 55 ps at SS, between the tree and the
       pin: the pin then clocks after its launching flops and the inputs
       lose their hold at FF, in both modes.
     - medium
     - Each register file gate is hung at its pins' aim less the delay from
       the gate's clock pin to its pins, measured where the tree left it.
       The command FIFO's write gate takes ``reg_clk``'s port net, since
       its aim lies ahead of the register tree. The pins arrive 33 to 46 ps
       ahead of their launching flops at SS and 17 to 27 ps at FF.
     - flat timing in both modes at both corners, hold +11.1 ps at FF
       (``emt_slice-route-7``)
   * - 55
     - With the gate hung ahead by the advance and its own delay, its
       enable must settle up to about 125 ps before the launching flops'
       edge. The park queue's read enable comes from the repair's end,
       the queue's ready and the job choice in one cycle.
     - medium
     - None needed: the path is timed as a clock gating check at SS.
     - flat setup +38.8 ps at SS, the worst of all paths
       (``emt_slice-route-7``)
   * - 56
     - The partition's input gate moves the flops that launch all 552
       memory inputs, against which the memories' advance is set, and the
       advance at FF had only 0.1 to 3.4 ps over the 20 ps that keeps delay
       cells off the memory inputs.
     - medium
     - The memories are hung after the gated groups are balanced, so their
       advance follows the gated launching flops. The input gate itself
       stays where the tree builder put it.
     - partition targets, advance 40.4 to 53.8 ps at SS and 19.3 to
       40.7 ps at FF, 298 hold cells (``emt_way-route-3``)
   * - 57
     - A gate adds a level to the deepest branches, against 49 ps left of
       the partition's 350 ps and 66 ps left of the root's 595 ps.
     - medium
     - None needed at the measured figures.
     - insertion 313.6 ps in the partition (``emt_way-route-3``) and
       536.7 ps from the root (``emt_slice-route-7``)
   * - 58
     - The partition's port registers are split over gated and ungated
       branches, and one merge gate serves the input registers of all four
       copies, which sit in three corners of the hub. Hold at FF across the
       boundary is at risk.
     - medium
     - The top's registers are aimed at the mean of the partition's port
       registers from the new latency table, and the merge gate is hung at
       its registers' aim.
     - flat timing of the four copies, hold +11.1 ps at FF, skew between
       communicating flops across levels 43.7 ps (``emt_slice-route-7``)
   * - 59
     - The interface specification said that an update parks when a parked
       update can touch a bucket of the same index, while the park map
       keeps an index until the queue empties: an insert sharing an index
       only with an update that has already replayed parks in the RTL and
       in the reference model, against the text.
     - high (text)
     - The interface specification, section Parking and replay, states the
       rule as the slice keeps it.
     - gap: no run sends such an insert, and the bench is locked
   * - 60
     - Neither Murphi model has release 1.3's job order, in which no
       command runs between two replays of a pass, and the models section
       still called ``pass_order`` open.
     - medium
     - The section says which order the models check and that release
       1.3's order rests on the bench. The models were not extended.
     - bench run ``park``, phase ``pass_order``; gap in the models
   * - 61
     - The mark's rules leave cases unstated: a head that meets a fence
       again, a full queue of 128, and a register access at the FIFO head
       when a repair ends.
     - low
     - The pointers are eight bits wide, so a full queue of 128 is not
       empty; a head that stays sets the mark to itself and ends the pass;
       a register access still goes first, as section Updates orders.
     - bench runs ``park`` (full queue, a head that stays at a fence) and
       ``fifo``
   * - 62
     - The text qualified the gated read data and match registers by their
       stage's tag. A lookup of a fenced bucket right after a corrected hit
       would then take the previous read's hit, result and correction.
     - medium (text)
     - The RTL qualifies them by the memory read tag, which a fenced
       bucket leaves low. The specification now says so.
     - bench runs ``fence`` (lookups of fenced buckets) and ``mixed``
   * - 63
     - A bank hit flag behind the bank stage gate would never clear, and a
       miss after a bank hit would merge as a hit with the old result.
     - medium (text)
     - The flags stay on the free clock and only the result is gated, as
       the specification now states.
     - bench runs ``repair`` and ``mixed`` (keys in the bank)
   * - 64
     - The specification said that the top holds ``upd_op`` at zero until
       initialization ends, while initialization sends ``SCRUB``.
     - low
     - Text corrected.
     - bench run ``registers`` (lookups during initialization)
   * - 65
     - "Clock gates are open in reset" does not hold for the register
       files' gates, whose enables have no reset term.
     - low
     - The specification states the exception. The files have no reset,
       and no access can come in the first cycle after either reset.
     - bench runs ``reset_core``, ``reset_reg`` and ``fifo``; the
       four-state reset check
   * - 66
     - The partition's chains, stitched by place alone, crossed between the
       pipeline's gated branches at almost every link, and hold repair put
       1,697 buffers into the partition, nearly all on scan inputs.
     - medium
     - The chains take each gate's flops one after another, as the top's
       do: 298 hold cells (1.0% of cell area).
     - partition targets and scan flush (``emt_way-route-3``)
   * - 67
     - The tree builder left the groups behind the larger new gates up to
       40 ps ahead of the ungated flops at SS, 54.4 ps of flop skew against
       the 35 ps budget, while its own estimate gave 17 ps.
     - medium
     - After the tree, a gate whose flops come out more than 6 ps early gets
       a buffer in front of its clock pin where that brings them nearer.
     - flop skew 32.8 ps at SS and 24.0 ps at FF (``emt_way-route-3``)
   * - 68
     - The stage registers of the partition, written under three gated
       clocks as arrays, read as memories with incompatible clocks, which
       stopped the sign-off's mutant proofs: the control draw fell to 11 of
       20.
     - medium
     - The stage arrays are packed, so that they read as registers. The
       proofs then run, and both levels pass the mutant bars.
     - sign-off mutants of both levels
   * - 69
     - The release's power bounds count the kit model's clock pin energy at
       every edge; the park queue's 13.0 mW is not the specification's 1 mW
       a file, and the partition's 2.3 mW is a bound on cycles in which a
       register keeps its value, most of which hold a lookup.
     - low (text)
     - The power record of release 1.3 gives each gain against its bound,
       with the gates' open shares.
     - ``runs/power-2.rst``
   * - 70
     - Global routing overflowed by one track on two M4 edges in the top's
       hub, where the new gated trees meet the delay line, and on one M3
       edge among the partition's hash gates beside its pin column.
     - medium
     - M4 is derated by 0.15 over the top and 0.05 around the delay line,
       and the partition places at a density of 0.60.
     - global routes of ``emt_slice-route-7`` and ``emt_way-route-3``, no
       overflow
   * - 71
     - On release 1.4's layouts at 769 ps only the capture edge moves, so
       every slack falls by 64 ps: partition +48.6 to -15.4 ps, memory
       enables +45.6 to -18.4 ps, read parity +42.7 to -21.3 ps and flat
       merge into the park hits +40.4 to -23.6 ps. The 40 ps memory lead is
       paid by the memory input paths.
     - high
     - The grade is laid out again at its own period with its own margins
       (specification, section Speed grades): a memory lead of 10 ps, a
       recovery floor of 30 ps, 10 ps kept for metal-only changes, and the
       layout tool's high effort. The RTL is unchanged.
     - ``grade-1300-trial``; the grade's sign-off, final setup +32.0 ps in
       the partition and +27.0 ps flat (``emt_way-1300-route-4``,
       ``emt_slice-1300-route-2``)
   * - 72
     - The flow sizes the partition's square again from the synthesized
       netlist, so a grade netlist that grows past the rounding headroom
       steps the side from 105.30 to 105.84 um and both die areas over
       their goals.
     - high
     - The grade names the released side, which the floorplan keeps. The
       grade's netlist would have given 104.76 um.
     - die area goals of both grade configurations; utilization 55.0% after
       global placement in the grade's targets check
   * - 73
     - The partition's budgets in its configuration were absolute (333 ps
       in, 500 ps out), while its constraints take 40% and 60% of the
       period, so at 769 ps every partition port fails the constraint
       check, and kept absolute, ``scan_out[2]`` falls to -24.1 ps.
     - medium
     - Every budget keeps its share of the period, rounded up: 308 and
       462 ps at the partition, 347 and 308 ps at the top's lookup, result
       and core scan ports. The shift mode keeps each level's base budgets.
     - the sign-off's sdc, constrained and port budget checks of both grade
       configurations
   * - 74
     - The crossing bound has no mode, and the top's shift constraints
       bounded their crossings at 833 ps, so the grade fails by
       construction.
     - medium
     - Both modes of the top take the crossing bound from the grade's core
       period (769 ps).
     - the sign-off's exceptions and timing checks of ``emt_slice-1300``
       in both modes
   * - 75
     - Editing the single design file to 769 ps would run the 1.2 GHz bench
       at the wrong period and move its power and recorded figures.
     - medium
     - The grade has its own design files at 769 ps, and the 1.2 GHz files
       stay at 833 ps.
     - the record check of the 1.2 GHz configurations; the 1.2 GHz routed
       DEFs equal to release 1.4's
   * - 76
     - A core reset clears the pop pointer, the return toggle and the held
       read data at the sixteenth core edge, at least 15 periods after the
       first: 12.50 ns at 833 ps but 11.54 ns at 769 ps. The register side
       sees the reset within three ``reg_clk`` edges (12.0 ns, counting a
       metastable miss), so at 769 ps a read acknowledged at that edge can
       take the cleared data, 0, in place of the real data.
     - high
     - The clear comes at the eighteenth edge, 14.1 and 13.0 ns at the
       earliest (specification, section Clock-domain crossings and resets).
       This changes the RTL of both grades, which are laid out again.
     - ``make reset-clear-check`` at both periods, and its bad case with
       the sixteenth edge at 769 ps; the bench's reset runs
   * - 77
     - The grade's top budgets are 347 ps in and 308 ps out, 28 and 25 ps
       less than the 1.2 GHz grade's absolute 375 and 333 ps, which a chip
       built for the first grade would assume.
     - none
     - The grade's budgets are the shares of its period that the grade's
       locked limits hold, and the integration notes give both grades'
       budgets side by side.
     - the sign-off's sdc and port budget checks of ``emt_slice-1300``
   * - 78
     - 45% of 769 ps is 346.05 ps and 40% is 307.6 ps, and the partition's
       60% is 461.4 ps. Rounded up they give 347, 308 and 462 ps, which ask
       more of the block.
     - none
     - None.
     - the grade's settings and configurations
   * - 79
     - Every crossing follows the functional period in both modes, and the
       shift budgets are the base's, but the specification still gave
       833 ps as the crossing bound.
     - low (text)
     - The specification gives both grades' bounds.
     - the sign-off's exceptions check of ``emt_slice-1300``
   * - 80
     - An unused file still held the partition's 1.2 GHz budgets (333 and
       500 ps), and the specification gave only 42 ps for the port
       registers' spread, against 38.5 ps at 769 ps.
     - low
     - The file is removed, and the specification's grade table gives the
       spread of both grades.
     - the sign-off's clocks check of both grade configurations
   * - 81
     - With a 10 ps lead at SS the memories lead by 2.5 to 9.3 ps at FF, so
       the shortest memory inputs need 11 to 18 ps of hold delay, and the
       targets check's 70 ps window at SS is wider than the grade's enables
       allow (about 50 ps).
     - low
     - The targets check takes the grade's window, 0 to 40 ps, and hold
       into the memories is judged by the sign-off at FF.
     - partition targets of both grades; the sign-off's hold at FF
   * - 82
     - The top's register files keep the 40 ps lead, while the
       specification's grade table gave 10 ps without naming the level.
     - low (text)
     - The table gives the partition's 10 ps and the top's 40 ps.
     - the top's sign-off setup at SS of ``emt_slice-1300``
   * - 83
     - The recovery floor counts 12 ps from the global route to extraction,
       while the top lost up to 13.7 ps in release 1.3, so a recovered top
       path could end 1.7 ps under the 10 ps kept.
     - low
     - The floor stays at 30 ps. The grade's top paths end far above it,
       and the specification says so.
     - flat setup at SS and the top's sign-off setup of the grade
   * - 84
     - The partition's timing view must allow the top's period, and the
       1.2 GHz grade's views give a minimum period of about 790 ps.
     - none
     - The grade's top reads the grade's own partition views.
     - the sign-off's slack of ``emt_slice-1300``
   * - 85
     - The grades share files (the tool include, the shared configurations),
       and a grade setting left in the shell would change the 1.2 GHz
       layout.
     - low
     - The 1.2 GHz grade sets the 1.3 GHz grade's flow settings empty, and
       every change to a shared file is followed by the 1.2 GHz grade's
       sign-off.
     - the release run of both grades
   * - 86
     - CI ran no equivalence, placed-design check or bench on the grade,
       and the lookup goal of 1,290 Mpps is met by 0.2 Mpps.
     - medium
     - CI runs the grade's placed check, equivalence and bench beside the
       1.2 GHz grade's steps.
     - CI
   * - 87
     - C1. The trunk cells cannot be both legal and fixed in a hard blockage.
       The trunk script placed them about a centre offset, off the site grid
       and in R0, and left placed, the legalizer moved them out of a keep-out
       (``emt_slice-1300-route-3b``, insertion 599.5 ps). The rebuilt delay
       line was made of new placed buffers.
     - high
     - Every trunk cell at the root, the rebuilt line too, is fixed in a slot
       on the site grid and a row, in the row's orientation, before any
       legalization. A check after the tree fails unless every trunk cell at
       the root is fixed inside the area.
     - ``make root-area-check`` and ``-bad`` (a buffer left placed, one moved
       out, another cell in the area); the grade's tree log (FLW-1024,
       ``emt_slice-1300-route-8``)
   * - 88
     - C2. The blockage was sized from positions that the flow does not keep.
       The rebuilt line's columns were offset from the branch, and the line's
       search had no cap at eight.
     - medium
     - One slot set serves the trunk script and the line's rebuild, each slot
       as wide as a BUFx16f, and the area is the slots' union and one gcell.
       The flow stops past eight buffers.
     - ``make root-area-check``; the grade's tree and global route logs
   * - 89
     - C3. Made live, the M4 region derating around the root takes a further
       track beside the root, and read at the floorplan it puts the root at
       (52.65, 0).
     - high
     - The region derating is removed. It never applied, because the
       floorplan reads the settings before the root exists, and the 1.2 GHz
       top rebuilt without it gave its release DEF ``eaa51727`` again.
     - the 1.2 GHz top rebuilt at commit ``9a8017e``; the grade's global
       route with no overflow (``emt_slice-1300-route-7`` and ``-8``)
   * - 90
     - C4. Laying the 1.2 GHz top out again risks its power goal, which
       release 1.5 meets by 0.03 mW.
     - medium
     - The root area and the narrowed halo are settings of the 1.3 GHz grade.
       The power recovery's fix (rows 106 to 108) moved every layout
       of both grades, so the 1.2 GHz grade was laid out and signed off
       again. Its slice then missed the power goal, 132.30 against 132.2 mW,
       until release 1.8's partition clock tree (row 116) took it to
       131.09 mW.
     - the 1.2 GHz power figure of ``release-1.8``
   * - 91
     - C5. The register port's input hold was asked at FF only, while run
       ``emt_slice-1300-route-3b`` missed it by 54.0 ps at SS and 34.4 ps at
       FF.
     - low
     - Flat hold is judged at SS and FF, and the clock latency table gives
       ``reg_clk``'s arrival at the port's registers against the port's mean.
     - flat hold at SS and FF of the grade (``emt_slice-1300-route-8``); the
       latency table check
   * - 92
     - R1. The M4 region derating is removed for both grades, and at a lower
       M4 capacity the 1.2 GHz top could overflow.
     - none
     - Not a fault. The block never ran in either grade, since the floorplan
       reads the file before the root exists and global route does not read
       it again.
     - the 1.2 GHz top rebuilt with the block removed gave ``eaa51727``
   * - 93
     - R2. The error past eight delay buffers applied to both grades, and the
       line's search was not clamped, so registers 12.5 ps early with eight
       buffers would stop the flow although the last buffer's size could
       close it.
     - high
     - The search is clamped to one to eight buffers, and the flow stops only
       when eight leave the registers early by more than a buffer's delay.
       The 1.2 GHz grade's line of six is unchanged.
     - the 1.2 GHz top rebuilt before and after the change (equal DEFs
       ``c14cab41``)
   * - 94
     - R3. With three partition pins on one side of the root, the head slots'
       fallback gave two arms one slot, and nothing checked it.
     - medium
     - The trunk script stops when no head slot is free (FLW-1029), and the
       check after the tree fails on overlapping trunk cells. The head of
       ``u_way3``, whose pin lies north-west but nearer, takes the north-east
       slot, and its arm leaves north.
     - the grade's tree log; the check's overlap test
   * - 95
     - R4. Each hole in the blockage was as wide as a BUFx16f, so a repair or
       hold cell could fit beside a BUFx12 in the reserved area. An interim
       grade top had an OR2x2 and a BUFx3 there.
     - low
     - Each hole is as wide as the cell standing in it, the blockage is made
       again after the line's last buffer is sized, and the check after the
       tree fails on any other cell in the area.
     - ``make root-area-check-bad`` (intruder case); the grade's tree log
   * - 96
     - R5. A tap or spare inside the area would end under the hard blockage.
     - medium
     - None lies there: taps stand at 163.3 and 188.2 um, and the spares keep
       10 um off the root. The check after the tree fails on any other cell
       in the area.
     - the grade's tree log (FLW-1024)
   * - 97
     - R6. The 0.57 um margin is on neither the site nor the row grid, so the
       area cuts into the rows at 55.08 and 66.42 um.
     - low
     - Left as it is. The area loses part of two rows 8.3 um long.
     - none
   * - 98
     - R7. The root area case calls the check's procedures directly, and no
       target ran its second fault.
     - medium
     - The good case must print its pass line, and the bad target runs three
       faults. The head assignment and the line's limit are exercised only by
       the flow's own runs.
     - ``make root-area-check`` and ``-bad``; gap for the flow's own code
   * - 99
     - R8. The overflow count reads the gcell grid, which was not shown to
       hold the final route, and a grid never filled would pass.
     - high
     - The release 1.5 grade top's grid holds one gcell over, as its final
       incremental route reported, where its first route had three edges
       over, so the grid holds the final route. An empty grid stops the check
       (FLW-1032).
     - runs ``emt_slice-1300-route-5`` and ``-6``, which the count stopped
       (FLW-0990)
   * - 100
     - R9. With a 1 ps tolerance an endpoint can end at 29 or 39 ps, under
       the floors' derivation.
     - medium
     - The tolerance is stated in the specification, section Power recovery.
       The setup kept for metal-only changes is judged on the routed layouts
       by the targets check.
     - the targets check of both grades
   * - 101
     - R10. A buffer put back after hold repair was not legalized.
     - medium
     - A put-back after hold repair calls for legalization, and the stage now
       legalizes once at its end.
     - the grades' global route logs
   * - 102
     - R11. The recovery's failing case adds its fault after every undo
       round, so the undo paths run in no test.
     - medium
     - Left as a gap. The undo paths ran in the layouts (FLW-0967 counts in
       the global route logs).
     - gap
   * - 103
     - R12. The ``fence`` phase hid the replay: the testbench placed and
       erased the keys itself, and the update's read slot was not observed.
     - medium
     - Fixed in the bench (section Weaknesses found by mutation, New tests).
     - ``fence`` run; the discarding and slipped-read copies
   * - 104
     - R13. A watched lookup hit left the model's hit bit clear, risking a
       false failure of the aging phases.
     - low
     - The model sets the hit bit of entries that watched lookups find.
     - ``aging`` and ``registers`` runs
   * - 105
     - R14. The 1.2 GHz grade did not clear the macro halo setting, so a
       shell setting could reach it.
     - low
     - The 1.2 GHz grade sets the halo to 10 um.
     - the grade's settings stamp
   * - 106
     - The released recovery took paths under its floor: a put-back buffer
       came back on new nets, estimates inside the incremental session
       lagged, swaps compounded an allowance of 0.05 ps, transitions spread
       through side inputs, and hold repair padded paths that met hold.
     - high
     - The recovery routes its edits before it judges them, tries removals
       without destroying nets, keeps each driver at its bound, undoes its
       own changes on late paths, and stops with FLW-0966.
     - ``make recover-check`` and ``-bad``; the four global route logs of
       ``release-1.6``
   * - 107
     - Sizing down by drive took wider cells for some functions, which
       overlapped their neighbours in a stage that legalized only what it
       changed.
     - medium
     - A size that takes more room is skipped.
     - the grade's global route log
   * - 108
     - On the 1.2 GHz top, 13 endpoints that started under the floor ended up
       to 2.5 ps under their own slack, with no change left on their worst
       paths to undo.
     - medium
     - The cones of endpoints under the floor at the start are held as built,
       so the recovery leaves their paths alone. Endpoints whose cones it
       left as they were are listed (FLW-0968) and stop nothing.
     - the 1.2 GHz global route log of ``release-1.6``
   * - 109
     - A ``REPAIR``, of a fenced bucket or not, cleared the hit bits of its
       bucket index in every unfenced way, because its first read was a
       sweep read. The next visit then aged out live entries, and the
       overflow procedure did so to the whole table.
     - high
     - A sweep clears only the slots in its mask. The sweeper's visit sends
       all four, the repair's read none.
     - ``repair``, phase ``repair_hits`` (run ``faults-1.7``); the message
       model's age-out check with ``REPAIR_READ_CLEARS_HITS``
   * - 110
     - A key loaded twice for one repair was written back twice, and one
       ``DELETE`` then left a copy.
     - high
     - The engine drops an entry whose key an entry that it already keeps
       for write-back, or leaves in the bank, holds, from the bank's compare
       in the read's slot.
     - ``repair``, phase ``repair_twice``
   * - 111
     - A key that a repair left in the bank could not be deleted, and an
       ``INSERT`` that stored it in a way left its old value in the bank.
     - high
     - An ``INSERT`` that stores the key, and every ``DELETE``, clear every
       bank entry that matches the key, for commands and replays alike. A
       ``DELETE`` of a key held in the bank alone gives ``LAST`` = 0.
     - ``repair``, phase ``bank_delete``
   * - 112
     - A register reset left a command held at the FIFO head behind a
       repair, a replay pass or initialization, and it ran after the reset.
     - high
     - The FIFO drops a head that the sequencer has not started when the
       core side sees the reset, and offers no head while either side is in
       reset.
     - ``fifo``, phase ``held_commands``
   * - 113
     - A key that a repair left in the bank, loaded again by software for
       the repair of another bucket, is held by two entries with two
       results. The engine compares only with its own bucket's entries.
     - medium
     - The procedure of the interface specification loads no entry for a
       key that ``LOCATE`` finds only in the bank (``LOCATE_RESULT`` bit 5),
       since lookups find it there, and clears only the entries that it
       wrote.
     - gap (the message model reaches it only at one slot a bucket)
   * - 114
     - ``scan_en`` was timed in no mode at the top: both modes held it by
       case analysis and the layout left it unbounded.
     - medium
     - The shift mode gives it a 4.0 ns input delay on ``core_clk`` and
       times its paths to the ``reg_clk`` flops from that edge, the layout bounds
       it by one core period from the pin, and the top's targets trace its
       tree, with a failing case.
     - sign-off's shift mode, ``make targets-slice``
   * - 115
     - Flat timing in the shift mode was written but never judged, and the
       top's floorplan check never ran on a delivered layout.
     - medium
     - The top's targets judge the shift mode's flat setup and hold, with a
       failing case, and ``make signoff`` runs the floorplan check on each
       grade's top.
     - ``make signoff`` (run ``release-1.7``)
   * - 116
     - The 1.2 GHz partition used 30.506 mW against its 30.5 mW goal. Its
       clock tree was BUFx12 alone, and most leaves drove 12 to 24 flops
       with twice the cell that they needed (1.27 mW in the tree).
     - high
     - The tree builder sizes the partition's buffers by load from four
       sizes at 1.2 GHz: 1.01 mW in the tree, 30.215 mW in all.
     - sign-off's goals (run ``release-1.8``)
   * - 117
     - The 1.3 GHz partition's flops spread over 36.7 ps at SS against the
       35 ps budget. The tree's root, moved beside the clock pin after the
       tree was built, drove its branches over 40 to 140 um of wire.
     - medium
     - At 1.3 GHz the root stays where its branches balance, driven from a
       buffer beside the pin: 20.0 ps.
     - ``make GRADE=1300 targets-way``
   * - 118
     - The power recovery stopped on the 1.2 GHz top: its second buffer
       removal took out a buffer that drove an earlier removal's loads, and
       the undo of that removal found no driver.
     - medium
     - Such a buffer is no longer a removal candidate.
     - the 1.2 GHz global route log of ``release-1.8``
   * - 119
     - On the 1.3 GHz top laid out on the new partition, flat timing at SS
       read two lookup inputs into the key stage at -4.9 and -1.6 ps of
       hold, 8.9 ps under what the layout's repair aimed at.
     - medium
     - The grade's layout holds the lookup inputs to a min input delay of
       -10 ps: +28.8 ps at SS.
     - ``make GRADE=1300 targets-slice``

Rows 1 to 11 come from the review of the plan, rows 12 to 15 from the second
review and rows 16 to 18 from the Murphi models, which are described in the
specification, section Models of the update rules. Rows 19 to 27 come from
reading the first whole sign-off of both levels, its runs and its open
items, and from the whole runs that followed. Rows 28 to 36 come from a
reading of release 1.0 and from the runs of release 1.1, rows 37 to 43
from the change of release 1.2 and a reading of release 1.1, and rows 44 to
53 from the bench's review after release 1.2: the replay after a repair that
finds no fence, and the survivors of the sign-off's mutant draws with their
default seed and with seed 7. Rows 54 to 65 come from a review of release
1.3's clock gating and replay order by a reviewer who had no part in the
change and worked from the requirements and the changed specification
alone, and rows 66 to 70 from release 1.3's layouts. Rows 71 to 75 come
from the review of the plan of the 1.3 GHz grade, and rows 76 to 86 from a
review of the grade's change by a reviewer who had no part in it and worked
from the requirements, the specification and the change alone. Rows 87 to 91
are the review of the plan of the clock root area (C1 to C5), rows 92 to 105
come from a review of release 1.6's change by a reviewer who had no part in
it and worked from the requirements, the specification and the change alone
(R1 to R14), and rows 106 to 108 from the trace and the layouts of the power
recovery. Rows 109 to 112 and 114 to 115 come from a reading of release 1.6
against the specifications, and row 113 from the message model at one slot
a bucket. Rows 116 to 119 come from the closure of release 1.8's layouts.
Rows 12 to 15 are
covered inside the bench runs named, not by runs of their own.

Weaknesses found by mutation
----------------------------

The sign-off mutation test draws 30 mutants over all modules and 20 more in
control logic at each level, and the bench must catch 26 and 14 of them. The
proofs model every register, so mutants that change nothing at the ports,
such as a gate's enable stuck at one, are proved equivalent and redrawn;
before the stage arrays were packed, the partition's control draw fell to 11
of 20 (run ``mutants-pack-1``, row 68). A survivor is listed below when no
port of the slice shows it, or when the test that would show it does not fit
in the bench's time.

Runs ``mutants-6`` (default seed) and ``mutants-seed7-2`` (``--seed 7``)
drew both levels on release 1.5's RTL with the bench of commit ``fac8698``
and the two phases below, which were not yet committed when the draws were
made::

    signoff run signoff/emt_way.toml --only design,bench,coverage,mutants --out build/m-way
    signoff run signoff/emt_way.toml --only design,bench,coverage,mutants --seed 7 --out build/m7-way

and the same for ``emt_slice``, one draw at a time on four cores. The
figures before the change come from run ``release-1.3`` (default seed, the
same draw, since the RTL is unchanged) and from the same command with
``--seed 7`` on the bench of ``fac8698`` in an export of that commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - All modules
     - Control logic
     - Before the change
     - Mutant check
   * - ``mutants-6``
     - ``emt_way``
     - 29 of 30
     - 18 of 20
     - 29 of 30, 18 of 20
     - 593 s
   * - ``mutants-6``
     - ``emt_slice``
     - 30 of 30
     - 19 of 20
     - 29 of 30, 19 of 20
     - 823 s
   * - ``mutants-seed7-2``
     - ``emt_way``
     - 27 of 30
     - 17 of 20
     - 27 of 30, 16 of 20
     - 749 s
   * - ``mutants-seed7-2``
     - ``emt_slice``
     - 28 of 30
     - 17 of 20
     - 28 of 30, 17 of 20
     - 988 s

Every bench run passed in these draws, at 1,191.1 Mpps, with 99.5% of lines
and 98.2% of branches covered at the partition and 99.5% and 97.5% at the
top. The same bench also passes the twelve runs of the 1.3 GHz
configurations (1,290.2 Mpps), which were run for the bench alone and are not
recorded as a run. The two phases add 20 us of simulated time to the
``registers`` run and 4 us to the ``fence`` run, about 0.4 s of wall time
each.

New tests
~~~~~~~~~

Each phase was seen to fail with its mutant applied by hand to a copy of the
RTL, and the draw that holds the mutant then counts it as caught.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Run
     - Phase
     - Mutant and failing line
   * - ``registers``
     - After the aging by halves, one bucket of each way is filled, with the
       buckets of the lower ways full, and swept in one whole pass, which
       ages nothing. One entry of each bucket is then looked up and the
       others are located, and the next pass must age exactly the located
       entries (``AGE_COUNT``, ``AGE_LAST``). Later lookups and ``LOCATE``
       must miss them. The reference model keeps the hit bits and predicts
       each whole pass.
     - The lookup tag of ``u_way1`` stuck at one from E3 on (top, default
       seed, a survivor since release 1.3):
       ``ERROR read 03c: 00000007, expected 0000000a``. Caught by
       ``registers`` in ``mutants-6``.
   * - ``fence``
     - With lookups in all but one cycle in 128, an insert and then a delete
       are sent early in a frame, so that the read takes that frame's idle
       slot and the write the next one. In between, a lookup of the key
       meets a 2-bit read flip in slot 0 of the key's bucket in way 0 and
       fences it. The write must be refused and the update parked, and the
       bucket's repair replays it. The model is told the bucket before the
       update is sent and parks the update.
     - The partition's refused result stuck at zero (partition, seed 7, new
       in this draw): ``ERROR LAST 0, allowed mask 0002``. Caught by
       ``fence`` in ``mutants-seed7-2``.

Before the ``fence`` phase no run refused a write, because a bucket that is
clean at an update's read stays clean until its write unless a memory word
changes on its own. The phase covers inserts and deletes. A refused
age-out (row 15) is still not provoked.

A review of the change found that the ``fence`` phase at first hid the
replay from its checks. The testbench added the inserted key to its shadow
store before the repair, so the repair wrote the key into place, and it
dropped the deleted key, so the scrub erased it. The phase also assumed that
the update read its bucket in the first frame's idle slot. The shadow store
now learns of each update only after its replay. After each repair,
``STATUS`` must show no parked update, and a lookup must find the inserted
key with its result and miss the deleted key, which the repair has meanwhile
moved into another way. Until the fence is raised, slot 0 of the bucket is
read with one bit flipped and no lookup reads that bucket, so
``CORRECTED_COUNT`` must rise by exactly one from the update's own read, and
the update must finish after the next frame's idle slot, in which its write
is refused. A copy of the sequencer that replays a refused update without
writing fails the phase with ``ERROR lookup 9831670880bea9e7bcc5 of cycle
54168: hit 0 fence 0 data 00000000, model [replay: hit 1 fence 0 data
5c00009f]``, and a copy whose reads wait a further frame fails it with
``ERROR insert: 0 reads of bucket ac before the fence, expected the update's
one``. The bench before the fix passes both copies. The model also sets the
hit bit of an entry that a watched lookup finds, which the aging phases
had left clear. The draws above were made before this fix.

Survivors
~~~~~~~~~

The survivors of ``mutants-6`` and ``mutants-seed7-2`` are all listed below,
with those of the earlier draws that these draws did not repeat. Only the
output gate's enable is new.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Survivor
     - Draws
     - Why no port shows it
   * - A hit map bank's clock gate on the inverted clock
       (``emt_clock_gate.sv`` line 10, banks 15 and 14)
     - partition, ``mutants-6`` and ``mutants-seed7-2``, every earlier draw
     - The bank takes each change half a cycle early. Only a lookup's hit
       that lands at the edge at which a sweep visit reads the bit, or at
       which an age-out write is sent, shows it. The interface
       specification, section Requests that meet, leaves the order free for
       a hit within 8 cycles of the age-out write, and the aging rules name
       no order for a hit that lands at the visit's own read. The maps' own
       gate check (row 52) catches it, but the command counts only its own
       benches.
   * - A hit map bank's clock enable without its reset term, or with it
       inverted (``emt_way_hit_map.sv`` lines 28 and 30, banks 9, 11 and
       12)
     - partition, ``mutants-6`` and ``mutants-seed7-2``, earlier draws
     - The bank keeps its hit bits through a core reset, but table
       initialization scrubs every bucket, hit bits included, before any
       read, and the sweeper waits for it.
   * - The reset of the partition's refused result (``emt_way.sv`` line
       542, ``core_rst_n`` stuck at 1)
     - partition, ``mutants-6``, earlier draws
     - The top's reset synchronizer holds the copies in reset for at least
       two ``core_clk`` edges, and the output gate, open in reset, loads the
       result from a tag that the first edge clears. Every use at the top is
       qualified by the operation's tag.
   * - A pipeline tag of a partition copy with another reset value: the
       fenced tag of ``u_way1`` and of ``u_way3`` and the lookup tag of
       ``u_way1`` (``emt_way.sv`` lines 297 and 299); earlier the syndrome
       register of ``u_way3``
     - top, ``mutants-6`` and ``mutants-seed7-2``, earlier draws
     - Each stage is shifted in from a stage that is reset, and every use is
       qualified by the read tags, which are zero for the first cycles after
       a reset. The command proves the same mutants equivalent at the
       partition; at the top its proof does not finish.
   * - A fence bit's clear select aliased to a bucket of another bank
       (``emt_way_fence_map.sv`` line 46: bucket 180's select with
       ``clear_bucket[7]`` stuck at 1, so that a clear of bucket 52 also
       clears it)
     - partition, ``mutants-seed7-2``, and the seed 7 draw with the bench
       after release 1.2
     - A port shows it, but only when a read fences a bucket of the aliased
       bucket's bank at the very edge at which the repair clears the other
       bucket, while the aliased bucket is fenced. One timed repair tests one
       bucket against one bank, so a way needs 512 of them, about 0.8 ms of
       simulated time, and a copy at the top four times that. This is far
       beyond the 40 s of all runs together (gap).
   * - A lookup's hit set without its found term (``emt_way.sv`` line 511)
     - partition, ``mutants-seed7-2``, earlier seed 7 draw
     - The set then also lands for a lookup of a bucket that is fenced or
       found uncorrectable by the same read. The sweeper passes over a
       fenced bucket, and its repair scrubs the hit bits before the fence
       clears, so the bits that the set leaves are overwritten before a
       visit reads them.
   * - The partition's output gate enabled in every cycle (``emt_way.sv``
       line 536, ``live_at[5]`` stuck at 1)
     - partition, ``mutants-seed7-2`` (new)
     - The answer registers then load in every cycle and fall to zero a
       cycle after each answer instead of holding. The top reads them only
       in the cycle after an edge that ends a lookup or an operation (*Way
       partition interface*, section Ports), so no port of the slice shows
       it. The proof sees it at the partition's own outputs.
   * - The found term of ``u_way0`` taken for sweep reads (``emt_way.sv``
       line 508, ``key_read_at[5]`` stuck at 1)
     - top, ``mutants-seed7-2``, earlier seed 7 draw
     - A sweep answer can then carry a hit, but the top reads only its
       candidates and fence bits, and the result ports show lookups only.
   * - The merge's lookup term or operation term stuck at one
       (``emt_merge.sv`` line 207)
     - top, ``mutants-seed7-2``, earlier seed 7 draw
     - Either makes every cycle asked, which changes the merged values only
       for a lookup presented during table initialization. That lookup is
       answered as a miss while the partitions answer nothing and the bank
       is empty.
   * - A finish state of the sequencer with a wrong bit
       (``emt_sequencer.sv`` line 469, ``S_DONE`` with bit 0 inverted)
     - top, ``mutants-seed7-2``, earlier seed 7 draw
     - The changed branch follows an age-out started by a command, and
       age-outs come only from the sweeper or a replay. Applied by hand at
       each of the four places that take the finish state, the change fails
       the bench everywhere but in the age-out's wait state.
   * - The reset value of one overflow bank entry's key
     - top, seed 7 draw with the bench after release 1.2
     - A key reaches an output only while its entry is valid, and the valid
       bit is set at the edge that loads the key.
   * - A hash bit of ``u_way3`` for another way's polynomial
     - top, seed 7 draw with the bench after release 1.2
     - Each copy selects its own hash by ``way_id``, which the top ties,
       and selects another only in reset, when the hash is unused.
