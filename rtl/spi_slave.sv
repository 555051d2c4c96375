// SPI mode 0 slave in the spi_sclk domain. It has no synchronizer because
// spi_sclk runs only during a transfer, and the bit counter and shift register
// are cleared while rst_n is low or spi_cs_n is high. The address is held
// from edge 8 and write data from edge 24, and each request flips a toggle
// that the register file synchronizes.

module spi_slave (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [15:0] read_word,
  output logic        spi_miso,
  output logic [6:0]  request_address,
  output logic [15:0] request_data,
  output logic        read_toggle,
  output logic        write_toggle
);

  logic        frame_rst_n;
  logic [5:0]  edge_count;
  logic [14:0] shift;
  logic        read_command;

  // Scan needs the pin reset alone, so spi_cs_n joins the clear only outside
  // test mode.
  assign frame_rst_n = rst_n && (test_mode || !spi_cs_n);

  // bit counter and shift register
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edge_count   <= '0;
      shift        <= '0;
      read_command <= 1'b0;
      spi_miso     <= 1'b0;
    end else begin
      if (edge_count != 6'd33) begin
        edge_count <= edge_count + 6'd1;
      end
      shift <= {shift[13:0], spi_mosi};
      if (edge_count == 6'd7) begin
        read_command <= shift[6];
      end
      // MISO leads the host's sampling edge by one, so bit 15 leaves on edge
      // 16 and bit 0 on edge 31.
      if (read_command && (edge_count >= 6'd15) && (edge_count <= 6'd30)) begin
        spi_miso <= read_word[4'd14 - edge_count[3:0]];
      end else begin
        spi_miso <= 1'b0;
      end
    end
  end

  // Requests are held until the next transfer and only the chip reset clears
  // them, because spi_cs_n may rise right after the last edge.
  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      request_address <= '0;
      request_data    <= '0;
      read_toggle     <= 1'b0;
      write_toggle    <= 1'b0;
    end else begin
      if (edge_count == 6'd7) begin
        request_address <= {shift[5:0], spi_mosi};
        read_toggle     <= read_toggle ^ shift[6];
      end
      if ((edge_count == 6'd23) && !read_command) begin
        request_data <= {shift[14:0], spi_mosi};
        write_toggle <= ~write_toggle;
      end
    end
  end

endmodule
