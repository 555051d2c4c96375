// Framer group: frame synchronizer, frame buffers, channel queues and byte port

module framer (
  input  logic             clk_frm,
  input  logic             clk_queue,
  input  logic             rst_n,
  input  logic             clear_frm,
  input  logic             clear_queue,
  input  logic             test_enable,
  input  logic             bit_valid,
  input  logic             bit_value,
  input  logic [2:0]       marker_tol,
  input  logic [1:0]       phase,
  output logic             frame_ok,
  output logic             crc_error,
  output logic             frame_drop,
  output logic             sync_locked,
  output logic             copy_busy,
  output logic             bp_active,
  output logic [3:0]       queue_nonempty,
  output logic [7:0]       bp_data,
  output logic             bp_valid,
  output logic [1:0]       bp_chan,
  output logic             bp_sof,
  output logic             bp_eof,
  input  logic             bp_ready,
  output logic [1:0]       fbuf_mem_enable,
  output logic [1:0]       fbuf_write_enable,
  output logic [1:0]       fbuf_read_enable,
  output logic [1:0][7:0]  fbuf_address,
  output logic [31:0]      fbuf_write_data,
  input  logic [1:0][31:0] fbuf_read_data,
  output logic [3:0]       vcq_mem_enable,
  output logic [3:0]       vcq_write_enable,
  output logic [3:0]       vcq_read_enable,
  output logic [3:0][7:0]  vcq_address,
  output logic [31:0]      vcq_write_data,
  input  logic [3:0][31:0] vcq_read_data
);

  logic            word_write;
  logic [7:0]      word_address;
  logic [31:0]     word_data;
  logic            frame_done;
  logic            frame_good;
  logic [1:0]      frame_channel;
  logic [8:0]      frame_words;

  logic            copy_request;
  logic [1:0]      copy_channel;
  logic [8:0]      copy_words;
  logic            copy_accept;
  logic            copy_reject;
  logic            copy_write;
  logic            copy_last;
  logic [31:0]     copy_data;

  logic            read_request;
  logic [1:0]      read_channel;
  logic [7:0]      read_address;
  logic [1:0]      free_words;
  logic [3:0][7:0] queue_head;

  frame_sync u_frame_sync (
    .clk          (clk_frm),
    .rst_n        (rst_n),
    .clear        (clear_frm),
    .test_enable  (test_enable),
    .bit_valid    (bit_valid),
    .bit_value    (bit_value),
    .marker_tol   (marker_tol),
    .word_write   (word_write),
    .word_address (word_address),
    .word_data    (word_data),
    .frame_done   (frame_done),
    .frame_good   (frame_good),
    .frame_channel (frame_channel),
    .frame_words  (frame_words),
    .crc_error    (crc_error),
    .sync_locked  (sync_locked)
  );

  frame_buf u_frame_buf (
    .clk               (clk_frm),
    .rst_n             (rst_n),
    .clear             (clear_frm),
    .phase             (phase),
    .word_write        (word_write),
    .word_address      (word_address),
    .word_data         (word_data),
    .frame_done        (frame_done),
    .frame_good        (frame_good),
    .frame_channel     (frame_channel),
    .frame_words       (frame_words),
    .copy_request      (copy_request),
    .copy_channel      (copy_channel),
    .copy_words        (copy_words),
    .copy_accept       (copy_accept),
    .copy_reject       (copy_reject),
    .copy_write        (copy_write),
    .copy_last         (copy_last),
    .copy_data         (copy_data),
    .copy_done         (frame_ok),
    .frame_drop        (frame_drop),
    .copy_busy         (copy_busy),
    .fbuf_mem_enable   (fbuf_mem_enable),
    .fbuf_write_enable (fbuf_write_enable),
    .fbuf_read_enable  (fbuf_read_enable),
    .fbuf_address      (fbuf_address),
    .fbuf_write_data   (fbuf_write_data),
    .fbuf_read_data    (fbuf_read_data)
  );

  // The copy crosses from clk_frm to clk_queue, which run from the same root and
  // must both be open while copy_busy is high.
  vc_queues u_vc_queues (
    .clk              (clk_queue),
    .rst_n            (rst_n),
    .clear            (clear_queue),
    .copy_abort       (clear_frm),
    .copy_request     (copy_request),
    .copy_channel     (copy_channel),
    .copy_words       (copy_words),
    .copy_accept      (copy_accept),
    .copy_reject      (copy_reject),
    .copy_write       (copy_write),
    .copy_last        (copy_last),
    .copy_data        (copy_data),
    .frame_ok         (frame_ok),
    .read_request     (read_request),
    .read_channel     (read_channel),
    .read_address     (read_address),
    .free_words       (free_words),
    .queue_nonempty   (queue_nonempty),
    .queue_head       (queue_head),
    .vcq_mem_enable   (vcq_mem_enable),
    .vcq_write_enable (vcq_write_enable),
    .vcq_read_enable  (vcq_read_enable),
    .vcq_address      (vcq_address),
    .vcq_write_data   (vcq_write_data)
  );

  byte_port u_byte_port (
    .clk            (clk_queue),
    .rst_n          (rst_n),
    .clear          (clear_queue),
    .test_enable    (test_enable),
    .phase          (phase),
    .queue_nonempty (queue_nonempty),
    .queue_head     (queue_head),
    .read_request   (read_request),
    .read_channel   (read_channel),
    .read_address   (read_address),
    .read_data      (vcq_read_data),
    .free_words     (free_words),
    .bp_data        (bp_data),
    .bp_valid       (bp_valid),
    .bp_chan        (bp_chan),
    .bp_sof         (bp_sof),
    .bp_eof         (bp_eof),
    .bp_ready       (bp_ready),
    .bp_active      (bp_active)
  );

endmodule
