// Behavioural models of the ECP5 primitives that svm_top instantiates

// PLL with feedback from CLKOP. It measures the reference period, then runs
// its outputs at the divided VCO rate with the programmed coarse and fine
// phases, and raises LOCK after a few reference cycles.
module EHXPLLL #(
  parameter int CLKI_DIV         = 1,
  parameter int CLKFB_DIV        = 1,
  parameter int CLKOP_DIV        = 8,
  parameter int CLKOS_DIV        = 8,
  parameter int CLKOS2_DIV       = 8,
  parameter int CLKOS3_DIV       = 8,
  parameter     CLKOP_ENABLE     = "ENABLED",
  parameter     CLKOS_ENABLE     = "DISABLED",
  parameter     CLKOS2_ENABLE    = "DISABLED",
  parameter     CLKOS3_ENABLE    = "DISABLED",
  parameter int CLKOP_CPHASE     = 0,
  parameter int CLKOS_CPHASE     = 0,
  parameter int CLKOS2_CPHASE    = 0,
  parameter int CLKOS3_CPHASE    = 0,
  parameter int CLKOP_FPHASE     = 0,
  parameter int CLKOS_FPHASE     = 0,
  parameter int CLKOS2_FPHASE    = 0,
  parameter int CLKOS3_FPHASE    = 0,
  parameter     FEEDBK_PATH      = "CLKOP",
  parameter     CLKOP_TRIM_POL   = "RISING",
  parameter int CLKOP_TRIM_DELAY = 0,
  parameter     CLKOS_TRIM_POL   = "RISING",
  parameter int CLKOS_TRIM_DELAY = 0,
  parameter     OUTDIVIDER_MUXA  = "DIVA",
  parameter     OUTDIVIDER_MUXB  = "DIVB",
  parameter     OUTDIVIDER_MUXC  = "DIVC",
  parameter     OUTDIVIDER_MUXD  = "DIVD",
  parameter int PLL_LOCK_MODE    = 0,
  parameter int PLL_LOCK_DELAY   = 200,
  parameter     STDBY_ENABLE     = "DISABLED",
  parameter     REFIN_RESET      = "DISABLED",
  parameter     SYNC_ENABLE      = "DISABLED",
  parameter     INT_LOCK_STICKY  = "ENABLED",
  parameter     DPHASE_SOURCE    = "DISABLED",
  parameter     PLLRST_ENA       = "DISABLED",
  parameter     INTFB_WAKE       = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  realtime last_edge, reference_period;
  int      reference_edges;
  realtime vco_period;

  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK = 1'b0;
    reference_edges = 0;
    reference_period = 0.0;
    last_edge = 0.0;
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  always @(posedge CLKI) begin
    if (reference_edges > 0)
      reference_period = $realtime - last_edge;
    last_edge = $realtime;
    if (reference_edges < 16)
      reference_edges = reference_edges + 1;
    else
      LOCK = 1'b1;
  end

  // outputs start together once the reference is known
  logic running = 1'b0;

  // A testbench run with +pll_stretch=F runs the PLLs on the 25 MHz reference
  // F times slower, as if that reference were slow. reg_clk takes the same pin
  // and stays at 25 MHz, because the health monitor's sampling of a divided
  // camera clock aliases at a slower reg_clk.
  real stretch = 1.0;

  initial begin
    wait (reference_edges >= 3);
    @(posedge CLKI);
    vco_period = reference_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
    if ($value$plusargs("pll_stretch=%f", stretch) && reference_period > 39.0 && reference_period < 41.0)
      vco_period = vco_period * stretch;
    running = 1'b1;
  end

  initial begin
    wait (running);
    if (CLKOP_ENABLE == "ENABLED") begin
      #(vco_period * (CLKOP_CPHASE + CLKOP_FPHASE / 8.0));
      forever begin
        CLKOP = 1'b1;
        #(vco_period * CLKOP_DIV / 2.0);
        CLKOP = 1'b0;
        #(vco_period * CLKOP_DIV / 2.0);
      end
    end
  end

  initial begin
    wait (running);
    if (CLKOS_ENABLE == "ENABLED") begin
      #(vco_period * (CLKOS_CPHASE + CLKOS_FPHASE / 8.0));
      forever begin
        CLKOS = 1'b1;
        #(vco_period * CLKOS_DIV / 2.0);
        CLKOS = 1'b0;
        #(vco_period * CLKOS_DIV / 2.0);
      end
    end
  end

  initial begin
    wait (running);
    if (CLKOS2_ENABLE == "ENABLED") begin
      #(vco_period * (CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0));
      forever begin
        CLKOS2 = 1'b1;
        #(vco_period * CLKOS2_DIV / 2.0);
        CLKOS2 = 1'b0;
        #(vco_period * CLKOS2_DIV / 2.0);
      end
    end
  end

  initial begin
    wait (running);
    if (CLKOS3_ENABLE == "ENABLED") begin
      #(vco_period * (CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0));
      forever begin
        CLKOS3 = 1'b1;
        #(vco_period * CLKOS3_DIV / 2.0);
        CLKOS3 = 1'b0;
        #(vco_period * CLKOS3_DIV / 2.0);
      end
    end
  end

endmodule

// Input register in the pad, asynchronous clear
module IFS1P3DX #(
  parameter     GSR              = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);

  initial Q = 1'b0;

  always @(posedge SCLK or posedge CD)
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;

endmodule

// Output register in the pad, asynchronous clear
module OFS1P3DX #(
  parameter     GSR              = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);

  initial Q = 1'b0;

  always @(posedge SCLK or posedge CD)
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;

endmodule

// Output or tristate register in the pad, asynchronous preset
module OFS1P3BX #(
  parameter     GSR              = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic PD,
  output logic Q
);

  initial Q = 1'b1;

  always @(posedge SCLK or posedge PD)
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;

endmodule

// DDR output, D0 in the high half of SCLK and D1 in the low half
module ODDRX1F #(
  parameter     GSR              = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic high, low;

  initial begin
    high = 1'b0;
    low  = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      high <= 1'b0;
      low  <= 1'b0;
    end else begin
      high <= D0;
      low  <= D1;
    end

  assign Q = SCLK ? high : low;

endmodule

// DDR input. Q0 is sampled on the rising edge and Q1 on the falling edge after
// it, and both are presented together at the next rising edge.
module IDDRX1F #(
  parameter     GSR              = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise_sample, fall_sample;

  initial begin
    rise_sample = 1'b0;
    fall_sample = 1'b0;
    Q0 = 1'b0;
    Q1 = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_sample <= 1'b0;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      rise_sample <= D;
      Q0 <= rise_sample;
      Q1 <= fall_sample;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) fall_sample <= 1'b0;
    else     fall_sample <= D;

endmodule

// Bidirectional buffer, T high releases the pin
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule

// global clock buffer, also used for the fast domain resets
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  assign CLKO = CLKI & CE;

endmodule
