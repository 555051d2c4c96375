// Round-robin byte port on the bp_strobe phases.
// Everything except the ready sample happens on the edge entering phase 1: a queue
// read issued there returns on the next such edge, the outputs change there, and
// a transfer seen at the strobe rise just before lets the next byte go. A queue word
// is handed back once the host has taken its last byte, and the length word with
// the first byte. One frame is sent whole, then the channel after it gets priority.

module byte_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             test_enable,
  input  logic [1:0]       phase,
  input  logic [3:0]       queue_nonempty,
  input  logic [3:0][7:0]  queue_head,
  output logic             read_request,
  output logic [1:0]       read_channel,
  output logic [7:0]       read_address,
  input  logic [3:0][31:0] read_data,
  output logic [1:0]       free_words,
  output logic [7:0]       bp_data,
  output logic             bp_valid,
  output logic [1:0]       bp_chan,
  output logic             bp_sof,
  output logic             bp_eof,
  input  logic             bp_ready,
  output logic             bp_active
);

  typedef enum logic [1:0] {
    IDLE,
    LENGTH,
    SEND
  } port_state_t;

  port_state_t state;
  logic        step_clk;
  logic        ready_sample;
  logic [1:0]  last_channel;
  logic        read_pending;
  logic [9:0]  bytes_left;
  logic [7:0]  words_left;
  logic [31:0] next_word;
  logic        next_valid;
  logic [23:0] shift_word;
  logic [1:0]  shift_count;
  logic        first_byte;
  logic        word_end;

  logic        step;
  logic        start;
  logic        transfer;
  logic        launch;
  logic        from_next;
  logic        read_issue;
  logic [31:0] word_in;
  logic [7:0]  doubled;
  logic [2:0]  rotated;
  logic [1:0]  offset;
  logic [1:0]  pick;

  assign step = phase == 2'd0;
  assign start = (state == IDLE) & (|queue_nonempty);
  assign transfer = bp_valid & ready_sample;
  assign from_next = shift_count == 2'd0;
  assign launch = (state == SEND) & (~bp_valid | transfer) & (bytes_left != 10'd0) & (~from_next | next_valid);
  assign read_issue = (state == SEND) & (words_left != 8'd0) & ~read_pending & (~next_valid | (launch & from_next));
  assign word_in = read_data[read_channel];

  assign bp_active = bp_valid | (|queue_nonempty);

  // round robin from the channel after the last one served
  assign doubled = {queue_nonempty, queue_nonempty};
  assign rotated = doubled[{1'b0, last_channel} + 3'd1 +: 3];

  always_comb begin
    if (rotated[0]) begin
      offset = 2'd0;
    end else if (rotated[1]) begin
      offset = 2'd1;
    end else if (rotated[2]) begin
      offset = 2'd2;
    end else begin
      offset = 2'd3;
    end
  end

  assign pick = last_channel + 2'd1 + offset;

  // ready sample on the edge entering phase 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_sample <= 1'b0;
    end else if (phase == 2'd2) begin
      ready_sample <= bp_ready;
    end
  end

  // queue requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      free_words <= '0;
    end else if (clear) begin
      read_request <= 1'b0;
      free_words <= '0;
    end else begin
      read_request <= step & (start | (state == LENGTH) | read_issue);
      free_words <= (step & (state == SEND) & transfer) ? {1'b0, word_end} + {1'b0, bp_sof} : 2'd0;
    end
  end

  // The registers below change only on the edge entering phase 1. They also
  // test step themselves, because bist_en opens the gate on every edge and
  // the port must still move its outputs on the phase only.
  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step | clear),
    .test_enable (test_enable),
    .gclk        (step_clk)
  );

  // frame control
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      last_channel <= 2'd3;
      read_pending <= 1'b0;
      next_valid <= 1'b0;
      bp_valid <= 1'b0;
    end else if (step && clear) begin
      state <= IDLE;
      last_channel <= 2'd3;
      read_pending <= 1'b0;
      next_valid <= 1'b0;
      bp_valid <= 1'b0;
    end else if (step) begin
      case (state)
        IDLE: begin
          read_pending <= start;
          if (start) begin
            state <= LENGTH;
          end
        end

        LENGTH: begin
          state <= SEND;
        end

        default: begin
          read_pending <= read_issue;

          if (read_pending) begin
            next_valid <= 1'b1;
          end
          if (launch && from_next) begin
            next_valid <= 1'b0;
          end

          if (launch) begin
            bp_valid <= 1'b1;
          end else if (!bp_valid || transfer) begin
            bp_valid <= 1'b0;
          end

          if (transfer && bp_eof) begin
            state <= IDLE;
            last_channel <= read_channel;
          end
        end
      endcase
    end
  end

  // frame data
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_channel <= '0;
      read_address <= '0;
      bytes_left <= '0;
      words_left <= '0;
      next_word <= '0;
      shift_word <= '0;
      shift_count <= '0;
      first_byte <= 1'b0;
      word_end <= 1'b0;
      bp_data <= '0;
      bp_chan <= '0;
      bp_sof <= 1'b0;
      bp_eof <= 1'b0;
    end else if (step) begin
      case (state)
        IDLE: begin
          read_channel <= pick;
          read_address <= queue_head[pick];
        end

        LENGTH: begin
          bytes_left <= word_in[9:0] + 10'd1;
          words_left <= word_in[9:2];
          first_byte <= 1'b1;
          shift_count <= '0;
          read_address <= read_address + 8'd1;
        end

        default: begin
          if (read_pending) begin
            next_word <= word_in;
          end

          if (read_issue) begin
            read_address <= read_address + 8'd1;
            words_left <= words_left - 8'd1;
          end

          if (launch) begin
            bp_chan <= read_channel;
            bp_sof <= first_byte;
            bp_eof <= bytes_left == 10'd1;
            bytes_left <= bytes_left - 10'd1;
            first_byte <= 1'b0;
            word_end <= ((shift_count == 2'd1) & ~from_next) | (bytes_left == 10'd1);
            if (from_next) begin
              bp_data <= next_word[31:24];
              shift_word <= next_word[23:0];
              shift_count <= 2'd3;
            end else begin
              bp_data <= shift_word[23:16];
              shift_word <= {shift_word[15:0], 8'h00};
              shift_count <= shift_count - 2'd1;
            end
          end else if (!bp_valid || transfer) begin
            bp_sof <= 1'b0;
            bp_eof <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
