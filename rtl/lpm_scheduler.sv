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
  // A followed packet puts N one past the commit index until its last word
  // is written, so N is compared with the commit index in window order. A
  // plain inequality fetches the next descriptor before ingress writes it.
  logic [STREAMS-1:0] mine;
  logic [STREAMS-1:0] waiting_q;
  logic [STREAMS-1:0] sendable;

  assign mine = LINK[0] ? stream_map : ~stream_map;

  function automatic logic committed_after(input logic [7:0] commit_index, input logic [7:0] seq);
    logic [7:0] distance;
    distance = commit_index - seq;
    return distance != 8'd0 && !distance[7];
  endfunction

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      sendable[s] = committed_after(committed[s], next_to_send[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_q <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        waiting_q[s] <= mine[s] && !exhausted[s] && sendable[s];
      end
    end
  end

  // STATE
  logic       pick_valid_q;             // stream chosen, descriptor requested
  logic [2:0] pick_stream_q;
  logic [2:0] last_pick_q;              // round-robin position
  logic       fetch_wait_q;             // descriptor read in flight
  logic       next_valid_q;             // descriptor of the next packet held
  logic [2:0] next_stream_q;
  logic [7:0] next_seq_q;
  logic [7:0] next_start_q;
  logic [6:0] next_length_q;

  logic       current_valid_q;          // packet being read
  logic [2:0] current_stream_q;
  logic [7:0] current_seq_q;
  logic [7:0] current_address_q;        // ring offset of the next word to read
  logic [5:0] current_index_q;
  logic [6:0] current_length_q;
  logic       current_follow_q;         // length not known yet, words come from ingress

  // STREAM CHOICE
  logic       pick;
  logic       pick_any;
  logic [2:0] pick_stream;

  // The stream taken in the previous cycle is left out, because its N
  // moves only at the end of this cycle.
  logic [STREAMS-1:0] taking;

  always_comb begin
    taking = '0;
    taking[take_stream] = take_valid;
  end

  lpm_round_robin u_choice (
    .request (waiting_q & ~taking),
    .last    (last_pick_q),
    .valid   (pick_any),
    .choice  (pick_stream)
  );

  assign pick = pick_any && run && !pick_valid_q && !fetch_wait_q && !next_valid_q;

  // DESCRIPTOR REQUEST
  // The choice is one cycle old, so the stream is checked again here. The
  // registered ready flag is one cycle old as well, and a stream whose N
  // was written at the last edge waits for the flag to catch up, which
  // keeps the request from fetching an uncommitted descriptor.
  logic pick_current;

  assign pick_current = run
                     && !exhausted[pick_stream_q]
                     && waiting_q[pick_stream_q]
                     && !next_written[pick_stream_q];
  assign fetch_request = pick_valid_q && pick_current;
  assign fetch_address = {pick_stream_q, next_to_send[pick_stream_q][4:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      pick_stream_q <= '0;
      last_pick_q <= '0;
    end else if (pick) begin
      pick_valid_q <= 1'b1;
      pick_stream_q <= pick_stream;
      last_pick_q <= pick_stream;
    end else if (fetch_grant || !pick_current) begin
      pick_valid_q <= 1'b0;
    end
  end

  // PACKET TAKE
  // N and the exhausted flag are checked again, because a rewind or an ACK
  // may have passed the fetched packet since its request, and its space
  // may then be freed. The checks of N and of the commit index are
  // registered. A stream whose N was written at the last edge holds the
  // held descriptor for a cycle, neither taking nor dropping it.
  logic next_match_q;                   // N still names the held packet
  logic next_committed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_match_q <= 1'b0;
      next_committed_q <= 1'b0;
    end else begin
      next_match_q <= next_to_send[next_stream_q] == next_seq_q;
      next_committed_q <= committed_after(committed[next_stream_q], next_seq_q);
    end
  end

  logic take_hold;
  logic take_allowed;
  logic current_last;
  logic current_available;
  logic current_request;
  logic current_ends;
  logic take_next;
  logic drop_next;
  logic follow_start_now;

  assign take_hold = run && next_written[next_stream_q];
  assign take_allowed = run
                     && !take_hold
                     && next_match_q
                     && next_committed_q
                     && !exhausted[next_stream_q];

  assign current_ends = current_valid_q && read_grant && current_last;
  assign take_next = next_valid_q && take_allowed && (!current_valid_q || current_ends);
  assign drop_next = next_valid_q && !take_allowed && !take_hold;

  assign follow_start_now = run
                         && !current_valid_q
                         && !next_valid_q
                         && !pick_valid_q
                         && !fetch_wait_q
                         && (waiting_q == '0)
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
        take_stream <= follow_start_now ? follow_stream : next_stream_q;
        take_seq <= follow_start_now ? follow_seq : next_seq_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_wait_q <= 1'b0;
      next_valid_q <= 1'b0;
      next_stream_q <= '0;
      next_seq_q <= '0;
      next_start_q <= '0;
      next_length_q <= '0;
    end else begin
      if (fetch_request && fetch_grant) begin
        fetch_wait_q <= 1'b1;
        next_stream_q <= pick_stream_q;
        next_seq_q <= next_to_send[pick_stream_q];
      end else if (fetch_valid) begin
        fetch_wait_q <= 1'b0;
      end
      if (fetch_valid && fetch_wait_q) begin
        next_valid_q <= 1'b1;
        next_start_q <= fetch_data[7:0];
        next_length_q <= fetch_data[14:8];
      end else if (take_next || drop_next) begin
        next_valid_q <= 1'b0;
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
        current_stream_q <= next_stream_q;
        current_seq_q <= next_seq_q;
        current_address_q <= next_start_q;
        current_index_q <= '0;
        current_length_q <= next_length_q;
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
  assign idle = !current_valid_q && !next_valid_q && !pick_valid_q && !fetch_wait_q
             && grant_history_q == '0;

endmodule
