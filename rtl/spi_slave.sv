// SPI mode 0 slave with 16-bit words, oversampled in reg_clk.
// SCK, CS# and MOSI pass through two-flop synchronizers, and every SCK rising
// edge seen in reg_clk shifts one bit in and the next bit out. The first word
// of a transfer is the header (read bit and address), and each further word
// reads or writes one register with the address stepping by one.
module spi_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sck,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  output logic        miso_oe,

  output logic        bus_rd,
  output logic        bus_wr,
  output logic [14:0] bus_addr,
  output logic [15:0] bus_wdata,
  input  logic [15:0] bus_rdata
);

  logic [2:0] pins_sync;
  logic       sck_s, cs_n_s, mosi_s;
  logic       sck_last, cs_n_last;

  // pin synchronizers
  cdc_sync #(.WIDTH(3), .STAGES(2)) pin_sync (
    .clk (clk),
    .d   ({sck, cs_n, mosi}),
    .q   (pins_sync)
  );

  assign {sck_s, cs_n_s, mosi_s} = pins_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sck_last  <= 1'b0;
      cs_n_last <= 1'b0;
    end else begin
      sck_last  <= sck_s;
      cs_n_last <= cs_n_s;
    end
  end

  wire rise  = sck_s & ~sck_last;
  wire start = ~cs_n_s & cs_n_last;

  // transfer state
  logic        active;
  logic        have_header;
  logic        is_read;
  logic [3:0]  bit_count;
  logic [14:0] shift_in;
  logic [14:0] addr;
  logic [15:0] shift_out;
  logic        fetched;

  wire [15:0] word = {shift_in, mosi_s};
  wire        done = active & rise & (bit_count == 4'd15);

  // bus side, decided in the cycle of the last bit
  assign bus_wr    = done & have_header & ~is_read;
  assign bus_rd    = done & (have_header ? is_read : word[15]);
  assign bus_addr  = !have_header ? word[14:0] : (is_read ? addr + 15'd1 : addr);
  assign bus_wdata = word;

  // A reset in mid-transfer leaves active low until CS# has been high (cs_n_last
  // resets low for this), so the rest of that transfer is ignored rather than
  // decoded out of step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      have_header <= 1'b0;
      is_read     <= 1'b0;
      bit_count   <= 4'd0;
      shift_in    <= '0;
      addr        <= '0;
      shift_out   <= '0;
      fetched     <= 1'b0;
    end else begin
      fetched <= bus_rd;

      if (cs_n_s) begin
        active      <= 1'b0;
        have_header <= 1'b0;
        bit_count   <= 4'd0;
        shift_out   <= '0;
      end else if (start) begin
        active      <= 1'b1;
        have_header <= 1'b0;
        bit_count   <= 4'd0;
        shift_out   <= '0;
      end else if (active && rise) begin
        shift_in  <= word[14:0];
        bit_count <= bit_count + 4'd1;
        shift_out <= {shift_out[14:0], 1'b0};
        if (done) begin
          have_header <= 1'b1;
          if (!have_header) begin
            is_read <= word[15];
            addr    <= word[14:0];
          end else begin
            addr <= addr + 15'd1;
          end
        end
      end

      if (fetched)
        shift_out <= bus_rdata;
    end
  end

  assign miso    = shift_out[15];
  assign miso_oe = active;

endmodule
