=============
Design review
=============

The plan was reviewed before design work against the requirements and the plan alone, and this
table keeps the result. Each finding is shown with the case that failed, its severity, the
fix that the specification now carries or the reason for none, and the test or run that covers it.
The bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - After a one-cycle fetch stall the compare and select worked on unknown read data, because
       the macros leave their read data undefined after an edge with the read enable low.
     - serious
     - The read enable stays high while the loop runs. On a stall the held block's row address is
       presented again through a 2:1 mux on each read address (about 1,105 ps at SS with OCV, an
       estimate on the typical macro model). The project's macro models drive unknown data on a
       low read enable.
     - ``bench run stalls`` (``+test=stalls +seed=2``), also on the synthesized netlist, and the
       four-state reset simulation
   * - R2
     - Wrong-path blocks kept their ids, since only updates freed ids. After a few redirects every
       id was taken and ``pred_valid`` stayed low for good.
     - serious
     - A taken redirect sets the allocator to ``redirect_id`` + 1 and frees every younger id,
       including the block taken in the redirect's own cycle.
     - ``bench run redirects`` (``+test=redirects +seed=3``), with the in-flight count checked
       after each redirect
   * - R3
     - An id was freed when its update arrived, so a queued update could read a checkpoint that a
       new block had already rewritten and train the wrong rows.
     - serious
     - An id is freed when its update has read its checkpoint, or when the update is dropped.
     - ``bench run queue`` (``+test=queue +seed=7``), trained rows compared with the reference
       model
   * - R4
     - With 32 blocks in flight the first block after a redirect found no id (about 200 cycles
       against the limit of 7), and a lagging count let fetch take a 33rd block over a live
       checkpoint.
     - serious
     - The in-flight limit is taken from registered state. Normal allocation stops at 31 ids
       counting the block in the block register, and the 32nd is kept for block m.
     - ``bench run limit`` (``+test=limit +seed=4``), with the redirect latency assertion
   * - R5
     - A later redirect for a block that an earlier redirect had already squashed restarted
       recovery on the discarded path.
     - serious
     - A redirect is taken only when its block was taken by fetch before the redirect's own cycle
       and is not yet freed, and, during a recovery, is not younger than the block under recovery.
       Any other redirect is ignored and counted.
     - ``bench run redirects`` (``+test=redirects +seed=3``), back-to-back redirects in both age
       orders and stale ids
   * - R6
     - A call that the target buffer missed left no return address at recovery, because the
       redirect carries neither the call block's start nor its length. Every return up the chain
       then mispredicted.
     - serious
     - Recovery of a call redirect pushes a placeholder marked with the block id. That block's
       update fills it when the update reaches the pin in the redirect's cycle or later. A return
       waits on a placeholder only while its id is in flight. Once the id is freed, a return that
       meets the placeholder takes its own target-buffer target.
     - ``bench run calls`` (``+test=calls +seed=5``), call and return chains from empty tables
   * - R7
     - Training formed the row of block j from j's own checkpoint, but j's exit is read with block
       j-2's index and history, so the row that was read was never trained.
     - serious
     - A retire window keeps the records of the last two updated blocks with valid bits. Block j
       is trained at j-2's index with j-1's path tag, and is counted and left untrained when a
       record is missing.
     - ``bench run training`` (``+test=training +seed=6``), compared entry by entry with the
       reference model
   * - R8
     - A circular history of 512 bits lost its oldest true bits to wrong-path appends, so after a
       rollback the folds removed wrong outgoing bits.
     - serious
     - The buffer holds 576 bits, 512 plus two for each block in flight, and its pointer is
       checkpointed.
     - ``bench run history`` (``+test=history +seed=8``), predictions compared with the model,
       which folds the true history
   * - R9
     - The return-stack push and history bits of the block taken one cycle earlier could not be
       bypassed from the block register, which by then held the next block. A one-block callee
       returned to the outer caller.
     - serious
     - The accepted block's effects are held in a one-entry register beside the select, and the
       loop and the hash bypass from it.
     - ``bench run calls`` (``+test=calls +seed=5``), one-block and two-block callees with and
       without stalls
   * - R10
     - Training had no source for the prediction metadata (way, provider, counters, useful bits),
       since ``pred_*`` carries almost none and the tables' read ports serve prediction.
     - serious
     - The 17 bits of metadata are written with the checkpoint, in its spare bits, and read by the
       update.
     - ``bench run training`` (``+test=training +seed=6``)
   * - R11
     - ``pred_valid`` left a register at the north, so a redirect registered at the south could
       not clear it in cycle 1. Fetch took a wrong-path block whose effects raced the restore.
     - serious
     - ``pred_valid`` is the offer register gated by the registered redirect valid (about 280 ps
       of the 402 ps available), so every registered redirect, taken or ignored, lowers it in its
       cycle 1. The block taken in cycle 0 is dropped by the core and its id freed, and the restore
       has priority over its effects.
     - ``bench run redirects`` (``+test=redirects +seed=3``), with the assertions that no block is
       offered in cycle 1 of any redirect, nor from cycle 1 of a taken one until block m
   * - R12
     - Channels of 10 um could not hold five hold buffers per write input plus the write
       registers (73% to 96% of their rows), and five per input added about 14,000 buffers.
     - serious
     - Three hold buffers per live write pin. Each channel's width is derived from its write
       registers and those buffers at 44% occupancy, 6.4 to 12.3 um. The hold-buffer estimate
       (486 to 1,165 buffers, on ideal clocks) is several times below that allowance.
     - run record place-01, with the channel occupancy and the hold-buffer estimate
   * - R13
     - The loop budget used SLVT delays and left out the path-tag leg. At RVT the loop takes about
       1,075 ps with OCV and leaves about 135 ps.
     - minor
     - The budget is restated from the kit's RVT figures, and the compare and select logic is
       planned in SLVT within the 28% share.
     - run record place-01, the placed timing of the loop at SS
   * - R14
     - The south-east corner could not be both the update registers' site and the ECO's
       low-density reserve, and base update pins spread over 93 um broke the rule that inputs are
       registered near their pins.
     - minor
     - The update pins are clustered within about 20 um of the corner in both revisions, and the
       reserve lies along the east edge north of the queue.
     - run record place-01, and the ECO revision's sign-off timing of the update inputs
   * - R15
     - The opening statement put the lookahead one block short.
     - minor
     - Restated so that block n's index, along the path through block n+1, describes block n+2.
     - None needed
   * - R16
     - Transfers sent in the first cycles after a reset pin rises reached logic still held by the
       synchronized reset.
     - minor
     - The first transfer taken is the one sampled at the third rising edge of the port's clock
       after its reset pin rises, and the tests use that cycle.
     - ``bench run core_reset`` (``+test=core_reset +seed=10``) and ``bench run ring_reset``
       (``+test=ring_reset +seed=11``)
   * - R17
     - A dropped update also spoiled the training of the update two after it.
     - minor
     - Covered by the valid bits of R7.
     - ``bench run training`` (``+test=training +seed=6``), a dropped update and the two after it
   * - R18
     - Conditional branches that a block passes not taken are never trained.
     - minor
     - None, because the tables describe block exits only. The interface states the limit, and
       ``update_not_taken`` is unread.
     - None

Second review
=============

A second review of the plan worked the cases below through the plan and the requirements. Each case
became a directed test, which was run on the design as it then stood (RTL freeze f0aa546) and again
after any fix. The last column names the test and says whether it failed on f0aa546. The other runs
failed there as well, because the ring header had changed, so only the directed verdicts count.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R19
     - A call that the target buffer missed is redirected and pushes a placeholder, and then an
       older block's redirect squashes it and restores the pointer below that entry's push. The
       return on the correct path meets the placeholder. The plan lets it wait for a fill that never
       comes. The design as it stood did not wait, because the id was no longer in flight, but once a
       later block was given the same id, a return that met the stale placeholder waited for that
       block's update and took its unrelated address.
     - serious
     - A placeholder is live from its push until it is filled or a redirect frees its id. The free
       kills it, also when the push falls in the same cycle. A killed placeholder is never filled and
       makes no return wait, and the return takes its own prediction's target.
     - ``bench run calls`` (``+test=calls +seed=5``), the squashed call with the older redirect six
       cycles later and in its cycle 1, and a sweep over every stack position. The case as written
       passed on f0aa546, the reuse of the id failed there.
   * - R20
     - The oldest block's call redirect and its update arrive together or one cycle apart, so the
       update is registered before recovery pushes the placeholder, and the return after the
       callee would wait for good.
     - serious
     - None needed. The fill is taken in cycle u+2, and a fill that meets the push in cycle 2 is
       pushed as a filled entry. The interface requires a block's redirect no later than its update.
     - ``bench run calls`` (``+test=calls +seed=5``), the update in cycles 0 to 3 of the call
       redirect. Passed on f0aa546.
   * - R21
     - An exception or interrupt has no block to name when every fetched block has retired. The
       redirect was ignored while the block register held a block, so the handler was never
       fetched.
     - serious
     - Exceptions and interrupts come from retire and name the oldest block not retired, which
       still sends its update with ``update_exception``. An exception redirect whose id is not in
       flight is a start, so with nothing left to name the core names the id after the last
       block that it retired. The plan's leak of the named id does not arise, because
       that block still retires, and no exit is appended for an exception.
     - ``bench run exceptions`` (``+test=exceptions +seed=12``), an exception on the oldest block,
       and interrupts with nothing in flight, with the last updates still queued and with the
       waiting block taken in cycle 0. The interrupts failed on f0aa546.
   * - R22
     - Two redirects from one block, the younger branch first, carry the same id. The second is not
       younger, so it restarts recovery, and the correct path is lost when they come in the other
       order.
     - serious
     - The interface forbids a redirect from an instruction younger than one of the same block
       that has already redirected. The design follows the later of two redirects for one block,
       which the rule makes the older branch.
     - ``bench run redirects`` (``+test=redirects +seed=3``), the older branch one to five cycles
       after the younger. Passed on f0aa546. The testbench checks its own stimulus against the rule,
       and the check was seen to fail on a stimulus that breaks it.
   * - R23
     - A second redirect before any retirement, with every id taken, gives block m the id of the
       oldest live block.
     - serious
     - None needed. Block m is offered only while the in-flight count is at most 30, so it waits
       until the oldest id is freed, and no two live blocks share an id.
     - ``bench run limit`` (``+test=limit +seed=4``), four redirects in a row with updates held
       back. Passed on f0aa546.
   * - R24
     - Every copy of the block has the same ring address in its netlist, so on a ring through
       several cores the first node takes every request.
     - serious
     - Nodes are addressed by position. A request carries a hop count, a node takes it at zero and
       passes it on with the count reduced by one otherwise, so every copy has the same netlist.
     - ``bench run ring`` (``+test=ring +seed=9``), the unit between two ring nodes of the
       testbench, with requests for each of the three. Failed on f0aa546.

Review of the 900 MHz speed grade
=================================

The speed-grade part of the plan and its proposed locked limits were reviewed against the
requirements, the plan and the released design's run records, working the timing, clock, power and
area budgets at 1.111 ns. The findings below changed the plan and the limits before the grade was
built. The last column names the run that covers each one and what it measured. Slack is at SS in
the sign-off command's timing unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - The plan's list of paths to close came from placement and left out the released design's
       worst path, ``pred_ready`` to a target buffer register file's read address (+30.1 ps
       routed at 1.25 ns), about -21 ps at 1.111 ns with 722 ps in; the direction tables' address
       path likely fails with it. Both end at macro pins, whose setup and wire no threshold voltage
       shortens.
     - serious
     - Both read-address paths are listed, the group list is taken again from a routed trial at
       1.111 ns, and the means named for them are the address mux and ``pred_ready`` buffer beside
       each macro group, or a later macro clock with its hold cost.
     - Run record grade-01, the first routed trial, with the worst path of each group. The repair
       after global routing closed both: +15.3 ps to a target buffer read address and +17.0 ps to
       a direction table's, +14.7 ps to ``btb.held_row_q[1]`` (the worst setup path); the flow's worst
       path to a target buffer read address has 8 of its 9 cells in SLVT. Neither the mux nor a later macro clock was needed. Hold at
       FF is +7.3 ps, on ``pred_ready`` to a direction table's read address, so a later macro clock
       would have cost hold on the same path.
   * - S2
     - In the shift mode ``scan_en``, given against ``ring_clk``, reaches the ``clk`` scan
       flip-flops under the crossing bound of one functional period. A bound moved to 1.111 ns in
       both modes leaves +4.5 ps at sign-off on release 1.1's layout and -1.5 ps in the flow, which
       does not time that path.
     - serious
     - Crossings are bounded per mode: the functional bound follows the functional period, and
       the shift mode keeps its own bound of 1.25 ns.
     - Run records grade-01 and release-1.2: shift-mode setup +242.2 ps (``scan_en`` to
       ``side.write_entry_q[0]``), and ``make grade-scan-enable-report`` +238.1 ps on the flow's
       extraction, to all 6,217 scan flip-flops and 73 clock gates. The functional bound is
       1.111 ns in the grade's effective constraints.
   * - S3
     - The proposed limits scaled the redirect and update budgets with the period (609 and 556 ps),
       which relaxes them by 76 and 69 ps, though the specification gives them as absolute times and
       only fetch as a share of the period; 720 ps for fetch was also 2.2 ps under 65%.
     - minor
     - Redirect 685 ps and update 625 ps unchanged; fetch 65% of the period, 722.15 ps, in and
       out.
     - Run record release-1.2: the grade's effective constraints carry 0.72215, 0.685 and 0.625 ns,
       and ``make check-views`` holds the models to those budgets (redirect inputs +194.6 ps, update
       inputs +207.3 ps, fetch outputs +110.5 ps at SS in the model).
   * - S4
     - The outline is fixed, so a synthesis at 1.111 ns that adds more than about 190 um2 of cells
       leaves the floorplan check's utilization band. Upsizing alone can do that.
     - minor
     - Threshold voltage first, which keeps footprints; the utilization is reported and held to the
       same band.
     - The grade's floorplan and scan rule check: 52.15% at the floorplan against 52 +- 1 (52.04% in
       the 800 MHz revisions), 54.91% routed (54.88%), SLVT 8.5% of the final netlist (run record
       grade-01).
   * - S5
     - The limits held the die only to at most 20,886 um2, so a smaller or reshaped outline would
       pass although the grade must drop into the ECO revision's slot.
     - minor
     - The die area is held to 20,885 to 20,886 um2, and the abstract check holds the outline and
       pins to the ECO revision's.
     - ``make check-abstracts``: the grade's outline and all 311 pins, the two supply pins included,
       equal the ECO revision's abstract; the die is 177.012 x 117.990 um, 20,885.6 um2 (run
       record release-1.2).

Review of the flush window and ring status
==========================================

The plan for ECO 2, to leave the RTL as it is for a flush request that meets the end of a sweep and to
state the window, was reviewed once against the interface document, the ring node's RTL on both clocks,
the sweep engine and the run record of the ring probe, working resets, back-to-back requests and reads
through the request and acknowledge loop edge by edge. It found no case in steady state in which a
request is lost, counted twice or merged into a sweep that had ended, and no reason for the node to
merge on its lagging copy of the busy flag. Its findings are F1 to F4.

The change itself was then reviewed once against the specification alone, by a reviewer who had no
part in it and saw only the specification, the interface document and the RTL change. It found no
failing case in the RTL and five minor faults in the new text of the interface document, F5 to F9,
which were corrected before the testbench runs of ECO 2 were recorded. Runs named ``ring`` and
``ring_reset`` are those of the patched testbench, in ``bench`` of ``callander_bpu_eco2`` (1.25 ns) and
``callander_bpu_900_eco2`` (1.111 ns).

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - After a ring reset, a flush request whose flip waits for the fresh bundles is followed by a
       second request. The second flip returns the toggle to the acknowledged value while the first
       is still in flight, so with the busy copy still 0 ``STATUS[0]`` reads 0 for about two
       ``ring_clk`` cycles while the first request's sweep runs.
     - serious
     - ``STATUS[0]`` also reads 1 while the launched toggle differs from the acknowledged one
       (ECO 2).
     - ``ring_reset``: two flush requests after ring resets of two and three cycles, at six offsets,
       with and without a ``STATUS`` read between. Four cases fail on the frozen RTL at both periods,
       none on the patched copy (run record ring-01).
   * - F2
     - A short ring reset during a sweep clears the busy copy to 0, and the first exchange after it
       waits for the synchronized acknowledge, so a ``STATUS`` read in the first cycles after the
       ring reset returns 0 while the core sweeps.
     - serious
     - The busy copy is set while the ring is in reset and refreshed at the first exchange (ECO 2).
       The interface document states how long ``STATUS[0]`` reads 1 after a ring reset.
     - ``ring_reset``: a two-cycle ring reset two to seven cycles after a flush request's data high
       flit, ``STATUS`` the first packet after it. Three cases fail on the frozen RTL at each period,
       none on the patched copy (run record ring-01).
   * - F3
     - The interface document said that a flush's sweep begins after the flush response has left,
       which is false when the header is sampled next to an exchange, and "reaches the core" is not
       visible to the master, so the window could not be stated.
     - serious
     - The clause is gone. The document states the window from the request's header in
       ``ring_clk`` cycles, both outcomes, ``STATUS[0]`` until the serving sweep ends, and the
       ordering table's row.
     - ``ring``: a second request one ring cycle at a time across the first sweep's last 40 ns and
       past its end, at each of the three loop phases; the window rule is checked for every flush
       request of the random runs in place of the old stimulus guard (run record ring-01).
   * - F4
     - The second sweep costs more than 130 cycles without hits, and the queued updates and the two
       after the last drop also go untrained, so counters 4 and 5 depend on the outcome.
     - minor
     - The document gives both counters' range for the second outcome.
     - As F3. The bench holds updates back while an outcome is open, so the counters agree exactly
       in both outcomes and the second outcome's ranges with updates are not reached (listed as a
       weakness in run record ring-01).
   * - F5
     - A request sent before the node's second exchange after a ring reset waits for it and is
       launched at e9 or e10, up to 75 ns after its header, so the four-cycle window did not hold for
       it.
     - minor
     - The document states an eight-cycle window for such a request, also in the ordering table.
     - The bench's window rule, which gives a request sent within 80 ns after a ring reset pin rises
       the eight-cycle window. No directed run places such a request near the end of a sweep.
   * - F6
     - With a stale busy flag from before a ring reset, ``STATUS[0]`` reads 1 one edge longer than
       stated (to e7 or e8, not e6 or e7).
     - minor
     - Corrected in Ring reset alone.
     - ``ring_reset``: back-to-back ``STATUS`` reads after six ring resets with no sweep; the largest
       time seen is recorded (run record ring-01).
   * - F7
     - Counter 4 can gain seven, not six: the update that reads its checkpoint in the cycle before the
       second sweep begins is counted too.
     - minor
     - Corrected to seven, with that update named.
     - As F4.
   * - F8
     - The erratum's first sequence also occurs with one packet between the two requests.
     - minor
     - The sequence now names the second header at e7, e8 or e9.
     - As F1.
   * - F9
     - A busy flag or counter snapshot can be up to two round trips of the loop old (5.5 cycles), not
       one; the text said one round trip of about three cycles.
     - minor
     - Both places now say two round trips, about six ``ring_clk`` cycles.
     - Window case of ``ring``, which polls ``STATUS`` until it reads 0 after each serving sweep.

Review of the compact derivative
================================

The plan for the compact derivative, the ECO 2 revision's function in the smallest 3:2 outline that
the floorplan rules allow, was reviewed by working the outline, the row gaps, the channels and the
select region at the plan's 65% utilization. Each finding changed the plan as its fix column gives.
The last column names the run that covers each one and what it measured.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - The plan sized a 3:2 core for 65% utilization. A macro row stands only on placement rows at
       which its pins meet their tracks, every 2.16 um, so the north gap is 7.44 or 9.6 um, and its
       146 nets need 9.6. At 65% the core is then too short for the 9.5 um gap over the checkpoint as
       well. The macro rows, the checkpoint and both gaps need about 105 um of core height.
     - serious
     - The outline is the smallest 3:2 die at which every floorplan rule holds, which the floorplan
       script finds by adding rows from the stacked macro heights up, about 164.0 by 109.3 um at about
       61%. The goal is a die of at most 18,000 um2.
     - Run record compact-outline: the search stops at 389 rows, die 163.998 by 109.350 um
       (17,933.2 um2, 14.1% under the ECO revision), 61.1% expected and 60.94% at the floorplan. At 388
       rows the gap over the checkpoint is 9.1 um against 9.5. The floorplan script takes no outline with a
       gap under its need, and the floorplan check holds the outline, the die area and the utilization (61 +- 1%).
   * - C2
     - Channels sized for one hold buffer a pin come to 6.38 um. Release 1.1 places the tag compare in
       the tagged tables' channels, which fill up to 27.4% of their 8.96 um rows before hold buffers
       (about 46 um2), and at 6.38 um the 44% cap allows 35 um2.
     - serious
     - Each channel is sized from release 1.1's placed occupancy of the same channel, the fullest of
       its kind, plus twice the hold buffers that the routed base put at its macros' write inputs,
       at 44%. The tagged tables' channels are 7.67 um.
     - Run record compact-place-01: at the first placement (density 0.60) the channels fill 15.3% to
       40.0% of their rows before hold repair, the tagged tables' 24.5% to 30.1%. Run record
       compact-closure, hold buffers by channel after the clock tree:
       in the final layout the hold buffers at each channel's macros' write inputs are 5, 33, 66 and 84 in the north row's channels west to east (sized for 34, 85, 85 and 34), 4 at the side lookup (14), 60 at the checkpoint (114) and 39, 42, 18 and 3 at the tagged tables (114 each); only the east edge channel holds more than it was sized for, and it is 16% full.
   * - C3
     - The plan's spare cells serve no function and take area in an outline that is meant to be
       small.
     - serious
     - None added. The derivative has no spare cells and no ECO reserve, and a change of function is
       made by building it again.
     - The floorplan check's item that no ECO reserve keeps cells off the east edge, and the cell counts
       of run record compact-01 against the ECO 2 revision:
       26,819 synthesized and 32,238 placed in the compact derivative, against 26,785 and 32,877 in ``callander_bpu_eco2``.
   * - C4
     - A 3:2 core with a 2.16 um margin on every side gives a 1.479:1 die, outside the floorplan
       check's 1% of 3:2.
     - minor
     - The die is sized at 3:2 and the core lies 2.16 um inside it: 163.998 by 109.350 um, 1.4998:1.
     - The floorplan check's outline item (run record compact-outline)
   * - C5
     - At 65% the select region narrows from 78.3 um to about 61 um, and its wires would need about
       135% of its tracks.
     - minor
     - At 61% it keeps 66.8 um. A global route with the congestion map
       (``make compact-congestion-map``) decides whether that holds.
     - Run records compact-place-01 (first trial) and compact-closure (final layout), the congestion
       map of each first global route (``make compact-congestion-map``). On the router's own adjusted
       capacity, which the map takes since release 1.5 (the first map read 3 to 11% more room), the
       final layout's select region has its worst gcell edge at 118% of the horizontal capacity and 94%
       of the vertical, the 99th percentile at 100% and 74%. The router counts 23 gcell edges one track over
       the adjusted capacity at the first route, all with free tracks, seven of them inside the
       select region at the foot of its logic and six on its west and east edges, and 9 after repair.
       Detailed routing left no violation, so the logic was not spread.

Review of the low-power revision
================================

The plan for the low-power revision, the compact derivative with its register-file clocks gated by the
macros' own enables, was reviewed against the register-file and clock-gate Liberty views. The review
recomputed the clock-pin power (2.152 mW a running pin, 94.7 mW for all 44), the stated macro power
(38.8 mW) and the leakage (2.84 mW), and found the bound of 113.0 mW and the expected 100 to 106 mW
sound, as it found the enables' timing, scan, the mode changes, both resets, the stalled fetch and the
drop. Each finding changed the plan as its fix column gives.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - A gate added in front of ``wclk`` delays the macro's capture clock by its own delay, 32 to 84 ps
       at FF and 68 to 199 ps at SS from the largest gate to the smallest, while the write registers'
       clock stays. Every write input loses that much hold, and two or three more buffers on each of
       the 544 inputs on one side of the north row need 1.9 to 2.8 um of channel that the fixed outline
       does not have.
     - serious
     - The gate takes the place of the macro's own clock buffer on ``wclk``, beside the pins and on the
       same net, and the tree brings ``wclk``, ``rclk`` and the write registers' clock to one arrival:
       an SLVT ``ICGx5`` on the gated pin and an SLVT ``BUFx5`` on an ungated one, both left alone by
       repair (specification, section Clock balance).
     - ``make tree-report`` on the final layout: the write registers' mean clock within 15.2 ps of
       ``wclk`` before or 15.9 ps after it at SS, 10.1 and 6.8 ps at FF (compact: 8.1 before and 25.8
       after at SS). Run record low-power-place-01: 286.3 hold buffers at the write inputs of the final
       layout against the compact derivative's 354.2, every channel but the west edge (36.3 against 34)
       within its sizing. Sign-off hold at FF +7.3 ps, at a target buffer write input (run record low-power-01).
   * - L2
     - The checkpoint is written for every block and read for every update, so its six gates would save
       little of their 12.9 mW, add 294 write inputs to L1's hold and delay the start of the history
       restore.
     - minor
     - The checkpoint's clocks stay ungated, and a pin whose enable is high in most cycles is left
       ungated.
     - Run record low-power-duty: on the workload the checkpoint writes in 76.8% and reads in 69.6% of
       the cycles, every gated pin's enable is high in 5.8% or less, and the duty count fails on a gated
       pin over 50%.
   * - L3
     - The plan took the read gates' enables from ``redirect_pending`` and the update queue's count,
       which need not equal the macro's read enable. A read in a cycle that the gate's logic missed
       returns the last read's data.
     - minor
     - Every gate's enable is the net on the macro's own enable pin, in the wrapper itself.
     - The locked testbench on the low-power copy in every sign-off run (12 of 12 runs, and on the synthesized
       and final netlists from three random starts and all ones), the
       equivalence proof against that copy (sign-off's equiv and rtl checks), and the sign-off fault that
       ties one write gate's enable low, which the bench catches.
   * - L4
     - At the side lookup both clock pins are gated, so nothing fixes their order, and a write after
       one mispredict can meet the next redirect's read of the same row, which the interface document
       says returns the old row.
     - minor
     - Each register file's two clock pins stay within 8 ps of each other at every corner, the
       specification's hold uncertainty, as they stand within 0.6 ps on the shared net of the released
       parts.
     - ``make tree-report`` at all 22 register files: pairs within 2.7 ps at SS, 2.3 at TT and 1.6 at FF,
       the side lookup's within 0.4 ps. It fails on a pair outside the bound, and was seen to fail on
       a compact layout with one ``wclk`` moved to the clock port's net (``tests/check_faults.sh``,
       "TREE FAIL", 265.7 ps at SS).

Review of the training and snapshot fixes
=========================================

The fixes of the sweep's training, of stale target buffer entries and of the counter snapshot's crossing
were reviewed against the requirements, the interface document and the fixed RTL. The review worked the
request and acknowledge loop edge by edge through core resets of every allowed length, ring resets at each
phase of the loop, overlapping resets and both power-up orders, and checked the stale count and the removal
against models of its own over 3 seeds of 200,000 cycles, with random resets, redirect bursts of up to 200
cycles and second sweeps over waiting updates. It found no torn copy of the snapshot (against 21 to 44 a run
on the frozen RTL), no flush started twice, started with no request or lost where the interface keeps it,
and every update trained or counted exactly once.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - The busy flag that an exchange loads in reset was taken from the core's busy flag, which the first
       edge of a reset has not set yet. A flush launched just before a two-cycle core reset, whose
       exchange falls on that edge, gave ``STATUS[0]`` = 0 for about 30 ns while the reset's sweep, which
       serves the request, ran.
     - serious
     - The busy flag of the snapshot keeps its reset term: it is loaded with the busy flag, the starting
       flush or the core reset.
     - The review's directed case reads 1 throughout with the fix. The ECO keeps the reset input of that
       flag's gate, and the routed netlists are proved equal to the fixed RTL.
   * - T2
     - The acknowledge has no reset, so in a four-state simulation of a netlist whose ring reset pin is
       held for the minimum of two periods, ``ready`` is unknown at the first edge after the ring reset
       and the unknown circulates in the loop; ``STATUS`` and counter reads then carry unknowns.
       Silicon is not affected, because the acknowledge takes the request's defined value within three
       core cycles.
     - minor
     - None. The project's own four-state reset check holds both reset pins for 30 ns and sees no
       unknown; the case stays listed.
     - ``make checks`` on every final netlist (reset check passes).
   * - T3
     - A row can hold one block in two ways, when a miss allocates a way before an earlier update of
       the same block has trained. A removal clears only the way that hit, so each further copy costs
       its own mispredict.
     - minor
     - None. The interface document states it under Training.
     - None.
