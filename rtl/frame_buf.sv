// Ping-pong frame buffers and the copy into the channel queues.
// frame_sync fills one buffer while the other holds the last good frame. A good
// frame asks vc_queues for room, and if it fits its words are read from the buffer
// and handed over one a cycle, length word first. The copy skips every fourth
// cycle so that its queue writes never meet the byte port's read slot.

module frame_buf (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [1:0]       phase,
  input  logic             word_write,
  input  logic [7:0]       word_address,
  input  logic [31:0]      word_data,
  input  logic             frame_done,
  input  logic             frame_good,
  input  logic [1:0]       frame_channel,
  input  logic [8:0]       frame_words,
  output logic             copy_request,
  output logic [1:0]       copy_channel,
  output logic [8:0]       copy_words,
  input  logic             copy_accept,
  input  logic             copy_reject,
  output logic             copy_write,
  output logic             copy_last,
  output logic [31:0]      copy_data,
  input  logic             copy_done,
  output logic             frame_drop,
  output logic             copy_busy,
  output logic [1:0]       fbuf_mem_enable,
  output logic [1:0]       fbuf_write_enable,
  output logic [1:0]       fbuf_read_enable,
  output logic [1:0][7:0]  fbuf_address,
  output logic [31:0]      fbuf_write_data,
  input  logic [1:0][31:0] fbuf_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RUN,
    FINISH
  } copy_state_t;

  copy_state_t copy_state;
  logic        fill;
  logic [8:0]  read_count;
  logic [2:0]  read_pipe;
  logic [2:0]  last_pipe;

  logic        read_issue;
  logic        read_final;

  // A buffer read reaches the macro one cycle after read_issue and its queue write
  // four cycles later, in the same phase. Phase 2 is the byte port's read slot in
  // the queues, so we never issue in phase 1.
  assign read_issue = (copy_state == RUN) & (phase != 2'd1);
  assign read_final = read_count == copy_words - 9'd1;

  assign copy_request = copy_state == REQUEST;
  assign copy_busy = copy_state != IDLE;

  // copy control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_state <= IDLE;
      fill <= 1'b0;
      frame_drop <= 1'b0;
    end else if (clear) begin
      copy_state <= IDLE;
      fill <= 1'b0;
      frame_drop <= 1'b0;
    end else begin
      frame_drop <= copy_reject;

      case (copy_state)
        IDLE: begin
          if (frame_done && frame_good) begin
            copy_state <= REQUEST;
            fill <= ~fill;
          end
        end

        REQUEST: begin
          if (copy_accept) begin
            copy_state <= RUN;
          end
          if (copy_reject) begin
            copy_state <= IDLE;
          end
        end

        RUN: begin
          if (read_issue && read_final) begin
            copy_state <= FINISH;
          end
        end

        default: begin
          if (copy_done) begin
            copy_state <= IDLE;
          end
        end
      endcase

      // A good frame that ends while the previous copy still runs has no free buffer.
      if (frame_done && frame_good && copy_state != IDLE) begin
        frame_drop <= 1'b1;
      end
    end
  end

  // copy parameters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_channel <= '0;
      copy_words <= '0;
      read_count <= '0;
    end else if (copy_state == IDLE) begin
      copy_channel <= frame_channel;
      copy_words <= frame_words;
      read_count <= '0;
    end else if (read_issue) begin
      read_count <= read_count + 9'd1;
    end
  end

  // buffer ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fbuf_mem_enable <= '0;
      fbuf_write_enable <= '0;
      fbuf_read_enable <= '0;
    end else if (clear) begin
      fbuf_mem_enable <= '0;
      fbuf_write_enable <= '0;
      fbuf_read_enable <= '0;
    end else begin
      fbuf_mem_enable[fill] <= word_write;
      fbuf_write_enable[fill] <= word_write;
      fbuf_read_enable[fill] <= 1'b0;
      fbuf_mem_enable[~fill] <= read_issue;
      fbuf_write_enable[~fill] <= 1'b0;
      fbuf_read_enable[~fill] <= read_issue;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fbuf_address <= '0;
      fbuf_write_data <= '0;
    end else begin
      if (word_write) begin
        fbuf_address[fill] <= word_address;
        fbuf_write_data <= word_data;
      end
      if (read_issue) begin
        fbuf_address[~fill] <= read_count[7:0];
      end
    end
  end

  // read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      copy_write <= 1'b0;
    end else if (clear) begin
      read_pipe <= '0;
      copy_write <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[1:0], read_issue};
      copy_write <= read_pipe[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pipe <= '0;
      copy_last <= 1'b0;
      copy_data <= '0;
    end else begin
      last_pipe <= {last_pipe[1:0], read_issue & read_final};
      copy_last <= last_pipe[2];
      if (read_pipe[2]) begin
        copy_data <= fbuf_read_data[~fill];
      end
    end
  end

endmodule
