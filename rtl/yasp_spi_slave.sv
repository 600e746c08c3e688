// Mode 0 SPI slave with write (0x02) and read (0x03) commands. The shift
// logic runs on the SPI clock and is held in reset while chip select is high;
// a finished write and a read request sit in registers that only the chip
// reset clears, and reach the core as toggles through synchronizers. The read
// word comes back during the dummy byte and leaves on MISO, which changes on
// the falling SCK edge.
module yasp_spi_slave (
  input  logic        spi_clk,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        reg_wr_en,
  output logic [7:0]  reg_wr_addr,
  output logic [15:0] reg_wr_data,
  output logic [7:0]  reg_rd_addr,
  input  logic [15:0] reg_rd_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;
  localparam logic [5:0] LAST_COUNT = 6'd40;

  logic spi_clk_n;
  logic shift_rst_n;
  logic armed_q;
  logic [15:0] read_word_q;

  yasp_clock_inv u_clock_inv (
    .clk  (spi_clk),
    .clk_n(spi_clk_n)
  );

  // chip select high resets the shift logic, except in scan mode
  assign shift_rst_n = rst_n & (test_mode | ~spi_cs_n);

  // shift register and command decode
  logic [5:0]  bit_count_q;
  logic [14:0] shift_q;
  logic        read_command_q;
  logic        write_command_q;
  logic [7:0]  address_q;
  logic [7:0]  byte_in;

  assign byte_in = {shift_q[6:0], spi_mosi};

  always_ff @(posedge spi_clk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      bit_count_q <= 6'd0;
      shift_q <= 15'd0;
      read_command_q <= 1'b0;
      write_command_q <= 1'b0;
      address_q <= 8'd0;
    end else begin
      shift_q <= {shift_q[13:0], spi_mosi};
      if (bit_count_q != LAST_COUNT) begin
        bit_count_q <= bit_count_q + 6'd1;
      end
      if (bit_count_q == 6'd7) begin
        read_command_q <= armed_q & (byte_in == COMMAND_READ);
        write_command_q <= armed_q & (byte_in == COMMAND_WRITE);
      end
      if (bit_count_q == 6'd15) begin
        address_q <= byte_in;
      end
    end
  end

  // Requests survive the rise of chip select, so the core can still take a
  // write whose last bit came just before it.
  logic        read_toggle_q;
  logic [7:0]  read_address_q;
  logic        write_toggle_q;
  logic [7:0]  write_address_q;
  logic [15:0] write_data_q;

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_toggle_q <= 1'b0;
      read_address_q <= 8'd0;
      write_toggle_q <= 1'b0;
      write_address_q <= 8'd0;
      write_data_q <= 16'd0;
    end else begin
      if (read_command_q && bit_count_q == 6'd15) begin
        read_toggle_q <= ~read_toggle_q;
        read_address_q <= byte_in;
      end
      if (write_command_q && bit_count_q == 6'd31) begin
        write_toggle_q <= ~write_toggle_q;
        write_address_q <= address_q;
        write_data_q <= {shift_q, spi_mosi};
      end
    end
  end

  // MISO carries the read word in the fourth and fifth bytes, else low
  logic       miso_q;
  logic       data_phase;
  logic [3:0] data_bit;

  assign data_phase = read_command_q & (bit_count_q >= 6'd24) & (bit_count_q < LAST_COUNT);
  assign data_bit = 4'd7 - bit_count_q[3:0];

  always_ff @(posedge spi_clk_n or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      miso_q <= 1'b0;
    end else begin
      miso_q <= data_phase & read_word_q[data_bit];
    end
  end

  assign spi_miso = miso_q;

  // core side: arming after reset
  logic cs_n_sync;

  yasp_sync u_sync_cs_n (
    .clk  (core_clk),
    .rst_n(rst_n),
    .d    (spi_cs_n),
    .q    (cs_n_sync)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (cs_n_sync) begin
      armed_q <= 1'b1;
    end
  end

  // core side: request toggles
  logic read_toggle_sync;
  logic write_toggle_sync;
  logic read_seen_q;
  logic write_seen_q;
  logic read_fetch_q;
  logic [7:0] core_read_address_q;
  logic write_q;
  logic [7:0] core_write_address_q;
  logic [15:0] core_write_data_q;

  yasp_sync u_sync_read_toggle (
    .clk  (core_clk),
    .rst_n(rst_n),
    .d    (read_toggle_q),
    .q    (read_toggle_sync)
  );

  yasp_sync u_sync_write_toggle (
    .clk  (core_clk),
    .rst_n(rst_n),
    .d    (write_toggle_q),
    .q    (write_toggle_sync)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seen_q <= 1'b0;
      write_seen_q <= 1'b0;
      read_fetch_q <= 1'b0;
      core_read_address_q <= 8'd0;
      read_word_q <= 16'd0;
      write_q <= 1'b0;
      core_write_address_q <= 8'd0;
      core_write_data_q <= 16'd0;
    end else begin
      read_seen_q <= read_toggle_sync;
      write_seen_q <= write_toggle_sync;
      read_fetch_q <= read_toggle_sync ^ read_seen_q;
      write_q <= write_toggle_sync ^ write_seen_q;
      if (read_toggle_sync ^ read_seen_q) begin
        core_read_address_q <= read_address_q;
      end
      if (read_fetch_q) begin
        read_word_q <= reg_rd_data;
      end
      if (write_toggle_sync ^ write_seen_q) begin
        core_write_address_q <= write_address_q;
        core_write_data_q <= write_data_q;
      end
    end
  end

  assign reg_wr_en = write_q;
  assign reg_wr_addr = core_write_address_q;
  assign reg_wr_data = core_write_data_q;
  assign reg_rd_addr = core_read_address_q;

endmodule
