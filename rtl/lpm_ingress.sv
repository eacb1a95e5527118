// Packet ingress: stamping, CRC-32, ring allocation and space flags.
module lpm_ingress
  import lpm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // PACKET PORT
  input  logic                      pkt_valid,
  output logic                      pkt_ready,
  input  logic [63:0]               pkt_data,
  input  logic                      pkt_sop,
  input  logic                      pkt_eop,
  input  logic [2:0]                pkt_stream,
  output logic [STREAMS-1:0]        pkt_space,

  // SLEEP HOLD
  input  logic                      sleep_request,
  output logic                      held,             // ingress held at a packet boundary

  // ACTIVITY REPORT TO THE SEQUENCER
  output logic                      activity_request, // toggles with each new report
  output logic                      activity_report,  // a word taken or a packet open since the last report
  output logic                      activity_word,    // a word taken that no report has carried yet (level)
  input  logic                      activity_acknowledge_async,

  // BUFFER AND DESCRIPTOR WRITES (registered by their stores)
  output logic                      write_valid,
  output logic [10:0]               write_address,
  output logic [63:0]               write_data,
  output logic                      descriptor_write,
  output logic [7:0]                descriptor_address,
  output logic [31:0]               descriptor_data,

  // PACKET BEING WRITTEN, FOR A FOLLOWING SCHEDULER
  output logic                      follow_valid,
  output logic [2:0]                follow_stream,
  output logic [7:0]                follow_seq,
  output logic [7:0]                follow_start,
  output logic [6:0]                follow_count,     // words written so far
  output logic                      follow_done,      // last word written

  // STREAM INDICES
  output logic [STREAMS-1:0][7:0]   allocate,         // A, next sequence number to accept
  output logic [STREAMS-1:0][7:0]   committed,        // next sequence number to commit
  output logic [STREAMS-1:0][7:0]   next_start,       // ring offset of the first uncommitted packet

  // SPACE RETURNED BY THE SCOREBOARD
  input  logic                      release_valid,
  input  logic [2:0]                release_stream,
  input  logic [8:0]                release_words,
  input  logic [5:0]                release_descriptors,

  // COUNTERS
  output logic [15:0]               packets,
  output logic [15:0]               space_drops,
  output logic [15:0]               format_errors
);

  // INPUT REGISTERS
  logic        accept;
  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic        in_sop_q;
  logic        in_eop_q;
  logic [2:0]  in_stream_q;

  assign accept = pkt_valid && pkt_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_data_q <= '0;
      in_sop_q <= 1'b0;
      in_eop_q <= 1'b0;
      in_stream_q <= '0;
    end else begin
      in_valid_q <= accept;
      if (accept) begin
        in_data_q <= pkt_data;
        in_sop_q <= pkt_sop;
        in_eop_q <= pkt_eop;
        in_stream_q <= pkt_stream;
      end
    end
  end

  // PACKET STATE
  logic              at_boundary_q;     // the next word to process is a first word
  logic [5:0]        word_index_q;
  logic              index_full_q;      // the next word is the 64th
  logic              keep_q;
  logic [2:0]        stream_q;
  logic [7:0]        seq_q;
  logic [7:0]        start_q;
  logic [7:0]        offset_q;
  logic [STREAMS-1:0] space_seen_q;     // pkt_space as the protocol layer saw it

  logic [STREAMS-1:0][7:0] allocate_q;
  logic [STREAMS-1:0][7:0] next_start_q;
  logic [STREAMS-1:0][8:0] free_words_q;
  logic [STREAMS-1:0][5:0] free_descriptors_q;

  // WORD IN PROCESS
  logic        first;
  logic        last;
  logic [5:0]  index;
  logic [2:0]  stream;
  logic        keep;
  logic [7:0]  seq;
  logic [7:0]  offset;
  logic [7:0]  start;
  logic [6:0]  length;
  logic        reserve;
  logic        commit;

  assign first = at_boundary_q;
  assign index = first ? 6'd0 : word_index_q;
  assign last = !first && (in_eop_q || index_full_q);
  assign stream = first ? in_stream_q : stream_q;
  assign keep = first ? space_seen_q[in_stream_q] : keep_q;
  assign seq = first ? allocate_q[in_stream_q] : seq_q;
  assign offset = first ? next_start_q[in_stream_q] : offset_q;
  assign start = start_q;
  assign length = {1'b0, index} + 7'd1;
  assign reserve = in_valid_q && first && keep;
  assign commit = in_valid_q && last && keep;

  // STAMPING AND CRC
  // The CRC step is linear, so it is split into a part over the word and a
  // part over the previous state. The word part is taken in this stage,
  // with the masks for the first and last word acting after its XOR
  // trees, and only the state part stays in the loop of the next stage.
  logic [63:0] stamped;
  logic [31:0] crc_low;                 // bytes 0 to 2, from a zero state
  logic [31:0] crc_high;                // bytes 3 to 7, from a zero state
  logic [31:0] crc_header;              // stamped stream and sequence
  logic [31:0] crc_word;

  always_comb begin
    stamped = in_data_q;
    if (first) begin
      stamped[7:0] = K27_7;
      stamped[15:8] = {5'b0, in_stream_q};
      stamped[23:16] = seq;
    end
    if (last) begin
      stamped[31:24] = K29_7;
      stamped[63:32] = 32'h0;
    end
  end

  lpm_crc32 u_crc_low (
    .crc_in  (32'h0),
    .data    ({40'h0, in_data_q[23:0]}),
    .crc_out (crc_low)
  );

  lpm_crc32 u_crc_high (
    .crc_in  (32'h0),
    .data    ({in_data_q[63:24], 24'h0}),
    .crc_out (crc_high)
  );

  lpm_crc32 u_crc_header (
    .crc_in  (32'h0),
    .data    ({40'h0, seq, 5'b0, in_stream_q, 8'h00}),
    .crc_out (crc_header)
  );

  assign crc_word = (first ? crc_header : crc_low) ^ (last ? 32'h0 : crc_high);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_boundary_q <= 1'b1;
      word_index_q <= '0;
      index_full_q <= 1'b0;
      keep_q <= 1'b0;
      stream_q <= '0;
      seq_q <= '0;
      start_q <= '0;
      offset_q <= '0;
    end else if (in_valid_q) begin
      at_boundary_q <= last;
      word_index_q <= last ? 6'd0 : index + 6'd1;
      index_full_q <= !last && index == 6'd62;
      offset_q <= offset + 8'd1;
      if (first) begin
        keep_q <= keep;
        stream_q <= in_stream_q;
        seq_q <= seq;
        start_q <= offset;
      end
    end
  end

  // STREAM INDICES AND SPACE
  logic [STREAMS-1:0][8:0] word_change;
  logic [STREAMS-1:0][5:0] descriptor_change;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      word_change[s] = '0;
      descriptor_change[s] = '0;
      if (release_valid && release_stream == 3'(s)) begin
        word_change[s] = release_words;
        descriptor_change[s] = release_descriptors;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_q <= '0;
      next_start_q <= '0;
      free_words_q <= {STREAMS{9'd256}};
      free_descriptors_q <= {STREAMS{6'd32}};
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (reserve && in_stream_q == 3'(s)) begin
          allocate_q[s] <= allocate_q[s] + 8'd1;
          free_words_q[s] <= free_words_q[s] + word_change[s] - 9'd64;
          free_descriptors_q[s] <= free_descriptors_q[s] + descriptor_change[s] - 6'd1;
        end else if (commit && stream_q == 3'(s)) begin
          next_start_q[s] <= offset + 8'd1;
          free_words_q[s] <= free_words_q[s] + word_change[s] + {3'b0, 6'd63 - index};
          free_descriptors_q[s] <= free_descriptors_q[s] + descriptor_change[s];
        end else begin
          free_words_q[s] <= free_words_q[s] + word_change[s];
          free_descriptors_q[s] <= free_descriptors_q[s] + descriptor_change[s];
        end
      end
    end
  end

  assign allocate = allocate_q;

  // WRITE STAGE
  // The stamped word is registered here and written one cycle later,
  // with its CRC. The commit index, the start of the first uncommitted
  // packet and the follow information move with the write, so that no
  // reader sees a word or descriptor before the store has it.
  logic        write_q;
  logic        write_keep_q;
  logic        write_first_q;
  logic        write_last_q;
  logic [10:0] write_address_q;
  logic [63:0] write_word_q;
  logic [31:0] write_crc_q;             // word part of the CRC step
  logic [7:0]  write_seq_q;
  logic [6:0]  write_length_q;
  logic [7:0]  write_start_q;           // first word of the packet
  logic [31:0] crc_q;
  logic [31:0] crc_state;               // previous state over a zero word
  logic [31:0] crc_start;               // initial value over a zero word
  logic [31:0] crc_next;
  logic        write_commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      write_keep_q <= 1'b0;
      write_first_q <= 1'b0;
      write_last_q <= 1'b0;
      write_address_q <= '0;
      write_word_q <= '0;
      write_crc_q <= '0;
      write_seq_q <= '0;
      write_length_q <= '0;
      write_start_q <= '0;
    end else begin
      write_q <= in_valid_q;
      if (in_valid_q) begin
        write_keep_q <= keep;
        write_first_q <= first;
        write_last_q <= last;
        write_address_q <= {stream, offset};
        write_word_q <= stamped;
        write_crc_q <= crc_word;
        write_seq_q <= seq;
        write_length_q <= length;
        write_start_q <= first ? offset : start;
      end
    end
  end

  lpm_crc32 u_crc_state (
    .crc_in  (crc_q),
    .data    (64'h0),
    .crc_out (crc_state)
  );

  lpm_crc32 u_crc_start (
    .crc_in  (32'hFFFF_FFFF),
    .data    (64'h0),
    .crc_out (crc_start)
  );

  assign crc_next = write_crc_q ^ (write_first_q ? crc_start : crc_state);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_q <= '0;
    end else if (write_q) begin
      crc_q <= crc_next;
    end
  end

  always_comb begin
    write_data = write_word_q;
    if (write_last_q) begin
      write_data[63:32] = ~crc_next;
    end
  end

  assign write_valid = write_q && write_keep_q;
  assign write_address = write_address_q;
  assign write_commit = write_valid && write_last_q;

  assign descriptor_write = write_commit;
  assign descriptor_address = {write_address_q[10:8], write_seq_q[4:0]};
  assign descriptor_data = {8'h00, write_seq_q, 1'b0, write_length_q, write_start_q};

  logic [STREAMS-1:0][7:0] committed_q;
  logic [STREAMS-1:0][7:0] committed_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_q <= '0;
      committed_start_q <= '0;
    end else if (write_commit) begin
      committed_q[write_address_q[10:8]] <= write_seq_q + 8'd1;
      committed_start_q[write_address_q[10:8]] <= write_address_q[7:0] + 8'd1;
    end
  end

  assign committed = committed_q;
  assign next_start = committed_start_q;

  // Each flag is registered, so it must already count the reservation of a
  // first word accepted in this cycle and of the one still in the input
  // register. Thresholds of one, two and three packets are taken from the
  // counts, which lag by those two reservations at most.
  logic              next_first;
  logic [5:0]        next_index;
  logic              boundary_after;
  logic [STREAMS-1:0] space_next;

  assign next_first = in_valid_q ? last : at_boundary_q;
  assign next_index = in_valid_q ? (last ? 6'd0 : index + 6'd1) : word_index_q;
  assign boundary_after = accept ? (!next_first && (pkt_eop || next_index == 6'd63)) : next_first;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      logic one_packet;
      logic two_packets;
      logic three_packets;
      logic pending;
      logic taken;
      one_packet = (free_words_q[s][8:6] != 3'd0) && (free_descriptors_q[s] >= 6'd1);
      two_packets = (free_words_q[s][8:7] != 2'd0) && (free_descriptors_q[s] >= 6'd2);
      three_packets = (free_words_q[s][8] || free_words_q[s][7:6] == 2'b11) && (free_descriptors_q[s] >= 6'd3);
      pending = reserve && in_stream_q == 3'(s);
      taken = accept && next_first && pkt_stream == 3'(s) && pkt_space[s];
      if (taken) begin
        space_next[s] = pending ? three_packets : two_packets;
      end else begin
        space_next[s] = pending ? two_packets : one_packet;
      end
    end
  end

  // READY, SPACE AND HOLD
  logic hold_q;
  logic hold_next;

  assign hold_next = sleep_request && (hold_q || boundary_after);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_ready <= 1'b0;
      pkt_space <= '0;
      space_seen_q <= '0;
      hold_q <= 1'b0;
    end else begin
      pkt_ready <= !hold_next;
      pkt_space <= space_next;
      space_seen_q <= pkt_space;
      hold_q <= hold_next;
    end
  end

  assign held = hold_q && !in_valid_q && !write_q && at_boundary_q;

  // ACTIVITY REPORT
  // A short packet can start and end between two clk_aon edges, so each
  // word taken is kept until a report has carried it to the sequencer. The
  // report register changes only after the previous report is acknowledged,
  // so the sequencer reads it as qualified data. A report is loaded only
  // every two to three aon cycles, so the kept flag also crosses alone as a
  // level (activity_word): the sequencer sees a word after its own two-flop
  // delay, and a flag cleared by a load before an aon edge took it is in
  // the report of that load, which crosses in the same two aon edges.
  logic activity_q;                     // words taken since the last report
  logic activity_request_q;
  logic activity_report_q;
  logic activity_acknowledge;
  logic activity_load;

  lpm_sync u_sync_activity (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (activity_acknowledge_async),
    .q     (activity_acknowledge)
  );

  assign activity_load = activity_request_q == activity_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      activity_q <= 1'b0;
      activity_request_q <= 1'b0;
      activity_report_q <= 1'b0;
    end else if (activity_load) begin
      activity_q <= 1'b0;
      activity_request_q <= !activity_request_q;
      activity_report_q <= activity_q || accept || !boundary_after;
    end else if (accept) begin
      activity_q <= 1'b1;
    end
  end

  assign activity_request = activity_request_q;
  assign activity_report = activity_report_q;
  assign activity_word = activity_q;

  // FOLLOW INFORMATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      follow_valid <= 1'b0;
      follow_stream <= '0;
      follow_seq <= '0;
      follow_start <= '0;
      follow_count <= '0;
      follow_done <= 1'b0;
    end else if (write_valid) begin
      follow_count <= write_length_q;
      follow_done <= write_last_q;
      if (write_first_q) begin
        follow_valid <= 1'b1;
        follow_stream <= write_address_q[10:8];
        follow_seq <= write_seq_q;
        follow_start <= write_address_q[7:0];
      end
    end
  end

  // COUNTERS
  logic format_error;

  assign format_error = in_valid_q && ((first && (in_eop_q || !in_sop_q)) || (last && !in_eop_q));

  lpm_counter u_packets (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (write_commit),
    .count     (packets)
  );

  lpm_counter u_space_drops (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (in_valid_q && first && !keep),
    .count     (space_drops)
  );

  lpm_counter u_format_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (format_error),
    .count     (format_errors)
  );

endmodule
