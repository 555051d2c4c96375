// Frame synchronizer for the decoded bit stream.
// In search every 32-bit window is compared with the marker and its inverse, and an
// exact match starts a frame in that polarity. Header, data and CRC are derandomized,
// run through the CRC and packed four bytes a word for the frame buffer, with the
// header in word 0. After the CRC the next marker must follow at once with at most
// marker_tol bit errors, otherwise the unit returns to search.

module frame_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        test_enable,
  input  logic        bit_valid,
  input  logic        bit_value,
  input  logic [2:0]  marker_tol,
  output logic        word_write,
  output logic [7:0]  word_address,
  output logic [31:0] word_data,
  output logic        frame_done,
  output logic        frame_good,
  output logic [1:0]  frame_channel,
  output logic [8:0]  frame_words,
  output logic        crc_error,
  output logic        sync_locked
);

  localparam logic [31:0] MARKER = 32'h1ACF_FC1D;
  localparam logic [15:0] CRC_POLY = 16'h1021;

  typedef enum logic [1:0] {
    SEARCH,
    FRAME,
    CHECK,
    LOCK
  } state_t;

  typedef enum logic [1:0] {
    HEADER,
    DATA,
    CRC,
    MARKER_WINDOW
  } field_t;

  logic        in_valid;
  logic        in_value;
  logic        bit_clk;

  state_t      state;
  field_t      field;
  logic [30:0] window;
  logic        inverted;
  logic [7:0]  scrambler;
  logic [15:0] crc;
  logic [4:0]  bit_count;
  logic [9:0]  byte_count;
  logic [6:0]  byte_shift;
  logic [3:0]  marker_errors;
  logic [15:0] frame_header;

  logic [31:0] window_next;
  logic        marker_found;
  logic        inverse_found;
  logic        raw_bit;
  logic        plain_bit;
  logic [7:0]  scrambler_next;
  logic [15:0] crc_next;
  logic [15:0] header_next;
  logic        header_bad;
  logic [7:0]  byte_next;
  logic        last_byte;
  logic        marker_bit;
  logic [3:0]  errors_next;
  logic        marker_pass;
  logic        in_frame;
  logic        header_end;
  logic        byte_end;
  logic        crc_end;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_value <= 1'b0;
    end else if (clear) begin
      in_valid <= 1'b0;
      in_value <= 1'b0;
    end else begin
      in_valid <= bit_valid;
      in_value <= bit_value;
    end
  end

  // The bit registers below see a clock edge only for a decoded bit or a clear.
  clock_gate u_bit_gate (
    .clk         (clk),
    .enable      (in_valid | clear),
    .test_enable (test_enable),
    .gclk        (bit_clk)
  );

  // marker search
  assign window_next = {window, in_value};
  assign marker_found = window_next == MARKER;
  assign inverse_found = window_next == ~MARKER;

  // derandomizer and CRC
  assign raw_bit = in_value ^ inverted;
  assign plain_bit = raw_bit ^ scrambler[7];
  assign scrambler_next = {scrambler[6:0], scrambler[7] ^ scrambler[4] ^ scrambler[2] ^ scrambler[0]};
  assign crc_next = {crc[14:0], 1'b0} ^ ((crc[15] ^ plain_bit) ? CRC_POLY : 16'h0000);

  // header check
  assign header_next = {frame_header[14:0], plain_bit};
  assign header_bad = (|header_next[13:10]) | (&header_next[9:2]);

  // data bytes
  assign byte_next = {byte_shift, plain_bit};
  assign last_byte = byte_count == frame_header[9:0];

  // marker check with tolerance
  assign marker_bit = MARKER[5'd31 - bit_count];
  assign errors_next = marker_errors + {3'b000, (raw_bit != marker_bit) & ~marker_errors[3]};
  assign marker_pass = errors_next <= {1'b0, marker_tol};

  // field ends
  assign in_frame = in_valid & (state != SEARCH);
  assign header_end = in_frame & (field == HEADER) & (bit_count == 5'd15);
  assign byte_end = in_frame & (field == DATA) & (bit_count[2:0] == 3'd7);
  assign crc_end = in_frame & (field == CRC) & (bit_count == 5'd15);

  // queue words of the frame, length word included
  assign frame_channel = frame_header[15:14];
  assign frame_words = {1'b0, frame_header[9:2]} + 9'd2;

  // event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_write <= 1'b0;
      frame_done <= 1'b0;
      crc_error <= 1'b0;
    end else if (clear) begin
      word_write <= 1'b0;
      frame_done <= 1'b0;
      crc_error <= 1'b0;
    end else begin
      word_write <= (header_end & ~header_bad) | (byte_end & ((byte_count[1:0] == 2'd3) | last_byte));
      frame_done <= crc_end;
      crc_error <= (header_end & header_bad) | (crc_end & (crc_next != 16'h0000));
    end
  end

  // state and field
  always_ff @(posedge bit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH;
      field <= HEADER;
      window <= '0;
      sync_locked <= 1'b0;
    end else if (clear) begin
      state <= SEARCH;
      field <= HEADER;
      window <= '0;
      sync_locked <= 1'b0;
    end else begin
      window <= window_next[30:0];

      if (state == SEARCH) begin
        if (marker_found || inverse_found) begin
          state <= FRAME;
          field <= HEADER;
        end
      end else begin
        case (field)
          HEADER: begin
            if (bit_count == 5'd15) begin
              field <= DATA;
              sync_locked <= ~header_bad;
              if (header_bad) begin
                state <= SEARCH;
              end
            end
          end

          DATA: begin
            if (bit_count[2:0] == 3'd7 && last_byte) begin
              field <= CRC;
            end
          end

          CRC: begin
            if (bit_count == 5'd15) begin
              field <= MARKER_WINDOW;
              if (state == FRAME) begin
                state <= CHECK;
              end
            end
          end

          default: begin
            if (bit_count == 5'd31) begin
              field <= HEADER;
              if (marker_pass) begin
                state <= LOCK;
              end else begin
                state <= SEARCH;
                sync_locked <= 1'b0;
              end
            end
          end
        endcase
      end
    end
  end

  // Datapath registers have no clear because every frame start sets them.
  always_ff @(posedge bit_clk or negedge rst_n) begin
    if (!rst_n) begin
      inverted <= 1'b0;
      scrambler <= '1;
      crc <= '1;
      bit_count <= '0;
      byte_count <= '0;
      byte_shift <= '0;
      marker_errors <= '0;
      frame_header <= '0;
      frame_good <= 1'b0;
      word_address <= '0;
      word_data <= '0;
    end else if (state == SEARCH) begin
      inverted <= inverse_found;
      scrambler <= '1;
      crc <= '1;
      bit_count <= '0;
    end else begin
      case (field)
        HEADER: begin
          scrambler <= scrambler_next;
          crc <= crc_next;
          frame_header <= header_next;
          bit_count <= bit_count + 5'd1;
          if (bit_count == 5'd15) begin
            bit_count <= '0;
            byte_count <= '0;
            word_address <= '0;
            word_data <= {16'h0000, header_next};
          end
        end

        DATA: begin
          scrambler <= scrambler_next;
          crc <= crc_next;
          byte_shift <= byte_next[6:0];
          bit_count <= {2'b00, bit_count[2:0] + 3'd1};
          if (bit_count[2:0] == 3'd7) begin
            byte_count <= byte_count + 10'd1;
            word_address <= byte_count[9:2] + 8'd1;
            case (byte_count[1:0])
              2'd0: word_data <= {byte_next, 24'h000000};
              2'd1: word_data[23:16] <= byte_next;
              2'd2: word_data[15:8] <= byte_next;
              default: word_data[7:0] <= byte_next;
            endcase
          end
        end

        CRC: begin
          scrambler <= scrambler_next;
          crc <= crc_next;
          bit_count <= bit_count + 5'd1;
          if (bit_count == 5'd15) begin
            bit_count <= '0;
            marker_errors <= '0;
            frame_good <= crc_next == 16'h0000;
          end
        end

        default: begin
          marker_errors <= errors_next;
          bit_count <= bit_count + 5'd1;
          if (bit_count == 5'd31) begin
            bit_count <= '0;
            scrambler <= '1;
            crc <= '1;
          end
        end
      endcase
    end
  end

endmodule
