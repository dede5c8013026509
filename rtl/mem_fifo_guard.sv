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

  own_state_t    own, own_next;
  answer_state_t answer, answer_next;
  logic          near_req_next, near_ack_next;

  // own request
  always_comb begin
    own_next      = own;
    near_req_next = near_req;
    case (own)
      OWN_REQUEST: if (far_ack) own_next = OWN_CLEAR;
      OWN_CLEAR:   own_next = OWN_SETTLE;
      OWN_SETTLE: begin
        own_next      = OWN_DROP;
        near_req_next = 1'b0;
      end
      OWN_DROP:    if (!far_ack) own_next = OWN_IDLE;
      default:     ;
    endcase
  end

  // answer to the far side
  always_comb begin
    answer_next   = answer;
    near_ack_next = near_ack;
    case (answer)
      ANSWER_IDLE:   if (far_req) answer_next = ANSWER_BLOCK;
      ANSWER_BLOCK:  answer_next = ANSWER_CLEAR;
      ANSWER_CLEAR:  answer_next = ANSWER_SETTLE;
      ANSWER_SETTLE: begin
        answer_next   = ANSWER_ACK;
        near_ack_next = 1'b1;
      end
      ANSWER_ACK: if (!far_req) begin
        answer_next   = ANSWER_IDLE;
        near_ack_next = 1'b0;
      end
      default:       answer_next = ANSWER_IDLE;
    endcase
  end

  // block and clear are decoded from the next state and registered, so the
  // FIFO port logic starts from a flop
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      own      <= OWN_REQUEST;
      answer   <= ANSWER_IDLE;
      near_req <= 1'b1;
      near_ack <= 1'b0;
      block    <= 1'b1;
      clear    <= 1'b0;
    end else begin
      own      <= own_next;
      answer   <= answer_next;
      near_req <= near_req_next;
      near_ack <= near_ack_next;
      block    <= own_next != OWN_IDLE || answer_next != ANSWER_IDLE;
      clear    <= own_next == OWN_CLEAR || answer_next == ANSWER_CLEAR;
    end

endmodule
