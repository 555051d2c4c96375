// Four circular channel queues of whole frames.
// Each queue has a head and a tail pointer with one wrap bit above the 256 word
// addresses, so a full queue differs from an empty one. A copy is accepted only if
// the whole frame fits after the tail, and the tail moves past it on the edge that
// writes its last word. The byte port moves the head as the host takes the bytes.

module vc_queues (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             copy_abort,
  input  logic             copy_request,
  input  logic [1:0]       copy_channel,
  input  logic [8:0]       copy_words,
  output logic             copy_accept,
  output logic             copy_reject,
  input  logic             copy_write,
  input  logic             copy_last,
  input  logic [31:0]      copy_data,
  output logic             frame_ok,
  input  logic             read_request,
  input  logic [1:0]       read_channel,
  input  logic [7:0]       read_address,
  input  logic [1:0]       free_words,
  output logic [3:0]       queue_nonempty,
  output logic [3:0][7:0]  queue_head,
  output logic [3:0]       vcq_mem_enable,
  output logic [3:0]       vcq_write_enable,
  output logic [3:0]       vcq_read_enable,
  output logic [3:0][7:0]  vcq_address,
  output logic [31:0]      vcq_write_data
);

  logic [3:0][8:0] head;
  logic [3:0][8:0] tail;
  logic            copy_active;
  logic [1:0]      copy_queue;
  logic [8:0]      copy_address;
  logic            commit;

  logic            copy_check;
  logic [3:0]      write_select;
  logic [3:0]      read_select;
  logic [8:0]      used;
  logic [9:0]      room_needed;
  logic            room_ok;

  assign copy_check = copy_request & ~copy_active & ~copy_reject;
  assign used = tail[copy_channel] - head[copy_channel];
  assign room_needed = {1'b0, used} + {1'b0, copy_words};
  assign room_ok = room_needed <= 10'd256;

  assign write_select = {3'b000, copy_write} << copy_queue;
  assign read_select = {3'b000, read_request} << read_channel;

  // Only one of the two can be set, because the copy leaves the byte port's phase free.
  // The check waits for the reset, because the flops start at random.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(copy_write && read_request));
    end
  end

  // copy handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_active <= 1'b0;
      copy_accept <= 1'b0;
      copy_reject <= 1'b0;
      commit <= 1'b0;
      frame_ok <= 1'b0;
    end else if (clear || copy_abort) begin
      copy_active <= 1'b0;
      copy_accept <= 1'b0;
      copy_reject <= 1'b0;
      commit <= 1'b0;
      frame_ok <= 1'b0;
    end else begin
      copy_accept <= copy_check & room_ok;
      copy_reject <= copy_check & ~room_ok;
      commit <= copy_write & copy_last;
      frame_ok <= commit;

      if (copy_check) begin
        copy_active <= room_ok;
      end
      if (commit) begin
        copy_active <= 1'b0;
      end
    end
  end

  // copy target
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_queue <= '0;
      copy_address <= '0;
    end else if (copy_check) begin
      copy_queue <= copy_channel;
      copy_address <= tail[copy_channel];
    end else if (copy_write) begin
      copy_address <= copy_address + 9'd1;
    end
  end

  // queue pointers
  for (genvar channel = 0; channel < 4; channel++) begin : g_queue
    assign queue_nonempty[channel] = tail[channel] != head[channel];
    assign queue_head[channel] = head[channel][7:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head[channel] <= '0;
        tail[channel] <= '0;
      end else if (clear) begin
        head[channel] <= '0;
        tail[channel] <= '0;
      end else begin
        if (read_channel == channel) begin
          head[channel] <= head[channel] + {7'd0, free_words};
        end
        if (commit && copy_queue == channel) begin
          tail[channel] <= copy_address;
        end
      end
    end
  end

  // queue macro ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vcq_mem_enable <= '0;
      vcq_write_enable <= '0;
      vcq_read_enable <= '0;
    end else if (clear) begin
      vcq_mem_enable <= '0;
      vcq_write_enable <= '0;
      vcq_read_enable <= '0;
    end else begin
      vcq_write_enable <= write_select;
      vcq_read_enable <= read_select;
      vcq_mem_enable <= write_select | read_select;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vcq_address <= '0;
      vcq_write_data <= '0;
    end else begin
      if (copy_write) begin
        vcq_address[copy_queue] <= copy_address[7:0];
        vcq_write_data <= copy_data;
      end
      if (read_request) begin
        vcq_address[read_channel] <= read_address;
      end
    end
  end

endmodule
