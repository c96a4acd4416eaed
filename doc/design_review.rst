==========================
Orpiment-GOB design review
==========================

The plan was reviewed before any design work by reviewers who had no part in it, working concrete
cases through it and reporting only faults they could show. The table keeps the result, with the
fix now in the design and the test or run that covers each finding. Rows R10 to R13 and m9 are
faults found in the design after that review, by the testbenches, synthesis and the sign-off
checks. Rows S1 to S5 are cases from a second reading of the plan against the requirements, each
run as a directed test on the design as it stood. Four of them the design already handled, and
one (S2) needed a change. Rows E1 to E3 are the review findings of release 1.1, whose one change
puts the rank-0 power into bits [123:102] of the index beat, and rows E4 to E7 are the cases of
that field which release 1.1's testbench must see. Rows C1 to C5 are the review findings of
release 2.0, the compact derivative of release 1.1, and rows P1 to P4 those of release 2.1, which
adds spare cells for metal-only changes. The second table holds the review findings of release
2.2, the first metal-only change on release 2.1, which have rows S1 to S3 of their own. Testbench runs are given by their names as
``+test=NAME`` runs of the top-level testbench, and flow runs by the titles of their run records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The sorter read the banks in pass-2 windows, when the power sums of the previous pass-1
       window are still being written. The last subcarrier's writes landed after the sort had
       read them, and at the real input rate no pass-2 window came, so the sort never started.
     - serious
     - The sort starts when the group's last write has passed the write stage, and reads in any
       cycle in which the accumulator's read stage is idle.
     - short and workload, with the indices checked against the model
   * - R2
     - One set of gather slots could not hold a subcarrier under backpressure. A stall of three
       or four cycles on ``m_beam_tready`` sent ranks 12 to 15 with the next subcarrier's
       values.
     - serious
     - A 1024-bit holding register takes all slots in one cycle. Pass 2 is granted only when no
       subcarrier waits in the slots, or one waits and the holding register is empty, so the
       slots always move before the next window's beams reach them.
     - stalls (random stalls of 1 to 20 cycles, every beam checked) and workload (full rate
       with the sink always ready)
   * - R3
     - With a third of the groups enabled (0, 3, ..., 21), the disabled group 22 ended the
       symbol and sent nothing, so no beat carried ``m_index_tlast``. A symbol with no enabled
       group sent nothing at all.
     - serious
     - The group that ends a symbol always sends an index beat, flagged empty (bit 101) when it
       is disabled.
     - partial, with the last group disabled and a symbol with every group disabled
   * - R4
     - The configuration could change under an open request. APB could write again during the
       wait for the next symbol start, ``presetn`` in mid-request cleared the data the core was
       about to take, and a toggle handshake turned the reset into a false apply.
     - serious
     - A holding register loaded at apply and not reset by ``presetn``, a BUSY bit with apply
       refused while busy, a four-phase handshake, the core's own copy used from the next
       symbol start, and no side starting an exchange after a reset until it sees the other
       side's signal low.
     - config (apply during traffic, a second apply while busy, ``presetn`` at each step of the
       handshake)
   * - R5
     - Gated registers never saw the core reset, because resets act through D and the gate
       enables reset to 0. ``m_beam_tvalid`` stayed high through a reset with a beat stalled.
     - serious
     - ``gob_clock_gate`` ORs the synchronized reset into its enable.
     - resets (core reset with the output stalled and valid high) and the four-state
       simulation (no control output unknown after reset)
   * - R6
     - A ``presetn`` released just after a ``pclk`` edge left the register block in reset for
       two more edges, while a write in the first cycle completed with ``apb_pready`` high and
       was lost.
     - serious
     - ``apb_pready`` is low while the synchronized register-block reset is asserted.
     - resets (a write and a read in the first cycle after ``presetn`` rises, and a transfer
       during reset)
   * - R7
     - Slots were taken as group number modulo 8, so every symbol's group 0 used slot 0. Short
       symbols, or a stalled pass 2, overwrote a slot that had not been sorted.
     - serious
     - Slots are handed out by a group counter that runs across symbols, each with a busy flag,
       and pass 1 waits at a group start whose slot is busy.
     - short (one-subcarrier symbols with the output stalled)
   * - R8
     - Pass 2 read 48 subcarriers of every group, so the 36-subcarrier last group read 12
       subcarriers of the next symbol and set ``m_beam_tlast`` late.
     - serious
     - The group descriptor carries the subcarrier count.
     - short (last groups of 1 and 47 subcarriers) and workload (1092-subcarrier
       symbols)
   * - R9
     - Malformed input had no outcome. A ``s_iq_tuser`` inside a symbol left the open group
       unended and the input stalled for good, and a lost ``s_iq_tlast`` ran past 32 groups and
       wrapped the enable bits.
     - serious
     - ``s_iq_tuser`` inside a symbol closes the open group as the symbol's last, beats of a 33rd
       group are dropped until ``s_iq_tlast``, an early ``s_iq_tlast`` drops its partial
       subcarrier, and each case sets its own sticky error bit.
     - malformed (each case, followed by a clean symbol that must come out right)
   * - m1
     - The sort could read a word in the cycle of its last write, which a 1R1W macro leaves
       undefined.
     - minor
     - Removed by the fix of R1. The accumulator's bank access rule keeps a read and a write of
       one word out of the same cycle.
     - workload
   * - m2
     - A group of 48 subcarriers reaches at most 3,145,728 per accumulator, so the 32-bit
       saturation cannot occur in operation.
     - minor
     - None. The saturation is kept because the statement of work requires it.
     - Coverage exclusion, with that reason, for the saturation branch and any mutant there
   * - m3
     - After a core reset alone, software was not told that the configuration was lost.
     - minor
     - The sticky status bit STATUS.CORE_RESET.
     - resets
   * - m4
     - With one eight-beam staging register, a sort takes about 128 cycles at full rate and not
       67.
     - minor
     - None needed. The ring absorbs the longer lag, and the specification now states it.
     - short and workload
   * - m5
     - The gather's 32 slot multiplexers came to 9,000 to 11,000 cells.
     - minor
     - The two polarizations of a rank share one multiplexer, and the size estimate was raised.
     - Cell count of the first synthesis
   * - m6
     - Clock-to-Q and setup of the scan flop at SS are about 105 ps, not 50.
     - minor
     - The logic budget per stage is about 750 ps.
     - Setup timing at SS after placement and after routing
   * - m7
     - The flop counts of the sorter, power unit, accumulator and ring were low by about 1,000
       in all.
     - minor
     - The size estimate and the outline were corrected.
     - Cell count of the first synthesis and the utilization check of the floorplan
   * - m8
     - The ring row filled the west half of the planned outline with almost nothing to spare.
     - minor
     - A minimum core width of 194 um, 12 um pin channels, and the backs of the macro pairs
       abutting.
     - Floorplan check (macro placement, keep-outs and utilization), run record First
       placement at the real clock
   * - R10
     - A short core reset just before the APB side took a status request. The APB side
       acknowledged the old request after the reset, and the core took that late acknowledge
       for its new request, which carried CORE_RESET, so CORE_RESET was lost.
     - serious
     - The core starts a status exchange only after the synchronized acknowledge has been low
       for 64 core cycles. This assumes ``pclk`` at 50 MHz or faster, which the document
       Orpiment-GOB interface now requires.
     - Register unit testbench (a core reset at each step of the apply handshake, and ten
       short core resets just before the APB side takes a status request) and resets
   * - R11
     - With one buffer A the workload measured 65.92 subcarriers/us, below the goal of 66.0. A
       sort is slower at full rate than at start-up, so the lag of pass 2 set at the first group
       was a few cycles short. Pass 2 waited about 5 cycles at every group start, and each group
       lost 6 cycles.
     - serious
     - Once pass 2 has had to wait for a selection, it waits 48 cycles more after the selection
       arrives. The lag settles at about 59 subcarriers, and no transform cycle is lost.
     - workload (66.42 subcarriers/us), run record Sustained workload rate with one buffer A
   * - R12
     - A group closed by ``s_iq_tuser`` inside a symbol or by an early ``s_iq_tlast`` had sent
       its last complete subcarrier through pass 1 without the last flag, so nothing marked the
       group's end at the accumulator and its sort could not start correctly. The malformed run
       showed a sort missing one subcarrier's power (two ranks swapped after a ``s_iq_tlast`` on
       beat 4).
     - serious
     - A flush window. Buffer A is zeroed and one more pass-1 window runs with the last flag and
       the group's slot. Zero input adds nothing to the sums.
     - malformed (early ``s_iq_tlast``, and ``s_iq_tuser`` inside a subcarrier and at a group
       boundary)
   * - R13
     - Synthesis folded the reset synchronizer's ``test_mode`` bypass into a complex gate whose
       consensus term let ``rst_n`` reach 880 points, and ``presetn`` 43, past the synchronizer
       in functional mode.
     - serious
     - The bypass is an instantiated AND-OR kit cell (AO22x1_ASAP7_75t_L), which synthesis
       keeps as written.
     - Sign-off crossing check, run record Reset synchronizer bypass and the crossing check
   * - m9
     - LANES = 8 halves the rate to 33.2 M subcarriers/s, below the throughput goal of 66.0
       subcarriers per microsecond, while the plan chooses LANES by cell count alone.
     - minor
     - LANES stays 16. The specification chooses it by the throughput goal as well as by cell
       count.
     - Synthesis at both settings, run record First full-size synthesis and the choice of LANES,
       and workload
   * - S1
     - A reset of one domain during an exchange locked the plan's handshakes. With the rule that
       neither side starts after a reset until it sees the other's signal low, a core reset
       before the acknowledge left the core waiting for the request to fall and the register
       block waiting for an acknowledge, with BUSY set and every later APPLY refused.
       ``presetn`` during a status exchange locked the status path the same way.
     - serious
     - Already handled. Only the requesting side waits after its own reset. The answering side
       starts with its acknowledge low and takes a request that is still high as a new one. The
       specification and the interface now state the rule.
     - config (a core reset at eight points of an apply, and an apply written during a core
       reset) and resets (a status update sent during a register-block reset must reach STATUS,
       and a register-block reset at eight points of a status exchange, each followed by an
       event that must get through)
   * - S2
     - The reset asserted between clock edges. The synchronizer's output reached the D pins of
       synchronously reset flops, the clock-gate enables and the ports gated with the reset at
       any point of the cycle, so some flops could reset at that edge and others not, a gate
       could pass a short pulse, and ``s_iq_tready``, ``m_beam_tvalid``, ``m_index_tvalid`` and
       ``apb_pready`` fell between edges into neighbours that sample them without
       synchronizers.
     - serious
     - Two plain flops after each reset synchronizer. The reset asserts at the second edge after
       the pin falls and releases at the fourth after it rises, and the reset tree is an
       ordinary timed register path.
     - resets and config (every core output and ``apb_pready`` may change only at a rising edge
       of its own clock), the wrappers' unit testbench, and sign-off timing, run record Reset
       assertion at a clock edge
   * - S3
     - A symbol that ends with no complete subcarrier in its open group (``s_iq_tuser`` after a
       full group, ``s_iq_tlast`` in a group's first subcarrier, or the end of an overflowing
       symbol) had no end marker on the index stream, or an index beat without beams.
     - serious
     - Already handled. Such a symbol ends with an empty index beat carrying ``m_index_tlast``,
       and an empty group takes no slot and no sort. In an overflowing symbol the 32nd group
       keeps its normal beat, and the empty beat of group 0 ends the symbol.
     - malformed (``s_iq_tuser`` after a full group, with the next group enabled and disabled,
       ``s_iq_tlast`` on beat 1 and on beat 3 of a group's first subcarrier, and 33 groups)
   * - S4
     - Beats that arrive outside a symbol without ``s_iq_tuser``, such as the rest of a symbol
       cut by a core reset, had no outcome in the plan. Starting a symbol at the first of them
       gives a false end of symbol and, after an apply, beams of shifted rows.
     - serious
     - Already handled. They are dropped with NO_TUSER and send no index beat, and the next
       ``s_iq_tuser`` beat is beat 0 of a new symbol. The interface now also says that a
       configuration applied meanwhile waits for that beat.
     - resets (the rest of a cut symbol after a core reset, once with the output stalled and once
       with a pause and an apply before it arrives) and malformed (beats before any symbol and
       after a symbol)
   * - S5
     - The plan's scheduler let pass 2 start once buffer B was full and the gather was free, so
       with only the index stream stalled a group's beams could leave before its index beat.
     - serious
     - Already handled. The gather counts accepted index beats and stages a group's first beam
       beat only when the count is above zero, which puts it four cycles after the acceptance at
       the earliest. The interface says that the index beat must be accepted, not only offered.
     - short (the index stream stalled alone for 4,000 cycles with the beam sink ready), with the
       testbench checking in every cycle that a group's first beam beat comes at least four
       cycles after its index beat was accepted
   * - E1
     - In release 1.0 the reserved bits [127:102] of ``m_index_tdata`` are driven by port buffers
       from a tie cell. An ECO that took only the fan-in cones of the new registers would leave
       those buffers in place, and bits [123:102] would stay 0.
     - serious
     - The ECO also reconnects every output port whose driver changed, so that bits [123:102]
       come from the new index-register flops and only bits [127:124] stay on the tie cell.
     - The equivalence check and the testbench on the ECO's netlist
   * - E2
     - The new index-register flops drive output ports, and the new result-register flops feed
       them, so sign-off holds their clock within the port skew bound. Behind a clock gate of
       their own they would no longer be clocked with the registers they extend.
     - serious
     - Each new flop goes on the gated clock net of the register it extends, the sorter's result
       register or the gather's index register. Both load with the same enables as before, so
       no new gate is needed.
     - Sign-off's clocks check on the ECO's layout
   * - E3
     - The field adds a path from the sorter's list in the north-east corner to the gather's index
       register, and new paths from that register to the ports.
     - minor
     - These paths must meet setup at SS and hold at FF with the same margins as release 1.0.
     - The worst paths by group in the ECO's run record
   * - E4
     - Two beams tie for rank 0 at a nonzero power. The lower index must take rank 0, and the
       field must carry its power.
     - serious
     - Already handled. The sorter's key orders a tie by index, and the result register takes the
       power of list entry 0.
     - rank_power (twin beams, one wave on an even beam of each polarization with the same
       amplitude, so the two sums are equal), which fails if it sees no such group
   * - E5
     - A group of fewer than 48 subcarriers, such as the last group of a symbol, must report the
       power of its own subcarriers only.
     - serious
     - Already handled. The first subcarrier of a group is written to its slot without an add, so
       the slot holds nothing of an earlier group.
     - rank_power (last groups of 5 to 40 subcarriers), which fails if it sees none, and short
   * - E6
     - An empty index beat must carry 0 in the field, also when the sorter's result register
       still holds the power of the previous group.
     - serious
     - The gather's index register loads 0 into the field for an empty beat, as it does for the
       ranks.
     - rank_power (a disabled last group right after a group of nonzero power), which fails if it
       sees no empty beat, and partial
   * - E7
     - A group at the top of the range sets bit 21 of the field, the highest bit that a group of
       48 subcarriers can reach.
     - serious
     - Already handled. The field takes bits [21:0] of the 32-bit sum, and a group stays below
       2\ :sup:`22`.
     - rank_power (full-scale beams, a plane wave at 45 degrees along one beam in both
       polarizations), which fails if no rank-0 power sets bit 21
   * - C1
     - The floorplan check held release 1.x's outline as fixed values. At 68% and 1.2:1 (core
       158.9 by 132.4 um) its utilization, aspect, minimum width and ring-in-the-west-half items
       fail, the last for any core under 165 um.
     - serious
     - The check reads the outline targets of the layout it judges from a file of its own
       (release 1.x's, or the derivative's 68% +/- 2, 1.2:1 to 1.5:1 core, die of at most 22,500
       um\ :sup:`2`, ring row from the west core edge with the banks east of it, at least 32 um
       below the ring). Release 1.0's items and figures are unchanged.
     - ``make check-floorplan`` on release 1.0's layout (13 items pass) and ``make
       compact-floorplan-check`` on the derivative's (14 pass). ``check-floorplan-case`` shows a
       bad input failing under each set of targets.
   * - C2
     - The shared flow scripts force release 1.x's outline: the floorplan stage puts back the
       frozen core, the 194 um minimum width gives 1.79:1 at 68%, and the macro stage stops when
       the ring row crosses the core's middle. Editing them would change release 1.0's layout,
       which is release 1.1's start.
     - serious
     - The derivative has floorplan, macro and pin steps and a settings file of its own, read
       only when the flow runs with ``VARIANT=compact``. The shared scripts are unchanged but for
       the line in the shared settings that reads a derivative's file.
     - Release 1.0's and 1.1's DEFs and netlists rebuilt equal after the change, and all three
       configurations passing in one ``make signoff`` (run record Compact closure)
   * - C3
     - Sign-off charges each macro its Liberty power plus its given power (55.4 mW of macros, not
       20 mW). A bank fed by one M7 strap per net read 5.8% and 6.7% at that power.
     - serious
     - The derivative keeps release 1.x's bank grid and M2 rails. The standard cells' current per
       area rises by 30%, which should give about 2.2% against 3%.
     - Sign-off ir on the derivative, with the drop map's worst spot in the run record Compact
       closure
   * - C4
     - At 1.6:1 the core is 183.4 by 114.7 um, which leaves 28.7 um below the ring macros and
       25.8 um of west edge for the IQ pins.
     - serious
     - The aspect is capped at 1.5:1. The trials ran 1.2, 1.35 and 1.5, and the outline was
       fixed at 1.35:1.
     - The floorplan check's outline item on the derivative, and its kept case at 1.6:1, which
       must fail that item
   * - C5
     - Release 1.x's IQ pins span y = 20.46 to 51.66 um. Below the ring macros of a lower core
       they must move down, so the abutting FFT's facing pins must move too.
     - serious
     - The derivative's IQ pins keep their order and spacing and move down by 10.224 um, to
       y = 10.22 to 41.45 um, below the ring's bottom edge at 43.44 um. The integration notes
       give the new span.
     - The floorplan check's iq_pins item on both layouts, and the abstract check (``make
       check-view-lef``) on the derivative
   * - P1
     - The spare flops sit on the clock tree and in the scan chains, so after stitching each has
       CLK on a clock leaf, SE on ``scan_en``, SI on the previous flop and QN on the next SI. A
       spare check that held every spare input on a tie net would fail all 153 flops of a correct
       layout, four pins each.
     - serious
     - Spare flops have a rule of their own in the spare check: D on a tie net, CLK on the
       ungated tree of their domain, QN only to the next scan input (through buffers) or to a
       chain's scan-out gate.
     - ``make check-spares`` on release 2.1's final DEF, and ``make check-spares-case``, whose
       spare input moved onto a functional net and spare QN on a D pin must fail
   * - P2
     - The library has no multiplexer, so a cluster count of multiplexers could never be met. A
       spare flop on the ungated clock would also need one to hold its value in an enabled
       register.
     - serious
     - An AO22x1 stands in for the multiplexer. A used spare flop's clock pin is moved in metal
       onto the gated leaf of the register that it extends, as release 1.1's new flops were
       hung.
     - The spare step's report of each kind, and the rehearsal's sign-off run (run record Spare
       ECO rehearsal)
   * - P3
     - Release 1.1's change added 44 flops, 44 inverters and 22 NOR2 gates. On a 15 um grid only
       9 to 12 clusters lie within 25 um of a point, fewer near the east edge, so the index
       register would find about 6 of its 22 flops in reach.
     - serious
     - Register groups of 24 flops, 24 inverters, 24 buffers and 12 NOR2 gates sit on the
       sorter's and the gather's registers of the index beat's power field, and beside the
       scheduler. After the first probe, clusters got four inverters and the grid was centred in
       the core.
     - The mapping step on release 1.1's patch, its 134 cells taken as new (run record Spare
       capacity probe)
   * - P4
     - Every spare flop was on ``clk`` and in a ``clk`` chain. A new configuration bit needs a
       ``pclk`` flop, and a ``clk`` spare moved to ``pclk`` would leave a chain that mixes clocks,
       whose shift hop crosses two asynchronous clocks.
     - serious
     - Eight spare flops on ``pclk`` beside the APB registers, with eight inverters, eight buffers
       and four NOR2 gates, in the ``pclk`` chain.
     - The spare check's chain item on release 2.1 (every chain on one clock) and its count of
       ``pclk`` spare flops within 25 um of the APB registers

The plan's review found nothing against the pin counts, the macro data, the accumulator's six-cycle
limit, the room for hold buffers in the pin channels, or the power-ratio and gating targets. It
judged the 3% IR drop reachable with a fairly dense M9 pitch if the rails are on M1 alone.

Release 2.2
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The register loads all ones in reset, so its logic reads the gather's reset. In release
       2.1's netlist that net comes from the reset synchronizer's test bypass (an AO22 on
       ``test_mode``, ``rst_n`` and the second stage), so a patch traced back from the new
       register stops at the input port ``test_mode``, and one cut at the AO22's output would
       aim the new gates at the reset root, far from the gather's spares.
     - serious
     - The patch's inputs are existing nets of release 2.1. The reset is the gather's local copy
       of the core reset, the net that also opens ``u_gather.u_index_gate``, found by a query on
       the layout and taken as a boundary like a register output.
     - The patch step's report, which names its boundary nets, and the mapping's distances (run
       record Sequence number in metal)
   * - S2
     - In the racing-configuration runs the testbench runs two models, and one can form one beat
       of a symbol where the other forms two. Joining them copied only the queues, so the
       surviving model's beat count was one off against a correct design and the next index
       beat failed the compare.
     - serious
     - The beat count is carried with the queues when the models are joined.
     - ``+test=sequence`` of release 2.2's testbench, whose racing applies of one group against
       all groups leave the models' counts apart after each win of the new configuration and then
       give outcomes to a model whose count came from the join (the run fails if none does). The
       releases are placed from the apply's transfer, so outcomes go both ways at 0.941, 0.800
       and 0.700 ns and with two more cycles of core latency (run record Testbench at any period);
       the same run with the count left out of the join, which must fail on a number-only
       mismatch (``make check-seq-bench-cases``, case ``seq_count_not_joined``); ``+test=config``
       and ``+test=resets``, which pass; and the bad patch in which the number moves while a beat
       waits, which must fail
   * - S3
     - With the spare scan flop SDFHx1 as the only flop allowed, synthesis ties its SE through a
       TIELO, so the patch carries SE and SI pins and a tie cell, and the mapping stops on all
       four flops (pins that the spare kind lacks) and on the tie cell (no spare kind).
     - serious
     - The patch logic is synthesized with DFFHQNx1, the spare flop's plain twin, which the
       mapping takes for the scan flop kind, and with no tie cells.
     - The patch's cells by kind (run record Sequence number in metal), and the capacity probe
       mapping release 1.1's patch in full
