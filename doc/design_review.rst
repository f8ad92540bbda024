Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan. They worked concrete cases through it and reported faults that they could show. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Bench runs are named as the sign-off bench names them (``test=workload`` and so on). Identifiers O, L and B are ordinary operation, limits and mode changes, and budgets.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The host's hand-over between load and search (ownership write, then start, each through the crossing) plus its interrupt latency sits inside the 5,400-cycle limit and ends the search at about 5,459 cycles.
     - serious
     - Run after load: the core grants the loaded banks to the array and starts the program when the last word is written.
     - ``test=workload``, FIGURE search_cycles and the goal bench_search_cycles
   * - O2
     - The matching schedule reads the bank about 26 cycles in 72, so the matching program can't be the power-virus load, and the loader stops after 160 beats.
     - serious
     - A power-virus program with a bank read every cycle, and a loader refill mode.
     - ``test=virus``, which is the power workload
   * - O3
     - The Harris score can't overlap the search and its sums need 44 bits for Sxx x Syy.
     - moderate
     - Harris after the search, sums scaled to 12 bits, 12 x 12 signed multiplier, score clamped at zero in 24 bits.
     - ``test=workload`` and ``test=ops`` compare every score bit against the model, including saturated and negative cases
   * - O4
     - Static IR checked only at the typical corner: at SS a fixed 5 mW bank draws 11% more current against a 10% smaller limit.
     - moderate
     - The drop is judged at TT, SS and FF by the same limit.
     - sign-off ir at each corner (``-D corner=``)
   * - O5
     - The template beat order was ambiguous.
     - minor
     - Template beats in group order, one beat per feature.
     - ``test=workload`` with a distinct template per feature
   * - O6
     - 1,280 beats are not 1,280 cycles to the last bank write.
     - minor
     - The load figure counts accepted beats, and the tail counts against the search.
     - ``test=workload``, FIGURE load_cycles and the goal bench_load_cycles
   * - L1
     - The toggle handshake falls out of step after a reset of one side, replaying a write or seeing a phantom request.
     - serious
     - Re-alignment after each reset, ERROR for an access in flight at a core reset, ERROR while the core is not ready.
     - ``test=core_reset`` and ``test=host_reset`` at both toggle parities
   * - L2
     - With ``res_ready`` low through four passes, pass 5 overwrites pass 1.
     - serious
     - Free-slot count, ``COLLECT`` waits, FULL status and interrupt, skid buffer before the registered outputs.
     - ``test=backpressure``
   * - L3
     - A load and a program meet on one bank during a hand-over in flight.
     - serious
     - Ownership by request and grant, effective only when the owner has drained; RTL assertion on the bank port.
     - ``test=handover`` and the assertion in ``pea_row``
   * - L4
     - Streams can't realign after a core reset at beat 80, an early or late ``pix_last``, or a reset during a drain.
     - serious
     - Framing rule with a sticky error, records carry PE index and pass number, a cut pass is lost.
     - ``test=framing`` and ``test=core_reset``
   * - L5
     - A program-store write while the sequencer runs takes the fetch slot.
     - moderate
     - Such a write gets ERROR, decided in the core domain.
     - ``test=ahb_errors``
   * - L6
     - A synchronous reset behind registered ports accepts a beat in the cycle the reset starts.
     - moderate
     - ``pix_ready`` and ``res_valid`` cleared by the asynchronously asserted reset, clock-gate enables include the reset.
     - ``test=core_reset``, and the four-state simulation
   * - L7
     - Control registers copied across the domains disagree after a reset of one side.
     - moderate
     - Every register lives in the core domain only.
     - ``test=core_reset`` and ``test=host_reset`` read the registers back
   * - L8
     - Narrow writes to the program store and undefined sizes and addresses.
     - minor
     - ERROR for every access that is not a word at an aligned, mapped address.
     - ``test=ahb_errors``
   * - L9
     - At ``PE_ROWS`` = 6 counts still assumed 8 rows.
     - minor
     - Every count follows ``PE_ROWS``.
     - every sign-off bench run, at the default ``PE_ROWS`` = 6, and the project's 8-row workload run (``make rows8``)
   * - B1
     - A full-width south band leaves the PE stripes at 62 to 71% after the scan swap.
     - moderate
     - A central block about 90 um wide at the south edge, stripe widths for about 55%.
     - floorplan check of per-stripe density, placement run record
   * - B2
     - The 555 ps result-stream budget fails with the stock tree's insertion delay.
     - moderate
     - Registered ``res_*`` behind a skid buffer, insertion at most 350 ps.
     - sign-off port timing, skew script
   * - B3
     - The stock tree clocks SRAMs 150 ps before the flip-flops.
     - moderate
     - SRAM clock pins detached before the tree and hung on register-tree leaves.
     - skew script over registers and macro clock pins
   * - B4
     - The units add up to about 65,000 cells at 8 rows.
     - moderate
     - A cell budget per unit, compared with the first synthesis.
     - first synthesis record in ``runs/``
   * - B5
     - Same fault as O2, found from the budget side.
     - moderate
     - As O2.
     - as O2
   * - B6
     - NEWS links over the banks can only cross on M6.
     - minor
     - NEWS and the loader bus cross on M6, M6 straps over banks kept sparse.
     - global-route congestion map
   * - B7
     - Same fault as O6.
     - minor
     - As O6.
     - as O6

Second review of the plan
-------------------------

These cases were found by reading the plan and the requirements. Each was worked into the design and a test.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A host reset alone clears the held address and data while the core samples them, and the request toggle's return to 0 looks like a new request.
     - serious
     - The host reset leaves the request toggle and held fields alone. They clear only while the core is also in reset. After a host reset a new access waits until request and acknowledge match.
     - ``test=host_reset``
   * - R2
     - With a continuous pixel stream the loader never hands the banks over and overwrites windows that were not searched.
     - serious
     - A load is one row per granted bank. After the last row the loader takes no beat until a bank is available.
     - ``test=handover``
   * - R3
     - The first AHB access after ``hresetn`` is accepted while the slave is still held in reset by its synchronizer, and is lost.
     - serious
     - ``hresetn`` is released synchronously to ``hclk`` and resets the slave directly, so the first access is taken.
     - ``test=host_reset``
   * - R4
     - After an early ``pix_last`` the loader drops the next good row and can hold its bank for ever.
     - moderate
     - An early ``pix_last`` ends the drop itself. A framing error clears the incomplete group and cancels run after load. Loading resumes at a row boundary after the host clears the error.
     - ``test=framing``

Review of the changed plan
--------------------------

The specification changed the plan in several places (run after load, load order, framing, the crossing's reset rules, the result store). It was reviewed again in the same way, by a reviewer who had only the requirements and the changed specification. The reviewer ran the matching program and the collect rule through small simulations of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The partial SAD read one slot before a group lands in OPR at edge 10, but the group's first ``ABSACC`` at slot 8 read OPR in cycle 9 by the timing table, so it started from a window word. 20 of 20 random windows gave a wrong best match.
     - serious
     - The start value of an ``ABSACC`` is taken in cycle 2, with the add. The program rule says so.
     - the model's hazard checker, ``test=workload``
   * - C2
     - A bank counted as loaded only when its last word was written, so with a continuous stream the loader chose the same bank again after beat 160 and overwrote the window about to be searched.
     - moderate
     - A bank counts as loaded at its 160th beat, and a release waits until its last word is written.
     - ``test=handover``, ``test=workload``
   * - C3
     - With a registered ``pix_ready``, the beat after an early ``pix_last`` is taken. Dropping it would shift the framing of every later row.
     - moderate
     - That beat is kept as the first beat of the next row.
     - ``test=framing``
   * - C4
     - A reset asserted asynchronously but applied synchronously lets an SRAM write go out in the first edge with a reset address, overwriting a word.
     - moderate
     - The SRAM chip enables are gated by the synchronized reset.
     - ``test=core_reset`` (program store and bank contents after a reset during writes)
   * - C5
     - A host reset asserted in the first data-phase cycle of a write can split the captured data from the request toggle.
     - moderate
     - No logic change. The specification states that such a write may be lost or carry undefined data. An assertion that races an hclk edge can't be shown in an RTL simulation.
     - none, stated in the interface reference
   * - C6
     - The core-ready level has no handshake, so a short core reset is not seen on the hclk side and an access is answered OKAY where the plan said ERROR.
     - moderate
     - The outcome is defined by the acknowledge rule: OKAY always means performed, and an ERROR from a core reset may come from an access that took effect.
     - ``test=core_reset`` with a short reset pulse
   * - C7
     - The floorplan derivation was missing, the notch-side stripes would sit near 69% utilization, and ``core_rst_n`` had no edge.
     - moderate
     - The floorplan reference derives the outline and stripe widths. Every clock and reset pin is on the south edge.
     - floorplan check, placement run record
   * - C8
     - The drain stalls for about 62 cycles while a pass is collected, against "one record per cycle".
     - minor
     - The pause is stated in the interface reference.
     - ``test=backpressure``
   * - C9
     - "Exactly one record per step" is false for 6 or 7 rows.
     - minor
     - At most one record per step.
     - every sign-off bench run at ``PE_ROWS`` = 6
   * - C10
     - The power-virus program wrote words 160 to 255 of a bank that the loader owns.
     - minor
     - Those words are written by a first program before the bank is granted to the loader.
     - ``test=virus``
   * - C11
     - A host clear of the framing error during the drop was undefined.
     - minor
     - The clear takes effect when the drop ends.
     - ``test=framing``
   * - C12
     - Array accesses stopped during the two-cycle hand-over had no stated effect.
     - minor
     - They are dropped like accesses to a loader-owned bank.
     - ``test=handover``
   * - C13
     - ``CTRL`` mixed commands with state, so a read-modify-write could set ``ARM`` again after run after load cleared it.
     - minor
     - START and HALT moved to a separate write-only ``COMMAND`` register.
     - ``test=workload``, ``test=ahb_errors``
   * - C14
     - The effect of ``hresetn`` on the hclk-side synchronizers was unstated, and a reset core-ready synchronizer would refuse the first access after the reset.
     - minor
     - The synchronizers have no reset.
     - ``test=host_reset``
   * - C15
     - A host access in the cycle of the armed start, and START with HALT, had no stated outcome.
     - minor
     - The host access is performed first and the start follows. HALT wins over START.
     - stated in the interface reference
   * - C16
     - A grant that arrives during a load changes which bank takes the next row.
     - minor
     - The order is stated as timing-dependent, and the host should grant a load's banks before its first beat.
     - stated in the specification
   * - C17
     - The preamble's parts added up to 661 slots, not 660.
     - minor
     - The slot order is stated: the first partial read sits in the delay slot of the inner ``LOOP``.
     - the model's cycle count

Review of the clock tree, floorplan and post-freeze changes
-----------------------------------------------------------

The designed clock tree, the loader's compact block, the regions that take in every part of the core, and the two RTL changes since freeze changed the specification. It was reviewed again by a reviewer who had only the requirements and the changed specification, and who took cell delays and loads from the ASAP7 LVT Liberty. The reviewer found no serious fault. Identifiers T are this review's.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The sentence on the cycle-1 operand selects read as if each PE registered them from the row register, one edge later. Operands would then be read in cycle 2, and a store of S two slots after the last ``ABSACC`` would store the previous sum.
     - moderate
     - Wording only: each PE loads its copy at edge 1 from the row's decode of the broadcast instruction, in the same edge as the row register (this is the frozen RTL). The sentence now says so.
     - ``test=workload`` and the model's minimum slot distances (the matching program stores S at slot *i* + 2)
   * - T2
     - A gate that drives its group directly must be sized for the load: 24 accumulator flip-flops (about 15 fF at TT) give 114 ps of clock slew on ICGx1 and 59 ps on ICGx2 against 60 ps, and a group above about 60 fF fails on every ICG size.
     - moderate
     - The tree stage sizes every gate from its placed load, and copies a gate that drives more than 16 flip-flops or spans more than 40 um (279 copies on cts-9), each copy sharing the enable.
     - clock-pin slew at TT in sign-off's clocks check, and the tree stage's report of gate sizes against fanout
   * - T3
     - Skew judged per sink class passes where the classes are offset from each other: gated flip-flops at 250 to 320 ps and SRAM pins at 330 to 400 ps give 70 ps each and 150 ps over all.
     - moderate
     - ``scripts/targets.sh`` judges the skew over every core register and SRAM clock pin together. The per-class figures are diagnostics only.
     - the ``core_clock_skew_ss`` and ``core_clock_skew_ff`` targets
   * - T4
     - The SRAM inputs need 50 ps of hold at every corner. At FF a column flip-flop beside the bank gives about 52 ps of clock-to-output and wire, 6 ps short of 58 ps at zero skew, and up to 86 ps short with an SRAM leaf 80 ps late.
     - minor
     - SRAM leaves are placed early within the skew limit where the tree allows, and hold repair covers the rest.
     - sign-off hold at FF, and the hold-cell count in the route record
   * - T5
     - The west-edge strips above and below the loader block were given no owner, about an eighth of the core on the reviewer's own size estimate.
     - minor
     - Every part of the core has one named region. The strips go to the westmost stripe or the loader block (see the floorplan reference).
     - the floorplan check, which fails on a placed instance outside every region


Review of the crossing's reset handling
---------------------------------------

The crossing's reset handling was changed after freeze, so that each held group loads whole or not at all when a reset is asserted close to an edge. The first form of the change clocked each group through one gate whose enable took the reset directly. It was reviewed by a reviewer who had only the requirements and the changed specification, and the specification was changed again after the review (X1, X2). Row X9 was found by a probe simulation of the crossing. Identifiers X are this review's.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The clock tree copies a gate that drives more than 16 flip-flops, so the response group (34 flip-flops) and the request group (44) get several enable latches. A core reset that reaches one copy's latch before an edge and another's after it toggles the acknowledge with half of the held response: OKAY with half of an older read's data, for a read never performed.
     - serious
     - Each side takes its reset into the crossing through one register (``crossing_run`` in the core, ``host_run`` in the slave), and both groups' enables and data come from registers alone, so every copy sees one value at an edge.
     - ``make crossing`` (``replay``, the request toggle against the held load, with a 30 ps skew of ``hresetn`` at the held gate). The gate copies themselves are not simulated. The enable paths are register-to-register paths timed by sign-off's slack check.
   * - X2
     - After a short core reset the hclk side reads the core not ready for two or three more hclk edges. A host reset in that time clears the request group under a core that has left reset, so a toggled write is lost, or the core samples a mix of its fields and zeros (COMMAND.START that no host issued).
     - moderate
     - The core's side of the crossing stays in reset for 16 cycles after the release and acknowledges every request seen then with ERROR, and only then sets the core-ready flag. A clear in the up to three hclk edges after the flag rises changes the toggle with its cleared fields, which the core performs as a read of CTRL. The specification states this.
     - Not covered by a test. ``make crossing`` applies each reset alone.
   * - X3
     - The plan did not say whether a low core-ready bit ends an access already launched. If it does, an OKAY already acknowledged can end with ERROR when the ready bit falls first. If it doesn't, a core clock stopped during reset would hang the bus.
     - moderate
     - Wording: a low core-ready bit ends an access already launched with ERROR. The core-ready flag clears asynchronously, so no core clock is needed for that. An ERROR caused by a core reset may come from an access that took effect.
     - ``test=core_reset`` (a core reset in mid-traffic)
   * - X4
     - The program store's chip enable is gated by the synchronized reset, whose assertion is asynchronous. A reset within the enable's setup window at the write edge can suppress the write while the acknowledge register still sees the reset high, so the write is answered with OKAY and not performed. The same window can leave any SRAM access undefined.
     - moderate
     - No change. The acknowledge follows one edge after the write, so the case needs the enable and the acknowledge register to see the assertion on different sides of one edge. Taking the SRAM enables from a registered reset would close it and is not done.
     - Not covered.
   * - X5
     - A register or latch that samples an asynchronous reset assertion can resolve late, so the plan's claim that a group loads whole or not at all can't be absolute.
     - minor
     - The only elements that sample an asynchronous assertion on the crossing's path are the two reset registers, each with a full cycle to resolve before its output is used. The specification says so.
     - Not covered. The simulations have no metastability.
   * - X6
     - "Every clock-gate enable includes the reset" contradicted the rule that the held response changes only with an acknowledge toggle, and the PE data registers, which have no reset.
     - minor
     - Wording: only gates whose group has a reset include it in their enable.
     - ``make crossing`` (``response``, the held response against the acknowledge toggle)
   * - X7
     - The plan did not say which crossing registers have no reset. A request synchronizer with a reset would make the core perform the last access again after a core reset.
     - minor
     - Wording: the request synchronizer, the acknowledge toggle and the held response have no reset.
     - ``make crossing`` (``replay``, no access performed twice)
   * - X8
     - A core reset too short for the core-ready bit to show lets the slave launch an access during the reset, which the core then performs after it with OKAY.
     - minor
     - As X2: a request seen during the 16 held cycles is acknowledged with ERROR.
     - Not covered by a test.
   * - X9
     - An access that the core answers at the first ``core_clk`` edge after its reset is asserted is acknowledged with OKAY, while the register it writes is reset at the same edge.
     - minor
     - No change. No decision taken from registers can see an assertion that comes within the cycle before the edge, and the register holds the value that a write performed just before the reset would leave. The specification states the case.
     - Not covered by a test.

Second review of the crossing's reset handling
----------------------------------------------

The specification as changed after the first crossing review was reviewed again, by another reviewer who had only the requirements and the changed specification. The launch was moved to the second data-phase cycle after it (Y2). Identifiers Y are this review's.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - The crossing sees the core reset one register later than the logic that performs an access. If a PROGRAM write were acknowledged at the edge that writes the store, a reset anywhere in the cycle before would suppress the write and still give OKAY. A PROGRAM read could likewise return the store's previous output.
     - serious as stated
     - No change. The design acknowledges a PROGRAM access one edge after the store access, through a register that the reset clears, so a reset in the cycle before the store access clears that register and the request ends with ERROR. What is left is the case of row X4, where the store's enable and the acknowledge register see the assertion on different sides of one edge.
     - ``test=core_reset`` for a reset in mid-traffic. The edge case is not covered.
   * - Y2
     - With ``hresetn`` taken into the launch through one register, a reset asserted close to the address-phase edge could let the slave take a moving address and launch it at the end of the first data-phase cycle, delivering a write to another register.
     - moderate
     - The launch waits for the end of the second data-phase cycle, so such a reset is in the register before any launch. The slave's address, direction and write-data registers have no reset. Each access takes one more hclk cycle.
     - ``make crossing`` (``replay``, resets before the end of the first and of the second data-phase cycle)
   * - Y3
     - Four sentences became wrong with the 16-cycle hold: a short core reset is now always seen on the hclk side, the hclk side sees the core ready two or three hclk edges later, the 20th edge can be the 21st for a rise within the synchronizer's setup window, and a clear late in the hold also reaches a ready core.
     - minor
     - Wording corrected in the specification and the interface reference.
     - The 20th edge is measured in the crossing test's simulation. The others are not covered.
   * - Y4
     - The request toggle is known in a four-state simulation only if the host reset spans two hclk edges at which the core-ready bit reads low.
     - minor
     - Stated in the integration notes. The project's four-state simulation applies overlapping resets.
     - ``make fourstate``
   * - Y5
     - A word that an SRAM writes at the edge where the core reset's assertion arrives may be left undefined, which "SRAM contents are kept" did not admit.
     - minor
     - Wording: the specification admits it. The SRAM enables are not taken from a registered reset.
     - Not covered.

Review of the host reset's state path
-------------------------------------

The slave's state and first-cycle flag were changed after freeze to take ``hresetn`` through the launch's register, so that an assertion close to an edge cannot leave the launch trusting a state that only some of its flip-flops reset. The first form of that change was reviewed by a reviewer who had only the requirements, the changed specification and the RTL. The reviewer's benches ran two instances of the design, one seeing ``hresetn`` 30 ps later, and gave chosen flip-flops of the slave the late instance's value after the reset edge: 640 runs of a write with resets held at one or two edges, at five points of the access, with every early and late set of ``host_run``, ``state``, ``first``, ``ahb_hreadyout`` and ``ahb_hresp``, and 384 runs of the core reset. The design was changed after the review (Z1, Z3), and the same sweep was run again on the changed RTL. Identifiers Z are this review's.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - A reset held at one edge reaches ``ahb_hreadyout`` but not ``host_run``. The slave stays in WAIT with ``ahb_hreadyout`` high, so the bus takes the master's first access after release, which the slave ignores and ends OKAY with no wait state. The launch then sends that access's address with the abandoned write's data (``IRQ_ENABLE`` written with 0x77 instead of 0x1a). With a core reset just after, a one-cycle ERROR appears.
     - serious
     - ``ahb_hreadyout`` is low in every state but idle, so the state steps as from idle, and nothing is launched or answered, while ``host_run`` or ``ahb_hreadyout`` shows a reset. The review's sweep then passes 320 of 320 runs with two-edge resets, and its one-edge runs show no corrupted, repeated or lost access.
     - ``make crossing`` (``single``, ``double``): fails on the RTL of the first form, passes now.
   * - Z2
     - A reset held at one edge reaches ``host_run`` but not ``ahb_hreadyout``. The master's first access after release sees ``ahb_hready`` low for one cycle and is taken one cycle late. If the reset misses both, the slave completes the access in progress and the first access waits for it, up to six cycles.
     - minor
     - No change. Both are legal AHB-Lite wait states, and no access is lost or performed twice. A write that the slave completes after missing the reset carries what ``ahb_hwdata`` held in its first data-phase cycle; the master, already reset, no longer drives that data phase, so the value can be any, as the interface reference allows for a write not yet toggled. The specification and the interface reference state them.
     - ``make crossing`` (``single``) accepts the wait and checks that the access is performed once with its own data.
   * - Z3
     - ``ahb_hrdata`` loads a discarded response after a host reset with no access since, when the reset meets the edge at which a read's acknowledge arrives.
     - minor
     - The read-data gate opens only on the answer in the state as the launch sees it.
     - ``make crossing`` (``single``, ``double``): fails on the RTL of the first form, passes now.
   * - Z4
     - The freeze table cited a ``skew`` case that the commit of the first form did not hold, and that case cannot see Z1 or Z3.
     - minor
     - The ``skew`` case was committed separately. The ``single`` and ``double`` tests add one-edge and two-edge resets, ``ahb_hreadyout`` and ``ahb_hresp`` among the flip-flops that see the reset early, and the read data.
     - ``make crossing``
   * - Z5
     - Three sentences of Host reset were wrong: the slave no longer resets all of itself with no synchronizer delay, not every flip-flop sees an assertion at the same edge, and ``ahb_hreadyout`` and the response each go high and OKAY at the first edge at which their own flip-flop sees the reset.
     - minor
     - Wording corrected in the specification.
     - Not a behaviour.
   * - Z6
     - The core reset's exception, an access answered at the first ``core_clk`` edge after the assertion, never reaches the bus: the core-ready bit falls on the hclk side no later than such an acknowledge arrives, and the slave tests it first, so the access ends with ERROR.
     - minor
     - Wording: the access ends OKAY only if its acknowledge reaches the hclk side before the core-ready bit falls there. OKAY still means performed.
     - The review's core-reset bench. Not in ``make crossing``.


Review of the ECO's clock-gate copies
-------------------------------------

The ECO's copy of a clock gate whose flip-flops read a slow edge (specification, Clock tree) changed the specification after run 13. It was reviewed by a reviewer who had only the requirements and the changed specification, and who read the ECO's scripts and the RTL for facts. The slew figures of E1 to E4 come from OpenSTA runs on small model nets with the kit's LVT Liberty at SS and TT and the platform's wire RC, not from the design's database. No logic simulation was run; the enable cases were argued from the RTL. None of the four faults was mended before run 14, whose sign-off passes the clock-pin slew check. Identifiers E are this review's.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The copy limit of 74 ps at SS stands in for the 60 ps clock-pin limit at TT, which holds only while the TT figure is at most 0.78 of the SS one. The platform has one set of RC rules, so a pin whose slew comes mostly from its wire reads about 0.9. Eight flip-flops 50 um down a branch from an ICGx5 read 71.8 ps at SS, so their gate is neither copied nor resized, and 65.3 ps at TT.
     - moderate
     - Judge the copy and the resize on a TT figure against 60 ps less a margin, or set the SS limit from the worst wire-bound ratio (about 66 ps before any margin).
     - Sign-off's clock-pin slew check at TT on the final database (run 14: 56.2 ps). Not checked in the ECO. Listed open.
   * - E2
     - The tile split runs before the gate copies and is not run again in that round. Each copy adds a gate's clock input (2.3 fF against 0.5 fF for a flip-flop) to a tile net already judged: a BUFx24 tile of 24 ICGx5 inputs at 56.6 ps rises to 62.1 ps with two copies, and every gate on it is 2.2 ps later. No round checks the tiles after the last round's copies.
     - minor
     - Copy the gates before the tile and leaf split, or judge again the tiles whose loads changed.
     - The skew and insertion of ``scripts/targets.sh`` on the final database. Tile load slew is not a sign-off item. Listed open.
   * - E3
     - After a copy the ECO reads the routed parasitics again, which still give the gate's old net all of its pins; OpenSTA warns (STA-1651) and keeps the whole old wire on the gate. The half it keeps reads 95.3 ps instead of 58.1 ps at SS and its clock 13.6 ps late, more than the 8 ps hold uncertainty, and the round's resizes, drive repair and hold repair work from those figures. eco-14 shows it: after the copies its resize list gave the copied gates the slew they had before (90.0 ps against 90.1 ps). The leaf split has the same fault.
     - moderate
     - Read the routed parasitics without the nets that the split and the copy changed, so that those nets keep the placement estimate, and stop the stage on STA-1651.
     - Timing after the round's own extraction and sign-off's slack check (run 14: hold +6.2 ps at FF). Listed open.
   * - E4
     - The copy stands at the centre of the far half, but the gate stays at the centre of all its flip-flops, at the edge of the half it keeps, so its farthest flip-flop is as far as before. A gate of 16 flip-flops over 40 um at 123.6 ps at SS keeps a half at 62.8 ps at TT; with the gate moved to the centre of its half, both halves read 42.2 ps. Gates like run 13's (95 ps at SS) pass without the move.
     - minor
     - Move the gate to the centre of the flip-flops it keeps, as the tree stage does for each part.
     - Sign-off's clock-pin slew check at TT. Listed open.
   * - E5
     - Looked for: copies that see different enables at one edge. The crossing's gates and the loader's pair gates are enabled from registers alone. Six gates have an asynchronously asserted reset in their enable, and their copies can disagree at the assertion edge, but each of their flip-flops also selects on that reset, so a partly reset group is possible at that edge with one gate too, and the reset is held through the next edge.
     - none
     - No change.
     - Argued from the RTL, not simulated.
   * - E6
     - Looked for: copies of gates that drive SRAMs, latches, gates or ports, scan behaviour of a copy, hold between the halves, and the copies' names. Only gates whose every load is a flip-flop clock pin are copied; the copy takes ``scan_en`` as the gate does; the ECO's hold repair runs after the copy (apart from E3); copies are named as the tree stage names its copies.
     - none
     - No change.
     - Sign-off's equivalence, LVS, gate-level simulation and slack checks on run 14.
