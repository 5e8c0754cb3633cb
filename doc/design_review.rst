Design review
=============

Each row is a fault found by working a concrete case through the plan, with
its fix and the test or run that shows it gone. Rows R1 to R12 come from the
first review of the architecture plan, rows S1 to S6 from a second review of
the plan, rows F1 to F8 from writing the specification, rows T1 and T2
from timing closure on the first routed sign-off run, rows W1 and W2 from
the long workload at other seeds than its own, rows D1 to D7 from the
review of the lane-crossing change that fixed W1, rows M1 and M2 from
comparing the timing models with flat timing, rows D8 to D11 from a
second review of the later changes to the register port, the LLR output and
the merge, rows E1 to E9 from a review of the specification and plan of
release 1.5's change of function, made before its RTL, and row E10 from a
fault report against that RTL. Test names are
runs of the top-level testbench (``+test=NAME``); flow checks are named by
their script.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A lane with an empty buffer carries no time, so a strict merge waits
       for it: with lane 3 silent for 400 ns, lane 0 overflows.
     - serious
     - The oldest head leaves when every aligned lane has a head, or when it
       is ``WINDOW`` (default 320) older than the newest time stamp of any
       aligned lane.
     - ``workload``, ``dark_lane``
   * - R2
     - Ring read-out and accumulation on one bank port overflow the lanes
       with a backlog of two; epoch-relative symbol numbers put two symbols
       on one ring slot.
     - serious
     - The open symbol's metrics are flip-flops written through on port B;
       the scorer reads only port A. Ring slots are taken by a running
       count that never restarts.
     - ``workload`` (backlog from decoder stalls), ``empty_runs``
   * - R3
     - Guard words are never cleared and saturate over every 24th symbol.
     - serious
     - No word is cleared: each descriptor carries a written-word mask and
       unwritten words read as zero. Pulse words are read first, guard words
       after the transfer (28 cycles of overhead).
     - ``empty_runs`` (guard events in symbol k only, ``GUARD_SUM`` 0 at
       k + 24), ``LLR_LATENCY`` in ``workload``
   * - R4
     - A scorer rate equal to the symbol rate lets the backlog grow without
       bound.
     - serious
     - The sustained symbol rate is the scorer's rate less 1.5%.
     - ``workload`` at 3.150 Msymbol/s, ``SYMBOL_CYCLES``; ``make
       workload-long`` and ``workload-long-netlist`` (10,402 symbols, slot
       ring at most 7 of 24 entries)
   * - R5
     - Each empty symbol of a fade takes a ring slot and a full scoring
       time, so the ring overflows.
     - serious
     - A run of empty symbols is one queue entry without a ring slot, and
       one LLR-buffer entry.
     - ``empty_runs`` (silences of 24, 30 and 1,000 symbols)
   * - R6
     - A lost marker or a lane reset just before a marker stops the merge.
     - serious
     - A lane that drops a word, or that a marker leaves without, becomes
       unaligned and realigns at a later marker.
     - ``lost_marker``
   * - R7
     - A lane reset asserted asynchronously into the core side lets a mixed
       word or a phantom marker into the merge.
     - moderate
     - The core side learns of the lane reset through a synchronizer and
       flushes on its edge. Pointers and flush both cross in two stages,
       so a pointer that changed under the reset can arrive one cycle
       before the flush; every valid bit that depends on a pointer passes
       one more register and is masked with the flush.
     - ``reset_lane``, ``reset_all``
   * - R8
     - A codebook select written under a backlog applies to older symbols,
       and a reload lands while the old codebook still scores them.
     - moderate
     - The select is sampled at a symbol's first event and travels with
       it; a codebook with an outstanding tagged symbol refuses access.
     - ``codebook_switch``, ``regport``
   * - R9
     - Regions overfull: the scorer island at 85%, the west strip at 74%.
     - serious
     - Regions are sized from their own cells at no more than 60%.
     - floorplan check after global placement
   * - R10
     - Monitor stage zones too small for 144 scan flip-flops each.
     - serious
     - Each stage takes the slice's outer 200 um.
     - fenced placement, floorplan check
   * - R11
     - Macro pins faced the wrong logic, ``core_clk`` sat under a ring bank,
       and a codebook overhung its island.
     - moderate
     - Macros face their logic, ``core_clk`` enters between the ring banks,
       and positions are computed from the core edges and macro sizes.
     - floorplan check (macro legality and pin edges)
   * - R12
     - The cell ceiling in the limits allows three times the planned size,
       and the insertion-delay cap is not a locked goal.
     - none
     - No change: the planned size stays 32,000 and P is set to come nearest
       it; insertion delay and skew are measured by the project's own
       script.
     - synthesis record in ``runs/``
   * - S1
     - A lane that lags by 8 words and is reset alone presents the current
       epoch's marker after the others have issued it, is never newer than
       the current epoch, and stays unaligned for good.
     - serious
     - An unaligned lane also aligns at the current epoch's marker, which is
       consumed without being issued again; its events older than the last
       issued event are discarded.
     - ``reset_lane`` (lagging lane reset), ``lost_marker``
   * - S2
     - With one lane dark, the merge only sees the two heads of each busy
       lane, so the window never expires and the busy lanes overflow.
     - serious
     - Each lane's newest time stamp is the last word written into its
       buffer, read at the synchronized write pointer minus one.
     - ``dark_lane``
   * - S3
     - After all lanes overflow, the marker completes a run of about 1,070
       empty symbols, each needing an LLR-buffer write, so the ring and lanes
       overflow again in every epoch.
     - serious
     - A run of empty symbols is one tagged LLR-buffer entry that
       ``llr_output`` expands, so scoring goes on while the run leaves the
       port. The block recovers at the first marker.
     - ``stall_recovery``
   * - S4
     - Flux table and hit counts start with random contents, so every LLR
       until the second sweep is wrong.
     - serious
     - After the core reset an initialization sweep writes default flux
       words (weight ``WEIGHT_INIT``) and clears the hit counts before any
       lane can align.
     - every run starts from random memory contents; ``update_engine``
   * - S5
     - An asynchronous core reset changes macro inputs inside their setup
       and hold window and can disturb the codebooks and log table.
     - serious
     - The core reset is synchronized to ``core_clk`` on assertion as well
       as release; the raw reset only gates ``llr_valid``.
     - ``reset_core`` (tables read back after the reset)
   * - S6
     - A core reset during a register write makes the core execute the
       request again after the reset, at the reset table address.
     - serious
     - The ``reg_clk`` side withdraws the request on a core reset and ends
       the transfer with ``reg_ack``, read data 0 and
       ``STATUS.reg_aborted``.
     - ``regport``, ``reset_all``
   * - F1
     - Lane words that arrive while a lane is held in reset cannot be
       counted by counters that are themselves in reset.
     - minor
     - The specification states that such words are dropped uncounted.
     - ``reset_lane``
   * - F2
     - The LLR latency and scorer interval are internal events that the
       ports do not show, so a testbench cannot measure them.
     - minor
     - ``SYMBOL_CYCLES`` and ``LLR_LATENCY`` registers record the largest
       values seen.
     - ``workload`` prints both
   * - F3
     - The update engine's read-and-clear and weight writes meet in-flight
       events at a cycle that depends on clock phases, so no model can
       predict which interval an event counts in.
     - minor
     - The order is stated as free per pixel; the update engine is checked
       exactly with traffic stopped.
     - ``update_engine``
   * - F4
     - An event older than its epoch's start gives a huge offset and would
       complete tens of thousands of empty symbols.
     - moderate
     - Offsets of 2\ :sup:`23` time units or more count as late, which
       limits an epoch to 26,214 symbols.
     - ``lost_marker``
   * - F5
     - A core reset that only the core side sees leaves the lane side
       writing into a buffer whose read side restarts.
     - moderate
     - A lane buffer is cleared when either of its domains is reset.
     - ``reset_core``
   * - F6
     - With P = 4 a window of one symbol (320 time units) is 472 ns. With one
       lane dark, the others hold a window's worth of words, and the
       ``dark_lane`` run overflowed lane 0 once even at 331 ns.
     - serious
     - The window's reset value follows P (208, 256, 320 time units, about
       310 ns): it covers the 8-word offset and one lane clock, since the
       crossing latency is the same on every lane and cancels.
     - ``dark_lane``
   * - F7
     - The merge rule lets a winner leave only when an empty lane's newest
       word is known; a lagging lane whose next word waits in its buffer
       still held the winner for two cycles per word, leaving the merge idle
       10% of the time at 87% load, and lane 0 overflowed in
       ``codebook_switch``.
     - serious
     - A lane whose buffered word is beaten by a presented head no longer
       holds the winner, and spare refills go to lanes without a word.
     - ``codebook_switch`` (seeds 11 to 20)
   * - F8
     - A core reset that arrived after the master had sampled ``reg_ack``
       left the acknowledge set inside the port, so ``reg_ack`` rose again
       once the reset ended, and the master's next read took it as its own
       (a STATUS read returned the WINDOW value).
     - serious
     - The reset clears the acknowledge in every case. A request that the
       master has already withdrawn during the reset ends the transfer, so
       a new request made while the core is still in reset is not taken for
       the old one.
     - ``regport`` (a core reset in each cycle of a read)
   * - T1
     - The routed design missed setup at the slow corner by 0.214 ns on
       ``u_symbol_scorer.a_valid_q`` to ``codebook_enable_q[1]`` and
       ``codebook_write_q[1]``. The path ran through the group issue, the
       scorer read and the register-port access arbitration to both
       codebooks, which sit far apart, through about 25 repeaters.
     - serious
     - The scorer registers its codebook read request in one added stage,
       and each codebook's enable, write and address registers are loaded
       only from that request and the access registers, so they can be
       placed beside their macro. The scorer's pipeline has nine stages, and
       an idle scorer writes a symbol's LLRs one cycle later (92 cycles
       with P = 4, within 64 + 30). Register-port accesses still yield to
       scorer reads.
     - ``workload`` (``LLR_LATENCY``), ``codebook_switch``, ``regport``;
       setup at the slow corner in the next routed sign-off run
   * - T2
     - The held register address and write data were sampled every core
       cycle by capture flops spread over the core, with 1.955 ns and
       1.321 ns of bit-to-bit skew against 1.0 ns, and sign-off could only
       list the crossing as not verified.
     - moderate
     - The held fields are captured in ``reg_port`` beside the request
       synchronizer, loaded only while the synchronized request is high,
       and the constraints bound exactly these paths. Sign-off verifies the
       crossing as qualified.
     - ``regport``; sign-off crossings check on the synthesized netlist;
       Gray bus report on the next routed layout
   * - W1
     - The long sustained workload overflowed lane 0 at 13 of seeds 1 to 25
       although it passed at its own seed, and ``lost_marker`` at bench
       seeds 13 and 16. The traffic alone takes lane 0 to 15 or 16 words
       with an ideal merge; the lane side counted one more, from its late
       view of the read pointer after the merge's holds.
     - serious
     - Pointer synchronizers of two stages, window and floor paths two
       cycles shorter, and the buffer's head register counted outside the
       16 words: the read pointer sent to the lane side counts a valid head
       word as read (run record "Lane-buffer margin", four attempts).
     - ``make workload-seeds-netlist`` (seeds 1 to 25, netlist at the three
       worst), ``make lost-marker-seeds``, ``make lane-occupancy``
   * - W2
     - An expired winner left while an older word of another lane sat in
       that lane's buffer, not yet in its head entries, and that word was
       then late (seed 13 of release 1.2's RTL; seeds 16, 17 and 20 once
       the window path was shortened).
     - serious
     - An expired winner still waits while another aligned lane has a
       buffered word that it does not beat, so the window only covers words
       still in a synchronizer.
     - ``make workload-seeds`` (late events are a failure)
   * - D1
     - The plan's table of sizes and margins had a row with one cell and
       did not render.
     - minor
     - Row mended; the documents parse without a warning.
     - a docutils parse of ``doc/``
   * - D2
     - The plan claimed 10\ :sup:`6` years of MTBF at 1.17 times the
       simulated time constant; its own inputs give 8 x 10\ :sup:`5`.
     - minor
     - The bound is stated at 1.16 times.
     - arithmetic in the plan
   * - D3
     - The sign-off configuration still listed the lane buffers' Gray read
       pointers as merged with the binary ones, which no longer holds, so
       equivalence would have rested them on random runs.
     - minor
     - Removed from the list of merged registers.
     - sign-off ``equiv`` and ``rtl``
   * - D4
     - The README and the pending list still described the old margin.
     - minor
     - Rewritten with the sweep's figures after the release run.
     - ``make signoff`` own checks
   * - D5
     - The buffer-depth row named no figure in words for the crossing and
       left out the merge's head entries.
     - minor
     - The row gives 1 to 1.5 words for the late read pointer and 0.7 for
       the path latency against three words outside the array.
     - ``make lane-occupancy``
   * - D6
     - The plan's reset ordering was argued from the wrong bound: after a
       lane reset the lane side can leave reset before the flush drops.
     - minor
     - The plan states the real bounds: first write 32 ns or more after the
       release, flush down by 19.5 ns (lane reset) or 34.1 ns (core
       reset).
     - ``reset_lane``, ``reset_core``
   * - D7
     - A word that a full buffer drops about two core cycles before a lane
       reset is never counted (0.35 words per reset on a lane-buffer bench
       held full through 400 resets, before and after the change).
     - minor
     - The interface specification states it.
     - no bench run; a lane-buffer bench in the review's scratch copy
   * - M1
     - ``reg_ack`` came from ``ack_q`` and the core-running synchronizer
       through two gates, so its timing model's single clock-to-output
       value was 0.48 ns late for hold at the slow corner.
     - moderate
     - ``ack_q`` drives ``reg_ack`` alone and takes the core reset as an
       asynchronous clear.
     - ``regport``, ``reset_core``; ``make model-check-views``
   * - M2
     - ``llr_valid`` was ``out_valid_q`` gated by the raw reset, and the
       gate's merged slews made the model 11 to 14 ps early for hold at
       the slow corner.
     - minor
     - ``llr_valid`` is the flip-flop ``port_valid_q``, which a reset
       synchronizer with asynchronous assertion from the raw reset clears at
       once.
     - ``reset_core``; ``make model-check-views``
   * - D8
     - A word expires on the limit of a live lane whose newest time stamp
       lags it by half the wrap less up to ``WINDOW``, where the reference
       model holds it: all lanes send marker 1 at time 0, lane 3 stays
       silent but live, lane 0 presents an event at 2\ :sup:`23` - 100
       and lane 1 one at 2\ :sup:`23` - 150 a little later. The per-lane
       limits issue the first before the second, which is then late. It
       needs a lane without a word for about 8 ms, in the last ``WINDOW``
       units of an epoch of nearly the longest length.
     - minor
     - Fixed in release 1.5: a lane's limit takes a head word only
       when the head is also less than half the wrap older than the lane's
       newest time stamp. A lane whose time stamp moved by half the wrap or
       more since its limit was formed counts for nothing in that cycle.
       Open in releases 1.3 and 1.4.
     - ``window_wrap`` (in the ``dark_lane`` run; fails on release 1.4 with
       ``DISCARD_COUNT`` 12); ``scripts/expiry_window.sh`` (every lag near
       the wrap at four ``WINDOW`` values)
   * - D9
     - The specification's window rule itself fails with a lane that is
       silent but not in reset for more than 2\ :sup:`23` time units: its
       newest time stamp then counts as far ahead, every word passes the
       window at once, and the reference model issues events out of order
       (one late event in the review's case). The design does the same.
     - moderate
     - Fixed in release 1.5: a marker issued while a lane out of
       reset does not present it clears the lane's newest time stamp until
       the lane's next word (interface specification, Merge and alignment).
       The specification, the reference model and the RTL changed together.
     - ``silent_lane`` (in the ``dark_lane`` run; fails on release 1.4 with
       ``LATE_COUNT`` 15); model check ``test_silent_lane_stamp_is_cleared``
       (fails on the model of release 1.4)
   * - D10
     - The register port's state machine takes ``core_running``, which the
       core reset asserts asynchronously, as data. A reset that falls inside
       the setup window of a ``reg_clk`` edge in the wait state can split
       the state bits, and the port may then start the same write again
       after the reset. Found by reasoning, older than the change.
     - minor
     - Fixed in release 1.5: every state bit takes
       ``core_running_q``, a ``reg_clk`` flip-flop behind the synchronizer.
       ``core_running`` clears only ``ack_q``. The acknowledge state now
       lets the master tell whether it saw an acknowledge that the reset
       cleared (interface specification, Resets).
     - ``scripts/reg_port_reset.sh`` (every mix of old and new state bits at
       each ``reg_clk`` edge of a write; release 1.4 fails 71 of 142 trials)
   * - D11
     - The constraints' comments still name the ``llr_valid`` gate as the
       end of the reset paths, which now end on the clears of
       ``u_port_reset`` and ``u_core_running``.
     - cosmetic
     - Fixed in release 1.4: both constraint files name the reset
       synchronizers, ``u_core_running`` and ``u_port_reset`` among them,
       and the flush synchronizers as the ends of the reset paths.
     - none; comments only
   * - E1
     - A closing marker 2\ :sup:`23` or more units after the marker before
       leaves at once when a lane has been silent since that marker, and a
       lagging lane's last events of the old epoch are discarded (lanes 0
       to 2 live with lags of 0, 150 and 100 units, lane 3 silent after
       marker 1 at 1000, marker 2 at 1000 + 2\ :sup:`23` + 20). Release 1.4
       does the same. The new text claimed the rule held for any length of
       silence.
     - minor
     - Fixed in the specification: the marker spacing of 0 to
       2\ :sup:`23` - 1 units, which release 1.4 already needed, is stated
       as a demand on the front end with the outcome of a later marker, and
       the claim is limited to it.
     - none; the stream lies outside the specification
   * - E2
     - The plan said that a cleared time stamp leaves the floor, which would
       let an aligned lane without a time stamp release the winner: lane 1
       loses marker 2 and presents marker 3, loses its time stamp when
       marker 2 leaves by the window, realigns at marker 3, and its event at
       1810 is then late behind lane 0's at 1830.
     - moderate
     - Fixed in the plan and the unit description. In the RTL an aligned
       lane without a time stamp is not in the floor, so it holds the
       winner until the window passes, as the specification says.
     - ``aligned_no_stamp``, and ``aligned_no_stamp_lane2`` for lane 2
   * - E3
     - The clear also removes a fresh time stamp from a live lane that only
       lost the marker, so the next marker can wait for that lane's next
       word. In ``lost_marker`` marker 32 now leaves 960 units later in the
       model, and the case might stop reaching the rejoin at the current
       epoch's marker that it was built for (row S1).
     - moderate
     - The rule is kept: the wait costs latency only after a lost marker.
       Case generation fails when ``lost_marker`` no longer makes a lane
       rejoin at a marker of the current epoch.
     - ``model/gen_cases.py`` (the check in ``lost_marker``)
   * - E4
     - The patch does not fit the spare cells, and it cannot be a change of
       the metal layers alone: the 16 sign compares of 24 bits alone take
       about 1,000 cells, and the block has 455 spare gates, about 52 of
       them near the merge. New flip-flops need clock sinks and scan places.
     - serious
     - Not needed: release 1.5 is a new layout from synthesis.
     - none
   * - E5
     - The copied cones load the merge's nets beside the old cones, which
       stay, on paths that were critical in earlier runs. Resynthesis could
       merge registers differently, so a cone could end at a register that
       the database does not hold.
     - moderate
     - Not needed: release 1.5 is a new layout from synthesis.
     - none
   * - E6
     - Dropping a lane from the expiry for the cycle after its time stamp
       moved holds every word that leaves by expiry. With a live lane silent
       and 30 M events/s on the others, lane 0 overflowed twice in
       ``window_wrap`` on the first RTL of the change.
     - moderate
     - Fixed in the RTL: the lane keeps counting with its new time stamp and
       old limit, which can only hold a head a cycle, and counts for
       nothing only after a move of half the wrap or more.
     - ``window_wrap``; ``make workload-seeds`` and ``lane-occupancy``
   * - E7
     - If the write indication came from the raw synchronized pointer, a
       pointer that jumps under a lane reset could bring back a cleared
       time stamp for one cycle.
     - minor
     - The indication is a change of the pointer's parity, and the time
       stamp's valid bit is masked with ``flush``, which is up when the
       jump arrives (lane_buffer).
     - ``scripts/stale_stamp.sh``
   * - E8
     - A second synchronizer of the core reset for the state machine could
       release before the clear of ``ack_q``, so that the set of ``ack_q``
       is lost and the handshake hangs. At assertion, a request raised in
       the cycles between the two copies is started and later aborted.
     - moderate
     - The state machine's copy is one ``reg_clk`` flip-flop behind
       ``u_core_running``, so it rises after the clear of ``ack_q`` is
       released. The outcomes at assertion are stated in the interface
       specification (Resets).
     - ``scripts/reg_port_reset.sh``; ``regport``
   * - E9
     - The unit description still gave the old expiry and no port for the
       clear, and rows D8 to D10 named no test.
     - minor
     - Fixed: the unit description gives release 1.5's RTL, and rows D8 to
       D10 name their tests.
     - none; documents only
   * - E10
     - A lane that dropped a word was unaligned for one cycle only. In the
       next cycle it found a marker that it had taken before the drop, in
       the merge's head entries, the lane buffer's head register or the
       buffer, and aligned at once, so the words after the gap were merged
       into that marker's epoch. With the decoder stalled and the merge's
       output full, every lane holds marker E+1 in its first head entry,
       keeps 18 events behind it and drops two events and marker E+2. Marker
       E+1 then leaves, and the events sent after the lost marker are merged
       into its symbols. Release 1.4's merge has the same logic.
     - moderate
     - Fixed in the RTL: the lane buffer's core side records the
       synchronized write pointer of the cycle that sees a drop and marks
       its head word stale until the read pointer reaches that place, and
       the merge marks its head entries stale at the drop pulse. An
       unaligned lane discards and counts a stale word, a marker too, so it
       aligns only at a marker taken after the drop (interface
       specification, Merge and alignment). The reference model's merge
       takes the drop through ``overflow()``.
     - ``overflow_marker`` (in the ``lost_marker`` run; fails on the RTL
       before the fix with 139 failed checks: LLR words 289 to 331 of epoch
       0, where the stream must stop at 289, ``STATUS`` 0x0F71 and hit
       counts on pixels 60 to 63 of lanes 0 to 2); model check
       ``test_overflow_discards_words_taken_before_the_drop`` (fails on a
       model without the rule)
