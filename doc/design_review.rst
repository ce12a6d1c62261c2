Muggyra-APC design review
=========================

The plan was reviewed with only the requirements at hand, by working concrete
cases through it and keeping only faults that could be shown with a failing
case (DR-1 to DR-11). A second round covered later changes to the
architecture (R2-1 to R2-6), the Murphi models added M-1 to M-4 and the
four-state check X-1. A third round covered the descriptor version halves
and the prefetch offer rule (R3-1 and R3-2). A fourth covered the clock gates
in front of the SRAM clock pins (R4-1 to R4-3). A fifth covered the plan of
release 1.3, which adds the register ``CTRL`` to a frozen base by a metal-only
change (CTRL-1 and ECO-1 to ECO-5), and a sixth the plan of release 1.4, the
950 MHz grade (SG-1 to SG-5). Faults found later, at the ports in RTL
simulation and by reading the constraints and budgets (F-1 to F-4), are
listed the same way. Every fix below is the one that
the specification now states. The last column names
the testbench run, CI check or model run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - At 0.5 lookups and 0.5 releases a cycle every slot is used. When every
       miss held the next operation in IS, releases too, both rates fell to
       0.476 at 10% misses and the queues grew without bound.
     - high
     - Only an operation that reads the tags or the descriptor SRAM holds,
       and only while the operation in WB writes one (not a refill). Issue
       puts a queued release-only operation in the slot two behind a lookup,
       a prefetch or a ``CFG_WRITE``.
     - workload (at least 20% misses, both figures at 0.5 or above), hazards
   * - DR-2
     - The descriptor SRAM has no write mask. Writes to adapters 6 and 7 in
       consecutive cycles both read word 3 before either wrote it, so the
       write to adapter 6 was lost. A lookup right behind a descriptor write
       used the old base.
     - high
     - CMP forwards the descriptor word from WB and WB2 when adapter/2
       matches.
     - config_traffic, hazards
   * - DR-3
     - Coalescing was decided in IS while issue picked the same queued
       release as a release-only operation, so the release was applied twice
       and a frame in use fell to zero pins.
     - high
     - The set is computed at ingress. Coalescing is chosen at issue select,
       and the matched releases leave the queue on the edge that loads IS.
     - hazards, model apc_pipeline
   * - DR-4
     - Misses in two sets in consecutive cycles both took fill tag 12,
       because the tag was marked busy with the tracker write in WB.
     - high
     - The tag is marked busy on the edge that leaves CMP.
     - hazards, model apc_pipeline (fails with the tag marked in WB)
   * - DR-5
     - Counting every register from the handshake to the output gives 9
       cycles for an idle lookup, not about 5, against the limit of 10.
     - medium
     - The request and response queues pass data through when empty. An idle
       lookup takes 6 cycles and the worst case without contention 8.
     - idle
   * - DR-6
     - A fill that completed with an error left its frame valid and never
       filled. Pollers waited for ever, the frame was never a victim, and
       eight such frames blocked the set.
     - high
     - Each frame has a failed bit, set by an error completion and returned
       by the queries. A lookup that hits a failed frame with pins answers
       ``ERROR``. A failed way with no pins is a victim.
     - errors
   * - DR-7
     - A core reset reset only the core side of the completion FIFO, so old
       entries were read again. A DMA engine that kept descriptors through a
       NoC reset completed a tag twice, and the second completion marked the
       frame of the reused tag filled early.
     - high
     - Either reset flushes both FIFOs. Each fill tag has a generation bit
       that is inverted on reuse and on resend, and a completion with a tag
       that is not outstanding or a wrong generation is dropped and counted.
     - core_reset, noc_reset, both_resets, model apc_protocol
   * - DR-8
     - With a synchronous reset ``sched_req_ready`` stayed 1 until the first
       edge after ``rst_n`` fell, so a request accepted on that edge was lost.
     - medium
     - Each reset is synchronized by three flops. The second flop clears the
       ready outputs of its domain and the third resets the logic behind them
       a cycle later, so no port accepts a transfer while its logic is in
       reset.
     - core_reset, noc_reset, both_resets
   * - DR-9
     - The age, pin and fill files stacked in one column were 95.2 um. With a
       2 um halo and 14 um of rows they needed 111.2 um, more than the core
       height.
     - high
     - Tags are split into a west and an east column with the age and pin
       files (76.8 um each), and the fill tracker moves to the north-east.
       Rows shorter than 14 um beside a macro are blocked, and the floorplan
       script fails when a column does not fit.
     - floorplan check in CI
   * - DR-10
     - At W = 170 um the gap between the register-file column and the
       descriptor SRAM was 8.6 um, which left 4.6 um of rows against the
       14 um rule.
     - medium
     - The descriptor SRAM stands back to back against the east column.
     - floorplan check in CI
   * - DR-11
     - A 40 um feed lattice against bands every W/4 = 42.5 um put 9 of the 12
       VSS points inside reserved M7 bands. VSS was fed from one column and
       dropped about 46 mV against a limit of 21 mV.
     - medium
     - Feed points are at x = 0, W/4, W/2, 3W/4 and W (all in the gaps
       between bands) and every 40 um in y, with VDD and VSS 20 um apart,
       all generated from W.
     - signoff ir, track account
   * - R2-1
     - After an adapter's descriptor was rewritten with a new base, its old
       pages stayed valid and kept hitting, so lookups returned pages of the
       old base.
     - high
     - Every write to a descriptor adds one to its version, and a tag keeps
       the version with which it was filled. A lookup hits only an entry of
       the current version. Pinned frames stay until released.
     - errors, config_traffic
   * - R2-2
     - After one failed fill a page answered ``ERROR`` for ever, even with
       no pins left on its frame.
     - high
     - A lookup that hits a failed frame with no pins and finds a free fill
       tag fills the same way again and answers ``MISS_FILLING``.
     - errors
   * - R2-3
     - A core reset did not count the descriptor waiting in the NoC port
       register. The DMA engine accepted it after the reset, and its
       completion was taken as the fill of the reused tag.
     - high
     - The port register keeps its descriptor through a core reset until it
       is accepted, and the NoC-side count includes a descriptor from the
       moment it enters the register, so its completion is dropped.
     - core_reset, model apc_protocol (fails when counting at acceptance)
   * - R2-4
     - One generation bit cannot reject every old completion after a NoC
       reset. A descriptor that the DMA engine keeps completes after the tag
       has been resent and reused, with the generation of the new fill.
     - high
     - The DMA engine must cancel every accepted descriptor while
       ``noc_rst_n`` is asserted (interface document, section DMA engine
       obligations).
     - noc_reset, model apc_protocol (fails without cancellation)
   * - R2-5
     - Reset assertion was asynchronous and sampled by running logic, so
       flops left reset in different cycles and a handshake could be half
       done.
     - high
     - Every reset is synchronized by three flops on assertion and release.
       The ready flops are cleared by the second stage and the logic by the
       third.
     - core_reset, noc_reset, both_resets
   * - R2-6
     - With a registered valid and a registered ready at an output port, the
       port register either sends a transfer twice or drops one when ready
       falls.
     - high
     - ``cmp_resp_ready`` and ``dma_desc_ready`` select the load of the
       output register in the same cycle, budgeted at 427.6 ps and 520 ps.
     - burst, workload
   * - M-1
     - A NoC reset cleared the write pointer of the completion FIFO before
       the core half had stopped. The core half saw the pointer move back
       and read an old entry as a new completion, whose tag and generation
       matched a current fill.
     - high
     - A FIFO half stops on its own reset and clears its pointer only once
       the other half is known to have stopped.
     - noc_reset (reset in each cycle of a transfer), model apc_protocol
       (fails without the handshake)
   * - M-2
     - The compute side kept frame 0 through a core reset. After the reset
       another key was given frame 0, so two keys used one frame, and the
       old release took the new owner's pin.
     - high
     - A core reset drops every pin. The compute side stops using every
       frame that it got before ``rst_n`` fell and sends no release for it.
     - core_reset, model apc_protocol
   * - M-3
     - A release that travelled with a lookup answering ``RETRY`` (for
       example with every fill tag busy) was lost, because such a lookup
       changed nothing. The frame kept a pin for ever.
     - high
     - The releases that travel with a lookup apply whatever it answers.
       ``RETRY`` and ``ERROR`` leave only its own pin, the tags and the ages
       unchanged.
     - hazards, limits, model apc_pipeline
   * - M-4
     - A lookup that reads the scoreboard after a completion takes the whole
       row from the lookup in WB, which read it before. It answers
       ``HIT_FILLING`` on a failed or filled frame and misses a victim.
     - medium
     - CMP forwards only the bits that WB and WB2 clear and takes every other
       bit from the row read at the end of IS.
     - hazards, model apc_pipeline
   * - X-1
     - The four-state check found ``cmp_qN_ans_filled`` and
       ``cmp_qN_ans_failed`` unknown after reset. The answer read the
       scoreboard at the registered frame whether or not the query was valid,
       so an unknown frame input reached the outputs.
     - low
     - Both answer bits are ANDed with the query's valid, and the interface
       says that they are 0 in a cycle without an answer.
     - four-state check (``make xcheck``)
   * - R3-1
     - While the retire sweep of adapter 42 runs, two writes of descriptor
       40 at version 127 arrive back to back. The first is refused with
       ``RETRY``, but WB still carries its written word with version 128,
       and the second write takes that word through the descriptor
       forwarding from WB. It answers ``CFG_DONE`` and stores version 129,
       so no sweep ever retires versions 0 to 127 of adapter 40. After 254
       more writes page (40, 0x404), filled at version 127 and never
       evicted, hits its old frame again. A lookup or ``CFG_READ`` right
       behind a refused write sees the refused word too, and a write to the
       other adapter of the pair (41) stores it.
     - high
     - CMP takes the descriptor word from WB only when WB writes it
       (``wb_desc_we``) and otherwise from the SRAM read, which the refused
       write left as it was. The select is the AND of two flops.
     - errors (``refused_write_behind``)
   * - R3-2
     - Prefetch offer rule. Worked with no fault found: hints behind the
       offer every cycle with a demand lookup every four cycles, a hint
       ahead of a kept offer and ahead of a new pick, a full queue whose new
       hint pushes out the offered last entry, ties in step, a hint out of
       order, a take or drop on the insert edge and quota changes on it.
       Hints that sort ahead of the offer every cycle still hold prefetches
       back until the stream pauses, as the specification states.
     - none
     - None needed.
     - prefetch (``hint_stream``, 0.25 a cycle or more)
   * - R4-1
     - Power on the sustained workload, from ``signoff`` on run r15: 53.21 mW,
       of which 25.2 mW is the SRAMs' Liberty clock-pin energy (1.345 pJ on
       each rising and each falling edge of the 11 macro clock pins, with no
       condition on the enable). Every pin was clocked on every cycle, so the
       fill tracker, whose write port is enabled 0.22 of the time, cost as
       much as a tag SRAM at 0.54.
     - high
     - Each wrapper clocks each macro clock pin through a clock gate enabled
       by that port's enable (``ce``, ``ren``, ``wen``), with ``scan_en`` as
       its test enable. A gated macro keeps its last read, as with its enable
       low, so no read data changes.
     - ``signoff`` power, bench, equiv and gatesim
   * - R4-2
     - The age file was read by every set operation (0.86 of the cycles),
       but a release-only or retire operation never uses the ages. Its read
       cannot simply be dropped, because CMP forwarded the ages of whatever
       set operation was in WB or WB2. A lookup, a release and a lookup to
       set 9 in consecutive slots would then give the second lookup the
       release's stale ages from WB, and the victim choice would use them.
     - medium
     - Only lookups and prefetches read the ages. Ages are forwarded only
       from a lookup or prefetch in WB or WB2 (``cmp_age_from_wb``,
       ``cmp_age_from_wb2``, registered one-hot selects as before), so the
       second lookup takes them from the first one in WB2. An assertion
       holds every age write to a lookup or a sweep. The pin file is read
       by every lookup and every release-only operation, and each of them
       writes the pins it read back, so its read stays as it was.
     - ``limits``, ``random`` (with the WB2 age select tied to 0 on a copy
       of the RTL, ``limits`` failed with 5 mismatches and ``random`` with a
       wrong victim)
   * - R4-3
     - A gate's enable must arrive before the gate's own clock edge, and the
       gate is clocked one stage ahead of the flops that compute the enable.
       Worked with the tag SRAM enable, which is the IS decode of the issue
       register ANDed with the hold from WB, and the fill tracker's read
       enable, which comes from the completion compare.
     - low
     - The enable paths are timed by ``signoff`` as clock-gating checks at SS
       in both modes, and the run record gives their worst slack.
     - ``signoff`` timing
   * - R4-4
     - Scan chain 9 ended on ``u_core_reset.stage[0]``, the first stage of
       the core reset synchronizer, so that stage fed ``scan_out[9]`` as well
       as its second stage. The flow meant to keep chain ends off every
       synchronizer stage, but its name pattern did not allow for the
       escaped brackets in the database's instance names and missed every
       indexed stage. The floorplan check used the same pattern. ``signoff``
       crossings failed it on a trial layout of the gated design.
     - medium
     - The pattern now takes the backslashes out of the name, in the stitch
       after placement, the reorder after the tree and the floorplan check.
     - ``signoff`` crossings; the floorplan check, with a bad input that
       moves the stage to the end of its chain
   * - CTRL-1
     - Software cannot stop prefetching at run time, and the change arrives
       after the base layers are frozen, so it must be built from spare
       cells. A full compare of the 12-bit address at CMP and again in WB
       would take about 14 of the spare gates near the directory.
     - medium
     - ``CTRL`` (0x824, bit 0 ``PF_OFF``) withholds the prefetch offer
       register, which acts on the second edge after the write leaves WB
       (specification, section Prefetch). CMP gives 0x824 ``CFG_DONE``. WB
       picks ``CTRL`` by address bits 11, 5 and 2 with the ``CFG_DONE``
       status, which only 0x824 of those addresses gets, so only CMP needs
       the full compare.
     - the patched bench's ``CTRL`` cases; ``equiv`` of the ECO's netlist
       against the synthesis of the patched RTL
   * - ECO-1
     - The tree, hold-repair and routing-ECO fixes of the base change its
       flow scripts and so its final database, its net names and the cells
       around the spares. Made after the freeze, they would void the ECO
       patch, which names pins and nets of that database.
     - high
     - The fixes go into the base before its run of record, and the freeze
       follows that run. The base's flow scripts and RTL do not change after
       it. The tree stage now times the tree in full after each slew split
       and puts a buffer ahead of each clock gate whose flops arrive over 15
       ps early; on r22's placement (r26) it split 20 leaves (r22: 71), left
       the gated flops within -14.8 to +17.5 ps of the ungated mean, and
       started repair from -51.9 ps of hold (r22: -94.9) with 1,569 hold
       buffers (r22: 2,175). Setup and hold repair at global routing run in
       incremental sessions of their own, since one session stopped with
       GRT-0228 in r25. The run of record r27 gave these figures again from
       an empty build folder; its tree record gives the leaves' arrivals in
       both modes and the hold buffers by unit and kind, and its timing
       ECO's first round repaired to +8.6 ps and routed to +10.0 ps (r22:
       +5.4 and -49.0).
     - the base's run of record, with the tree's skew, the hold buffers by
       mode and unit, and the first ECO round's routed slack in its record
   * - ECO-2
     - A spare AND on the prefetch valid in issue sits on the offer-to-take
       path, which crosses the die twice and ends at about 100 slot flops
       and two clock-gate enables. Run r22 left +6.0 ps there and the
       prefetch slot gates at +7.1 and +8.2 ps, and one AND2 costs 26 to 35
       ps at SS before any detour to a spare. No cell can be resized after
       the freeze.
     - high
     - ``PF_OFF`` acts on the input of the offer register ``offer_fresh``,
       which had 84.1 ps of slack in r22, one slot later than a gate on the
       slot. The specification gives the slot that results. The ECO is tried
       on a routed base before the freeze. On r23's base it took 88.5 ps from
       the offer register and 55.5 ps from WB status bit 0 (trial e25), so
       the base flow repairs those registers with 80 and 60 ps of extra setup
       margin, which sign-off does not read In the run of record r27 the ECO
       left the offer register at +68.0 ps and WB status bit 0 at +82.1 ps
       of setup at SS on extracted wires.
     - the trial ECO's timing and the run of record's paths through the
       change
   * - ECO-3
     - With the upper masks frozen, a new via between M3 and M4 changes M4.
       An ECO route also moves neighbours and clock trunks, and lowering the
       top layer on a routed database stops at old guides. A net that the
       change cuts or taps keeps wires on every layer it was routed on.
     - medium
     - The ECO names the layers it may change (M1 to M3 with V1 and V2) and
       routes in a session of its own in which every other net is held as
       fixed wiring. A tapped net keeps its wiring and gains a branch on M2
       or M3 from its own metal, and a cut net loses only the branch to the
       pin that it gave up, trimmed back no further than the allowed
       layers. Each tie cell keeps a load when spare inputs are taken off
       it, or it would count as removed. Held wires over the used spares
       left their pins without access in the trials on r23, so the used
       groups' tie nets, and the nets that draw over a used spare with a pin
       within 5 um of it, are routed again with the change when all their
       wiring lies on M1 to M3 (trial e25: 51 such nets, no violation left).
       A tie net with wiring on V3 or M4 is trimmed instead, and in trial
       e26a it kept a wire on the D pin of the used spare flop, which the
       splice's contact check stopped; the patch now takes its flop from a
       group whose tie net lies on M1 to M3. In r27, ``frozen`` passed
       14 of 14 items on the ECO against the base's final database.
     - ``frozen`` on the trial ECO and in the run of record
   * - ECO-4
     - The bench already has twelve runs, ``signoff``'s most, so a
       thirteenth for ``CTRL`` fails the design group. The ``limits`` test
       reads 0x824 as an unmapped address, and the random test draws
       unmapped addresses from 0x824 up.
     - medium
     - The ``CTRL`` cases join existing runs within their time, and the
       unmapped reads and writes move above 0x824.
     - the ECO configuration's design and bench groups in CI
   * - ECO-5
     - A testbench patch written together with the RTL change would test the
       RTL's own reading of ``CTRL``.
     - medium
     - The model and testbench patch is written from the specification and
       interface text apart from the RTL patch, and lands before it.
     - the order of the commits, and the bench's ``CTRL`` cases run against
       the patched RTL
   * - SG-1
     - With the bench of release 1.3 (the base's bench with the ``CTRL``
       patch) in ``tb/``, the ECO's source step applies that patch again and
       fails, so ``make ci`` fails, and with the RTL patch in ``rtl/`` too the
       ECO half of ``make signoff`` does not build.
     - high
     - One commit takes the bench, applies the ``CTRL`` RTL patch to
       ``rtl/`` and retires the ECO's patches, netlist patch, configuration,
       make targets, CI step and scripts. Release 1.3 builds from its own
       commit, with the bench and limits of its time.
     - CI on that commit (lock, design and bench pass)
   * - SG-2
     - The flow repaired the offer register and WB status against 80 and 60
       ps of extra setup margin, for the spare gates of a metal-only change.
       At 1.0526 ns the offer register's cone is the hint compare and the
       quota pick, and repair would chase margin that sign-off does not ask
       for.
     - medium
     - The margins left the flow with the ``CTRL`` RTL patch.
     - the flow's constraints (``flow/constraints.tcl`` sets no pin
       uncertainty) and the trials' repair logs
   * - SG-3
     - r27 went from +12.9 ps at placement to -140.1 ps on the tree before
       repair, -82.2 ps after global-route repair and -61.1 ps routed, and
       was saved only by its routing ECO. A trial 5% short of the period
       would lose the same.
     - high
     - Detailed routing starts only when setup at SS is at 0 ps or better at
       placement with ideal clocks and on the tree after repair
       (``flow/route.tcl`` stops otherwise). Placement now repairs setup,
       the tree stage repairs it to 10 ps of margin, and global routing is
       resistance-aware (r29: -32.1 ps before any repair, against -475.4 ps
       without the flag). Global routing repairs nothing, because every
       reroute after a resistance-aware route stops with GRT-0183, so the
       timing ECO repairs on the extracted wires (r29 routed at -25.7 ps).
       Its ``repair_design`` judges nets on placement estimates, so the ECO
       also splits each signal net whose slowest load is over 300 ps on the
       extracted wires (r29's first round left 62 pins over the 320 ps
       limit; trial t7 of the split ended with none).
     - the gate in ``flow/route.tcl``, seen to stop on t2's placement
       (-76.5 ps), and the stage table of each run record
   * - SG-4
     - A register ahead of the east response port moves the idle lookup
       from 6 to 7 cycles, and the bench, which checks order and outcome
       within windows, still passes.
     - high
     - No output moves by a cycle. ``make lockstep`` compares release 1.3's
       RTL with its ``CTRL`` patch against the current RTL on every output
       at every edge of its clock, over the bench's twelve runs and three
       more random seeds with both resets, and runs in CI.
     - ``make lockstep`` in CI, and ``make lockstep-case``, which fails it on
       a copy whose responses leave one cycle late (the bench passes that
       copy)
   * - SG-5
     - ``cmp_resp_ready`` selects the response register's next value in the
       same cycle. At 1.0526 ns the path has 427.6 ps less setup, and it
       took about 535 ps in r15.
     - medium
     - The specification's timing budget has the row. Each register that
       the ready steers takes its next value for both values of the pin,
       and the pin selects one of the two at the flops. On r27's final
       database at the new period the path had -48.9 ps (record m1).
     - the ``cmp_resp_ready`` kind of ``make endpoint-slack`` in the run
       records

   * - F-1
     - ``QUOTA[3]`` is written with 0 and 48 hints of tenant 3 fill the
       queue, then 20 lookups make every one of them late. An entry was
       picked only while its tenant was under its quota, and dropped as late
       only when picked, so tenant 3's hints stayed for good and the full
       queue dropped each of 20 later hints of tenant 1, which was under its
       quota.
     - high
     - A late entry is picked whatever its tenant's quota and dropped, since
       it can never be issued. Each slot registers its hint's late flag
       against the next cycle's demand step, so the pick starts from flops.
     - ``prefetch`` (``late_hints_at_zero_quota``: all 20 pages of tenant 1
       prefetched, ``HINT_DROP`` up by the queue depth; fails on the RTL
       before the fix), ``make lockstep``
   * - F-2
     - During a retire sweep with four lookups and four releases waiting,
       every retire operation counted as a writer, so a release went first
       in the slot two behind each one, whether or not it marked a way.
       Slots ran retire, lookup, release, release, and lookups got 0.27 a
       cycle, below the 0.375 that the known weaknesses gave.
     - medium
     - Retire operations are left out of the release-first rule. A lookup
       behind one that marks a way holds in IS for its cycle.
     - ``errors`` (``sweep_rates``: 0.517 lookups and 0.998 releases a
       cycle, at least 0.375 each; 0.273 lookups before the fix)
   * - F-3
     - The shift constraints sourced the reset ports' 1 ns bound and hold
       waiver from the shared file. With ``test_mode`` at 1 every internal
       reset comes straight from its pin, so the waiver hid synchronous
       paths, and the flow, which freed ``test_mode`` for repair, timed the
       bypass at 1 ns and stopped its routing gate on it (-31.6 ps into
       ``u_scoreboard``).
     - medium
     - The bound and waiver are in the func constraints only. Shift holds
       ``rst_n`` and ``noc_rst_n`` at 1 by case analysis, as the integration
       notes require of the tester, and the flow keeps ``test_mode`` at 0.
     - sign-off's timing and exceptions checks in both modes, and the
       placement of each run
   * - F-4
     - The integration notes shared the 3% IR-drop budget with the top level
       by one run's measured figures, while sign-off held the block to the
       whole 3%. At the higher power of 950 MHz a block drop near 2% still
       passed and took the sum past 3% with the top level's stated share.
     - medium
     - The specification gives the block 2.2% on each rail and the top level
       0.8%, and a sign-off goal holds the block's worst rail to 2.2%.
     - sign-off's ``ir`` check and the ``ir_drop_pct`` goal in the run of
       record (r31: 1.72% on ``VDD``, 1.86% on ``VSS``)

Surviving mutants
-----------------

The mutants check of ``signoff`` draws 30 mutants over all modules and 20
more in control logic. One draw left three survivors. Mutant 101 now fails
the ``prefetch`` run, and the other two change no port under the
specification's rules, for the reasons given here. Both stay listed as
survivors, and the check passes with them (29 of 30, 19 of 20 in control
logic). The draw on release 1.4's RTL (CI on e03381b) left survivor 1 in the
new release compaction beside 16 and 107 and passed. Survivor 1 now fails the
``hazards`` run. The draw on the reworked prefetch queue (CI on b4285b2) left
16, 18 and 28 over all modules and 110 in control logic (27 of 30 and 19 of
20). Survivors 18 and 28 now fail the ``limits`` run, and 110 is 107 drawn
again.

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 50

   * - Mutant
     - Change
     - Verdict
     - Test or reason
   * - 101 (control)
     - move condition of ``u_prefetch.g_slot[41].offered`` inverted
     - caught
     - The ``prefetch`` run has a third pass in which register reads keep
       issue busy while tenant 13's first hint is on offer, so the next pick
       is made beside a kept offer, with blocked hints above it and tenant
       13's other hints below. With the mutant, the run fails behind 40
       blocked hints ("prefetch 1 fetched address 0x02020ba2000, expected
       page 0xba1").
   * - 16
     - ``u_fill.u_tracker.ren`` stuck at 1 at the macro's ``ren_in`` (tracker
       read enable)
     - survives
     - The tracker's read clock gate takes its enable before the mutated
       pin, so the macro still gets a clock edge only on cycles where the
       design reads, and on those cycles ``ren_in`` is 1 anyway. The mutant
       changes no edge on which the macro reads.
   * - 1
     - ``u_release.popped[1]`` stuck at 0 in the one-hot prefix count of the
       release queue (release 1.4's compaction)
     - caught
     - ``popped[1][s]`` counts the releases taken from entries s-1 and s.
       With one of its terms at 0 the entry above gets no place in the
       compaction, so its release drops out of the queue (or a new release
       is written twice). The ``hazards`` run fills the queue with releases
       of unpinned frames and takes entry j alone or with j+1 by a lookup,
       15 patterns, and ``REL_UNDERFLOW`` must rise by 8 after each. Each of
       the 24 terms of slots 1 to 6, applied by hand to a copy of the RTL,
       fails the run (9 of them passed the bench before). The four terms of
       slot 7 feed only ``popped[3][7]``, which nothing reads.
   * - 18
     - bit 4 of tenant 13's ``INUSE`` inverted in ``inuse_value - 1``, which
       judges the quota when a prefetch's return and its fill's completion
       come on one edge
     - caught
     - The mutant puts the tenant back under its quota one edge late, so its
       next prefetch misses its slot. ``quota_return_slot`` in the ``limits``
       run holds tenant 13's one fill, lowers ``QUOTA`` from 2 to 1 behind an
       ``ERROR`` prefetch, leaves one slot open five edges later and sweeps
       the held fill's completion across the ``ERROR`` return, and the hint
       behind must take that slot. With the mutant it misses it.
   * - 28
     - bit 6 of tenant 10's ``INUSE`` stuck at 0 in ``inuse_value ==
       quota_next``
     - caught
     - The same one-edge delay when ``INUSE`` equals ``QUOTA`` with bit 6 set.
       ``quota_return_slot`` runs it for tenant 10 with 63 fills held at
       ``QUOTA`` 64, so ``INUSE`` reaches 64 with every fill tag in use.
   * - 107 and 110 (control)
     - ``test_mode`` stuck at 0 in the bypass of
       ``u_dma_bridge.u_cpl_fifo.u_rd_rst_back``, in the logic of
       ``u_dma_bridge.u_desc_fifo.u_wr_rst_back`` (drawn as 102 and 106 before)
     - survives
     - Synthesis merges the two synchronizers (same clock, same input). With
       ``test_mode`` high, the mutant makes the FIFO pointers clear three
       ``clk`` edges after ``rst_n`` falls and rises, instead of at once.
       The FIFO halves still stop at once, because their holds also take the
       core reset directly. The late release is hidden by the 256-cycle
       sweep after reset, during which no descriptor is offered. The late
       assertion shows only for a reset pulse of 2 or 3 cycles (tried on a
       copy of the testbench, where the mutant replays old descriptors),
       which is below the minimum reset pulse (interface document, section
       Resets seen at the ports). The ``core_reset`` run checks that the
       readies fall on the first edge with ``test_mode`` high, which the
       mutant does not change.

Known weaknesses
----------------

These were found by reasoning or by the models and are not fixed.

- While a retire sweep runs (up to 768 cycles after a descriptor write that
  crosses into the other version half, so at most once in 128 writes of one
  adapter), a retire operation that has waited three cycles goes ahead of
  requests and releases. With four lookups and four releases waiting, the
  ``errors`` run measures 0.517 lookups and 0.998 releases a cycle over the
  first 400 cycles of a sweep that ends about 500 cycles after its write,
  and fails below 0.375. Prefetches wait for the whole sweep. The workload
  run has no crossing write, so its sustained figures are measured outside
  sweeps.

- The fill generation is one bit, so a completion two uses of its tag old
  matches. This is safe only because the DMA engine cancels its accepted work
  on a NoC reset and completes every other descriptor once.
- A clock that is stopped for the whole of a reset pulse leaves its FIFO half
  unflushed. The minimum pulse rule excludes it.
- The tree builder clocks every clock gate earlier than its flops by the
  gated subtree, so gate-enable paths lose that time, and gated and ungated
  leaves without a common path get no pessimism removal. Run c3 needs 5,657
  hold buffers, most of them on functional paths and SRAM inputs.
- The bench's reset runs keep a release on offer while ``rst_n`` falls, which
  the interface document (section Resets seen at the ports) now forbids, and
  its reference model applies that release after the clear, as the port
  does. So those runs check a case outside the protocol, and no run checks
  that the compute side withdraws the release.
- The timing ECO's repair takes the wires off more nets than it changes: on
  r27's first round, 162 nets enter routing without wires against the 55
  that the repair reports, and 105 of the other 107 are on cells that it
  resized. Which command removes them was not traced (record e28).
