// Link scheduler: stream choice, descriptor fetch, buffer reads and transmit FIFO writes.
module lpm_scheduler
  import lpm_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // LINK AND STREAM STATE
  input  logic                     run,              // link up, rewinds done
  input  logic [STREAMS-1:0]       stream_map,
  input  logic [STREAMS-1:0][7:0]  next_to_send,     // N
  input  logic [STREAMS-1:0][7:0]  committed,
  input  logic [STREAMS-1:0]       exhausted,
  input  logic [STREAMS-1:0]       next_written,     // N written at the last edge

  // PACKET BEING WRITTEN BY INGRESS
  input  logic                     follow_valid,
  input  logic [2:0]               follow_stream,
  input  logic [7:0]               follow_seq,
  input  logic [7:0]               follow_start,
  input  logic [6:0]               follow_count,
  input  logic                     follow_done,

  // PACKET TAKEN (N and E update)
  output logic                     take_valid,
  output logic [2:0]               take_stream,
  output logic [7:0]               take_seq,

  // PACKET BEING READ (held against release)
  output logic                     reading,
  output logic [2:0]               reading_stream,
  output logic [7:0]               reading_seq,
  output logic                     idle,

  // DESCRIPTOR FETCH
  output logic                     fetch_request,
  output logic [7:0]               fetch_address,
  input  logic                     fetch_grant,
  input  logic                     fetch_valid,
  input  logic [14:0]              fetch_data,       // length and start word

  // BUFFER READ
  output logic                     read_request,
  output logic [10:0]              read_address,
  input  logic                     read_grant,
  output logic [1:0]               read_bank,
  input  logic [63:0]              read_data,

  // TRANSMIT FIFO
  output logic                     txf_write,
  output logic [65:0]              txf_data,
  input  logic [5:0]               txf_free
);

  // STREAMS OF THIS LINK WITH COMMITTED PACKETS TO SEND
  // A stream's base is the next packet to fetch: N, or one past the last
  // descriptor fetched while that stream still has a fetched packet in
  // flight, so that its next descriptor is fetched before N moves. The
  // packet at the base must be committed, compared in window order, since
  // a followed packet puts N one past the commit index until its last word
  // is written.
  logic [STREAMS-1:0]      mine;
  logic [STREAMS-1:0]      ahead_q;               // base is front_q
  logic [STREAMS-1:0][7:0] front_q;
  logic [STREAMS-1:0][7:0] base;
  logic [STREAMS-1:0]      sendable_q;            // packet at the base committed
  logic [STREAMS-1:0]      base_moved_q;          // base moved at the last edge

  assign mine = LINK[0] ? stream_map : ~stream_map;

  function automatic logic committed_after(input logic [7:0] commit_index, input logic [7:0] seq);
    logic [7:0] distance;
    distance = commit_index - seq;
    return distance != 8'd0 && !distance[7];
  endfunction

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      base[s] = ahead_q[s] ? front_q[s] : next_to_send[s];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sendable_q <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        sendable_q[s] <= mine[s] && !exhausted[s] && committed_after(committed[s], base[s]);
      end
    end
  end

  // PICK STAGE
  logic       pick_valid_q;             // stream and sequence chosen, fetch requested
  logic [2:0] pick_stream_q;
  logic [7:0] pick_seq_q;
  logic [2:0] last_pick_q;              // round-robin position

  // DESCRIPTOR QUEUE
  // Two entries, filled in fetch order. An entry is allocated at the fetch
  // grant and its length and start arrive three cycles later.
  localparam int ENTRIES = 2;

  logic [ENTRIES-1:0]      entry_valid_q;
  logic [ENTRIES-1:0]      entry_ready_q;         // descriptor arrived
  logic [ENTRIES-1:0][2:0] entry_stream_q;
  logic [ENTRIES-1:0][7:0] entry_seq_q;
  logic [ENTRIES-1:0][7:0] entry_start_q;
  logic [ENTRIES-1:0][6:0] entry_length_q;
  logic [ENTRIES-1:0]      entry_match_q;         // N still names the packet
  logic [ENTRIES-1:0]      entry_cancel_q;        // dropped when its descriptor arrives
  logic                    head_q;
  logic                    tail_q;
  logic                    fill_q;

  logic       current_valid_q;          // packet being read
  logic [2:0] current_stream_q;
  logic [7:0] current_seq_q;
  logic [7:0] current_address_q;        // ring offset of the next word to read
  logic [5:0] current_index_q;
  logic [6:0] current_length_q;
  logic       current_follow_q;         // length not known yet, words come from ingress

  // STREAMS IN FLIGHT
  // A stream is outstanding while the queue holds one of its packets or its
  // take has not reached the stream table yet.
  logic [STREAMS-1:0] outstanding;

  always_comb begin
    outstanding = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid_q[e]) begin
        outstanding[entry_stream_q[e]] = 1'b1;
      end
    end
    if (take_valid) begin
      outstanding[take_stream] = 1'b1;
    end
  end

  // STREAM CHOICE
  // A base that moved at the last edge has a stale sendable flag and waits
  // a cycle. An outstanding stream without a front, which happens only after
  // a drop or a cancel, waits until the queue has let its packets go.
  logic [STREAMS-1:0] request;
  logic               room;
  logic               pick;
  logic               pick_any;
  logic [2:0]         pick_stream;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      request[s] = sendable_q[s]
                && !base_moved_q[s]
                && (ahead_q[s] ? 1'b1 : !next_written[s] && !outstanding[s]);
    end
  end

  lpm_round_robin u_choice (
    .request (request),
    .last    (last_pick_q),
    .valid   (pick_any),
    .choice  (pick_stream)
  );

  assign room = entry_valid_q != '1;
  logic cancel_q;                       // the packet after the last take was passed over

  assign pick = pick_any && run && room && !pick_valid_q && !cancel_q;

  // DESCRIPTOR REQUEST
  // The request comes straight from the pick registers. The packet was
  // committed when it was picked, and the take checks N again.
  logic fetch_granted;

  assign fetch_request = pick_valid_q && run && !cancel_q;
  assign fetch_address = {pick_stream_q, pick_seq_q[4:0]};
  assign fetch_granted = fetch_request && fetch_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      pick_stream_q <= '0;
      pick_seq_q <= '0;
      last_pick_q <= '0;
    end else if (pick) begin
      pick_valid_q <= 1'b1;
      pick_stream_q <= pick_stream;
      pick_seq_q <= base[pick_stream];
      last_pick_q <= pick_stream;
    end else if (cancel_q) begin
      pick_valid_q <= 1'b0;
      last_pick_q <= take_stream;
    end else if (fetch_granted || !run) begin
      pick_valid_q <= 1'b0;
    end
  end

  // PACKET TAKE
  // N is checked again, registered per entry, because a rewind or an ACK
  // may have passed the packet since the fetch, and its space may then be
  // freed. The commit index needs no second check: the packet was committed
  // when picked, and it stays committed for as long as N can name it. A
  // head whose N is still to be written by the last take of its stream, or
  // was written at the last edge, is held for a cycle, neither taken nor
  // dropped.
  logic       head_ready;
  logic [2:0] head_stream;
  logic [7:0] head_seq;
  logic       take_hold;
  logic       take_allowed;
  logic       current_last;
  logic       current_available;
  logic       current_request;
  logic       current_ends;
  logic       take_next;
  logic       drop_next;
  logic       follow_start_now;

  assign head_ready = entry_valid_q[head_q] && entry_ready_q[head_q];
  assign head_stream = entry_stream_q[head_q];
  assign head_seq = entry_seq_q[head_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_match_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_match_q[e] <= next_to_send[entry_stream_q[e]] == entry_seq_q[e];
      end
    end
  end

  // Both entries are checked and the head's result is selected last,
  // which keeps the head pointer off the start of the take path.
  logic [ENTRIES-1:0] entry_hold;
  logic [ENTRIES-1:0] entry_allowed;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_hold[e] = run
                   && (next_written[entry_stream_q[e]] || (take_valid && take_stream == entry_stream_q[e]));
      entry_allowed[e] = run
                      && !entry_hold[e]
                      && entry_match_q[e]
                      && !exhausted[entry_stream_q[e]]
                      && !entry_cancel_q[e];
    end
  end

  assign take_hold = entry_hold[head_q];
  assign take_allowed = entry_allowed[head_q];

  assign current_ends = current_valid_q && read_grant && current_last;
  assign take_next = head_ready && take_allowed && !cancel_q && (!current_valid_q || current_ends);
  assign drop_next = head_ready && (entry_cancel_q[head_q] || (!take_allowed && !take_hold));

  // ORDER CHECK AT A TAKE
  // The packet after the head was picked before the head was taken. If a
  // stream that comes between the two in round-robin order requests when
  // the head is taken, that packet is cancelled and the choice is made
  // again from the head's stream, so that a stream made ready in the
  // meantime does not wait for a second packet of another stream.
  logic               second_valid;
  logic [2:0]         second_stream;
  logic [STREAMS-1:0] between;

  assign second_valid = entry_valid_q[!head_q] || pick_valid_q;
  assign second_stream = entry_valid_q[!head_q] ? entry_stream_q[!head_q] : pick_stream_q;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      logic [2:0] from_head;
      logic [2:0] span;
      from_head = 3'(s) - head_stream;
      span = second_stream - head_stream;
      between[s] = from_head != 3'd0 && (span == 3'd0 || from_head < span);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_q <= 1'b0;
    end else begin
      cancel_q <= take_next && second_valid && (request & between) != '0;
    end
  end

  assign follow_start_now = run
                         && !current_valid_q
                         && entry_valid_q == '0
                         && !pick_valid_q
                         && (sendable_q == '0)
                         && follow_valid
                         && !follow_done
                         && mine[follow_stream]
                         && !exhausted[follow_stream]
                         && next_to_send[follow_stream] == follow_seq;

  // The take reaches the stream table one cycle later, which keeps the
  // bank grant out of the table's write paths. The table moves N only if
  // it still names the packet taken, so a rewind in between wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      take_stream <= '0;
      take_seq <= '0;
    end else begin
      take_valid <= take_next || follow_start_now;
      if (take_next || follow_start_now) begin
        take_stream <= follow_start_now ? follow_stream : head_stream;
        take_seq <= follow_start_now ? follow_seq : head_seq;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      entry_ready_q <= '0;
      entry_cancel_q <= '0;
      entry_stream_q <= '0;
      entry_seq_q <= '0;
      entry_start_q <= '0;
      entry_length_q <= '0;
      head_q <= 1'b0;
      tail_q <= 1'b0;
      fill_q <= 1'b0;
    end else begin
      if (take_next || drop_next) begin
        entry_valid_q[head_q] <= 1'b0;
        entry_ready_q[head_q] <= 1'b0;
        entry_cancel_q[head_q] <= 1'b0;
        head_q <= !head_q;
      end
      // A cancelled packet that was granted is now the head. One that was
      // not granted leaves with the pick stage.
      if (cancel_q && !pick_valid_q) begin
        entry_cancel_q[head_q] <= 1'b1;
      end
      if (fetch_granted) begin
        entry_valid_q[tail_q] <= 1'b1;
        entry_ready_q[tail_q] <= 1'b0;
        entry_cancel_q[tail_q] <= 1'b0;
        entry_stream_q[tail_q] <= pick_stream_q;
        entry_seq_q[tail_q] <= pick_seq_q;
        tail_q <= !tail_q;
      end
      if (fetch_valid && entry_valid_q[fill_q] && !entry_ready_q[fill_q]) begin
        entry_ready_q[fill_q] <= 1'b1;
        entry_start_q[fill_q] <= fetch_data[7:0];
        entry_length_q[fill_q] <= fetch_data[14:8];
        fill_q <= !fill_q;
      end
    end
  end

  // FRONTS
  // A grant or a followed packet sets its stream's front. The front is kept
  // while the stream is outstanding or N equals it. A drop or a cancel ends
  // it, so that the stream is fetched from N again.
  logic [STREAMS-1:0] front_set;
  logic [STREAMS-1:0] dropped;
  logic [STREAMS-1:0] ahead_next;

  always_comb begin
    front_set = '0;
    dropped = '0;
    if (fetch_granted) begin
      front_set[pick_stream_q] = 1'b1;
    end
    if (follow_start_now) begin
      front_set[follow_stream] = 1'b1;
    end
    if (drop_next || (cancel_q && !pick_valid_q)) begin
      dropped[head_stream] = 1'b1;
    end
    for (int s = 0; s < STREAMS; s++) begin
      ahead_next[s] = !dropped[s]
                   && (front_set[s] || (ahead_q[s] && (outstanding[s] || next_to_send[s] == front_q[s])));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_q <= '0;
      front_q <= '0;
      base_moved_q <= '0;
    end else begin
      ahead_q <= ahead_next;
      for (int s = 0; s < STREAMS; s++) begin
        base_moved_q[s] <= front_set[s] || (ahead_q[s] && !ahead_next[s]);
        if (fetch_granted && pick_stream_q == 3'(s)) begin
          front_q[s] <= pick_seq_q + 8'd1;
        end else if (follow_start_now && follow_stream == 3'(s)) begin
          front_q[s] <= follow_seq + 8'd1;
        end
      end
    end
  end

  // WORD READS
  logic [3:0] grant_history_q;          // reads not yet counted in txf_free
  logic [2:0] in_flight;
  logic       credit;

  assign in_flight = 3'(grant_history_q[0]) + 3'(grant_history_q[1])
                   + 3'(grant_history_q[2]) + 3'(grant_history_q[3]);
  assign credit = txf_free > {3'b0, in_flight};

  assign current_available = !current_follow_q || {1'b0, current_index_q} < follow_count;
  assign current_last = current_follow_q
                      ? (follow_done && {1'b0, current_index_q} + 7'd1 == follow_count)
                      : ({1'b0, current_index_q} + 7'd1 == current_length_q);
  assign current_request = current_valid_q && current_available && credit;

  assign read_request = current_request;
  assign read_address = {current_stream_q, current_address_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid_q <= 1'b0;
      current_stream_q <= '0;
      current_seq_q <= '0;
      current_address_q <= '0;
      current_index_q <= '0;
      current_length_q <= '0;
      current_follow_q <= 1'b0;
    end else begin
      if (take_next) begin
        current_valid_q <= 1'b1;
        current_stream_q <= head_stream;
        current_seq_q <= head_seq;
        current_address_q <= entry_start_q[head_q];
        current_index_q <= '0;
        current_length_q <= entry_length_q[head_q];
        current_follow_q <= 1'b0;
      end else if (follow_start_now) begin
        current_valid_q <= 1'b1;
        current_stream_q <= follow_stream;
        current_seq_q <= follow_seq;
        current_address_q <= follow_start;
        current_index_q <= '0;
        current_follow_q <= 1'b1;
      end else begin
        if (current_ends) begin
          current_valid_q <= 1'b0;
        end else if (current_request && read_grant) begin
          current_address_q <= current_address_q + 8'd1;
          current_index_q <= current_index_q + 6'd1;
        end
        // The length is taken in the one cycle in which ingress shows the
        // last word of the followed packet, before its next packet starts.
        if (current_follow_q && follow_done) begin
          current_follow_q <= 1'b0;
          current_length_q <= follow_count;
        end
      end
    end
  end

  // READ PIPELINE: address, capture, FIFO write
  logic [2:0]      stage_valid_q;
  logic [2:0][1:0] stage_bank_q;
  logic [2:0]      stage_first_q;
  logic [2:0]      stage_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_history_q <= '0;
      stage_valid_q <= '0;
      stage_bank_q <= '0;
      stage_first_q <= '0;
      stage_last_q <= '0;
    end else begin
      grant_history_q <= {grant_history_q[2:0], current_request && read_grant};
      stage_valid_q <= {stage_valid_q[1:0], current_request && read_grant};
      stage_bank_q <= {stage_bank_q[1:0], current_address_q[1:0]};
      stage_first_q <= {stage_first_q[1:0], current_index_q == 6'd0};
      stage_last_q <= {stage_last_q[1:0], current_last};
    end
  end

  assign read_bank = stage_bank_q[2];
  assign txf_write = stage_valid_q[2];
  assign txf_data = {stage_last_q[2], stage_first_q[2], read_data};

  // STATUS
  assign reading = current_valid_q;
  assign reading_stream = current_stream_q;
  assign reading_seq = current_seq_q;
  assign idle = !current_valid_q && entry_valid_q == '0 && !pick_valid_q
             && grant_history_q == '0;

endmodule
