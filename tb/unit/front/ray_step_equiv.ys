# The setup of ray_gen follows its schedule step by step for any A, B, C and
# L-1, and writes the line, eight-line, column, seed and strip steps in the
# cycles where the sum holds B, 8B, A - 7B, C and B - (L-1)A. A constant store
# model gives A, B and C at the operand index the setup asks for. The
# reference applies the schedule of the ray_setup header in lockstep, so each
# step is compared against one plain operation, and the entries follow from
# the schedule by Horner's rule.
read_slang rtl/svm_pkg.sv rtl/front_delay.sv rtl/ray_gen.sv --top ray_setup -U SYNTHESIS
read_verilog -sv -formal <<EOT
module setup_check (input clk);
  reg [47:0] a, b, c, reference;
  reg [8:0]  last_col;
  reg [4:0]  step, cycle;
  reg [47:0] store_q;
  reg        written;
  reg [2:0]  written_kind;

  wire [4:0]  step_next = step == 5'd20 ? 5'd0 : step + 5'd1;
  wire [47:0] sum, next;
  wire [1:0]  operand_index;
  wire        table_we;
  wire [2:0]  table_kind;

  ray_setup setup (
    .clk(clk), .running(1'b1), .next_running(1'b1), .step(step), .step_next(step_next),
    .last_col(last_col), .store_q(store_q), .selector_step(48'd0), .clear(1'b0), .add(1'b0),
    .sum(sum), .next(next), .operand_index(operand_index), .table_we(table_we), .table_kind(table_kind)
  );

  wire [3:0]  bit_index = 5'd19 - step;
  wire [47:0] product   = last_col[bit_index] ? a : 48'd0;

  always @(posedge clk) begin
    a            <= a;
    b            <= b;
    c            <= c;
    last_col     <= last_col;
    step         <= step_next;
    cycle        <= cycle + 5'd1;
    store_q      <= operand_index == 2'd0 ? a : operand_index == 2'd1 ? b : c;
    written      <= table_we;
    written_kind <= table_kind;
    case (step)
      5'd2:                      reference <= b;
      5'd3, 5'd4, 5'd5:          reference <= reference << 1;
      5'd6:                      reference <= 48'd0 - b;
      5'd7, 5'd8:                reference <= (reference << 1) - b;
      5'd9:                      reference <= reference + a;
      5'd10:                     reference <= c;
      5'd11:                     reference <= 48'd0 - product;
      5'd12, 5'd13, 5'd14, 5'd15,
      5'd16, 5'd17, 5'd18, 5'd19: reference <= (reference << 1) - product;
      5'd20:                     reference <= reference + b;
      default:                   reference <= reference;
    endcase
  end

  always @* begin
    if (cycle > 5'd2) assert (sum == reference);
    if (cycle != 5'd0 && written) begin
      case (written_kind)
        3'd0:    assert (cycle == 5'd3);
        3'd4:    assert (cycle == 5'd6);
        3'd1:    assert (cycle == 5'd10);
        3'd3:    assert (cycle == 5'd11);
        3'd2:    assert (cycle == 5'd21);
        default: assert (1'b0);
      endcase
    end
  end
endmodule
EOT
hierarchy -top setup_check
proc
chformal -lower
flatten
opt_clean

# steps 0 to 20 of one value from any earlier state
sat -verify -prove-asserts -seq 22 -set-at 1 step 5'd0 -set-at 1 cycle 5'd0 setup_check
