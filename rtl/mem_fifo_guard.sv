// One side of the cdc_fifo pointer-clear handshake.
// A reset of this side raises req, and every side answers a request from the
// far side with ack. Each side clears its own pointer only while the far side
// holds its port blocked, and req or ack changes one cycle after the clear so
// that the pointer has settled before the far side acts on it. A port stays
// blocked until its own request and its answer have both returned to zero.
module mem_fifo_guard (
  input  logic clk,
  input  logic rst_n,
  input  logic far_req,   // synchronized
  input  logic far_ack,   // synchronized
  output logic near_req,
  output logic near_ack,
  output logic block,
  output logic clear
);

  typedef enum logic [2:0] {
    OWN_IDLE, OWN_REQUEST, OWN_CLEAR, OWN_SETTLE, OWN_DROP
  } own_state_t;

  typedef enum logic [2:0] {
    ANSWER_IDLE, ANSWER_BLOCK, ANSWER_CLEAR, ANSWER_SETTLE, ANSWER_ACK
  } answer_state_t;

  own_state_t    own;
  answer_state_t answer;

  // own request
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      own      <= OWN_REQUEST;
      near_req <= 1'b1;
    end else begin
      case (own)
        OWN_REQUEST: if (far_ack) own <= OWN_CLEAR;
        OWN_CLEAR:   own <= OWN_SETTLE;
        OWN_SETTLE: begin
          own      <= OWN_DROP;
          near_req <= 1'b0;
        end
        OWN_DROP:    if (!far_ack) own <= OWN_IDLE;
        default:     ;
      endcase
    end

  // answer to the far side
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      answer   <= ANSWER_IDLE;
      near_ack <= 1'b0;
    end else begin
      case (answer)
        ANSWER_IDLE:   if (far_req) answer <= ANSWER_BLOCK;
        ANSWER_BLOCK:  answer <= ANSWER_CLEAR;
        ANSWER_CLEAR:  answer <= ANSWER_SETTLE;
        ANSWER_SETTLE: begin
          answer   <= ANSWER_ACK;
          near_ack <= 1'b1;
        end
        ANSWER_ACK: if (!far_req) begin
          answer   <= ANSWER_IDLE;
          near_ack <= 1'b0;
        end
        default:       answer <= ANSWER_IDLE;
      endcase
    end

  assign block = own != OWN_IDLE || answer != ANSWER_IDLE;
  assign clear = own == OWN_CLEAR || answer == ANSWER_CLEAR;

endmodule
