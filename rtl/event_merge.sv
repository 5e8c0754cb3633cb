// Sorted four-lane event merge

module event_merge (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [3:0][30:0] head_word,
    input  logic [3:0]       head_valid,
    input  logic [3:0][23:0] newest_time,
    input  logic [3:0]       newest_valid,
    output logic [3:0]       newest_clear,
    input  logic [3:0]       flush,
    input  logic [3:0]       drop_pulse,
    input  logic [3:0]       head_stale,
    output logic [3:0]       pop,

    input  logic [15:0]      window,
    input  logic             init_done,

    output logic             ev_valid,
    input  logic             ev_ready,
    output logic             ev_marker,
    output logic [7:0]       ev_pixel,
    output logic [23:0]      ev_time,

    output logic             marker_pulse,
    output logic [2:0]       discard_pulse,
    output logic [3:0]       aligned
);

    localparam int MARKER = 30;

    // Wrap-aware time order
    function automatic logic negative(input logic [23:0] first, input logic [23:0] second);
        return 1'((first - second) >> 23);
    endfunction

    function automatic logic older(input logic [23:0] first, input logic [23:0] second);
        return ~negative(second, first) & (first != second);
    endfunction

    // Order of two words
    //
    // A word beats another when its time is older, or on equal time when it
    // is an event against a marker, or of the same kind from a lower lane.
    // The tie bit enters as the borrow of the time subtraction, so that no
    // separate equality compare is needed.
    function automatic logic beats(input logic [30:0] first, input logic [30:0] second,
                                   input logic first_lower);
        logic tie_win;
        tie_win = (~first[MARKER] & second[MARKER])
                | ((first[MARKER] == second[MARKER]) & first_lower);
        return ~1'(({second[23:0], tie_win} - {first[23:0], 1'b1}) >> 24);
    endfunction

    function automatic logic front_order(input logic [3:0][3:0] bits, input int i, input int j);
        return (i < j) ? bits[i][j] : ~bits[j][i];
    endfunction

    // Head entries with their order and release bits
    //
    // front_beats_q[i][j] (i < j): head 0 of lane i beats head 0 of lane j.
    // second_beats_q[i][j] (i != j): head 1 of lane i beats head 0 of lane j.
    // back_beats_q[i][j] (i < j): head 1 of lane i beats head 1 of lane j.
    // The bits travel with the entries, so that selection needs no compare.
    // buffer_beaten_q[i][k] (i != k): head 0 of lane i beats the buffer head
    // of lane k.
    logic [3:0][30:0] head0_q;
    logic [3:0][30:0] head1_q;
    logic [3:0]       head0_valid_q;
    logic [3:0]       head1_valid_q;
    logic [3:0][3:0]  front_beats_q;
    logic [3:0][3:0]  second_beats_q;
    logic [3:0][3:0]  back_beats_q;
    logic [3:0]       winner_q;
    logic             covered_q;
    logic [3:0][3:0]  buffer_beaten_q;
    logic [3:0]       buffer_held_q;
    logic [3:0]       expired_q;
    logic [3:0]       head0_kept_q;

    // Alignment and epoch state
    logic [3:0]  aligned_q;
    logic [3:0]  catchup_q;
    logic [3:0]  presenting_q;
    logic [3:0]  check_lane_q;
    logic [3:0]  entries_stale_q;
    logic        late_q;
    logic [5:0]  epoch_q;
    logic        epoch_valid_q;
    logic [23:0] last_time_q;

    // Window and floor pipeline
    logic [3:0][23:0] limit_q;
    logic [3:0]       limit_ok_q;
    logic [3:0][3:0]  past_window;
    logic [23:0]      floor_q;
    logic             floor_ok_q;
    logic             floor_sure_q;
    logic [1:0][3:0]  floor_lanes_q;

    // Output buffer
    logic        out_valid_q;
    logic [32:0] out_q;
    logic        skid_valid_q;
    logic [32:0] skid_q;
    logic        marker_pulse_q;
    logic [2:0]  discard_q;

    // Select the oldest presented head
    //
    // A lane in catch-up presents nothing until its head 0 has been checked
    // against the last issued time.
    logic [3:0] presenting;
    logic [3:0] winner;

    assign presenting = presenting_q;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            winner[i] = presenting[i];
            for (int j = 0; j < 4; j++) begin
                if (j != i) begin
                    winner[i] = winner[i] & (~presenting[j] | front_order(front_beats_q, i, j));
                end
            end
        end
    end

    // Work out what each lane would release as the winner
    //
    // Everything here depends on registers only, so the winner just picks
    // one row of pop_if_winner. An event leaves when every other aligned
    // lane presents a word or cannot send an older one, or when the event
    // has expired. A lane with empty head entries cannot send an older word
    // when a presented head 0 beats its buffer head, because the winner then
    // beats it too, or when its buffer is empty and the lane is counted in
    // the floor that covers the event. expired_q belongs to the head 0 of
    // each lane in the cycle before, covered_q to the winner of the cycle
    // before and buffer_beaten_q to both words of the cycle before, so they
    // count only while those words stay. Nothing leaves while a catch-up
    // check is in progress, to keep the last issued time still during the
    // check. An expired word still waits while another aligned lane has a
    // buffered word that it does not beat, so that the window only has to
    // cover words that are still in a synchronizer.
    logic [3:0][3:0] same_epoch;
    logic [3:0]      barrier_met;
    logic [3:0]      holding;
    logic [3:0]      buffer_later;
    logic [3:0]      released;
    logic [3:0]      expiring;
    logic [3:0]      expired;
    logic [3:0]      send_event;
    logic [3:0]      send_marker;
    logic [3:0][3:0] pop_if_winner;
    logic            checking;
    logic            room;

    always_comb begin
        holding  = aligned_q & ~presenting;
        checking = |(aligned_q & catchup_q & head0_valid_q);
        room     = ~skid_valid_q & ~checking;
        for (int k = 0; k < 4; k++) begin
            buffer_later[k] = 1'b0;
            for (int i = 0; i < 4; i++) begin
                buffer_later[k] = buffer_later[k] | (presenting[i] & head0_kept_q[i] & buffer_beaten_q[i][k]);
            end
            buffer_later[k] = buffer_later[k] & buffer_held_q[k] & head_valid[k] & ~head0_valid_q[k];
        end
        for (int i = 0; i < 4; i++) begin
            same_epoch[i][i] = 1'b1;
            for (int k = i + 1; k < 4; k++) begin
                same_epoch[i][k] = presenting[i] & presenting[k]
                                 & head0_q[i][MARKER] & head0_q[k][MARKER]
                                 & (head0_q[i][29:24] == head0_q[k][29:24]);
                same_epoch[k][i] = same_epoch[i][k];
            end
        end
        for (int i = 0; i < 4; i++) begin
            barrier_met[i] = 1'b1;
            released[i]    = 1'b1;
            for (int k = 0; k < 4; k++) begin
                if (k != i) begin
                    barrier_met[i] = barrier_met[i] & (flush[k] | same_epoch[i][k]);
                    released[i]    = released[i]
                                   & (~holding[k]
                                      | buffer_later[k]
                                      | (~head0_valid_q[k] & ~head_valid[k] & floor_lanes_q[1][k]
                                         & covered_q & winner_q[i] & head0_kept_q[i]));
                end
            end
            expiring[i]    = expired_q[i] & head0_kept_q[i];
            expired[i]     = expiring[i];
            for (int k = 0; k < 4; k++) begin
                if (k != i) begin
                    expired[i] = expired[i] & (~aligned_q[k] | head0_valid_q[k] | ~head_valid[k] | buffer_later[k]);
                end
            end
            send_event[i]  = ~head0_q[i][MARKER] & (released[i] | expired[i]) & room;
            send_marker[i] = head0_q[i][MARKER] & (barrier_met[i] | expired[i]) & room;
            for (int k = 0; k < 4; k++) begin
                if (k == i) begin
                    pop_if_winner[i][k] = send_event[i] | send_marker[i];
                end else begin
                    pop_if_winner[i][k] = send_marker[i] & aligned_q[k] & same_epoch[i][k];
                end
            end
        end
    end

    // Release the winner
    logic [30:0] winner_word;
    logic [1:0]  winner_lane;
    logic        issue_event;
    logic        issue_marker;
    logic        issue;

    always_comb begin
        winner_word = '0;
        winner_lane = '0;
        for (int i = 0; i < 4; i++) begin
            if (winner[i]) begin
                winner_word = winner_word | head0_q[i];
                winner_lane = winner_lane | 2'(i);
            end
        end
        issue_event  = |(winner & send_event);
        issue_marker = |(winner & send_marker);
        issue        = issue_event | issue_marker;
    end

    // Finish the catch-up of lanes aligned at a marker of the current epoch
    //
    // One lane is checked at a time, the lowest first. The result of the
    // compare is used in the next cycle, and only if that lane's head 0 has
    // not moved. The last issued time cannot move meanwhile, because nothing
    // leaves while a lane is checked.
    logic [3:0]  check_select;
    logic [30:0] check_word;
    logic [3:0]  catchup_discard;
    logic [3:0]  catchup_done;

    always_comb begin
        logic [3:0] waiting;
        waiting      = aligned_q & catchup_q & head0_valid_q;
        check_select = waiting & (~waiting + 4'd1);
        check_word   = '0;
        for (int i = 0; i < 4; i++) begin
            logic checked;
            if (check_select[i]) begin
                check_word = check_word | head0_q[i];
            end
            checked            = waiting[i] & check_lane_q[i] & head0_kept_q[i];
            catchup_discard[i] = checked & late_q;
            catchup_done[i]    = checked & ~late_q;
        end
    end

    // Examine the next word of every unaligned lane
    //
    // An unaligned lane looks at head 0 if it holds one, else at the buffer
    // head. Its markers wait while an expired marker is presented, because
    // the current epoch may change in that cycle. A marker cannot meet its
    // barrier while an unaligned lane is out of flush, so expiry is the only
    // way the epoch can change. Any presented marker is taken rather than the
    // winner, to keep the winner off this path. The wait takes a marker as
    // expired before the check for older buffered words, which only makes it
    // wait longer and keeps that check off the lane buffers' read path.
    // After a drop every word that the lane took before it is stale, in the
    // head entries and in the buffer, and is discarded even if a marker, so
    // that the lane aligns only at a marker taken after the drop.
    logic [3:0] unaligned_pop;
    logic [3:0] unaligned_discard;
    logic [3:0] align_newer;
    logic [3:0] align_equal;
    logic       marker_expiring;

    always_comb begin
        marker_expiring = 1'b0;
        for (int i = 0; i < 4; i++) begin
            marker_expiring = marker_expiring | (presenting[i] & head0_q[i][MARKER] & expiring[i]);
        end
        for (int i = 0; i < 4; i++) begin
            logic [30:0] next_word;
            logic        has_word;
            logic        blocked;
            logic        may_align;
            logic        stale;
            logic [5:0]  epoch_distance;
            logic        newer_or_equal;
            logic        equal;
            next_word      = head0_valid_q[i] ? head0_q[i] : head_word[i];
            stale          = head0_valid_q[i] ? entries_stale_q[i] : head_stale[i];
            has_word       = ~aligned_q[i] & (head0_valid_q[i] | head_valid[i]);
            blocked        = flush[i] | drop_pulse[i] | ~init_done | stale;
            may_align      = has_word & ~blocked & next_word[MARKER] & ~marker_expiring;
            epoch_distance = next_word[29:24] - epoch_q;
            newer_or_equal = ~epoch_valid_q | ~epoch_distance[5];
            equal          = epoch_valid_q & (epoch_distance == '0);
            unaligned_discard[i] = has_word & (blocked | ~next_word[MARKER] | ~newer_or_equal);
            align_equal[i]       = may_align & equal;
            align_newer[i]       = may_align & newer_or_equal & ~equal;
            unaligned_pop[i]     = unaligned_discard[i] | align_equal[i];
        end
    end

    // Grant the one refill of this cycle
    //
    // The refill lane is chosen a cycle ahead and held in grant_q, which
    // keeps the grant off the compare path. It is void if the lane no longer
    // asks for a word.
    logic [3:0] request;
    logic [3:0] grant;
    logic [1:0] grant_lane;
    logic [3:0] grant_q;

    always_comb begin
        request    = aligned_q & head_valid & ~head1_valid_q;
        grant      = grant_q & request;
        grant_lane = '0;
        for (int i = 0; i < 4; i++) begin
            if (grant_q[i]) begin
                grant_lane = grant_lane | 2'(i);
            end
        end
    end

    assign pop = grant | (unaligned_pop & ~head0_valid_q);

    // Compare the refill word with every entry
    logic [30:0] incoming;
    logic [3:0]  incoming_front;
    logic [3:0]  incoming_back;

    always_comb begin
        incoming = '0;
        for (int i = 0; i < 4; i++) begin
            if (grant_q[i]) begin
                incoming = incoming | head_word[i];
            end
        end
        for (int i = 0; i < 4; i++) begin
            logic lower;
            lower = grant_lane < 2'(i);
            incoming_front[i] = beats(incoming, head0_q[i], lower);
            incoming_back[i]  = beats(incoming, head1_q[i], lower);
        end
    end

    // Compare every head 0 with the buffer head of every other lane
    //
    // The compare is loaded every cycle, also while head_valid is still 0.
    // The buffer's head register already holds a new word, stable, in the
    // cycle before head_valid rises, because head_valid is registered
    // behind the pointer synchronizer. A result is only used when the lane
    // has neither popped nor flushed since it was taken.
    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            for (int k = 0; k < 4; k++) begin
                buffer_beaten_q[i][k] <= (k != i) & beats(head0_q[i], head_word[k], i < k);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_held_q <= '0;
        end else begin
            buffer_held_q <= ~pop & ~flush;
        end
    end

    // Move the heads
    logic [3:0] aligned_next;
    logic [3:0] catchup_next;
    logic [3:0] head0_valid_next;
    logic [3:0] head1_valid_next;
    logic [3:0] front_pop;
    logic [3:0] front_from_second;
    logic [3:0] front_from_incoming;
    logic [3:0] back_from_incoming;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            front_pop[i] = (unaligned_pop[i] & head0_valid_q[i]) | catchup_discard[i];
            for (int k = 0; k < 4; k++) begin
                front_pop[i] = front_pop[i] | (winner[k] & pop_if_winner[k][i]);
            end
            front_from_incoming[i] = grant[i] & (front_pop[i] | ~head0_valid_q[i]);
            front_from_second[i]   = front_pop[i] & ~grant[i];
            back_from_incoming[i]  = grant[i] & ~front_pop[i] & head0_valid_q[i];
        end
    end

    // Choose the refill lane of the next cycle
    //
    // A lane whose head 0 is empty goes first, because it holds every other
    // lane back. Next comes a winner that leaves this cycle, as the likely
    // winner of the next cycle, and then any lane with room in head 1. A
    // spare grant goes to an aligned lane that is out of words, so that its
    // next word is loaded in the cycle it arrives. Only the issue decision
    // itself is late here, the rest is ready early.
    logic [3:0] grant_next;

    always_comb begin
        logic [3:0] able;
        logic [3:0] empty_front;
        logic [3:0] empty_back;
        logic [3:0] empty_pick;
        logic [3:0] back_pick;
        logic [3:0] starved;
        logic [3:0] starved_pick;
        for (int i = 0; i < 4; i++) begin
            able[i]        = aligned_q[i] & head_valid[i] & ~flush[i] & ~drop_pulse[i];
            empty_front[i] = able[i] & ~head0_valid_q[i] & ~grant[i];
            empty_back[i]  = able[i] & ~head1_valid_q[i] & ~(grant[i] & head0_valid_q[i]);
            starved[i]     = aligned_q[i] & ~head_valid[i] & ~head0_valid_q[i] & ~flush[i] & ~drop_pulse[i];
        end
        empty_pick   = '0;
        back_pick    = '0;
        starved_pick = '0;
        for (int k = 3; k >= 0; k--) begin
            if (empty_front[k]) begin
                empty_pick = 4'b0001 << k;
            end
            if (empty_back[k]) begin
                back_pick = 4'b0001 << k;
            end
            if (starved[k]) begin
                starved_pick = 4'b0001 << k;
            end
        end
        if (|empty_front) begin
            grant_next = empty_pick;
        end else if (issue && |(winner & able)) begin
            grant_next = winner;
        end else if (|empty_back) begin
            grant_next = back_pick;
        end else begin
            grant_next = starved_pick;
        end
    end

    // Carry the order bits to the new entries
    logic [3:0][3:0] front_beats_next;
    logic [3:0][3:0] second_beats_next;
    logic [3:0][3:0] back_beats_next;

    always_comb begin
        front_beats_next  = front_beats_q;
        second_beats_next = second_beats_q;
        back_beats_next   = back_beats_q;
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                if (i < j) begin
                    if (front_from_incoming[i]) begin
                        front_beats_next[i][j] = front_from_second[j] ? incoming_back[j] : incoming_front[j];
                    end else if (front_from_incoming[j]) begin
                        front_beats_next[i][j] = front_from_second[i] ? ~incoming_back[i] : ~incoming_front[i];
                    end else if (front_from_second[i] && front_from_second[j]) begin
                        front_beats_next[i][j] = back_beats_q[i][j];
                    end else if (front_from_second[i]) begin
                        front_beats_next[i][j] = second_beats_q[i][j];
                    end else if (front_from_second[j]) begin
                        front_beats_next[i][j] = ~second_beats_q[j][i];
                    end
                    if (back_from_incoming[i]) begin
                        back_beats_next[i][j] = incoming_back[j];
                    end else if (back_from_incoming[j]) begin
                        back_beats_next[i][j] = ~incoming_back[i];
                    end
                end
                if (i != j) begin
                    if (back_from_incoming[i]) begin
                        second_beats_next[i][j] = front_from_second[j] ? incoming_back[j] : incoming_front[j];
                    end else if (front_from_incoming[j]) begin
                        second_beats_next[i][j] = ~incoming_back[i];
                    end else if (front_from_second[j]) begin
                        second_beats_next[i][j] = (i < j) ? back_beats_q[i][j] : ~back_beats_q[j][i];
                    end
                end
            end
        end
    end

    // Load the head entries
    //
    // A granted lane always has head 1 empty, so head 1 takes the refill
    // word on every grant and head 0 chooses its source from the grant
    // alone. Only the load of head 0 waits for the issue decision.
    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            if (front_pop[i] || (grant[i] && !head0_valid_q[i])) begin
                head0_q[i] <= grant[i] ? head_word[i] : head1_q[i];
            end
            if (grant[i]) begin
                head1_q[i] <= head_word[i];
            end
        end
        front_beats_q    <= front_beats_next;
        second_beats_q   <= second_beats_next;
        back_beats_q     <= back_beats_next;
        late_q           <= ~check_word[MARKER] & older(check_word[23:0], last_time_q);
        covered_q        <= ~marker_pulse_q & (~floor_ok_q | (floor_sure_q & ~negative(floor_q, winner_word[23:0])));
        for (int i = 0; i < 4; i++) begin
            expired_q[i] <= |(limit_ok_q & past_window[i]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head0_valid_q   <= '0;
            head1_valid_q   <= '0;
            head0_kept_q    <= '0;
            check_lane_q    <= '0;
            entries_stale_q <= '0;
            winner_q        <= '0;
            grant_q         <= '0;
        end else begin
            grant_q         <= grant_next;
            head0_valid_q   <= head0_valid_next;
            head1_valid_q   <= head1_valid_next;
            head0_kept_q    <= head0_valid_q & ~front_pop & ~front_from_incoming;
            check_lane_q    <= check_select;
            entries_stale_q <= (entries_stale_q | drop_pulse) & head0_valid_next;
            winner_q        <= winner;
        end
    end

    // Update alignment, epoch and last issued time
    //
    // presenting_q is the registered form of aligned, not in catch-up and
    // holding a head 0, which starts the winner selection one gate earlier.
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            aligned_next[i] = aligned_q[i];
            catchup_next[i] = catchup_q[i];
            if (flush[i] || drop_pulse[i] || !init_done) begin
                aligned_next[i] = 1'b0;
                catchup_next[i] = 1'b0;
            end else if (aligned_q[i] && issue_marker && !front_pop[i]) begin
                aligned_next[i] = 1'b0;
                catchup_next[i] = 1'b0;
            end else if (align_equal[i]) begin
                aligned_next[i] = 1'b1;
                catchup_next[i] = 1'b1;
            end else if (align_newer[i]) begin
                aligned_next[i] = 1'b1;
            end else if (catchup_done[i]) begin
                catchup_next[i] = 1'b0;
            end
            head0_valid_next[i] = front_from_incoming[i] | (front_pop[i] ? head1_valid_q[i] : head0_valid_q[i]);
            head1_valid_next[i] = back_from_incoming[i] | (~front_pop[i] & head1_valid_q[i]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned_q     <= '0;
            catchup_q     <= '0;
            presenting_q  <= '0;
            epoch_q       <= '0;
            epoch_valid_q <= 1'b0;
            last_time_q   <= '0;
        end else begin
            aligned_q    <= aligned_next;
            catchup_q    <= catchup_next;
            presenting_q <= aligned_next & head0_valid_next & ~catchup_next;
            if (issue) begin
                last_time_q <= winner_word[23:0];
            end
            if (issue_marker) begin
                epoch_q       <= winner_word[29:24];
                epoch_valid_q <= 1'b1;
            end
        end
    end

    // Track the window limits and the floor of the aligned lanes
    //
    // Each lane out of flush gives a limit, its newest time stamp less the
    // window. A word has expired once, for some lane, it is not newer than
    // the limit and less than half the wrap older than the time stamp that
    // the limit was formed from. The floor is the oldest of the newest time
    // stamps of the aligned lanes. Both lag the buffers, which only holds a
    // word longer, because the time stamps of a lane never move back while it
    // stays out of flush, and a cleared one is left out until it returns.
    // floor_lanes_q follows the lanes that have stayed aligned since their
    // time stamp entered the floor, and only those can count as covered.
    logic [3:0]      live;
    logic [3:0]      counted;
    logic [3:0]      steady;
    logic [3:0][3:0] not_newer;
    logic [3:0]      floor_match;
    logic            floor_sure;

    assign live    = newest_valid & ~flush;
    assign counted = live & aligned_q;

    // Clear the time stamps that a marker left behind
    //
    // Every lane that did not present the issued marker is unaligned in the
    // next cycle, and its buffer drops its time stamp one cycle later. A lane
    // that presented it but dropped a word at the same time is cleared too,
    // which only holds words longer. The floor formed in the cycle after a
    // marker may still hold a cleared stamp, so it covers nothing.
    assign newest_clear = {4{marker_pulse_q}} & ~aligned_q;

    // Find the heads past the window of each lane
    //
    // A head is past the window of a lane when it is not newer than the
    // lane's limit and less than half the wrap older than the lane's time
    // stamp. The limit test alone also takes heads up to the window beyond
    // half the wrap. The limit was formed from the stamp of the cycle before.
    // After a move of less than half the wrap less the window, the pair still
    // takes a head only when the rule holds for the old and the new stamp, so
    // a stamp that replaced a cleared one may use the old limit. A larger
    // move, which the top bits show, and a cleared stamp count for nothing.
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            steady[j] = live[j] & ~newest_clear[j]
                      & ~1'((newest_time[j][23:20] - limit_q[j][23:20]) >> 3);
        end
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                past_window[i][j] = steady[j]
                                  & ~negative(limit_q[j], head0_q[i][23:0])
                                  & ~negative(newest_time[j], head0_q[i][23:0]);
            end
        end
    end

    // Pick the oldest counted time stamp
    //
    // Every pair of time stamps is compared once. The floor is the counted
    // lane that is older than every lower and not newer than every higher
    // counted lane. Only time stamps half the wrap apart can leave no such
    // lane or several, and the floor then covers nothing.
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            for (int k = 0; k < 4; k++) begin
                not_newer[j][k] = (k > j) & ~negative(newest_time[k], newest_time[j]);
            end
        end
        for (int j = 0; j < 4; j++) begin
            floor_match[j] = counted[j];
            for (int k = 0; k < 4; k++) begin
                if (k > j) begin
                    floor_match[j] = floor_match[j] & (~counted[k] | not_newer[j][k]);
                end else if (k < j) begin
                    floor_match[j] = floor_match[j] & (~counted[k] | ~not_newer[k][j]);
                end
            end
        end
        floor_sure = (floor_match != '0) & ((floor_match & (floor_match - 4'd1)) == '0);
    end

    // Register the floor and the limits
    always_ff @(posedge clk) begin
        logic [23:0] floor_time;
        floor_time = '0;
        for (int j = 0; j < 4; j++) begin
            if (floor_match[j]) begin
                floor_time = floor_time | newest_time[j];
            end
            limit_q[j] <= newest_time[j] - {8'd0, window};
        end
        floor_q <= floor_time;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            limit_ok_q    <= '0;
            floor_ok_q    <= 1'b0;
            floor_sure_q  <= 1'b0;
            floor_lanes_q <= '0;
        end else begin
            limit_ok_q       <= live;
            floor_ok_q       <= |counted;
            floor_sure_q     <= floor_sure;
            floor_lanes_q[0] <= counted;
            floor_lanes_q[1] <= floor_lanes_q[0] & aligned_q;
        end
    end

    // Queue the issued word
    //
    // The data registers load whenever they are free, so that the issue
    // decision only drives the valid bits.
    logic [32:0] issued_word;
    logic        out_take;

    assign issued_word = winner_word[MARKER]
                       ? {1'b1, 2'b00, winner_word[29:0]}
                       : {1'b0, winner_lane, winner_word[29:0]};
    assign out_take    = out_valid_q & ev_ready;

    always_ff @(posedge clk) begin
        if (!out_valid_q || out_take) begin
            out_q <= skid_valid_q ? skid_q : issued_word;
        end
        if (!skid_valid_q) begin
            skid_q <= issued_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid_q    <= 1'b0;
            skid_valid_q   <= 1'b0;
            marker_pulse_q <= 1'b0;
            discard_q      <= '0;
        end else begin
            if (skid_valid_q) begin
                if (out_take) begin
                    skid_valid_q <= 1'b0;
                end
            end else if (issue) begin
                if (!out_valid_q || out_take) begin
                    out_valid_q <= 1'b1;
                end else begin
                    skid_valid_q <= 1'b1;
                end
            end else if (out_take) begin
                out_valid_q <= 1'b0;
            end
            marker_pulse_q <= issue_marker;
            discard_q      <= 3'(unaligned_discard[0] | catchup_discard[0])
                            + 3'(unaligned_discard[1] | catchup_discard[1])
                            + 3'(unaligned_discard[2] | catchup_discard[2])
                            + 3'(unaligned_discard[3] | catchup_discard[3]);
        end
    end

    assign ev_valid      = out_valid_q;
    assign ev_marker     = out_q[32];
    assign ev_pixel      = out_q[31:24];
    assign ev_time       = out_q[23:0];
    assign marker_pulse  = marker_pulse_q;
    assign discard_pulse = discard_q;
    assign aligned       = aligned_q;

endmodule
