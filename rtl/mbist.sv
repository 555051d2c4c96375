// March C- over the ten macros, one after another, through their BIST ports
// with a solid background. Each macro's BIST enable rises and falls with an
// idle cycle on both sides, and each read is compared two cycles later, when
// its word is in the wrapper's read register. The compare is registered beside
// each macro, and a fail bit is kept for each macro until the next run.

module mbist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            bist_run,
  output logic [9:0]      bist_enable,
  output logic [9:0]      bist_mem_enable,
  output logic            bist_write_enable,
  output logic            bist_read_enable,
  output logic [7:0]      bist_address,
  output logic            bist_data,
  input  logic [3:0][63:0] surv_read_data,
  input  logic [5:0][31:0] ram_read_data,
  output logic            done,
  output logic [9:0]      fail
);

  localparam int MACROS = 10;
  localparam int SURV_MACROS = 4;

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_ENTER,
    STEP_RUN,
    STEP_LEAVE,
    STEP_EXIT,
    STEP_DONE
  } step_t;

  step_t      step;
  logic [3:0] macro;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic [7:0] address_last;
  logic       descending;
  logic       read_now;
  logic       write_now;
  logic       address_done;
  logic       element_done;
  logic       read_value;
  logic       write_value;
  logic       compare_issued;
  logic       compare_ready;
  logic       expect_issued;
  logic       expect_ready;
  logic [9:0] mismatch;
  logic       reset_done;
  logic       clocks_on;
  logic       clk_bist;

  // After a run the gate stays open until the last compare has reached the
  // fail bits and the sequencer is back in idle. It is also open until the
  // first edge after the chip reset, so that a simulation whose core reset
  // starts low and never falls still loads the reset values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
    end else begin
      reset_done <= 1'b1;
    end
  end

  assign clocks_on = bist_run || (step != STEP_IDLE) || compare_issued || compare_ready || (|mismatch) || !reset_done;

  clock_gate u_gate_bist (
    .clk         (clk),
    .enable      (clocks_on),
    .test_enable (test_enable),
    .gclk        (clk_bist)
  );

  // element decode
  assign address_last = (macro < 4'(SURV_MACROS)) ? 8'd63 : 8'd255;
  assign descending   = (element >= 3'd3);
  assign read_now     = (step == STEP_RUN) && (element != 3'd0) && ((element == 3'd5) || !second);
  assign write_now    = (step == STEP_RUN) && (element != 3'd5) && ((element == 3'd0) || second);
  assign read_value   = (element == 3'd2) || (element == 3'd4);
  assign write_value  = (element == 3'd1) || (element == 3'd3);
  assign address_done = (element == 3'd0) || (element == 3'd5) || second;
  assign element_done = descending ? (address == 8'd0) : (address == address_last);

  // sequencer
  always_ff @(posedge clk_bist or negedge rst_n) begin
    if (!rst_n) begin
      step    <= STEP_IDLE;
      macro   <= '0;
      element <= '0;
      address <= '0;
      second  <= 1'b0;
      done    <= 1'b0;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (bist_run) begin
            step  <= STEP_ENTER;
            macro <= '0;
            done  <= 1'b0;
          end
        end
        STEP_ENTER: begin
          step    <= bist_run ? STEP_RUN : STEP_LEAVE;
          element <= '0;
          address <= '0;
          second  <= 1'b0;
        end
        STEP_RUN: begin
          second <= !address_done;
          if (!bist_run) begin
            step <= STEP_LEAVE;
          end else if (address_done) begin
            if (!element_done) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              step <= STEP_LEAVE;
            end else begin
              element <= element + 3'd1;
              address <= (element >= 3'd2) ? address_last : 8'd0;
            end
          end
        end
        STEP_LEAVE: begin
          step <= STEP_EXIT;
        end
        STEP_EXIT: begin
          if (!bist_run) begin
            step <= STEP_IDLE;
          end else if (macro == 4'(MACROS - 1)) begin
            step <= STEP_DONE;
          end else begin
            step  <= STEP_ENTER;
            macro <= macro + 4'd1;
          end
        end
        // Done rises one cycle after the last compare, together with its
        // fail bit.
        default: begin
          done <= 1'b1;
          if (!bist_run) begin
            step <= STEP_IDLE;
          end
        end
      endcase
    end
  end

  // macro ports
  always_comb begin
    for (int index = 0; index < MACROS; index++) begin
      bist_enable[index]     = (macro == 4'(index)) && ((step == STEP_ENTER) || (step == STEP_RUN) || (step == STEP_LEAVE));
      bist_mem_enable[index] = (macro == 4'(index)) && (read_now || write_now);
    end
  end

  assign bist_write_enable = write_now;
  assign bist_read_enable  = read_now;
  assign bist_address      = address;
  assign bist_data         = write_value;

  // read compare, two cycles after the read
  always_ff @(posedge clk_bist or negedge rst_n) begin
    if (!rst_n) begin
      compare_issued <= 1'b0;
      compare_ready  <= 1'b0;
      expect_issued  <= 1'b0;
      expect_ready   <= 1'b0;
    end else begin
      compare_issued <= read_now;
      compare_ready  <= compare_issued;
      expect_issued  <= read_value;
      expect_ready   <= expect_issued;
    end
  end

  // per-macro compare
  always_ff @(posedge clk_bist or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      for (int index = 0; index < SURV_MACROS; index++) begin
        mismatch[index] <= compare_ready && (macro == 4'(index)) && (expect_ready ? !(&surv_read_data[index]) : (|surv_read_data[index]));
      end
      for (int index = 0; index < MACROS - SURV_MACROS; index++) begin
        mismatch[index + SURV_MACROS] <= compare_ready && (macro == 4'(index + SURV_MACROS)) && (expect_ready ? !(&ram_read_data[index]) : (|ram_read_data[index]));
      end
    end
  end

  // fail bits
  always_ff @(posedge clk_bist or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if ((step == STEP_IDLE) && bist_run) begin
      fail <= '0;
    end else begin
      fail <= fail | mismatch;
    end
  end

endmodule
