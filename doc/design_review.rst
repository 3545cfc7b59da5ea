Design review
=============

The plan was reviewed by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. Each row is a fault
that a case showed, with the fix that the plan took and the test or run that
covers it. Rows 10 to 12 come from a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Rule writes arrive every two cycles, but the walker's read-modify-write
       needs three or more, with one in flight. A second write is lost, or a
       backlog builds over a table load. A key that follows eight rule writes
       and a node write reads a row while its write is still pending, and
       misses.
     - serious
     - The decoder spaces rule-write beats by four cycles by holding the rx
       head. The rule port gives the read-modify-write priority over leaf
       reads, and a leaf waits in its context. Read-back queues behind
       earlier writes.
     - walker pipeline model; bench ``test=config`` (eight rule writes and a
       node write, then at once a key that needs row 6 slot 3; four writes of
       one row back to back, then a key that needs the last; a read-back
       right behind each write); main bench ``test=readback_between_writes``
       and ``test=leaf_behind_config``
   * - 2
     - A read takes a credit and is counted in the epoch counters, but its
       response carries no epoch, so the count never falls and the next
       ``retired`` write waits forever.
     - serious
     - Only keys are counted. Reads take a credit and never touch the
       counters.
     - configuration and epoch model (deadlock check, and a seeded fault
       that counts reads and hangs); bench ``test=rebuild`` (reads before the
       swap and among the retired writes, keys complete afterwards) and
       ``test=random``
   * - 3
     - Six-bit in-flight counters wrap at 11 and 12 contexts (66 and 72 in
       flight), so a retired write is released while old-epoch lookups still
       walk.
     - serious
     - Counters of ``$clog2(6*CONTEXTS+1)`` bits and an assertion that they
       never wrap.
     - RTL assertion; formal proof of the epoch tracker at 12 contexts with
       every credit used (``make proofs``); bench ``test=rebuild`` (swap with
       every context busy and ``tx_ready`` low, now at 12 contexts)
   * - 4
     - The kit's ``fakeram_256x64`` model ORs each write into the old word and
       gives X after a cycle without enable. A rewritten node keeps its old
       leaf flag, and the sweep leaves X in zero bits.
     - serious
     - The project's own overwrite models of both macros, behind the
       wrappers, in RTL and netlist simulation.
     - bench ``test=config`` (swept contents read back exactly; a leaf
       rewritten as an inner node with child base 0x0F3) and ``test=reset``
       (read-back in every deep bank and half after each reset); four-state
       runs of the bench in the simulator
   * - 5
     - ``rx_ready`` and ``tx_valid`` stay high in the first cycle of reset,
       because the synchronous reset clears the top one edge after the pin is
       sampled, and a flit taken at that edge is lost.
     - serious
     - Reset takes effect from the first edge that samples ``rst_n`` low, and
       ``rx_ready`` and ``tx_valid`` are gated by the first reset register.
     - bench ``test=reset`` (reset taken with ``rx_valid`` and ``tx_valid``
       high in mid-traffic and with a word taken at the first edge; no
       handshake from the next edge until ``rx_ready`` rises)
   * - 6
     - Rule channels of 14 um leave rows of 10 um after the 2 um halos, and
       rows under 14 um beside a macro get no taps on this flow.
     - serious
     - Channels of at least 18 um, so that rows are at least 14 um long.
     - floorplan check in CI (a tap in every row segment); sign-off placement
       at both levels
   * - 7
     - 53% utilisation read as cell area over the free area cannot be
       reached, because the SRAMs and pin channels set the outline.
     - serious
     - Utilisation as the floorplan and the sign-off report define it:
       cells, taps and macros over the core, with the outline set from the
       first synthesis.
     - floorplan check in CI (utilisation at placement start)
   * - 8
     - The latency table put the spine register on rows 2 and 3, while the
       text made rows 1 and 2 shorter.
     - minor
     - Only the far row passes the spine registers. Rows 1 and 2 take 40
       cycles and the far row 42.
     - bench ``test=latency`` (idle latency of each walker: 40, 40, 40, 40,
       42, 42)
   * - 9
     - The planned units give about 11,000 cells a walker at 8 contexts,
       against the estimate of 24,000.
     - note
     - The first synthesis counts the cells and sets ``CONTEXTS``, and the
       planned size is corrected if no value reaches the estimate. It gave
       10,268 cells at 8 and 12,092 at 12, so ``CONTEXTS`` is 12 and the
       plan states the measured size.
     - synthesis cell count in the run table
   * - 10
     - Key K of epoch 0 hits rule 5, and a swap makes epoch 1 current. With
       ``tx_ready`` low, K's result waits in its merge FIFO while epoch 0's
       counter, decremented on arrival, reaches zero. A ``retired`` write then
       gives rule 5 to another flow, and its response can leave before K's
       result, so software reassigns the action while K is still queued.
     - serious
     - The counter is decremented when the result leaves its merge FIFO for
       the tx register, the event that also returns the credit.
     - bench ``test=rebuild`` (key K hits rule 5, a swap, K's result held
       with ``tx_ready`` low, a retired write of rule 5, whose response must
       follow K's result); configuration and epoch model (order check, and a
       seeded fault that decrements on arrival and fails)
   * - 11
     - A key dispatched in epoch 0 reads a node after a later ``swap`` write
       has changed it, and returns a rule of the new subtree marked epoch 0.
       The plan did not say whether the epoch names the tree version.
     - minor
     - The interface document states that the epoch is the dispatch epoch
       only, and that a key in flight across a swap returns either tree's
       result. Software keeps both trees' rule indices valid until the old
       epoch drains.
     - bench ``test=rebuild`` (each result is the old or the new tree's)
   * - 12
     - The top's IR analysis reads each walker through its abstract and
       timing model, which carry no power, so the top grid would be loaded
       with the top's own cells alone and the 1.5% limit would pass at a
       tenth of the real current.
     - serious
     - Each walker draws its own sign-off power, SRAM figures included. A
       check of the project's own fails when the top's analysed total is
       below the sum of the parts, or when the two levels' drops add to more
       than 2% on a rail.
     - ``make ir-total`` on runs w-signoff-4 and t-signoff-2 (623.03 mW
       analysed against 8.52 mW of the top's logic and six walkers of
       102.42 mW; 1.78% on the worst rail)

Release 1.1 change
------------------

Release 1.1 adds the walker mask write, made as a functional ECO on the
released top. The change was reviewed in the same way, from the
requirements, the plan's description of the change, the interface document
and the units that it touches. The cases came from ordinary operation,
limits, mode changes and the budgets across the change. The plan was
changed for each row below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Every free site of the released top holds filler or decap, and the ECO
       keeps every released cell fixed, fill included. The six mask flops
       and their gates find no legal site near their nets, so legalisation
       fails or moves them far from the decoder and dispatcher.
     - serious
     - The fill is taken out of a window around the decoder and dispatcher,
       the new cells are placed there with every other cell fixed, and the
       window is filled again.
     - the ECO's sign-off placement and frozen checks; the ECO's run record,
       with the window and each new cell's distance from its nets
   * - E2
     - The top's twelve scan segments hold 366 and 367 flops, and the
       floorplan check fails when two differ by more than one. Six new
       flops in one segment make it 372 or 373 long.
     - serious
     - One new flop goes to each segment, the shortest segments first.
     - ``make eco-targets`` on the ECO's layout; ``make eco-scan-shift``
       through every chain of the ECO's netlist
   * - E3
     - The scan shift and four-state runs read the release's placed netlist,
       which the ECO never rebuilds. A new flop whose SI stays on its old
       net, or a mask register without its reset, passes both.
     - serious
     - Both runs read the ECO's final netlist, as steps of ``make signoff``
       after the ECO.
     - scan shift and four-state runs on the ECO's final netlist. Scan shift
       was seen to fail on a netlist with one new flop left out of its
       chain, and the four-state run, which sends keys after the sweep in
       release 1.1, on one with a mask register without its reset
       (``runs/eco_mask.rst``)
   * - E4
     - A ``[frozen]`` table that keeps placement and the clock tree fails on
       every retired cell, on the fill taken out of the window and on the new
       sinks, and the netlist and logic cannot be kept at all, because the
       function changes.
     - minor
     - Ports, pins, pin order, outline, placement and clock tree are kept.
       The retired cells and the new sinks are excepted, each group with its
       reason. The check counts no fill cell and fails an exception that
       matches no change, so the window's fill is not listed.
     - the ECO's sign-off frozen check
   * - E5
     - The release bench sends opcode 5 with random data as a bad opcode. On
       the ECO design that writes a random mask, and the bench's round-robin
       prediction fails on the next key.
     - minor
     - The bench patch draws bad opcodes from 6 to 15, and its round-robin
       prediction follows the mask.
     - the ECO bench's bad-opcode and round-robin checks (the bench's mask
       tests)
   * - E6
     - A new flop clocked from a walker's delay line, whose end arrives about
       300 ps early at SS and 195 ps early at FF, misses hold into the credit
       counters by about 100 ps at FF before repair.
     - note
     - The new flops hang on a leaf of the top's register tree below the
       row-1 tap.
     - the ECO's run record, with each new flop's leaf and its clock skew to
       the credit counters at SS and FF (``make eco-sinks``)

These cases of the change were worked through and found sound:

- 625 M lookups/s with one walker masked, where the node read port binds
  and neither the credits nor the merge do
- the round robin with its pointer on a masked walker
- a mask write at the head behind waiting keys, a waiting swap, a full
  response queue or a pending low flit
- the status 0 response as the point from which the mask is in force, and a
  mask of zero
- every enabled walker busy, and reset in mid-traffic
- one AND gate added on paths with 146 ps of setup slack (the ECO came out
  larger, 205 cells, because the released enables also serve unchanged
  registers, and its worst path has +140.5 ps, as ``runs/eco_mask.rst``
  gives)
- the reference of each equivalence check

A configuration of another name that includes the locked limits of the top
was found to pass the lock check, so the ECO's configuration needs no
locked file of its own and keeps its own goals.

Release 1.2 change
------------------

Release 1.2 is the 1.1 GHz speed grade: the function of release 1.1
implemented again at 909 ps as the levels ``walker_1100`` and
``sukhona_fc_1100``. The plan's section on the grade and the grade's limits
were reviewed from the requirements and the plan, with the budgets worked
again at 909 ps and the cases taken from limits and mode changes. The plan
and the limits were changed for each row below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Flat setup of the 1.0 grade was +96.6 ps at SS, about +6 ps at
       909 ps. Its worst paths are the walker's node loop (+97.3 ps in the
       walker's own run), not the paths across the walker pins (+224.3 ps),
       so moving the walker port share between the levels adds no slack.
     - serious
     - The walker's own paths are recovered in the layout, with 30 ps of
       setup aimed at both levels and flat. The walker input budget is the
       measured spine arrival at SS, with the uncertainty counted once. A
       further spine stage stays the last resort, as an RTL patch.
     - flat timing of the grade's routed levels in every mode and corner,
       both levels' sign-off, and the grade's record of paths by class
       before and after (``runs/grade_1100.rst``)
   * - G2
     - A pending row that opens every name would also let a regression of
       the 1.0 grade or of the 1.1 top be parked as open, so that
       ``make signoff`` prints OPEN for a released level.
     - serious
     - Pending rows name only the grade's levels, and release runs use the
       release bars, under which nothing may be open.
     - the release runs of the 1.0 grade and the 1.1 top within
       ``make signoff SIGNOFF_FLAGS=--release``
   * - G3
     - CI checked the grade walker early but not the grade top. A top SDC
       with port delays of 40% and 45% of 909 ps (364 and 409 ps) would pass
       CI and fail only at sign-off.
     - minor
     - CI also runs the early check on the grade top's synthesized netlist.
     - ``make ci-1100`` (``top-early-netlist``)
   * - G4
     - With the grade inside one ``make signoff``, an open item of the grade
       turns the whole summary, and ``make views`` could be taken to build
       the grade's views alone.
     - minor
     - The summary gives each grade's steps and each level's verdict, each
       grade has a target of its own (``signoff-1000``, ``signoff-1100``),
       and ``make views`` builds both grades in separate folders.
     - the ``make signoff`` summary, ``make views``
   * - G5
     - Goals written as the bench figure over 0.909 pass 749.93 M
       lookups/s, which the 1.0 goal of 750.0 fails.
     - note
     - The goals multiply the bench figure by 1.1.
     - the grade top's sign-off goals
   * - G6
     - Power rises by about 11%, not 10%, so the top's drop projects to
       1.61% and the walker's to 0.41%.
     - note
     - The top's straps are sized for at least 7% less drop.
     - the grade's IR runs and ``make ir-total`` on the grade
   * - G7
     - Found in the built flow after release 1.4: the top's clock tree
       settings exported the 1.0 GHz flow constraints as ``TOP_FLOW_SDC``,
       which ``post_cts.tcl`` sources before its repair, so from the clock
       tree on the grade top was repaired, routed and gated at 1000 ps, and
       only sign-off timed it at 909 ps.
     - serious
     - ``TOP_FLOW_SDC`` follows ``SDC_FILE``, and the grade top is laid out
       again from the clock tree on.
     - ``make flow-clock`` in both grades of ``make signoff``, seen failing
       on a build of commit e0e2a49

These cases of the grade were worked through and found sound: the top pin
budgets at 909 ps (479 ps for an input path and 429 ps for an output path
after the uncertainty), scan shift at 10 ns, hold at FF, the limits against
the plan, 825 and 687.5 M lookups/s, the bench clock at 100 fs precision,
and latency counted in cycles.

Release 1.3 change
------------------

Release 1.3 adds spare cells to both levels of the 1.1 GHz grade, so that a
change found after the masks are made can be made in the metal layers
alone. The plan's section on the spares was reviewed from the requirements
and the whole plan, with the cluster reach, the top's spare count, scan and
the release 1.2 rebuild worked through as concrete cases. The plan was
changed for each row below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Clusters only at the rule channels' mouths leave the channel logic
       out of reach. A rule channel is 18.5 um wide and runs 94 um north
       from its only mouth, so its muxes, rule register and comparators lie
       up to about 90 um from a spare, and a fix there would run a long
       wire through a channel within one M2 track of its capacity.
     - serious
     - Three clusters in each rule channel and one in each node channel.
       The targets check measures the largest distance from a standard cell
       to its nearest cluster and fails above 20 um, and the route gate
       must stay clean with the clusters in place.
     - ``make targets`` on the grade walker (``spare-check``), the grade
       walker's global route and its congestion map in the grade's spare
       record (``runs/spares_1100.rst``), the walker's sign-off
   * - S2
     - The top's south spares do not hold a change the size of release
       1.1. Two thirds of 35 clusters of nine logic gates is 207 gates
       against 199 logic cells of that change, and the mask logic alone
       needs twelve more gates once each AND becomes a NAND2 and an INV and
       each load-enabled flop a mux of AOI22 and INV.
     - serious
     - The cluster gains AND2, OR2, AOI21 and OAI21. Release 1.1's netlist
       difference is mapped onto the cluster's kinds, and the south region
       gets half as many spares again as that mapping needs.
     - the mapping and the count by region in the spare record,
       ``make targets`` (count by kind and cluster)
   * - S3
     - A spare flop that a later change uses is functional state outside
       every chain, which breaks full scan, and a scan check that exempts
       spares by name still passes.
     - serious
     - Spare flops are scan flops, created before the chains are stitched
       by location. They join the chains with SE on ``scan_en`` and D tied
       low, and a later change rewires D and Q only.
     - scan shift through every chain of both grade levels, with the spare
       flops counted in each chain's trace (``walker-scan-shift``,
       ``top-scan-shift``)
   * - S4
     - A release 1.2 rebuild without spares, checked once, can drift
       unseen. CI and sign-off build only the grade with spares, so an edit
       in a shared hook can change release 1.2's layouts while every check
       passes.
     - minor
     - ``make signoff`` rebuilds both grade levels with ``SPARES=0`` and
       compares their final DEFs and netlists with committed checksums of
       release 1.2's build, failing on any difference.
     - ``release-1.2-rebuild``, seen failing on a changed byte, in ``make
       signoff`` up to commit e0e2a49. Since the grade top is repaired at
       its own clock (row G7), it runs at that commit only.
   * - S5
     - The name pattern ``spare_c<cc>_<kind><n>`` gives ``spare_c07_nand21``
       for the first NAND2 of cluster 07, which reads as NAND number 21, and
       a check that counts by kind misses names of the other form.
     - note
     - The pattern is ``spare_c<cc>_<kind>_<n>``, as in
       ``spare_c07_nand2_1``, and a spare name of any other form fails the
       check.
     - ``make targets`` (the spare check counts by kind from the names)

Release 1.4 change
------------------

Release 1.4 adds the key mask read to the 1.1 GHz top as a metal-only
change on release 1.3's masks, made from its spare cells. The plan's
section was reviewed from the requirements and the whole plan, with the
interface, the release 1.3 hand-off and spare record, the decoder, merge and
queue RTL and the release 1.1 patch. The ordinary cases (a read after a mask
write, with the queue full, two back to back behind a low ``tx_ready``, a
reset with a response queued, between the two flits of a write, behind a
waiting key) were worked through and found to work as planned. The plan was
changed for each row below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A register that holds the head for the read puts a spare gate on
       ``head_pop``, which enables the rx register and drives the key, read
       and write issues into the dispatch register, the top's worst
       internal class with spares (+49.3 ps at SS). A spare AND2 there is
       37 to 52 ps before derate and wire, and release 1.1's edit of the
       same cone needed 13 added buffers and 3 resized cells, which a
       metal-only change cannot have.
     - serious
     - No register and no hold. Opcode 6 keeps the bad opcode's path, and
       the decoder encodes the mask in the response entry with status bit
       3 as its marker. The merge unpacks it. Only the push data and tx
       word bits 39:32 and 5:0 change, and each insertion point is budgeted
       from release 1.3's sign-off timing before the edit.
     - the insertion budgets and the timing by class before and after in
       the change's record (``runs/mask_read_1400.rst``), the change's
       sign-off at SS and FF, ``mask-read-flat-timing``
   * - K2
     - Incremental routing on the routed top moves neighbouring nets and
       clock trunks whatever their wire type. The south clusters' middle
       column stands over the clock trunk at x = 222.7 um, the frozen
       clock-tree key compares cells, places and sinks only, and a moved
       trunk would pass unseen against a spine FF bar with 1.4 ps to spare.
     - serious
     - The changed nets are routed in a scratch session from the DEF with
       every other net, clock nets included, held as special wiring, and
       spliced into the edited DEF. An own check compares every other net's
       wiring, pins and cells with release 1.3's DEF. The rerouted-net goal
       is the change's own list, and the frozen layers add M1, V7 to V9, M8
       and M9.
     - ``mask-read-wiring`` (seen failing on a moved segment, a changed
       clock via and a moved cell), the frozen check and its
       ``nets_rerouted`` goal, ``mask-read-spine-arrival``,
       ``mask-read-flat-timing``
   * - K3
     - The queue's head data is its storage at the read pointer whatever
       the count, and the storage has no reset. After four responses the
       empty queue's head can still show a mask read, so a select without
       ``response_valid`` would put a stale mask on a walker read's data.
     - minor
     - The merge's select is ``response_valid`` and the marker bit.
     - the bench case of four configuration responses, then a walker read
       whose data bits 5:0 differ from the mask
   * - K4
     - Without hand-off views of the changed top an integrator would get
       release 1.3's netlist, SPEF and Liberty beside release 1.4's GDS, and
       chip-level LVS would fail on the rewired spares.
     - minor
     - The changed top's views are built from its final database in a
       folder of their own.
     - ``mask-read-views`` and ``mask-read-views-compare``, listed in the
       integration notes
   * - K5
     - The grade's bench already has the twelve runs that sign-off allows,
       so a new run for the mask read would make the bench fail to load.
     - note
     - The mask read cases go into the existing runs.
     - the change's bench under ``signoff/sukhona_fc_1100_eco.toml``
   * - K6
     - The plan froze M1 while letting V1 change, but the frozen check
       counts a via under every layer that it touches. Each new VIA12 of a
       rewired pin is M1 wiring of its net, so release run s-7 failed
       ``layer/M1`` with 132 changes, every one a VIA12 of a changed net,
       while the GDS comparison found the M1 mask unchanged. Every
       metal-only change in ASAP7 rewires M1 pins, so that table could
       never pass.
     - serious
     - M1 stays among the frozen layers, and the table excepts the
       change's own nets by name, from a list generated from the mapping's
       net list and the two final DEFs and committed with its generator.
       Every other net's M1 stays frozen, and the GDS layer comparison
       holds the M1 mask of the whole top.
     - the change's sign-off with the except list (run t1500-signoff-1,
       frozen 14 of 14), ``mask-read-except`` (seen failing on a list that
       differs), ``mask-read-masks``, ``mask-read-wiring``
